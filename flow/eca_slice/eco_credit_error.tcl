source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/route.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/eco/eco.tcl

# the base constraints pick the clock leaf, and the ECO's, which name the new
# ports, are read after the edits
set ::clock_tree_built 1
read_kit_corners {slow fast}
read_db $::env(PREVIOUS_DB)
read_constraints $::env(BASE_SDC)
set_kit_rc
estimate_parasitics -placement
set block [eco_block]
eco_start

# ports at the two spare north positions, after free_inc
proc spare_port {name direction step} {
  set block [eco_block]
  set before [lindex [[$block findBTerm free_inc] getBPins] 0]
  set after [lindex [[$block findBTerm {scan_out[0]}] getBPins] 0]
  set pitch [expr {([[lindex [$after getBoxes] 0] xMin] - [[lindex [$before getBoxes] 0] xMin]) / 3}]
  set net [odb::dbNet_create $block $name]
  eco_touch $net
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  $bterm setSigType SIGNAL
  set pin [odb::dbBPin_create $bterm]
  foreach box [$before getBoxes] {
    odb::dbBox_create $pin [$box getTechLayer] [expr {[$box xMin] + $step * $pitch}] [$box yMin] \
      [expr {[$box xMax] + $step * $pitch}] [$box yMax]
  }
  $pin setPlacementStatus [$before getPlacementStatus]
  return $net
}

set error_port [spare_port credit_error OUTPUT 1]
set clear_port [spare_port credit_error_clear INPUT 2]
set pin_box [lindex [[lindex [[$block findBTerm credit_error] getBPins] 0] getBoxes] 0]
set pin_x [ord::dbu_to_microns [$pin_box xMin]]
set pin_y [ord::dbu_to_microns [$pin_box yMin]]

# existing signals of the credit return
set accepted u_credit.accepted\$_SDFF_PP0_
set accept_next [eco_pin_net $accepted D]
set valid_n [eco_pin_net cr_valid_q\$_SDFF_PP0_ QN]
lassign [eco_location [eco_inst $accepted]] drop_x drop_y
set reset_root [[$block findBTerm core_rst_n] getNet]
set enable_root [[$block findBTerm scan_en] getNet]

# the flag sits with free_inc, the register of the other north output, on
# a leaf clocked near the mean arrival, since both its ports have budgets
set neighbour u_credit.free_inc\$_SDFF_PP0_
lassign [eco_location [eco_inst $neighbour]] flag_x flag_y
set flag_leaf [eco_leaf_near_mean $flag_x $flag_y 30]

# registered drop
set drop_reset [eco_tree_net $reset_root 0 $drop_x $drop_y]
set drop_any [eco_net eco_credit_drop]
set drop_next [eco_net eco_drop_seen_next]
eco_cell eco_credit_drop_nor NOR2x1_ASAP7_75t_R [list $drop_x $drop_y] [list A $valid_n B $accept_next Y $drop_any]
eco_cell eco_drop_seen_reset AND2x2_ASAP7_75t_R [list $drop_x $drop_y] [list A $drop_any B $drop_reset Y $drop_next]
set drop_flop [eco_cell u_credit.drop_seen\$_SDFF_PP0_ SDFHx1_ASAP7_75t_R [list $drop_x $drop_y] \
  [list CLK [eco_pin_net $accepted CLK] D $drop_next SE [eco_tree_net $enable_root 0 $drop_x $drop_y]]]
set drop_seen_n [eco_flop_output $drop_flop]

# sticky flag by the north pins; the drop sets it in its own cycle and the next
# one, so that a clear, which arrives a cycle after the register access, takes
# exactly the errors that a read at that access returns
set clear_buffered [eco_net eco_credit_error_clear_buffered]
eco_cell eco_credit_error_clear_input BUFx2_ASAP7_75t_R [list $pin_x [expr {$pin_y - 1.0}]] \
  [list A $clear_port Y $clear_buffered]

set clear $clear_buffered
set flag_reset [eco_tree_net $reset_root 0 $flag_x $flag_y]
set flag_kept [eco_net eco_credit_error_kept]
set flag_next [eco_net eco_credit_error_next]
set flag_flop [eco_cell u_credit.credit_error\$_SDFF_PP0_ SDFHx1_ASAP7_75t_R [list $flag_x $flag_y] \
  [list CLK $flag_leaf D $flag_next SE [eco_tree_net $enable_root 0 $flag_x $flag_y]]]
set flag_n [eco_flop_output $flag_flop]
eco_cell eco_credit_error_hold OAI21x1_ASAP7_75t_R [list $flag_x $flag_y] \
  [list A1 $flag_n A2 $clear B $drop_seen_n Y $flag_kept]
eco_cell eco_credit_error_reset OA21x2_ASAP7_75t_R [list $flag_x $flag_y] \
  [list A1 $flag_kept A2 $drop_any B $flag_reset Y $flag_next]
set flag [eco_net eco_credit_error]
eco_cell eco_credit_error_inv INVx1_ASAP7_75t_R [list $flag_x $flag_y] [list A $flag_n Y $flag]
eco_cell eco_credit_error_output BUFx2_ASAP7_75t_R [list $pin_x [expr {$pin_y - 1.0}]] \
  [list A $flag Y $error_port]

# both flops join chains beside them
eco_join_chain [eco_chain_link_near $drop_x $drop_y [list $drop_flop $flag_flop]] [list $drop_flop]
eco_join_chain [eco_chain_link_near $flag_x $flag_y [list $drop_flop $flag_flop]] [list $flag_flop]

read_constraints $::env(SDC)
set_kit_rc
check_constraints_complete

# new cells take free places in the fill; only they move
eco_legalize
check_placement

# The clear's budget lets it arrive at the mean clock arrival, so it gets
# delay cells until its hold margin is met; hold repair would pad the flag's
# D pin instead, which the long credit drop path shares.
estimate_parasitics -placement
set stage 0
while {[get_property [lindex [find_timing_paths -from [get_ports credit_error_clear] -path_delay min] 0] slack] < $hold_margin} {
  incr stage
  if {$stage > 4} {
    fail "the clear's hold margin is not met with four delay cells"
  }
  set delayed [eco_net eco_credit_error_clear_delay$stage]
  set delay [eco_cell eco_credit_error_clear_delay$stage HB4xp67_ASAP7_75t_R [eco_location [eco_inst eco_credit_error_hold]] \
    [list A $clear_buffered Y $delayed]]
  foreach iterm [$clear_buffered getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $delay} {
      eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $delayed
    }
  }
  eco_legalize
  estimate_parasitics -placement
}
puts "eco: the clear passes $stage delay cells"

# hold repair on the other new cells and nets alone
eco_fence_start_cells
set_dont_touch [get_nets [$flag_next getName]]
report_corner_slacks {slow fast}
repair_timing -hold -hold_margin $hold_margin
eco_legalize
filler_placement [concat $decap_cells $fill_cells]
check_placement

set violations [eco_route [list -output_drc $stage_dir/drc.rpt -droute_end_iter $route_iterations -verbose 1]]
check_router_markers $stage_dir/drc.rpt
global_connect
check_supplies
check_placement
report_corner_slacks {slow fast}
eco_report credit_error
eco_finish
save_stage
