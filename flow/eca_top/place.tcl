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

global_placement -timing_driven -density $place_density

# chains follow the first placement
stitch_scan_chains $scan_chains $async_ports
check_constraints_complete
buffer_ports -inputs -outputs
global_placement -incremental -timing_driven -density $place_density

estimate_parasitics -placement
repair_design
repair_timing -setup

# the blockage would fail the check of the taps inside it, and the cells are spread by now
odb::dbBlockage_destroy $channel_blockage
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
