source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/eco/eco.tcl

open_routing_stage
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
eco_start
set block [eco_block]

# the base netlist's register names keep the escape of their index brackets
proc bus_name {name index suffix} {
  return "$name\\\[$index\\\]$suffix"
}

proc flop {name} {
  return [eco_inst "$name\$_DFF_P_"]
}
proc qn {name} {
  return [eco_pin_net "$name\$_DFF_P_" QN]
}
set reset_root [output_net [eco_inst u_core_reset.u_bypass]]
set enable_root [[$block findBTerm scan_en] getNet]

# register side: the write data bits 3 to 7, which the base leaves out,
# join the request holding register on its own gated clock and chain
set holding [flop {u_csr_front.cross_wdata[2]}]
lassign [eco_location $holding] x y
set added {}
foreach bit {3 4 5 6 7} {
  set port [[$block findBTerm "csr_wdata\[$bit\]"] getNet]
  set buffered [eco_net "eco_csr_wdata${bit}_buffered"]
  lassign [eco_port_location "csr_wdata\[$bit\]"] px py
  eco_cell "eco_csr_wdata${bit}_input" BUFx2_ASAP7_75t_R [list $px [expr {$py - 1.0}]] [list A $port Y $buffered]
  lappend added [eco_cell [bus_name u_csr_front.cross_wdata $bit \$_DFF_P_] SDFHx1_ASAP7_75t_R [list $x $y] \
    [list CLK [eco_pin_net "u_csr_front.cross_wdata\[2\]\$_DFF_P_" CLK] D $buffered \
      SE [eco_pin_net "u_csr_front.cross_wdata\[2\]\$_DFF_P_" SE]]]
}
eco_join_chain $holding $added

# core side: address 0x48 and 0x00 from the held request
lassign [eco_location [eco_inst u_csr_regs.u_read_gate.u_icg]] x y
set here [list $x $y]
set address_n {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend address_n [qn "u_csr_front.cross_addr\[$bit\]"]
}
set read_n [qn u_csr_front.cross_write]
proc gate {name master location pins} {
  set net [eco_net $name]
  eco_cell $name $master $location [concat $pins [list Y $net]]
  return $net
}
set bits_6_3 [gate eco_address_bits_6_3 NOR2x1_ASAP7_75t_R $here [list A [lindex $address_n 6] B [lindex $address_n 3]]]
set zeros_high [gate eco_address_zeros_high AND4x1_ASAP7_75t_R $here [list A [lindex $address_n 7] \
  B [lindex $address_n 5] C [lindex $address_n 4] D [lindex $address_n 2]]]
set zeros_low [gate eco_address_zeros_low AND3x1_ASAP7_75t_R $here [list A [lindex $address_n 1] \
  B [lindex $address_n 0] C $bits_6_3]]
set at_credit_error [gate eco_address_credit_error AND2x2_ASAP7_75t_R $here [list A $zeros_high B $zeros_low]]
set read_credit_error [gate eco_read_credit_error AND2x2_ASAP7_75t_R $here [list A $at_credit_error B $read_n]]
set id_high [gate eco_address_id_high AND4x1_ASAP7_75t_R $here [list A [lindex $address_n 7] \
  B [lindex $address_n 6] C [lindex $address_n 5] D [lindex $address_n 4]]]
set id_low [gate eco_address_id_low AND4x1_ASAP7_75t_R $here [list A [lindex $address_n 3] \
  B [lindex $address_n 2] C [lindex $address_n 1] D [lindex $address_n 0]]]
set read_id_n [gate eco_read_id_n NAND3x1_ASAP7_75t_R $here [list A $id_high B $id_low C $read_n]]

# ID version 0x02: bit 8 low and bit 9 high on a read of address 0
set rdata8 [flop {u_csr_regs.cross_rdata[8]}]
set base8 [eco_pin_net {u_csr_regs.cross_rdata[8]$_DFF_P_} D]
eco_connect $rdata8 D [gate eco_version_bit8 AND2x2_ASAP7_75t_R $here [list A $base8 B $read_id_n]]
set rdata9 [flop {u_csr_regs.cross_rdata[9]}]
set base9 [eco_pin_net {u_csr_regs.cross_rdata[9]$_DFF_P_} D]
set base9_n [gate eco_version_bit9_base_n INVx1_ASAP7_75t_R $here [list A $base9]]
eco_connect $rdata9 D [gate eco_version_bit9 NAND2x1_ASAP7_75t_R $here [list A $base9_n B $read_id_n]]

