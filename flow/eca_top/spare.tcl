source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/route.tcl
source $flow_dir/eco/eco.tcl
source $flow_dir/spare/spare.tcl

# the ECO top is read from its DEF with the spare slice's abstract
set ::clock_tree_built 1
read_kit_lefs
read_lef $::env(SLICE_LEF)
read_def $::env(START_DEF)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
read_kit_corners {slow fast}
read_liberty -corner slow $::env(SLICE_LIB_SLOW)
read_liberty -corner fast $::env(SLICE_LIB_FAST)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
read_constraints $::env(SDC)
set_kit_rc
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
eco_start
set block [eco_block]

# one row of groups along the band, none above the channel of the export bus
set band {177.12 201.96}
set corridor {296.784 308.448}
set groups {}
for {set index 0} {$index < 18} {incr index} {
  lappend groups $index [expr {18.08 + 33.5 * $index}] 189.54
}
spare_keep_runs [list [list 1.08 {*}[lindex $band 0] [lindex $corridor 0] [lindex $band 1]] \
  [list [lindex $corridor 1] [lindex $band 0] 604.152 [lindex $band 1]]]
foreach {index x y} $groups {
  spare_group $index $x $y
}

# The base rows had plain fill. They are filled again with decaps first, as
# the slice's are, and get plain fill again if the router cannot clear a
# marker beside a decap.
set decap_cells [kit_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1}]
eco_legalize
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    $inst setPlacementStatus PLACED
  }
}
remove_fillers
filler_placement [concat $decap_cells $fill_cells]
check_placement

set route_options [list -output_drc $stage_dir/drc.rpt -droute_end_iter $route_iterations \
  -droute_time_limit $route_time_limit -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]
set violations [eco_route $route_options]
for {set call 2} {$call <= 4 && $violations > 0} {incr call} {
  detailed_route {*}$route_options
  set violations [detailed_route_num_drvs]
  puts "route: $violations violations left after call $call"
}
if {$violations > 0} {
  puts "fill: $violations violations with decap cells, filling without them"
  remove_fillers
  filler_placement $fill_cells
  detailed_route {*}$route_options
  set violations [detailed_route_num_drvs]
}
if {$violations > 0} {
  write_db $stage_dir/failed.odb
  fail "the spare stage's routing left $violations violations"
}
global_connect
check_placement
check_supplies
report_corner_slacks {slow fast}
eco_report spare
spare_write_list $stage_dir/spare_cells.txt $groups
eco_finish
save_stage
