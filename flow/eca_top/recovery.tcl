# recovery settings and steps over the respin's
source $flow_dir/lib/clock.tcl
source $flow_dir/recovery/clock_points.tcl
source $flow_dir/recovery/hold_cells.tcl

# The trunk is balanced to the slice's registers, whose mean late arrival the
# slice's flow gives for each corner. The midpoint of the view's clock paths
# that the respin used now falls below them, since the SRAMs are clocked early.
proc slice_latency {corner} {
  set handle [open $::env(SLICE_LATENCY)]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$corner (\\S+) " $text -> value]} {
    fail "no $corner latency in $::env(SLICE_LATENCY)"
  }
  return $value
}

# The trunk is balanced on extracted wires so that the larger of the slow and
# fast gaps is least. A pad's delay at SS is about 2.2 times that at FF, while
# the slices' path grows about 1.75 times, so a balance at FF alone left the
# slices' registers 44.6 ps early at SS (run r16).
proc rebalance_extracted {slice_pins top_pins location} {
  global pad_cell
  lassign [corner_gaps $slice_pins $top_pins] slow_gap fast_gap
  set side top
  if {[llength [lindex [pad_chain top] 0]] == 0} {
    set side slices
  }
  set slow_step [last_pad_delay $side slow]
  set fast_step [last_pad_delay $side fast]
  if {$slow_step eq "" || $fast_step eq "" || $fast_step <= 0} {
    fail "no pad to measure a pad's delay by"
  }

  # a positive count delays the top by that many pads
  set best 0
  set best_worst [expr {max(abs($slow_gap), abs($fast_gap))}]
  for {set count -8} {$count <= 8} {incr count} {
    set worst [expr {max(abs($slow_gap - $count * $slow_step), abs($fast_gap - $count * $fast_step))}]
    if {$worst < $best_worst - 0.5} {
      set best $count
      set best_worst $worst
    }
  }
  puts [format "clock: extracted gap to the aim %.1f ps at slow, %.1f ps at fast, pad %.1f and %.1f ps, %d pads, worst gap %.1f ps after" \
    $slow_gap $fast_gap $slow_step $fast_step $best $best_worst]

  set touched {}
  for {set move 0} {$move < abs($best)} {incr move} {
    set late [expr {$best > 0 ? "slices" : "top"}]
    set early [expr {$best > 0 ? "top" : "slices"}]
    if {[llength [lindex [pad_chain $late] 0]] > 0} {
      set pad [lindex [lindex [pad_chain $late] 0] end]
      lappend touched [[[$pad findITerm A] getNet] getName]
      remove_pad $late
    } else {
      set pad [add_pad $early $pad_cell $location]
      lappend touched [[[$pad findITerm A] getNet] getName] [[[$pad findITerm Y] getNet] getName]
      assign_ndr -ndr clock_trunk -net [[[$pad findITerm Y] getNet] getName]
    }
  }
  return [lsort -unique $touched]
}

# a gated branch may come this much after the ungated registers at SS
set gate_skew_limit 10

# inputs that take one delay cell each where they miss the hold aim
proc hold_input_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL"
        && $name ni {core_clk reg_clk scan_en test_mode core_rst_n reg_rst_n}} {
      lappend ports $name
    }
  }
  return $ports
}

# the last pad of a side, which is a cell pad, from its input to its load
proc last_pad_delay {side corner} {
  lassign [pad_chain $side] pads loads
  if {[llength $pads] == 0} {
    return ""
  }
  set pad [lindex $pads end]
  return [expr {[clock_arrival [get_pins [pin_name [lindex $loads 0]]] $corner]
    - [clock_arrival [get_pins [pin_name [$pad findITerm A]]] $corner]}]
}

# The gaps are read against an aim with the slices slightly early. On the
# flat layout of run r19 the slices' means spread over 11 ps above the mean
# that the balance reads, so the balance aims 8 ps below it; the credit and
# scan inputs into the slices then need no hold buffers at FF for a late slice.
set trunk_gap_aim -8.0

