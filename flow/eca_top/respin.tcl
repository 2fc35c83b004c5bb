# respin settings over the base top's
# The aim is 5 ps plus the 0.8 ps that sign-off read below the flow's final
# report (run r10) and the 0.8 ps that flat timing read below sign-off (run r08).
set hold_margin 7

# setup is repaired to the respin's target of 90 ps with 10 ps for sign-off
set setup_margin 100

# the router's own options, asked for by purpose, where its include gives none
if {[info procs hold_aim_options] eq ""} {
  proc hold_aim_options {} {
    return {}
  }
}

# band chains, each with its clock
set band_chains {32 33 34}

# delay cells by the shortfall that each one covers at FF with the early
# derate, at a light load
set stitch_cells {
  13 BUFx2_ASAP7_75t_R
  15 HB1xp67_ASAP7_75t_R
  21 HB2xp67_ASAP7_75t_R
  29 HB3xp67_ASAP7_75t_R
  37 HB4xp67_ASAP7_75t_R
}

# loads of a net that lie behind buffers only, as pins
proc buffered_loads {net} {
  set loads {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    set front $next
  }
  return $loads
}

# flops of one chain from its scan input to its scan output
proc chain_flops {number} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set flops {}
  set seen [dict create]
  while {1} {
    set next ""
    foreach iterm [buffered_loads $net] {
      set inst [$iterm getInst]
      if {[string match *_scan_mux [$inst getName]] && [[$iterm getMTerm] getName] eq "A1"} {
        set inst [$block findInst [string range [$inst getName] 0 end-9]]
      } elseif {![is_scan_flop $inst] || [[$iterm getMTerm] getName] ne "SI"} {
        continue
      }
      if {$next ne ""} {
        fail "chain $number forks after [llength $flops] flops"
      }
      set next $inst
    }
    if {$next eq ""} {
      break
    }
    if {[dict exists $seen [$next getName]]} {
      fail "chain $number meets [$next getName] twice"
    }
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  set out [[$block findBTerm "scan_out\[$number\]"] getNet]
  if {[llength $flops] == 0 || [lsearch -exact [buffered_net_tree $net] $out] < 0} {
    fail "chain $number does not reach scan_out\[$number\]"
  }
  return $flops
}

proc buffered_net_tree {net} {
  set nets [list $net]
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set child [[$inst findITerm Y] getNet]
          lappend nets $child
          lappend next $child
        }
      }
    }
    set front $next
  }
  return $nets
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName] has no clock"
  }
  return [$net getName]
}

# The first and last flops stay, and the flops between follow one another leaf
# by leaf, each leaf in its placement order. Stitch buffers left without a load
# go.
proc restitch_by_leaf {number} {
  set flops [chain_flops $number]
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set leaves [dict create]
  foreach inst [lrange $flops 1 end-1] {
    dict lappend leaves [clock_leaf $inst] $inst
  }
  set order [list $first]
  dict for {leaf members} $leaves {
    lappend order {*}$members
  }
  lappend order $last

  set joins 0
  set candidates {}
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    set input [scan_input [lindex $order $index]]
    if {[$input getNet] ne "NULL"} {
      set driver [driver_of [$input getNet]]
      if {$driver ne "NULL"} {
        lappend candidates [$driver getInst]
      }
      $input disconnect
    }
    $input connect [[$previous findITerm QN] getNet]
    if {[clock_leaf $previous] ne [clock_leaf [lindex $order $index]]} {
      incr joins
    }
  }
  set removed [remove_unloaded_buffers $candidates]
  puts [format "scan: chain %d restitched, %d flops on %d leaves, %d stitches between leaves, %d stitch buffers removed" \
    $number [llength $order] [dict size $leaves] $joins $removed]
  return $order
}

# old stitch buffers that drive nothing now, and the buffers before them
proc remove_unloaded_buffers {candidates} {
  set removed 0
  set seen [dict create]
  while {[llength $candidates] > 0} {
    set inst [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && ([llength [$out getBTerms]] > 0 || [llength [$out getITerms]] > 1)} {
      continue
    }
    dict set seen [$inst getName] 1
    set feed [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
    incr removed
    if {$feed ne "NULL"} {
      set driver [driver_of $feed]
      if {$driver ne "NULL"} {
        lappend candidates [$driver getInst]
      }
    }
  }
  return $removed
}

proc stitch_cell {shortfall} {
  global stitch_cells
  foreach {covers cell} $stitch_cells {
    if {$shortfall <= $covers} {
      return $cell
    }
  }
  return [lindex $stitch_cells end]
}

# one delay cell beside the sink of each stitch that misses the aim at FF
proc stitch_delay_cells {orders} {
  global hold_margin
  set index 0
  set counts [dict create]
  estimate_parasitics -placement
  set inputs {}
  foreach order $orders {
    foreach inst [lrange $order 1 end] {
      set input [scan_input $inst]
      set pin [get_pins [pin_name $input]]
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack]} {
        fail "no hold slack at [pin_name $input]"
      }
      if {$slack < $hold_margin} {
        lappend inputs [list $input [expr {$hold_margin - $slack}]]
      }
    }
  }
  foreach entry $inputs {
    lassign $entry input shortfall
    set cell [stitch_cell $shortfall]
    set location [pin_location $input]
    insert_buffer -buffer_cell $cell -load_pins [get_pins [pin_name $input]] -location $location \
      -buffer_name hold_stitch_$index -net_name hold_stitch_net_$index
    dict incr counts $cell
    incr index
  }
  puts "scan: $index delay cells at stitch sinks: $counts"
}

