source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/eca_top/congestion.tcl
source $flow_dir/eca_top/trunk.tcl
source $flow_dir/eca_top/eco.tcl
source $flow_dir/eca_top/respin.tcl
source $flow_dir/eca_top/recovery.tcl

open_routing_stage
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
global_route -guide_file $stage_dir/route.guide -congestion_report_file $stage_dir/overflow.rpt -verbose
report_region_congestion $stage_dir/route.guide {M2 M3 M4 M5 M6 M7} $stage_dir/congestion.rpt

# the balance again, on the global routes
estimate_parasitics -global_routing
set slice_pins [get_pins [lmap iterm [slice_clock_pins] {pin_name $iterm}]]
set top_pins [register_clock_pins core_clk]
set root [[ord::get_db_block] findInst clock_trunk_root]
set pad_location [lmap value [$root getLocation] {ord::dbu_to_microns $value}]
global_route -start_incremental
balance_two_corners $slice_pins $top_pins $pad_location {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# setup repair on the global routes
# Hold waits for the extracted wires and the trunk's balance on them. The
# global routes misjudge both: in run r10 hold at FF read +15.0 ps here and
# +1.5 ps once extracted, and the trunk's gap moved by 20 to 30 ps.
bound_reset_bypass
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
}
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slacks {slow fast}
file rename -force $stage_dir/corners.txt $stage_dir/global_corners.txt
foreach corner {slow fast} {
  if {[worst_slack -corner $corner -max] < -$route_setup_allowance} {
    fail "setup at $corner misses by over $route_setup_allowance ps at global route"
  }
}

# antennas, detailed route
repair_antennas
set route_options [list -output_drc $stage_dir/drc.rpt -droute_end_iter $route_iterations \
  -droute_time_limit $route_time_limit -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]
detailed_route {*}$route_options
set violations [detailed_route_num_drvs]
puts "route: $violations violations left"

# a second call goes on from the first one's wires
if {$violations > 0} {
  detailed_route {*}$route_options
  set violations [detailed_route_num_drvs]
  puts "route: $violations violations left after a second call"
}

# repair on extracted wires, whose routing call also puts back the patches
# that extraction dropped
if {$violations == 0} {
  extract_as_signoff $stage_dir {slow fast}
  report_corner_slacks {slow fast}
  set violations [rebalance_routed $slice_pins $top_pins $pad_location $route_options]
}
if {$violations == 0} {
  extract_as_signoff $stage_dir {slow fast}
  set violations [trim_pads $slice_pins $top_pins $route_options]
}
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
  set violations [repair_routed_to_aim $route_options]
  if {$violations > 0} {
    detailed_route {*}$route_options
    set violations [detailed_route_num_drvs]
    puts "route: $violations violations left after a further call"
  }
}
if {$violations > 0} {
  write_db $stage_dir/failed.odb
  write_def $stage_dir/failed.def
  fail "detailed route left $violations violations"
}

# fill
filler_placement $fill_cells
global_connect
check_placement
check_supplies
save_stage
