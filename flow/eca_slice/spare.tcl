source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/route.tcl
source $flow_dir/eco/eco.tcl
source $flow_dir/spare/spare.tcl

set ::clock_tree_built 1
read_kit_corners {slow fast}
read_db $::env(PREVIOUS_DB)
read_constraints $::env(SDC)
set_kit_rc
eco_start

# two columns in the logic area beside the SRAMs, six rows 28.8 um apart
set groups {}
set index 0
foreach y {15.48 44.28 73.08 101.88 130.68 159.48} {
  foreach x {16.58 47.79} {
    lappend groups $index $x $y
    incr index
  }
}
spare_keep_runs [list [list 1.08 1.08 63.288 173.88]]
foreach {index x y} $groups {
  spare_group $index $x $y
}

eco_legalize
filler_placement [concat $decap_cells $fill_cells]
check_placement

set violations [eco_route [list -output_drc $stage_dir/drc.rpt -droute_end_iter $route_iterations -verbose 1]]
check_router_markers $stage_dir/drc.rpt
global_connect
check_supplies
check_placement
report_corner_slacks {slow fast}
eco_report spare
spare_write_list $stage_dir/spare_cells.txt $groups
eco_finish
save_stage
