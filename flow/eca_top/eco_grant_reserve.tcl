source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/eco/eco.tcl

# The base layout is read from its DEF with the ECO slice's abstract, whose
# two new pins the base netlist leaves open; the second ECO connects them.
set ::clock_tree_built 1
read_kit_lefs
read_lef $::env(SLICE_LEF)
read_def $::env(BASE_DEF)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
read_kit_corners {slow fast}
read_liberty -corner slow $::env(SLICE_LIB_SLOW)
read_liberty -corner fast $::env(SLICE_LIB_FAST)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
read_constraints $::env(SDC)
set_kit_rc
estimate_parasitics -placement
eco_start
set block [eco_block]

# head register operands
proc head_d {name} {
  return [eco_pin_net "u_res_queue.$name\$_DFF_P_" D]
}
set next_word {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend next_word [head_d "head_compare\[$bit\]"]
}
lassign [eco_location [eco_inst {u_res_queue.head_compare[3]$_DFF_P_}]] x y
set here [list $x $y]

# compare operand: the slot count plus 2; bit 0 stays as it is
set bit1 [eco_net eco_compare_next1]
eco_cell eco_compare_bit1 INVx1_ASAP7_75t_R $here [list A [lindex $next_word 1] Y $bit1]
set compare_next [list [lindex $next_word 0] $bit1]
set carry [lindex $next_word 1]
foreach bit {2 3 4 5 6 7} {
  set sum [eco_net eco_compare_next$bit]
  eco_cell eco_compare_sum$bit XOR2x1_ASAP7_75t_R $here [list A [lindex $next_word $bit] B $carry Y $sum]
  lappend compare_next $sum
  if {$bit < 7} {
    set next_carry [eco_net eco_compare_carry$bit]
    eco_cell eco_compare_carry$bit AND2x2_ASAP7_75t_R $here [list A [lindex $next_word $bit] B $carry Y $next_carry]
    set carry $next_carry
  }
}
foreach bit {1 2 3 4 5 6 7} {
  eco_connect [eco_inst "u_res_queue.head_compare\[$bit\]\$_DFF_P_"] D [lindex $compare_next $bit]
}

# counts of 127 and 128 become count errors: bit 7, or bits 6 to 0 all set
set low_ones_a [eco_net eco_count_ones_low]
set low_ones_b [eco_net eco_count_ones_high]
set low_ones [eco_net eco_count_ones]
set legal [eco_net eco_count_below_reserve]
eco_cell eco_count_ones_low AND4x1_ASAP7_75t_R $here [list A [lindex $next_word 0] B [lindex $next_word 1] \
  C [lindex $next_word 2] D [lindex $next_word 3] Y $low_ones_a]
eco_cell eco_count_ones_high AND3x1_ASAP7_75t_R $here [list A [lindex $next_word 4] B [lindex $next_word 5] \
  C [lindex $next_word 6] Y $low_ones_b]
eco_cell eco_count_ones AND2x2_ASAP7_75t_R $here [list A $low_ones_a B $low_ones_b Y $low_ones]
eco_cell eco_count_below_reserve NOR2x1_ASAP7_75t_R $here [list A [lindex $next_word 7] B $low_ones Y $legal]

set error_flop [eco_inst {u_res_queue.head_count_error$_DFF_P_}]
set error_base [head_d head_count_error]
set error_base_n [eco_net eco_count_error_base_n]
set error_next [eco_net eco_count_error_next]
eco_cell eco_count_error_base_inv INVx1_ASAP7_75t_R $here [list A $error_base Y $error_base_n]
eco_cell eco_count_error NAND2x1_ASAP7_75t_R $here [list A $error_base_n B $legal Y $error_next]
eco_connect $error_flop D $error_next

# an entry refused for its count opens with nothing outstanding
for {set bit 0} {$bit < 11} {incr bit} {
  set flop [eco_inst "u_res_queue.head_outstanding\[$bit\]\$_DFF_P_"]
  set base [head_d "head_outstanding\[$bit\]"]
  set kept [eco_net eco_outstanding_next$bit]
  eco_cell eco_outstanding$bit AND2x2_ASAP7_75t_R [eco_location $flop] [list A $base B $legal Y $kept]
  eco_connect $flop D $kept
}

# new cells take free places in the fill; only they move
eco_legalize
check_placement
eco_report grant_reserve
eco_finish
save_stage
