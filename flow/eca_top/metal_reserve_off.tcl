source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/eco/eco.tcl

# ECO 3 in metal: spare cells and connections change, and no cell is added,
# removed or moved, so nothing is legalized, repaired or filled here
open_routing_stage
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
eco_start
set block [eco_block]

proc spare {name} {
  set inst [eco_inst $name]
  if {![string match spare_* $name]} {
    fail "eco: $name is not a spare cell"
  }
  global spares_used
  lappend spares_used $name
  return $inst
}

proc connect_pins {inst pins} {
  foreach {pin net} $pins {
    eco_connect $inst $pin $net
  }
}

proc qn {name} {
  return [eco_pin_net "$name\$_DFF_P_" QN]
}

proc pin_net {inst pin} {
  return [eco_pin_net [$inst getName] $pin]
}

set spares_used {}

# register bit: group 8, beside hold, on hold's clock leaf and after it on its chain
set hold [eco_inst {u_csr_regs.hold$_SDFFE_PP0P_}]
set flop [spare spare_08_flop_0]
set reserve_off_n [eco_flop_output $flop]
connect_pins $flop [list CLK [pin_net $hold CLK] SE [pin_net $hold SE]]
eco_join_chain $hold [list $flop]

# address 0x04: bits 7 to 4 from ECO 2's decode, bit 3 low, bit 2 high, bits 1 and 0 low
set address_n {}
foreach bit {0 1 2 3} {
  lappend address_n [qn "u_csr_front.cross_addr\[$bit\]"]
}
set high_zero [pin_net [eco_inst eco_address_id_high] Y]
set low_zero [eco_net eco3_address_low_zero]
connect_pins [spare spare_08_and2_0] [list A [lindex $address_n 1] B [lindex $address_n 0] Y $low_zero]
set bit2 [eco_net eco3_address_bit2]
connect_pins [spare spare_08_inv_0] [list A [lindex $address_n 2] Y $bit2]
set at_control [eco_net eco3_address_control]
connect_pins [spare spare_08_and4_0] [list A $high_zero B [lindex $address_n 3] C $low_zero D $bit2 Y $at_control]

# write: access, a write, address 0x04; the multiplexer keeps the bit otherwise
set access [pin_net [eco_inst u_csr_regs.u_read_gate.u_icg] ENA]
set write [pin_net [eco_inst eco_write] Y]
set write_control_n [eco_net eco3_write_control_n]
connect_pins [spare spare_08_nand3_0] [list A $at_control B $access C $write Y $write_control_n]
set write_control [eco_net eco3_write_control]
connect_pins [spare spare_08_inv_1] [list A $write_control_n Y $write_control]
set next [eco_net eco3_reserve_off_next]
connect_pins [spare spare_08_aoi22_0] [list A1 $write_control A2 [qn {u_csr_front.cross_wdata[1]}] \
  B1 $write_control_n B2 $reserve_off_n Y $next]

# the synchronous core reset, as hold takes it
lassign [eco_location $hold] x y
set reset [eco_tree_net [output_net [eco_inst u_core_reset.u_bypass]] 0 $x $y]
set flop_d [eco_net eco3_reserve_off_d]
connect_pins [spare spare_08_and2_1] [list A $reset B $next Y $flop_d]
eco_connect $flop D $flop_d

# read-back into read data bit 1, after ECO 2's credit error term
set read [qn u_csr_front.cross_write]
set read_control_n [eco_net eco3_read_control_n]
connect_pins [spare spare_08_nand2_0] [list A $at_control B $read Y $read_control_n]
set read_reserve_off [eco_net eco3_read_reserve_off]
connect_pins [spare spare_08_nor2_0] [list A $read_control_n B $reserve_off_n Y $read_reserve_off]
set rdata1 [eco_inst {u_csr_regs.cross_rdata[1]$_DFF_P_}]
set rdata1_base [pin_net $rdata1 D]
set rdata1_next [eco_net eco3_read_data1]
connect_pins [spare spare_08_or2_0] [list A $rdata1_base B $read_reserve_off Y $rdata1_next]
eco_connect $rdata1 D $rdata1_next

# ID version 0x03: read data bit 8 takes its base input again
set version8 [eco_inst eco_version_bit8]
eco_connect [eco_inst {u_csr_regs.cross_rdata[8]$_DFF_P_}] D [pin_net $version8 A]

# compare operand: bit 1 and the carry from it take the register, group 7
set compare_invert [eco_inst eco_compare_bit1]
set count1 [pin_net $compare_invert A]
set compare1 [eco_net eco3_compare_next1]
connect_pins [spare spare_07_xor2_0] [list A $count1 B $reserve_off_n Y $compare1]
eco_connect [eco_inst {u_res_queue.head_compare[1]$_DFF_P_}] D $compare1
set carry1 [eco_net eco3_compare_carry1]
connect_pins [spare spare_07_and2_0] [list A $count1 B $reserve_off_n Y $carry1]
eco_connect [eco_inst eco_compare_sum2] B $carry1
eco_connect [eco_inst eco_compare_carry2] B $carry1

# counts of 127 and 128 are legal while the bit is set
set below_reserve [eco_inst eco_count_below_reserve]
set legal [pin_net $below_reserve Y]
set legal_loads {}
foreach iterm [$legal getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend legal_loads [$iterm getInst] [[$iterm getMTerm] getName]
  }
}
# The gate alone gave 357 ps of slew at its twelve loads, over the 320 ps
# limit, so the group's buffer drives them.
set legal_gate [eco_net eco3_count_legal_gate]
connect_pins [spare spare_07_oai21_0] [list A1 [pin_net $below_reserve A] A2 [pin_net $below_reserve B] \
  B $reserve_off_n Y $legal_gate]
set legal_next [eco_net eco3_count_legal]
connect_pins [spare spare_07_buf_0] [list A $legal_gate Y $legal_next]
foreach {load pin} $legal_loads {
  eco_connect $load $pin $legal_next
}
puts "eco: the legal term moves to [expr {[llength $legal_loads] / 2}] loads"

# only the changed nets are routed again
set route_options [list -output_drc $stage_dir/drc.rpt -droute_end_iter $route_iterations \
  -droute_time_limit $route_time_limit -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]
set violations [eco_route $route_options]
for {set call 2} {$call <= 4 && $violations > 0} {incr call} {
  detailed_route {*}$route_options
  set violations [detailed_route_num_drvs]
  puts "route: $violations violations left after call $call"
}
if {$violations > 0} {
  write_db $stage_dir/failed.odb
  fail "the metal change's routing left $violations violations"
}
global_connect
check_placement
check_supplies
report_corner_slacks {slow fast}
eco_report reserve_off
set file [open $stage_dir/spares_used.txt w]
foreach name $spares_used {
  puts $file "$name [[[eco_inst $name] getMaster] getName]"
}
close $file
set file [open $stage_dir/nets_routed.txt w]
foreach net $eco_touched {
  puts $file [$net getName]
}
close $file
eco_finish
save_stage
