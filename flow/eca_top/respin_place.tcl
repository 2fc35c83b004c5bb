source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/eca_top/scan.tcl

open_stage slow
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# the channel between slices 3 and 4 keeps room for the export run to the band
set west [[ord::get_db_block] findInst "g_slice\\\[3\\\].u_slice"]
set east [[ord::get_db_block] findInst "g_slice\\\[4\\\].u_slice"]
lassign [instance_box $west] x0 y0 x1 y1
set channel_box [list [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y0] \
  [ord::dbu_to_microns [lindex [instance_box $east] 0]] [ord::dbu_to_microns $y1]]
set channel_blockage [create_blockage -region $channel_box -max_density $channel_density]

# Each slice's reset stage stands in the first row above that slice's reset
# pin. Left to the placer, slice 7's stage sat 118 um west of its pin, and the
# scan-mode reset from the core_rst_n port reached the slice's registers 47 ps
# after the 1.25 ns bound in flat timing (run r05).
set block [ord::get_db_block]
set reset_cells {}
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne $slice_master} {
    continue
  }
  regexp {g_slice\\?\[(\d+)\\?\]} [$slice getName] -> index
  lassign [[$slice findITerm core_rst_n] getAvgXY] found pin_x pin_y
  set row_above ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [[$slice getBBox] yMax] && [$box xMin] <= $pin_x && [$box xMax] >= $pin_x
        && ($row_above eq "" || [$box yMin] < [[$row_above getBBox] yMin])} {
      set row_above $row
    }
  }
  if {$row_above eq ""} {
    fail "no row above the reset pin of [$slice getName]"
  }
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp "^g_slice_reset\\\\?\\\[$index\\\\?\\\]\\.u_reset\\." [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set cells [lmap name [lsort $names] {$block findInst $name}]
  if {[llength $cells] == 0} {
    fail "no reset cells for [$slice getName]"
  }
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set site [[$row_above getSite] getWidth]
  set row_x [[$row_above getBBox] xMin]
  set x [expr {$row_x + (($pin_x - $width / 2 - $row_x) / $site) * $site}]
  foreach inst $cells {
    $inst setOrient [$row_above getOrient]
    $inst setLocation $x [[$row_above getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend reset_cells $inst
    incr x [[$inst getMaster] getWidth]
  }
  puts "place: [llength $cells] reset cells of [$slice getName] above its pin at [ord::dbu_to_microns $pin_x] um"
}

# The core reset synchronizer drives all eight slice reset stages, so it
# stands in the same row, midway between the first and the last of them. Left
# to the placer it sat 30 um off the middle, and the bound on the reset bypass
# missed by 105 ps at global route.
set stage_xs {}
foreach inst $reset_cells {
  lappend stage_xs [lindex [$inst getLocation] 0]
}
set stage_row_y [lindex [[lindex $reset_cells 0] getLocation] 1]
set middle_x [expr {([tcl::mathfunc::min {*}$stage_xs] + [tcl::mathfunc::max {*}$stage_xs]) / 2}]
set names {}
foreach inst [$block getInsts] {
  if {[string match {u_core_reset.*} [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  fail "no cells of the core reset synchronizer"
}
set core_reset_cells [lmap name [lsort $names] {$block findInst $name}]
set middle_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == $stage_row_y && [$box xMin] <= $middle_x && [$box xMax] >= $middle_x} {
    set middle_row $row
  }
}
if {$middle_row eq ""} {
  fail "no row of the reset stages at [ord::dbu_to_microns $middle_x] um"
}
set width 0
foreach inst $core_reset_cells {
  incr width [[$inst getMaster] getWidth]
}
set row_x [[$middle_row getBBox] xMin]
set x [expr {$row_x + (($middle_x - $width / 2 - $row_x) / $site) * $site}]
foreach inst $core_reset_cells {
  $inst setOrient [$middle_row getOrient]
  $inst setLocation $x $stage_row_y
  $inst setPlacementStatus FIRM
  lappend reset_cells $inst
  incr x [[$inst getMaster] getWidth]
}
puts "place: [llength $core_reset_cells] core reset cells at [ord::dbu_to_microns $middle_x] um"

global_placement -timing_driven -density $place_density

# chains follow the first placement
stitch_scan_chains $scan_chains $async_ports
check_constraints_complete
buffer_ports -inputs -outputs
buffer_test_ports
global_placement -incremental -timing_driven -density $place_density

estimate_parasitics -placement
repair_design_all_modes
keep_port_tree scan_en
keep_port_tree test_mode
repair_timing -setup

# the blockage would fail the check of the taps inside it, and the cells are spread by now
odb::dbBlockage_destroy $channel_blockage
foreach inst $reset_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement
global_connect
check_supplies
check_macros $macro_orientations

estimate_parasitics -placement
report_to timing {report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3}
report_to hold {report_checks -path_delay min -digits 3}
report_to slack {report_worst_slack -max; report_tns; report_design_area}
write_placement_summary
write_verilog $stage_dir/$level.v
save_stage
