# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# port drivers and loads
# left out while a block's timing views are written, because the driver
# of the clock port would otherwise be counted into every arc of the view
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# core_clk: reservations
set res_in [get_ports {res_valid res_data[*]}]
set res_out [get_ports {res_ready res_grant res_grant_wave[*] res_grant_err}]
set_input_delay {*}$core_outside -max 560 $res_in
set_input_delay {*}$core_outside -min 0 $res_in
set_output_delay {*}$core_outside -max 560 $res_out
set_output_delay {*}$core_outside -min 0 $res_out

# core_clk: export bus
set exp_in [get_ports {exp_valid exp_data[*] exp_slice[*] exp_tag[*] exp_target[*] exp_format[*] exp_quad[*] exp_mask[*]}]
set_input_delay {*}$core_outside -max 500 $exp_in
set_input_delay {*}$core_outside -min 0 $exp_in
set_output_delay {*}$core_outside -max 500 [get_ports exp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports exp_ready]

# core_clk: backend read-out
set bk_out [get_ports {bk_valid[*] bk_data[*] bk_slot[*] bk_target[*] bk_quad[*] bk_mask[*]}]
set_output_delay {*}$core_outside -max 625 $bk_out
set_output_delay {*}$core_outside -min 0 $bk_out
set_input_delay {*}$core_outside -max 625 [get_ports {bk_ready[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {bk_ready[*]}]

# core_clk: backend credits
set cr_in [get_ports {cr_valid[*] cr_slot[*]}]
set_input_delay {*}$core_outside -max 650 $cr_in
set_input_delay {*}$core_outside -min 0 $cr_in

# reg_clk: register port
set csr_in [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_out [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$reg_outside -max 2000 $csr_in
set_input_delay {*}$reg_outside -min 0 $csr_in
set_output_delay {*}$reg_outside -max 2000 $csr_out
set_output_delay {*}$reg_outside -min 0 $csr_out

# scan chains
# chains 0 to 33 shift on core_clk, chain 34 on reg_clk
set core_chains_in {}
set core_chains_out {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_chains_in "scan_in\[$chain\]"
    lappend core_chains_out "scan_out\[$chain\]"
}
set scan_core_in [get_ports $core_chains_in]
set scan_core_out [get_ports $core_chains_out]
set_input_delay {*}$core_outside -max $scan_budget $scan_core_in
set_input_delay {*}$core_outside -min 0 $scan_core_in
set_output_delay {*}$core_outside -max $scan_budget $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out
set_input_delay {*}$reg_outside -max $scan_budget [get_ports {scan_in[34]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$reg_outside -max $scan_budget [get_ports {scan_out[34]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[34]}]

# asynchronous resets
# Each reset pin goes only to the first stage of a two-flop synchroniser in
# its own domain, which takes its fall and its rise alike, so the pin needs no
# hold check, only a bound of one period of its domain's clock. In shift mode
# test_mode passes the pin straight to every register's reset, and the same
# bound holds there.
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# register port crossing
# Request and acknowledge pass two-flop synchronisers, and the address, data
# and read-back words are held stable while they are sampled. A crossing
# therefore needs no capture edge and no hold check, only a bound of one
# core_clk period so that the words settle before the synchronised handshake.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