proc corner_gaps {slice_pins top_pins} {
  global trunk_gap_aim
  set gaps {}
  foreach corner {slow fast} {
    lappend gaps [expr {[mean_arrival $slice_pins $corner] + [slice_latency $corner] - [mean_arrival $top_pins $corner]
      - $trunk_gap_aim}]
  }
  return $gaps
}

# Whole pads move the FF gap by about 17 ps and the SS gap by about 36, so the
# last pad takes the master that leaves the larger gap least, timed on the
# wires already extracted. The pad's two nets are then routed again.
set pad_trim_cells {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R
  BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

proc trim_pads {slice_pins top_pins route_options} {
  global pad_trim_cells
  set side top
  if {[llength [lindex [pad_chain top] 0]] == 0} {
    set side slices
  }
  set pads [lindex [pad_chain $side] 0]
  if {[llength $pads] == 0} {
    puts "clock: no pad to trim"
    return 0
  }

  # every pin behind the pad moves with it, so one of them stands for its side
  lassign [corner_gaps $slice_pins $top_pins] slow_gap fast_gap
  set pad [lindex $pads end]
  set probe [get_pins [pin_name [lindex [lindex [pad_chain $side] 1] 0]]]
  set sign [expr {$side eq "top" ? -1 : 1}]
  set base_slow [clock_arrival $probe slow]
  set base_fast [clock_arrival $probe fast]
  set original [[$pad getMaster] getName]
  set best $original
  set best_worst ""
  $pad setDoNotTouch 0
  foreach cell $pad_trim_cells {
    $pad swapMaster [[ord::get_db] findMaster $cell]
    set slow [expr {$slow_gap + $sign * ([clock_arrival $probe slow] - $base_slow)}]
    set fast [expr {$fast_gap + $sign * ([clock_arrival $probe fast] - $base_fast)}]
    set worst [expr {max(abs($slow), abs($fast))}]
    puts [format "clock: %s as %s, gap %.1f ps at slow, %.1f ps at fast" [$pad getName] $cell $slow $fast]
    if {$best_worst eq "" || $worst < $best_worst} {
      set best $cell
      set best_worst $worst
    }
  }
  $pad swapMaster [[ord::get_db] findMaster $original]
  set before [instance_states]
  $pad swapMaster [[ord::get_db] findMaster $best]
  $pad setDoNotTouch 1
  puts [format "clock: %s takes %s, worst gap %.1f ps" [$pad getName] $best $best_worst]
  if {$best eq $original} {
    return 0
  }
  return [reroute_changed $before $route_options]
}

# Two kinds of pad set the two corners. A cell pad (BUFx4f beside the root)
# grows about 2.2 times from FF to SS. A stretch pad is built as the trunk is,
# a BUFx16f driving a double-width wire of one trunk step, and grows about as
# the trunk and the slices' trees do. The counts of each are chosen so that the
# larger of the SS and FF gaps is least. Every pin behind the pads moves with
# them, so one top register stands for the top.
proc pad_delays {cell location probe update} {
  set before_slow [clock_arrival $probe slow]
  set before_fast [clock_arrival $probe fast]
  add_pad top $cell $location
  uplevel #0 $update
  set slow [expr {[clock_arrival $probe slow] - $before_slow}]
  set fast [expr {[clock_arrival $probe fast] - $before_fast}]
  remove_pad top
  uplevel #0 $update
  return [list $slow $fast]
}

proc balance_two_corners {slice_pins top_pins location update} {
  global pad_cell trunk_cell trunk_step
  while {[llength [lindex [pad_chain top] 0]] > 0} {
    remove_pad top
  }
  while {[llength [lindex [pad_chain slices] 0]] > 0} {
    remove_pad slices
  }
  uplevel #0 $update
  lassign [corner_gaps $slice_pins $top_pins] slow_gap fast_gap
  set probe [lindex $top_pins 0]
  lassign $location x y
  set far [list [expr {$x + $trunk_step}] $y]
  lassign [pad_delays $pad_cell $location $probe $update] cell_slow cell_fast
  lassign [pad_delays $trunk_cell $far $probe $update] stretch_slow stretch_fast
  puts [format "clock: gap %.1f ps at slow, %.1f ps at fast; cell pad %.1f and %.1f ps, stretch pad %.1f and %.1f ps" \
    $slow_gap $fast_gap $cell_slow $cell_fast $stretch_slow $stretch_fast]

  set best ""
  for {set stretches 0} {$stretches <= 12} {incr stretches} {
    for {set cells 0} {$cells <= 16} {incr cells} {
      set slow [expr {$slow_gap - $cells * $cell_slow - $stretches * $stretch_slow}]
      set fast [expr {$fast_gap - $cells * $cell_fast - $stretches * $stretch_fast}]
      set worst [expr {max(abs($slow), abs($fast))}]
      if {$best eq "" || $worst < $best_worst - 0.5} {
        set best [list $stretches $cells]
        set best_worst $worst
      }
    }
  }
  lassign $best stretches cells
  set pads {}
  for {set index 0} {$index < $stretches} {incr index} {
    lappend pads [add_pad top $trunk_cell [expr {$index % 2 == 0 ? $far : $location}]]
  }
  for {set index 0} {$index < $cells} {incr index} {
    lappend pads [add_pad top $pad_cell $location]
  }
  if {[[ord::get_db_block] findNonDefaultRule clock_trunk] ne "NULL"} {
    foreach pad $pads {
      assign_ndr -ndr clock_trunk -net [[[$pad findITerm Y] getNet] getName]
    }
  }
  uplevel #0 $update
  puts [format "clock: %d stretch pads and %d cell pads, worst gap %.1f ps expected" $stretches $cells $best_worst]
}

# The top's input delay cells are sized on placement wires, where the trunk's
# balance is still an estimate. On extracted wires a cell whose path meets the
# aim without part of its delay steps down, and one whose path meets it
# without any goes, so that the top keeps no delay that its routed layout
# does not need. The nets that lose a cell are returned.
proc trim_delay_cells {aim} {
  global stitch_cells
  set covers [dict create]
  foreach {value cell} $stitch_cells {
    dict set covers $cell $value
  }
  set nets {}
  set steps 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold_input_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $covers $master]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/Y] slack_min]
    if {![string is double -strict $slack]} {
      continue
    }
    set spare [expr {$slack - $aim}]
    while {$spare > 0} {
      set smaller [smaller_delay_cell $master]
      set saved [expr {[dict get $covers $master] - ($smaller eq "" ? 0 : [dict get $covers $smaller])}]
      if {$saved > $spare} {
        break
      }
      set spare [expr {$spare - $saved}]
      incr steps
      if {$smaller eq ""} {
        lappend nets [[[$inst findITerm A] getNet] getName]
        remove_delay_cell $inst
        set master ""
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $smaller]
      set master $smaller
    }
  }
  puts "hold: $steps steps down and [llength $nets] delay cells removed at inputs"
  return $nets
}

