# functional ECO on a routed database: cells and nets are added by name, every
# net whose pins change loses its wires, and only the new cells are placed

set eco_touched {}
set eco_fill_removed {}
set eco_claimed [dict create]

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_inst {name} {
  set inst [[eco_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "eco: no instance $name"
  }
  return $inst
}

proc eco_pin_net {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "eco: $inst_name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "eco: $inst_name/$pin is not connected"
  }
  return $net
}

proc eco_touch {net} {
  global eco_touched
  if {[lsearch -exact $eco_touched $net] < 0} {
    lappend eco_touched $net
  }
}

# a net's name differs from every cell's, which Verilog requires
proc eco_net {name} {
  set net [odb::dbNet_create [eco_block] ${name}_net]
  if {$net eq "NULL"} {
    fail "eco: net $name exists already"
  }
  eco_touch $net
  return $net
}

# a new cell, put where it will be legalized; pins are given as pin net pairs
proc eco_cell {name master location connections} {
  set lib_cell [[ord::get_db] findMaster $master]
  if {$lib_cell eq "NULL"} {
    fail "eco: no cell $master"
  }
  set inst [odb::dbInst_create [eco_block] $lib_cell $name]
  if {$inst eq "NULL"} {
    fail "eco: instance $name exists already"
  }
  lassign $location x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    eco_connect $inst $pin $net
  }
  return $inst
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_port_location {name} {
  set bterm [[eco_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "eco: no port $name"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc eco_location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# nets reached from a root through buffers and inverters, each with its
# inversion from the root (0 or 1)
proc eco_polarity_tree {root} {
  set parity [dict create [$root getName] 0]
  set nets [dict create [$root getName] $root]
  set front [list $root]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      set level [dict get $parity [$net getName]]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          set step 0
        } elseif {[regexp {^INV} $master]} {
          set step 1
        } else {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set child [$other getNet]
            if {![dict exists $parity [$child getName]]} {
              dict set parity [$child getName] [expr {($level + $step) % 2}]
              dict set nets [$child getName] $child
              lappend next $child
            }
          }
        }
      }
    }
    set front $next
  }
  set found {}
  dict for {name net} $nets {
    lappend found $net [dict get $parity $name]
  }
  return $found
}

# the net of a tree with the wanted polarity whose driver lies nearest a point
proc eco_tree_net {root polarity x y} {
  set best ""
  foreach {net level} [eco_polarity_tree $root] {
    if {$level != $polarity} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      lassign [list $x $y] dx dy
      set distance 1e9
    } else {
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {abs([ord::dbu_to_microns $dx] - $x) + abs([ord::dbu_to_microns $dy] - $y)}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "eco: no net of polarity $polarity under [$root getName]"
  }
  return $best
}

# a new flop goes into a chain right after an existing one; the chain keeps its
# order otherwise
proc eco_join_chain {after flops} {
  set out [eco_pin_net [$after getName] QN]
  set next_si [eco_scan_successors $after]
  if {[llength $next_si] != 1} {
    fail "eco: [$after getName] drives [llength $next_si] scan inputs"
  }
  set previous $out
  foreach flop $flops {
    eco_connect $flop SI $previous
    set previous [eco_flop_output $flop]
  }
  set next_inst [[lindex $next_si 0] getInst]
  eco_connect $next_inst SI $previous
}

proc eco_scan_successors {flop} {
  set found {}
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    }
  }
  return $found
}

# the scan flop nearest a point whose output feeds the next scan input directly
proc eco_chain_link_near {x y exclude} {
  set best ""
  foreach inst [[eco_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $exclude $inst] >= 0} {
      continue
    }
    lassign [eco_location $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[llength [eco_scan_successors $inst]] == 1} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "eco: no chain link near $x $y"
  }
  return $best
}

# a flop on a clock leaf whose output feeds the next scan input directly, so
# that a chain joined there keeps to one clock
proc eco_chain_link_on {leaf exclude} {
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [lsearch -exact $exclude $inst] >= 0 \
      || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[llength [eco_scan_successors $inst]] == 1} {
      return $inst
    }
  }
  fail "eco: no chain link on [$leaf getName]"
}

proc eco_flop_output {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [eco_net "[$flop getName]_qn"]
    eco_connect $flop QN $net
  }
  return $net
}

# the ungated leaf near a point whose sinks are clocked closest to the mean
# arrival at the registers, which the port budgets count from
proc eco_leaf_near_mean {x y radius} {
  lassign [ungated_tree core_clk] parents leaves
  set mean [mean_register_arrival]
  set best ""
  foreach net $leaves {
    lassign [driver_location $net] dx dy
    if {abs([ord::dbu_to_microns $dx] - $x) + abs([ord::dbu_to_microns $dy] - $y) > $radius} {
      continue
    }
    set sink ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] && [$iterm getSigType] eq "CLOCK" && ![$master isBlock] \
        && ![string match ICG* [$master getName]]} {
        set sink [$iterm getInst]
        break
      }
    }
    if {$sink eq ""} {
      continue
    }
    set arrival [get_property [get_pins "[$sink getName]/CLK"] arrival_min_rise]
    set offset [expr {abs($arrival - $mean)}]
    if {$best eq "" || $offset < $best_offset} {
      set best $net
      set best_offset $offset
    }
  }
  if {$best eq ""} {
    fail "eco: no clock leaf within $radius um of $x $y"
  }
  puts "eco: leaf [$best getName] is clocked [format %.1f $best_offset] ps off the mean arrival"
  return $best
}

