source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/eca_slice/recovery.tcl

open_stage {slow fast}
set_kit_dont_use
set_dont_use $clock_gate_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# the SRAMs join the register tree after it is built
set sram_pins [detach_macro_clock_pins $sram_master $sram_clock_pins]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_buffer $clock_leaf_buffer \
  {*}[tree_skew_options $clock_skew_limit]
clock_macros_from_tree $sram_pins core_clk $sram_halo_x $sram_clock_buffer

set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
advance_macro_clocks core_clk $hold_margin $setup_margin
advance_gate_clocks core_clk $setup_margin
report_to tree_built {report_tree_by_corner {slow fast}}

# chains again in leaf order
set orders {}
foreach chain $slice_chains {
  lappend orders [restitch_by_leaf $chain]
}

repair_design {*}[case_port_repair_options]
keep_port_tree scan_en
repair_timing -setup -setup_margin $setup_margin

# one delay cell where a stitch or an input misses the aim, then the repair
stitch_delay_cells $orders
input_delay_cells [hold_input_ports] $hold_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[hold_aim_options]

detailed_placement
check_placement
global_connect
check_supplies
check_macros $macro_orientations

estimate_parasitics -placement
report_to tree {report_tree_by_corner {slow fast}}
check_clock_cells core_clk
check_port_tree scan_en $scan_enable_fanout
report_to timing {report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1}
report_to hold {report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1}
report_corner_slacks {slow fast}
write_placement_summary
check_slvt_share $slvt_limit
save_stage
