proc macro_instances {master_name} {
  set instances {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend instances $inst
    }
  }
  return $instances
}

proc detach_macro_clock_pins {master_name pins} {
  set detached {}
  foreach inst [macro_instances $master_name] {
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
      }
      $iterm disconnect
      lappend detached $iterm
    }
  }
  puts "clock: [llength $detached] macro clock pins taken off the tree"
  return $detached
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# nets of the tree that buffers drive from the port without a gate or an inversion
# between, each with the net that feeds its driver
proc ungated_tree {port} {
  set parents [dict create]
  set leaves {}
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  dict set parents [$root getName] ""
  set front [list $root]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          set child [output_net $inst]
          dict set parents [$child getName] [$net getName]
          lappend next $child
        } elseif {[$iterm getSigType] eq "CLOCK" && ![string match ICG* $master]} {
          incr registers
        }
      }
      if {$registers > 0} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return [list $parents $leaves]
}

proc driver_location {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    fail "net [$net getName] has no driver"
  }
  lassign [$driver getAvgXY] found x y
  return [list $x $y]
}

proc nearest_net {nets x y} {
  set best ""
  foreach net $nets {
    lassign [driver_location $net] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && is_clock"] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      set total [expr {$total + [get_property $pin arrival_min_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# each macro gets a buffer of its own beside its clock pins, fed from the nearest leaf
# of the register tree, or from a level higher up until the macro's early clock comes no
# later than the registers' mean; the 25 fF clock pins would slow a leaf net down
proc clock_macros_from_tree {iterms port halo buffer} {
  lassign [ungated_tree $port] parents leaves
  if {[llength $leaves] == 0} {
    fail "the tree from $port has no ungated leaf"
  }
  set block [ord::get_db_block]
  set by_macro [dict create]
  foreach iterm $iterms {
    dict lappend by_macro [[$iterm getInst] getName] $iterm
  }
  set die [$block getDieArea]
  set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
  estimate_parasitics -placement
  set target [mean_register_arrival]
  set index 0
  dict for {name pins} $by_macro {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set feed [nearest_net $leaves $x $y]
    set pin_names {}
    foreach iterm $pins {
      $iterm connect $feed
      lappend pin_names "$name/[[$iterm getMTerm] getName]"
    }
    set x [ord::dbu_to_microns $x]
    set x [expr {$x + ($x < $middle ? 1 : -1) * ($halo + 1.0)}]
    set y [ord::dbu_to_microns $y]
    set new [insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin_names] -location [list $x $y] \
      -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index]
    set input [[sta::sta_to_db_inst $new] findITerm A]
    while {1} {
      estimate_parasitics -placement
      set arrival [get_property [get_pins [lindex $pin_names 0]] arrival_min_rise]
      set parent [dict get $parents [$feed getName]]
      if {$arrival <= $target || $parent eq ""} {
        break
      }
      set feed [$block findNet $parent]
      $input disconnect
      $input connect $feed
    }
    puts [format "clock: %s from %s, early arrival %.1f against the registers' mean %.1f" \
      $name [$feed getName] $arrival $target]
    incr index
  }
}

# buffers and gates of the tree share one threshold voltage, so that skew holds across corners
proc check_clock_cells {port} {
  set seen [dict create]
  set flavours [dict create]
  set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal] || [dict exists $seen [$inst getName]]} {
          continue
        }
        if {[regexp {^(BUF|HB|INV|ICG)} $master] && [$iterm getSigType] in {SIGNAL CLOCK}} {
          if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
            continue
          }
          dict set seen [$inst getName] 1
          regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt
          dict incr flavours $vt
          lappend next [output_net $inst]
        }
      }
    }
    set front $next
  }
  puts "clock: [dict size $seen] cells in the tree from $port, by threshold voltage: $flavours"
  if {[dict size $flavours] > 1} {
    fail "the tree from $port mixes threshold voltages: $flavours"
  }
}
