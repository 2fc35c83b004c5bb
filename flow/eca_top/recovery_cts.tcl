source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/eca_top/trunk.tcl
source $flow_dir/eca_top/respin.tcl
source $flow_dir/eca_top/recovery.tcl

open_stage {slow fast}
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# tree of the top's own registers
# The slices come off core_clk while the builder runs, so that it balances the
# top's registers and clock gates alone and leaves the trunk to this script.
set clock_net [[$block findBTerm core_clk] getNet]
set slice_pins [slice_clock_pins]
foreach iterm $slice_pins {
  $iterm disconnect
}
clock_tree_synthesis {*}[tree_skew_options $cts_max_skew]
report_to cts {report_cts}

# gated registers with the ungated ones they exchange data with
set_propagated_clock [all_clocks]
advance_gate_clocks core_clk $setup_margin

# a clock port that still drives a register gets a buffer of its own
foreach clock {core_clk reg_clk} {
  set net [[$block findBTerm $clock] getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      incr bare
    }
  }
  if {$bare > 0} {
    puts "clock: $clock drives $bare pins without a buffer"
    insert_buffer -buffer_cell $trunk_cell -net $clock -buffer_name ${clock}_root -net_name ${clock}_root_net
  }
}

# trunk along the band
# One buffer above the middle of the slice row feeds the top's tree and two
# halves of the trunk, each half splits once more, and every slice gets a tap
# right above its clock pin.
foreach iterm $slice_pins {
  $iterm connect $clock_net
}
set top_feed {}
foreach iterm [$clock_net getITerms] {
  if {[lsearch -exact $slice_pins $iterm] < 0} {
    lappend top_feed $iterm
  }
}
set pin_y [lindex [pin_location [lindex $slice_pins 0]] 1]
set middle_x 0.0
foreach iterm $slice_pins {
  set middle_x [expr {$middle_x + [lindex [pin_location $iterm] 0] / [llength $slice_pins]}]
}
set root [insert_trunk_buffer clock_trunk_root $trunk_cell [concat $top_feed $slice_pins] \
  [list $middle_x [expr {$pin_y + $root_rise}]]]
set trunk_insts [list $root]

set groups [list $slice_pins]
set depth 0
while {[llength [lindex $groups 0]] > 1} {
  incr depth
  set next {}
  foreach group $groups {
    set half [expr {[llength $group] / 2}]
    lappend next [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
  }
  set groups $next
  set index 0
  foreach group $groups {
    set x 0.0
    foreach iterm $group {
      set x [expr {$x + [lindex [pin_location $iterm] 0] / [llength $group]}]
    }
    if {[llength $group] == 1} {
      set name clock_tap_$index
      set y [expr {$pin_y + $tap_rise}]
    } else {
      set name clock_trunk_${depth}_$index
      set y [expr {$pin_y + $trunk_rise}]
    }
    lappend trunk_insts [insert_trunk_buffer $name $trunk_cell $group [list $x $y]]
    incr index
  }
}

# repeaters keep every stretch short, so that cells rather than wires set the
# trunk's delay and it scales between corners as the top's tree does
set repeaters {}
foreach inst [lrange $trunk_insts 1 end] {
  set input [$inst findITerm A]
  lassign [pin_location [driver_of [$input getNet]]] x0 y0
  lassign [pin_location $input] x1 y1
  set count [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $trunk_step)) - 1}]
  set loads [list $input]
  for {set k $count} {$k >= 1} {incr k -1} {
    set share [expr {double($k) / ($count + 1)}]
    set location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    set repeater [insert_trunk_buffer [$inst getName]_repeater_$k $trunk_cell $loads $location]
    lappend repeaters $repeater
    set loads [list [$repeater findITerm A]]
  }
}
set trunk_insts [concat $trunk_insts $repeaters]

# balance against the slices' own trees
# The builder ignores latencies set on pins, so the trunk is balanced with pads
# behind its root instead.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slice_sta_pins [get_pins [lmap iterm $slice_pins {pin_name $iterm}]]
set top_sta_pins [register_clock_pins core_clk]
set pad_location [list $middle_x [expr {$pin_y + $root_rise}]]
balance_two_corners $slice_sta_pins $top_sta_pins $pad_location {estimate_parasitics -placement}

# the trunk keeps its cells and gets wide wires
create_ndr -name clock_trunk -width *2 -spacing *2
foreach inst [concat $trunk_insts [lindex [pad_chain top] 0] [lindex [pad_chain slices] 0]] {
  set_dont_touch [get_cells [$inst getName]]
  set net [[$inst findITerm Y] getNet]
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# timing with the tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
bound_reset_bypass

# band chains again, leaf by leaf
set orders {}
foreach number $band_chains {
  lappend orders [restitch_by_leaf $number]
}
estimate_parasitics -placement
repair_design_all_modes
keep_port_tree scan_en
keep_port_tree test_mode
# a setup pass with nothing to mend still resizes and unbuffers the whole design,
# which only brings hold misses, so it runs on a miss alone
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
}
stitch_delay_cells $orders
input_delay_cells [hold_input_ports] $hold_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[hold_aim_options]
detailed_placement
check_placement
global_connect
check_supplies
check_macros $macro_orientations

estimate_parasitics -placement
report_clock_balance clock $slice_sta_pins $top_sta_pins
report_to timing {report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3}
report_to hold {report_checks -path_delay min -format full_clock_expanded -digits 3}
report_corner_slacks {slow fast}
write_placement_summary
write_verilog $stage_dir/$level.v
save_stage
