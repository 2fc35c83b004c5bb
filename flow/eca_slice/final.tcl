source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/clock.tcl

set ::clock_tree_built 1
open_stage {slow fast}

# extraction drops the router's patches, so the layout is written first
save_stage
write_verilog -remove_cells [concat $fill_cells $decap_cells] $stage_dir/$level.v

# the kit has one set of extraction rules, so every corner's file holds the same values
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $stage_dir/${level}_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/${level}_$corner.spef
}

report_to tree {report_tree_by_corner {slow fast}}
check_clock_cells core_clk
report_to timing {report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1}
report_to hold {report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1}
report_to limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_corner_slacks {slow fast}
write_placement_summary
