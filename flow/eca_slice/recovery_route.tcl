source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/route.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/eca_slice/recovery.tcl

set ::clock_tree_built 1
open_stage {slow fast}
set_kit_dont_use
set_dont_use $clock_gate_dont_use
keep_port_tree scan_en
set_routing_layers -signal $signal_layers -clock $clock_layers

set_global_routing_layer_adjustment $signal_layers $route_adjustment
report_to global_route {global_route -congestion_report_file $stage_dir/congestion.rpt -verbose}

# setup on the global routes; hold waits for the extracted wires, which the
# global routes misjudge
estimate_parasitics -global_routing
report_corner_slacks {slow fast}
global_route -start_incremental
repair_design
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
}
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_corner_slacks {slow fast}
file rename -force $stage_dir/corners.txt $stage_dir/global_corners.txt
check_route_slack slow $route_setup_floor

report_to antennas {check_antennas}
set route_options [list -output_drc $stage_dir/drc.rpt -droute_end_iter $route_iterations \
  -droute_time_limit $route_time_limit -verbose 1]
detailed_route {*}$route_options
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  detailed_route {*}$route_options
  set violations [detailed_route_num_drvs]
}

# repair on the extracted wires; its routing call also puts back the patches
# that extraction dropped
if {$violations == 0} {
  extract_as_signoff $stage_dir {slow fast}
  set before [instance_states]
  lassign [even_gated_branches core_clk $gate_skew_limit $setup_margin] upsized moved
  if {[llength $upsized] + [llength $moved] > 0} {
    set violations [reroute_changed $before $route_options $moved]
  }
}
if {$violations == 0} {
  extract_as_signoff $stage_dir {slow fast}
  report_corner_slacks {slow fast}
  file rename -force $stage_dir/corners.txt $stage_dir/extracted_corners.txt
  set violations [repair_routed_to_aim $route_options]
  if {$violations > 0} {
    detailed_route {*}$route_options
    set violations [detailed_route_num_drvs]
  }
}
if {$violations > 0} {
  write_db $stage_dir/failed.odb
  write_def $stage_dir/failed.def
  fail "detailed route left $violations violations"
}
check_router_markers $stage_dir/drc.rpt

fill_rows $decap_cells $fill_cells $stage_dir/fill_drc.rpt
global_connect
check_supplies
check_placement

extract_as_signoff $stage_dir {slow fast}
report_corner_slacks {slow fast}
write_placement_summary
check_slvt_share $slvt_limit
save_stage
