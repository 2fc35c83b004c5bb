proc macro_data_pins {inst} {
  global sram_clock_pins
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni $sram_clock_pins} {
      lappend pins [pin_name $iterm]
    }
  }
  return [get_pins $pins]
}

proc worst_pin_slack {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    fail "no $property at [llength $pins] macro pins"
  }
  return $worst
}

proc macro_read_hold {inst} {
  set path [find_timing_paths -path_delay min -from [get_cells [$inst getName]] -group_path_count 1 -sort_by_slack]
  if {[llength $path] == 0} {
    return ""
  }
  return [get_property $path slack]
}

# Each macro's clock buffer moves up the register tree, one level at a time,
# until the macro's inputs meet the hold aim by the clock's arrival. It stops
# a level early where the inputs' setup at SS or the read data's hold would
# fall below their margins.
proc advance_macro_clocks {port aim setup_floor} {
  lassign [ungated_tree $port] parents leaves
  set block [ord::get_db_block]
  foreach buffer [$block getInsts] {
    if {![string match macro_clock_buffer_* [$buffer getName]]} {
      continue
    }
    set input [$buffer findITerm A]
    set macro ""
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro [$iterm getInst]
      }
    }
    if {$macro eq ""} {
      fail "[$buffer getName] clocks no macro"
    }
    set pins [macro_data_pins $macro]
    estimate_parasitics -placement
    set hold [worst_pin_slack $pins slack_min]
    set start_hold $hold
    set levels 0
    while {$hold < $aim} {
      set feed [$input getNet]
      if {![dict exists $parents [$feed getName]] || [dict get $parents [$feed getName]] eq ""} {
        break
      }
      set parent [$block findNet [dict get $parents [$feed getName]]]
      $input disconnect
      $input connect $parent
      estimate_parasitics -placement
      set setup [worst_pin_slack $pins slack_max]
      set read_hold [macro_read_hold $macro]
      if {$setup < $setup_floor || ($read_hold ne "" && $read_hold < $aim)} {
        $input disconnect
        $input connect $feed
        estimate_parasitics -placement
        break
      }
      set hold [worst_pin_slack $pins slack_min]
      incr levels
    }
    puts [format "clock: %s from %s, %d levels up, input hold %.1f to %.1f ps, input setup %.1f ps" \
      [$macro getName] [[$input getNet] getName] $levels $start_hold $hold [worst_pin_slack $pins slack_max]]
  }
}

# register clock pins below a net, through the tree's buffers and inverters
proc register_pins_below {net} {
  set pins {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
          lappend next [output_net $inst]
        } elseif {[$iterm getSigType] eq "CLOCK" && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
          lappend pins [pin_name $iterm]
        }
      }
    }
    set front $next
  }
  return $pins
}

proc mean_pin_property {pins property} {
  set total 0.0
  set count 0
  foreach pin [get_pins $pins] {
    set value [get_property $pin $property]
    if {[string is double -strict $value]} {
      set total [expr {$total + $value}]
      incr count
    }
  }
  if {$count == 0} {
    fail "no $property at [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

# A clock gate's registers come one gate delay and a subtree after the ungated
# registers that they exchange data with. Each gate's clock input moves up the
# tree, one level at a time, while its registers stay later than the ungated
# registers' mean by over half the last step, and the enable keeps its setup margin.
proc advance_gate_clocks {port setup_floor} {
  lassign [ungated_tree $port] parents leaves
  set block [ord::get_db_block]
  set ungated {}
  foreach leaf $leaves {
    set ungated [concat $ungated [register_pins_below $leaf]]
  }
  estimate_parasitics -placement
  set target [mean_pin_property $ungated arrival_max_rise]
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set input [$gate findITerm CLK]
    set feed [$input getNet]
    if {$feed eq "NULL" || ![dict exists $parents [$feed getName]]} {
      continue
    }
    set gated [register_pins_below [output_net $gate]]
    if {[llength $gated] == 0} {
      continue
    }
    set arrival [mean_pin_property $gated arrival_max_rise]
    set start $arrival
    set levels 0
    while {$arrival > $target} {
      set feed [$input getNet]
      set parent_name [dict get $parents [$feed getName]]
      if {$parent_name eq ""} {
        break
      }
      $input disconnect
      $input connect [$block findNet $parent_name]
      estimate_parasitics -placement
      set earlier [mean_pin_property $gated arrival_max_rise]
      set enable_setup [get_property [get_pins [pin_name [$gate findITerm ENA]]] slack_max]
      if {$target - $earlier > $arrival - $target || $enable_setup < $setup_floor} {
        $input disconnect
        $input connect $feed
        estimate_parasitics -placement
        break
      }
      set arrival $earlier
      incr levels
    }
    if {$levels > 0} {
      incr moved
    }
    puts [format "clock: gate %s with %d registers, %d levels up, mean arrival %.1f to %.1f ps against %.1f ps" \
      [$gate getName] [llength $gated] $levels $start $arrival $target]
  }
  puts "clock: $moved of the gates moved up the tree"
}

# cells of the tree below a clock gate's output
proc gated_buffers {gate} {
  set buffers {}
  set front [list [output_net $gate]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend buffers $inst
          lappend next [output_net $inst]
        }
      }
    }
    set front $next
  }
  return $buffers
}

