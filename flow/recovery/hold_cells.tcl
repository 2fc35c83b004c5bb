# worst hold slack from a port to each pin that its buffer's net drives
proc port_load_slacks {port net} {
  set slacks [dict create]
  set paths [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 2000 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      continue
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm getNet] eq $net} {
        set name [get_full_name $pin]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
          dict set slacks $name $slack
        }
        break
      }
    }
  }
  return $slacks
}

# Inputs whose budget starts at the reference register's early clock miss hold
# at registers clocked late with the derate. Each such input gets one delay cell
# in front of the loads that miss the aim, sized for the worst of them, where the
# repair would string several buffers.
proc input_delay_cells {ports aim setup_floor} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set index 0
  set counts [dict create]
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer ne ""} {
      set net [output_net $buffer]
    }
    set missing {}
    set worst ""
    dict for {pin slack} [port_load_slacks $port $net] {
      if {$slack < $aim} {
        lappend missing $pin
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {[llength $missing] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach pin $missing {
      lassign [pin_location [sta::sta_to_db_pin [get_pins $pin]]] px py
      set x [expr {$x + $px / [llength $missing]}]
      set y [expr {$y + $py / [llength $missing]}]
    }
    set cell [stitch_cell [expr {$aim - $worst}]]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $missing] -location [list $x $y] \
      -buffer_name hold_input_$index -net_name hold_input_net_$index
    incr index
  }

  # a cell that costs setup below the margin at SS steps down, or goes
  estimate_parasitics -placement
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match hold_input_* [$inst getName]]} {
      continue
    }
    while {[get_property [get_pins [$inst getName]/Y] slack_max] < $setup_floor} {
      set smaller [smaller_delay_cell [[$inst getMaster] getName]]
      if {$smaller eq ""} {
        remove_delay_cell $inst
        incr removed
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $smaller]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match hold_input_* [$inst getName]]} {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  puts "hold: [expr {$index - $removed}] delay cells at inputs, $removed left out for setup: $counts"
}

proc smaller_delay_cell {master} {
  global stitch_cells
  set previous ""
  foreach {covers cell} $stitch_cells {
    if {$cell eq $master} {
      return $previous
    }
    set previous $cell
  }
  return ""
}

proc remove_delay_cell {inst} {
  set feed [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

# A delay cell sized on placement wires can fall short once the wires are
# extracted. It then takes the next larger delay cell in its place, where the
# repair would add a buffer in front of it.
proc refit_delay_cells {aim} {
  global stitch_cells
  set covers [dict create]
  foreach {value cell} $stitch_cells {
    dict set covers $cell $value
  }
  set swaps 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold_(input|stitch)_[0-9]+$} [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $covers $master]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/Y] slack_min]
    if {![string is double -strict $slack] || $slack >= $aim} {
      continue
    }
    set cell [stitch_cell [expr {[dict get $covers $master] + $aim - $slack}]]
    if {$cell ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      incr swaps
    }
  }
  puts "hold: $swaps delay cells refitted"
}

# hold repair on extracted wires as the respin's, with the delay cells refitted first
proc repair_routed_to_aim {route_options} {
  global setup_margin hold_margin
  set before [instance_states]
  global_route -start_incremental
  bound_reset_bypass
  if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  }
  refit_delay_cells $hold_margin
  repair_timing -hold -hold_margin $hold_margin {*}[hold_aim_options]
  detailed_placement
  set touched 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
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