# hold repair on extracted wires, with the delay cells trimmed and refitted first
proc repair_routed_to_aim {route_options} {
  global setup_margin hold_margin
  set before [instance_states]
  global_route -start_incremental
  bound_reset_bypass
  if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  }
  set nets [trim_delay_cells $hold_margin]
  refit_delay_cells $hold_margin
  repair_timing -hold -hold_margin $hold_margin {*}[hold_aim_options]
  detailed_placement
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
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

# The grant loop's paths run from the queue's head register through the
# comparison and the free-count adders into the free counts, about 1,030 ps of
# logic at SS on RVT and LVT cells of the smallest drive. Its target is 200 ps
# of setup at SS, against the top's 90 ps, and the repair, which aims at the
# top's margin, leaves it near 106 ps. The cells on the loop's paths below the
# aim take their SLVT flavour. The flavours share one footprint and one set of
# pins, so the routed wires stay as they are.
set grant_loop_aim 215

proc grant_loop_registers {} {
  set registers {}
  foreach cell [all_registers] {
    set name [get_full_name $cell]
    if {[string match u_grant_loop.* $name] || [string match u_res_queue.head_* $name]} {
      lappend registers $cell
    }
  }
  if {[llength $registers] == 0} {
    fail "no register of the grant loop"
  }
  return $registers
}