# Pads in front of the early side until the fast corner's gap between the
# slices' registers and the top's, on extracted wires, is within half a pad.
# The trunk's nets that change lose their wires for the router.
proc fast_gap {slice_pins top_pins} {
  return [expr {[mean_arrival $slice_pins fast] + [slice_latency fast] - [mean_arrival $top_pins fast]}]
}

proc pad_delay {side corner} {
  lassign [pad_chain $side] pads loads
  if {[llength $pads] == 0} {
    return ""
  }
  set pad [lindex $pads 0]
  return [expr {[clock_arrival [get_pins [pin_name [$pad findITerm Y]]] $corner]
    - [clock_arrival [get_pins [pin_name [$pad findITerm A]]] $corner]}]
}

proc rebalance_extracted {slice_pins top_pins location} {
  global pad_cell
  set gap [fast_gap $slice_pins $top_pins]
  set step [pad_delay top fast]
  if {$step eq ""} {
    set step [pad_delay slices fast]
  }
  if {$step eq "" || $step <= 0} {
    fail "no pad to measure a pad's delay by"
  }
  set moves [expr {int(round(abs($gap) / $step))}]
  puts [format "clock: extracted gap at fast %.1f ps, pad %.1f ps, %d moves" $gap $step $moves]
  set touched {}
  for {set move 0} {$move < $moves} {incr move} {
    set late [expr {$gap > 0 ? "slices" : "top"}]
    set early [expr {$gap > 0 ? "top" : "slices"}]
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

# the balance on extracted wires, routed again where it changed the trunk
proc rebalance_routed {slice_pins top_pins location route_options} {
  set block [ord::get_db_block]
  set before [instance_states]
  global_route -start_incremental
  set touched [rebalance_extracted $slice_pins $top_pins $location]
  if {[llength $touched] == 0} {
    global_route -end_incremental
    return 0
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK}} {
        lappend touched [$net getName]
      }
    }
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "clock: [llength [lsort -unique $touched]] nets routed again after the balance"
  global_route -end_incremental
  detailed_route {*}$route_options
  set violations [detailed_route_num_drvs]
  puts "route: $violations violations left after the balance"
  return $violations
}

# hold repair on extracted wires, with the aim alone; cells that it adds,
# moves or resizes lose the wires of their nets for the router
proc repair_routed_to_aim {route_options} {
  global setup_margin hold_margin
  set before [instance_states]
  global_route -start_incremental
  bound_reset_bypass
  if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  }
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

# Extraction as sign-off makes it. The router's own engine read the trunk's
# long wires with 5 to 7% less capacitance than sign-off's, so the slices'
# clock came 9 ps early at FF and the hold of the credit inputs with it
# (run r16). The technology LEF also gives the cut layers no resistance,
# where sign-off takes the platform's values, in kilohms a cut.
proc set_cut_resistance {} {
  global platform
  set handle [open $platform/setRC.tcl]
  set text [read $handle]
  close $handle
  set count 0
  foreach {line layer value} [regexp -all -inline -line {^\s*set_layer_rc -via (\S+) -resistance (\S+)} $text] {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} {
      fail "no cut layer $layer"
    }
    $cut setResistance [expr {$value * 1000.0}]
    incr count
  }
  if {$count == 0} {
    fail "no via resistance in $platform/setRC.tcl"
  }
  puts "extraction: resistance set on $count cut layers"
}

# the layout as a DEF, extracted in a session of the open engine, and read
# back for the given corners
proc extract_as_signoff {stage_dir corners} {
  global flow_dir
  write_def $stage_dir/extract.def
  set ::env(DEF) $stage_dir/extract.def
  set ::env(SPEF) $stage_dir/extracted.spef
  if {[catch {exec openroad -exit -no_splash -threads 8 $flow_dir/eca_top/extract.tcl > $stage_dir/extract.log 2>@1} message]} {
    fail "extraction failed: $message, see $stage_dir/extract.log"
  }
  file delete $stage_dir/extract.def
  if {[llength $corners] == 0} {
    read_spef $stage_dir/extracted.spef
  } else {
    foreach corner $corners {
      read_spef -corner $corner $stage_dir/extracted.spef
    }
  }
}
