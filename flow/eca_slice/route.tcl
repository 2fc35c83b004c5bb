source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/route.tcl

set ::clock_tree_built 1
open_stage {slow fast}
set_kit_dont_use
set_dont_use $clock_gate_dont_use
keep_port_tree scan_en
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route ends in an error while any overflow is left
set_global_routing_layer_adjustment $signal_layers $route_adjustment
report_to global_route {global_route -congestion_report_file $stage_dir/congestion.rpt -verbose}

estimate_parasitics -global_routing
report_corner_slacks {slow fast}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

estimate_parasitics -global_routing
report_corner_slacks {slow fast}
check_route_slack slow $route_setup_floor

report_to antennas {check_antennas}

detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $route_iterations -verbose 1
check_router_markers $stage_dir/drc.rpt

fill_rows $decap_cells $fill_cells $stage_dir/fill_drc.rpt
global_connect
check_supplies
check_placement

report_corner_slacks {slow fast}
write_placement_summary
check_slvt_share $slvt_limit
save_stage