proc grant_loop_slack {registers} {
  set path [find_timing_paths -path_delay max -from $registers -to $registers -group_path_count 1 -sort_by_slack]
  if {[llength $path] == 0} {
    fail "no path of the grant loop"
  }
  return [get_property $path slack]
}

proc speed_up_grant_loop {aim} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set registers [grant_loop_registers]
  set start [grant_loop_slack $registers]
  set swapped [dict create]
  for {set round 0} {$round < 8} {incr round} {
    set paths [find_timing_paths -path_delay max -from $registers -to $registers -group_path_count 1000 \
      -endpoint_path_count 8 -slack_max $aim -sort_by_slack]
    set changed 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match hold* [$inst getName]]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|BUF|HB)} $master] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
          continue
        }
        set fast [$db findMaster ${base}_ASAP7_75t_SL]
        if {$fast eq "NULL"} {
          continue
        }
        $inst swapMaster $fast
        dict set swapped [$inst getName] $master
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
  set end [grant_loop_slack $registers]
  puts [format "loop: %d cells to SLVT, grant loop %+.1f to %+.1f ps at SS against the aim of %+.1f ps" \
    [dict size $swapped] $start $end $aim]
  return [dict size $swapped]
}

# Cells of the same data path: the hold repair's buffers found from a cell's
# output forward and from its input back, through logic, up to registers,
# ports and the slices.
proc data_cone {inst direction depth} {
  set found {}
  set front [list $inst]
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
          continue
        }
        foreach other [[$iterm getNet] getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $current || ($direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal])} {
            continue
          }
          set master [$neighbour getMaster]
          if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
            continue
          }
          lappend found [$neighbour getName]
          lappend next $neighbour
        }
      }
    }
    set front $next
  }
  return [lsort -unique $found]
}

# A repair buffer placed on the tree's or the global route's estimate can
# stand where the routed layout no longer needs it. Timed on extracted wires
# at FF, a buffer whose hold slack less its own delay still meets the aim
# with a picosecond to spare goes. Buffers on one path share that path's
# slack, so each removal takes its delay from the margin of every other
# buffer ahead of or behind it. The nets that lose a buffer are returned.
proc trim_repair_buffers {aim} {
  set block [ord::get_db_block]
  set margins [dict create]
  set delays [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} {
      continue
    }
    set slack [get_property [get_pins $name/Y] slack_min]
    set delay ""
    foreach edge {rise fall} {
      set in [get_property [get_pins $name/A] arrival_min_$edge]
      set out [get_property [get_pins $name/Y] arrival_min_$edge]
      if {[string is double -strict $in] && [string is double -strict $out]} {
        set value [expr {$out - $in}]
        if {$delay eq "" || $value > $delay} {
          set delay $value
        }
      }
    }
    if {![string is double -strict $slack] || $delay eq ""} {
      continue
    }
    dict set margins $name [expr {$slack - $aim - 1.0}]
    dict set delays $name $delay
  }
  set order [lsort -real -decreasing -stride 2 -index 1 $margins]
  set nets {}
  set removed 0
  foreach {name ignored} $order {
    set margin [dict get $margins $name]
    set delay [dict get $delays $name]
    if {$margin < $delay} {
      continue
    }
    set inst [$block findInst $name]
    set related [concat [data_cone $inst forward 24] [data_cone $inst backward 24]]
    foreach other $related {
      if {[dict exists $margins $other]} {
        dict set margins $other [expr {[dict get $margins $other] - $delay}]
      }
    }
    dict unset margins $name
    lappend nets [[[$inst findITerm A] getNet] getName]
    remove_delay_cell $inst
    incr removed
  }
  puts "hold: $removed of [dict size $delays] repair buffers removed where the routed layout meets the aim without them"
  return $nets
}

# the given nets and those of cells changed or moved since the given states
# lose their wires, so that the router takes them anew
proc reroute_nets {before nets} {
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
      if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  return $touched
}
