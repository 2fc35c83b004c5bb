proc write_placement_summary {} {
  global stage_dir
  set block [ord::get_db_block]
  set cells 0
  set counts [dict create R 0 L 0 SL 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set summary [dict create \
    cells $cells \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    core_area_um2 [format %.1f $core_area] \
    utilization [format %.3f [expr {($cell_area + $macro_area) / $core_area}]] \
    slvt_share [format %.3f [expr {double([dict get $counts SL]) / $cells}]] \
    lvt_share [format %.3f [expr {double([dict get $counts L]) / $cells}]] \
    wns_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] \
    tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]]
  set handle [open $stage_dir/summary.txt w]
  dict for {key value} $summary {
    puts $handle "$key $value"
    puts "summary: $key $value"
  }
  close $handle
}

proc report_corner_slacks {corners} {
  global stage_dir
  set handle [open $stage_dir/corners.txt w]
  foreach corner $corners {
    foreach {side check} {max setup min hold} {
      set worst [worst_slack -corner $corner -$side]
      set total [total_negative_slack -corner $corner -$side]
      set line [format "%-5s %-5s wns %8.1f tns %10.1f" $corner $check $worst $total]
      puts $handle $line
      puts "slack: $line"
    }
  }
  close $handle
}

proc check_slvt_share {limit} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      incr cells
      if {$vt eq "SL"} {
        incr slvt
      }
    }
  }
  set share [expr {double($slvt) / $cells}]
  puts [format "cells: SLVT %d of %d (%.1f%%)" $slvt $cells [expr {100 * $share}]]
  if {$share > $limit} {
    fail [format "SLVT share %.3f is over %.2f" $share $limit]
  }
}

proc report_tree_by_corner {corners} {
  foreach corner $corners {
    puts "corner $corner"
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -corner $corner -digits 1
  }
}
