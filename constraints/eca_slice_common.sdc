# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# the slot memory has a typical view only, so it takes twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# port drivers and loads
# left out while the slice's timing views are written, because the driver
# of the clock port would otherwise be counted into every arc of the view
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# reset from the top
# the top's reset stage for this slice sits beside the slice's reset pin, so
# the slice keeps most of the cycle to spread the reset over its registers
set_input_delay {*}$core_outside -max 300 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# from top registers
set top_in [get_ports {exp_valid exp_data[*] exp_tag[*] exp_target[*] exp_format[*] exp_quad[*] exp_mask[*] rsv_valid rsv_tag[*] rsv_count[*] rel_valid rel_tag[*]}]
set_input_delay {*}$core_outside -max 800 $top_in
set_input_delay {*}$core_outside -min 0 $top_in

# to top registers
set top_out [get_ports {land_valid land_tag[*] drop_valid free_inc}]
set_output_delay {*}$core_outside -max 800 $top_out
set_output_delay {*}$core_outside -min 0 $top_out

# backend read-out
set bk_out [get_ports {bk_valid bk_data[*] bk_slot[*] bk_target[*] bk_quad[*] bk_mask[*]}]
set_output_delay {*}$core_outside -max 675 $bk_out
set_output_delay {*}$core_outside -min 0 $bk_out
set_input_delay {*}$core_outside -max 675 [get_ports bk_ready]
set_input_delay {*}$core_outside -min 0 [get_ports bk_ready]

# backend credits
set cr_in [get_ports {cr_valid cr_slot[*]}]
set_input_delay {*}$core_outside -max 700 $cr_in
set_input_delay {*}$core_outside -min 0 $cr_in

# scan chains
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
