source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/eca_slice/recovery.tcl

set ::clock_tree_built 1
open_stage {slow fast}
check_placement
check_supplies
check_macros $macro_orientations

# the database and the DEF go first, since extraction drops the router's patches
save_stage
write_verilog -remove_cells [concat $fill_cells $decap_cells] $stage_dir/$level.v

# parasitics as sign-off extracts them; the kit has one set of rules
extract_as_signoff $stage_dir {slow fast}
foreach corner {slow typical fast} {
  file copy -force $stage_dir/extracted.spef $stage_dir/${level}_$corner.spef
}

report_to tree {report_tree_by_corner {slow fast}}
check_clock_cells core_clk
report_to timing {report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1}
report_to hold {report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1}
report_to limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_corner_slacks {slow fast}
write_placement_summary