# registers that take data from the given ones, by their clock pins
proc exchange_pins {pins} {
  set outputs {}
  foreach pin [get_pins $pins] {
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      lappend outputs $output
    }
  }
  set own [dict create]
  foreach pin $pins {
    dict set own [get_full_name [get_cells -of_objects [get_pins $pin]]] 1
  }
  set clocks {}
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    if {[get_property $end is_port]} {
      continue
    }
    set cell [get_cells -of_objects $end]
    if {[dict exists $own [get_full_name $cell]]} {
      continue
    }
    foreach clock [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      lappend clocks [get_full_name $clock]
    }
  }
  return [lsort -unique $clocks]
}

# A gated branch that the builder balanced on placement wires can come out
# later once routed: the head register of the reservation queue, behind its
# gate, was clocked about 50 ps after the free counts that it feeds. Each gate
# is compared with the registers that its own registers feed. Where its
# registers come later by over the limit at SS, the buffers below it are
# upsized one step at a time while that gains. A gate is not moved up the tree
# here, since a clock net that gains a load has no extracted wire until it is
# routed again. The changed cells are returned, with no clock net.
set gated_buffer_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R
  BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

proc even_gated_branches {port limit setup_floor} {
  global gated_buffer_sizes
  lassign [ungated_tree $port] parents leaves
  set block [ord::get_db_block]
  set changed {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set feed [[$gate findITerm CLK] getNet]
    if {$feed eq "NULL" || ![dict exists $parents [$feed getName]]} {
      continue
    }
    set gated [register_pins_below [output_net $gate]]
    if {[llength $gated] == 0} {
      continue
    }
    set partners [exchange_pins $gated]
    if {[llength $partners] == 0} {
      continue
    }
    set target [mean_pin_property $partners arrival_max_rise]
    set start [mean_pin_property $gated arrival_max_rise]
    set arrival $start
    if {$arrival - $target <= $limit} {
      continue
    }

    set progress 1
    while {$arrival - $target > $limit && $progress} {
      set progress 0
      foreach buffer [gated_buffers $gate] {
        set master [[$buffer getMaster] getName]
        set step [lsearch -exact $gated_buffer_sizes $master]
        if {$step < 0 || $step == [llength $gated_buffer_sizes] - 1} {
          continue
        }
        set kept [$buffer isDoNotTouch]
        $buffer setDoNotTouch 0
        $buffer swapMaster [[ord::get_db] findMaster [lindex $gated_buffer_sizes [expr {$step + 1}]]]
        set later [mean_pin_property $gated arrival_max_rise]
        if {$later < $arrival - 1.0} {
          set arrival $later
          set progress 1
          lappend changed $buffer
        } else {
          $buffer swapMaster [[ord::get_db] findMaster $master]
        }
        $buffer setDoNotTouch $kept
      }
    }
    puts [format "clock: gate %s with %d registers, mean arrival %.1f to %.1f ps against %.1f ps at the %d registers they feed" \
      [$gate getName] [llength $gated] $start $arrival $target [llength $partners]]
  }
  puts "clock: [llength [lsort -unique $changed]] buffers upsized below late gates"
  return [list [lsort -unique $changed] {}]
}

# cells changed or moved since the given states lose their wires for the router
proc reroute_changed {before route_options {nets {}}} {
  global_route -start_incremental
  detailed_placement
  set touched 0
  foreach name [lsort -unique $nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  puts "route: $touched nets of changed cells routed anew"
  global_route -end_incremental
  detailed_route {*}$route_options
  return [detailed_route_num_drvs]
}