# write of one clears: access, a write, address 0x48, out of reset
set access [[[eco_inst u_csr_regs.u_read_gate.u_icg] findITerm ENA] getNet]
set write [gate eco_write INVx1_ASAP7_75t_R $here [list A $read_n]]
set reset [eco_tree_net $reset_root 0 $x $y]
set write_credit_error_n [gate eco_write_credit_error_n NAND4xp75_ASAP7_75t_R $here [list A $at_credit_error \
  B $access C $reset D $write]]

# per slice: the clear register in the register block, since it takes the
# write data across the register crossing, and the flag into the read data
# The flag and clear wires run up to 300 um along the band. Repeaters every
# 60 um, the first by the slice's pin, since repair left the slice's own
# output buffer driving the whole wire of slice 7.
proc pin_location {inst pin} {
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 1.0}]]
}

proc repeat_wire {name net from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  set count [expr {int((abs($x2 - $x1) + abs($y2 - $y1)) / 60.0)}]
  for {set step 0} {$step < $count} {incr step} {
    set fraction [expr {$step == 0 ? 0.0 : double($step) / $count}]
    set next [eco_net $name$step]
    eco_cell "${name}er$step" BUFx4f_ASAP7_75t_R \
      [list [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}]] [list A $net Y $next]
    set net $next
  }
  return $net
}

set clear_leaf [eco_leaf_near_mean $x $y 80]
set clear_enable [eco_tree_net $enable_root 0 $x $y]
set chain_link [eco_chain_link_on $clear_leaf {}]
set clear_flops {}
for {set slice 0} {$slice < 8} {incr slice} {
  set inst [eco_inst "g_slice\[$slice\].u_slice"]
  set wdata_n [qn "u_csr_front.cross_wdata\[$slice\]"]
  set clear_next [gate "eco_credit_error_clear_next$slice" NOR2x1_ASAP7_75t_R $here \
    [list A $write_credit_error_n B $wdata_n]]
  set clear_flop [eco_cell [bus_name u_csr_regs.credit_error_clear $slice \$_SDFF_PP0_] SDFHx1_ASAP7_75t_R $here \
    [list CLK $clear_leaf D $clear_next SE $clear_enable]]
  lappend clear_flops $clear_flop
  set pin_location [pin_location $inst credit_error_clear]
  set clear [eco_net "eco_credit_error_clear$slice"]
  eco_cell "eco_credit_error_clear_out$slice" INVx2_ASAP7_75t_R $here \
    [list A [eco_flop_output $clear_flop] Y $clear]
  eco_connect $inst credit_error_clear [repeat_wire "eco_credit_error_clear${slice}_repeat" $clear $here $pin_location]

  set flag [eco_net "eco_credit_error$slice"]
  eco_connect $inst credit_error $flag
  set rdata [flop "u_csr_regs.cross_rdata\[$slice\]"]
  set base [eco_pin_net "u_csr_regs.cross_rdata\[$slice\]\$_DFF_P_" D]
  set flag [repeat_wire "eco_credit_error${slice}_repeat" $flag [pin_location $inst credit_error] [eco_location $rdata]]
  eco_connect $rdata D [gate "eco_read_data$slice" AO21x1_ASAP7_75t_R [eco_location $rdata] \
    [list A1 $read_credit_error A2 $flag B $base]]
}
eco_join_chain $chain_link $clear_flops

# new cells take free places in the fill; the long new wires get buffers and
# the new paths setup and hold repair, with the start cells and nets left alone
eco_legalize
eco_fence_start_cells
foreach pass {1 2} {
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  eco_legalize
}
estimate_parasitics -placement
report_corner_slacks {slow fast}
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
eco_legalize
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
eco_legalize
filler_placement $fill_cells
check_placement

set route_options [list -output_drc $stage_dir/drc.rpt -droute_end_iter $route_iterations \
  -droute_time_limit $route_time_limit -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]
# a call ends when its violations stop falling, and the next goes on from its wires
set violations [eco_route $route_options]
for {set call 2} {$call <= 4 && $violations > 0} {incr call} {
  detailed_route {*}$route_options
  set violations [detailed_route_num_drvs]
  puts "route: $violations violations left after call $call"
}
if {$violations > 0} {
  write_db $stage_dir/failed.odb
  fail "the ECO's routing left $violations violations"
}
global_connect
check_placement
check_supplies
report_corner_slacks {slow fast}
eco_report credit_error
eco_finish
save_stage