# The start database's cells are locked for the whole stage, so that no
# repair or legalization moves one; the free runs of fill along each row are
# where new cells go.
proc eco_start {} {
  global eco_start_names eco_locked eco_free
  set eco_start_names [dict create]
  set eco_locked {}
  set eco_free [dict create]
  foreach inst [[eco_block] getInsts] {
    dict set eco_start_names [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend eco_locked [$inst getName]
    }
    if {[string match FILLER_* [$inst getName]]} {
      set box [$inst getBBox]
      dict lappend eco_free [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  dict for {row spans} $eco_free {
    set runs {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {[llength $runs] > 0 && [lindex $runs end 1] == $x1} {
        lset runs end 1 $x2
      } else {
        lappend runs [list $x1 $x2]
      }
    }
    dict set eco_free $row $runs
  }
}

proc eco_finish {} {
  global eco_locked
  foreach name $eco_locked {
    set inst [[eco_block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}

proc eco_new_cells {} {
  global eco_start_names
  set found {}
  foreach inst [[eco_block] getInsts] {
    if {![dict exists $eco_start_names [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# the free run of fill nearest a cell's wished place that it fits in with a
# site to spare on each side, which leaves the router room to reach the pins
# of the cell and of its neighbours
proc eco_claim_place {inst} {
  global eco_free eco_claimed
  set site [ord::microns_to_dbu 0.054]
  set width [expr {[[$inst getMaster] getWidth] + 2 * $site}]
  lassign [$inst getLocation] x y
  set best ""
  dict for {row runs} $eco_free {
    set index 0
    foreach run $runs {
      lassign $run x1 x2
      if {$x2 - $x1 >= $width} {
        set place [expr {max($x1, min($x, $x2 - $width))}]
        set distance [expr {abs($place - $x) + abs($row - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row $index $place]
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    fail "eco: no free place for [$inst getName]"
  }
  lassign $best distance row index place
  lassign [lindex [dict get $eco_free $row] $index] x1 x2
  set place [expr {$x1 + (($place - $x1) / $site) * $site}]
  set runs [lreplace [dict get $eco_free $row] $index $index]
  if {$place + $width < $x2} {
    set runs [linsert $runs $index [list [expr {$place + $width}] $x2]]
  }
  if {$place > $x1} {
    set runs [linsert $runs $index [list $x1 $place]]
  }
  dict set eco_free $row $runs
  $inst setLocation [expr {$place + $site}] $row
  dict set eco_claimed [$inst getName] 1
}

# new cells take free places, the fill under them goes, and the legalizer
# moves only them, since every start cell is locked
proc eco_legalize {} {
  global eco_claimed eco_fill_removed
  set block [eco_block]
  set new [eco_new_cells]
  foreach inst $new {
    if {![dict exists $eco_claimed [$inst getName]]} {
      eco_claim_place $inst
    }
  }
  set removed 0
  foreach inst $new {
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      if {![string match FILLER_* [$other getName]]} {
        continue
      }
      set fill [$other getBBox]
      if {[$fill xMin] < [$box xMax] && [$fill xMax] > [$box xMin] && [$fill yMin] < [$box yMax] \
        && [$fill yMax] > [$box yMin]} {
        lappend eco_fill_removed [$other getName]
        odb::dbInst_destroy $other
        incr removed
      }
    }
  }
  detailed_placement
  puts "eco: [llength $new] new cells legalized, $removed fill cells taken out"
}

# repair sees only the new cells and the nets whose pins changed
proc eco_fence_start_cells {} {
  global eco_start_names eco_touched
  set block [eco_block]
  foreach inst [$block getInsts] {
    if {[dict exists $eco_start_names [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  foreach net [$block getNets] {
    if {[lsearch -exact $eco_touched $net] < 0 && [$net getSigType] eq "SIGNAL"} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}

# new cells' nets and every net whose pins changed are routed anew
proc eco_route {route_options} {
  global eco_touched
  foreach inst [eco_new_cells] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        eco_touch [$iterm getNet]
      }
    }
  }
  set cleared 0
  foreach net $eco_touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: [llength $eco_touched] nets touched, $cleared of them lost their wires"
  global_route -start_incremental
  global_route -end_incremental
  detailed_route {*}$route_options
  return [detailed_route_num_drvs]
}

proc eco_report {name} {
  global eco_touched eco_fill_removed stage_dir
  set new [lsearch -all -inline -not -glob [lmap inst [eco_new_cells] {$inst getName}] FILLER_*]
  set file [open $stage_dir/$name.txt w]
  puts $file "cells_added [llength $new]"
  puts $file "fill_removed [llength $eco_fill_removed]"
  puts $file "nets_touched [llength $eco_touched]"
  foreach name [lsort $new] {
    set inst [[eco_block] findInst $name]
    puts $file "cell $name [[$inst getMaster] getName] [eco_location $inst]"
  }
  close $file
}
