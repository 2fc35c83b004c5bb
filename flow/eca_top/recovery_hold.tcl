source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/eca_top/trunk.tcl
source $flow_dir/eca_top/eco.tcl
source $flow_dir/eca_top/respin.tcl
source $flow_dir/eca_top/recovery.tcl

# Hold is repaired once more with the fast corner alone loaded, as sign-off
# times it, in one session for each mode. The port budgets count from the register nearest the mean clock
# arrival, which sign-off picks at each corner apart: with both corners
# loaded the flow picked another one, and a credit input that the flow held
# at 7 ps read -0.9 ps at sign-off (run r16).
set ::clock_tree_built 1
open_stage fast
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_as_signoff $stage_dir {}
read_constraints $::env(SDC)
bound_reset_bypass
report_to before {report_worst_slack -min; report_worst_slack -max}

# repair, then the router takes the changed nets; the fill goes first
remove_fillers
set route_options [list -output_drc $stage_dir/drc.rpt -droute_end_iter $route_iterations \
  -droute_time_limit $route_time_limit -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]

# In the functional mode's session, repair buffers that the routed layout no
# longer needs go first, and their nets are routed and extracted again before
# the repair times them. The shift mode's session then repairs what that mode
# alone needs.
if {[info exists ::env(TRIM_REPAIR)] && $::env(TRIM_REPAIR)} {
  set before [instance_states]
  global_route -start_incremental
  set nets [trim_repair_buffers $hold_margin]
  detailed_placement
  set touched [reroute_nets $before $nets]
  puts "route: $touched nets routed anew after the trim"
  global_route -end_incremental
  detailed_route {*}$route_options
  if {[detailed_route_num_drvs] > 0} {
    detailed_route {*}$route_options
  }
  if {[detailed_route_num_drvs] > 0} {
    write_db $stage_dir/failed.odb
    fail "detailed route left [detailed_route_num_drvs] violations after the trim"
  }
  extract_as_signoff $stage_dir {}
  report_to trimmed {report_worst_slack -min; report_worst_slack -max}
}

set before [instance_states]
global_route -start_incremental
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
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  detailed_route {*}$route_options
  set violations [detailed_route_num_drvs]
}
if {$violations > 0} {
  write_db $stage_dir/failed.odb
  fail "detailed route left $violations violations after the hold repair"
}

filler_placement $fill_cells
global_connect
check_placement
check_supplies
save_stage

extract_as_signoff $stage_dir {}
report_to after {report_worst_slack -min; report_worst_slack -max}
