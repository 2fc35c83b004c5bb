source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/eca_slice/scan.tcl

open_stage slow
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

# chains follow the first placement
stitch_scan_chains $scan_chains $async_ports
check_constraints_complete
global_placement -incremental -timing_driven -density $place_density

# a buffer at every port that switches; repairs leave them in place
buffer_ports -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design
repair_timing -setup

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
