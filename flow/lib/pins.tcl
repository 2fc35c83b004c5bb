proc read_pin_table {path level} {
  set rows {}
  set handle [open $path]
  gets $handle header
  set columns [split $header ,]
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set row [dict create]
    foreach column $columns value [split $line ,] {
      dict set row $column [string trim $value]
    }
    if {[dict get $row level] eq $level} {
      lappend rows $row
    }
  }
  close $handle
  return $rows
}

# bus bits by base name, lowest index first
proc port_buses {} {
  set buses [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
    } else {
      dict set buses $name {}
    }
  }
  foreach base [dict keys $buses] {
    dict set buses $base [lsort -integer [dict get $buses $base]]
  }
  return $buses
}

# "name" is every bit from the lowest, "name[a:b]" runs from a to b, "(spare)" holds a place
proc expand_ports {tokens buses} {
  set names {}
  foreach token $tokens {
    if {$token eq "(spare)"} {
      lappend names $token
    } elseif {[regexp {^(.+)\[(\d+):(\d+)\]$} $token -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set i $first} {$i != $last + $step} {incr i $step} {
        lappend names "$base\[$i\]"
      }
    } elseif {[dict exists $buses $token]} {
      set bits [dict get $buses $token]
      if {[llength $bits] == 0} {
        lappend names $token
      }
      foreach i $bits {
        lappend names "$token\[$i\]"
      }
    } else {
      lappend names $token
    }
  }
  return $names
}

# free tracks of a layer along an edge, in microns, clear of the corners and the keep-outs
proc edge_tracks {layer edge keepouts corner_gap} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set die [$block getDieArea]
  if {$edge in {north south}} {
    set coordinates [$grid getGridX]
    set low [ord::dbu_to_microns [$die xMin]]
    set high [ord::dbu_to_microns [$die xMax]]
  } else {
    set coordinates [$grid getGridY]
    set low [ord::dbu_to_microns [$die yMin]]
    set high [ord::dbu_to_microns [$die yMax]]
  }
  set tracks {}
  foreach coordinate $coordinates {
    set position [ord::dbu_to_microns $coordinate]
    if {$position < $low + $corner_gap || $position > $high - $corner_gap} {
      continue
    }
    set blocked 0
    foreach range $keepouts {
      if {$position >= [lindex $range 0] && $position <= [lindex $range 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend tracks $position
    }
  }
  return $tracks
}

proc edge_point {edge position} {
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    north {return [list $position [ord::dbu_to_microns [$die yMax]]]}
    south {return [list $position [ord::dbu_to_microns [$die yMin]]]}
    east {return [list [ord::dbu_to_microns [$die xMax]] $position]}
    west {return [list [ord::dbu_to_microns [$die xMin]] $position]}
  }
}

# the macro pin that a port reaches, through buffers if synthesis put any there
proc port_macro_pin {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set hop 0} {$hop < 4 && $net ne "NULL"} {incr hop} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return $iterm
      }
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne $net} {
          set next [$other getNet]
        }
      }
    }
    set net $next
  }
  return "NULL"
}

proc place_pin_group {row buses keepouts placed_var} {
  upvar $placed_var placed
  set edge [dict get $row edge]
  set layer [dict get $row layer]
  set names [expand_ports [dict get $row ports] $buses]
  set tracks [edge_tracks $layer $edge $keepouts 2.0]

  if {[dict get $row place] eq "aligned"} {
    foreach name $names {
      set iterm [port_macro_pin $name]
      if {$iterm eq "NULL"} {
        fail "port $name reaches no macro pin to align with"
      }
      lassign [$iterm getAvgXY] found x y
      set target [ord::dbu_to_microns [expr {$edge in {north south} ? $x : $y}]]
      set best ""
      foreach track $tracks {
        if {$best eq "" || abs($track - $target) < abs($best - $target)} {
          set best $track
        }
      }
      place_pin -pin_name $name -layer $layer -location [edge_point $edge $best] -force_to_die_boundary
      dict set placed $name $best
    }
    return
  }

  set pitch [dict get $row pitch]
  set count [llength $names]
  set die [[ord::get_db_block] getDieArea]
  if {$edge in {north south}} {
    set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
  } else {
    set middle [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
  }
  set center 0
  for {set i 0} {$i < [llength $tracks]} {incr i} {
    if {abs([lindex $tracks $i] - $middle) < abs([lindex $tracks $center] - $middle)} {
      set center $i
    }
  }
  set first [expr {$center - ($pitch * ($count - 1)) / 2}]
  set last [expr {$first + $pitch * ($count - 1)}]
  if {$first < 0 || $last >= [llength $tracks]} {
    fail "[dict get $row level] $edge edge has no room for $count pins at $pitch tracks"
  }
  foreach name $names {
    set position [lindex $tracks $first]
    incr first $pitch
    if {$name ne "(spare)"} {
      place_pin -pin_name $name -layer $layer -location [edge_point $edge $position] -force_to_die_boundary
    }
    dict set placed $name $position
  }
}

proc place_pins_from_table {path level keepouts_by_layer} {
  # pins are given at the die edge and the placer pulls each one inside by half its length
  suppress_message PPL 70
  set buses [port_buses]
  set placed [dict create]
  foreach row [read_pin_table $path $level] {
    set keepouts {}
    if {[dict exists $keepouts_by_layer [dict get $row layer]]} {
      set keepouts [dict get $keepouts_by_layer [dict get $row layer]]
    }
    place_pin_group $row $buses $keepouts placed
  }

  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![dict exists $placed [$bterm getName]]} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    fail "ports missing from the pin table: [lrange $missing 0 9]"
  }
  puts "pins: [dict size $placed] places from the table"
}

# pins stay off the straps of their layer, which run over the whole core
proc strap_keepouts {strap origin end} {
  set keepouts {}
  set pair [expr {2 * [dict get $strap width] + [dict get $strap spacing]}]
  for {set x [expr {$origin + [dict get $strap offset]}]} {$x < $end} {set x [expr {$x + [dict get $strap pitch]}]} {
    lappend keepouts [list [expr {$x - 0.1}] [expr {$x + $pair + 0.1}]]
  }
  return $keepouts
}
