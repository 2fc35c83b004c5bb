source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/eco/eco.tcl

open_routing_stage
set_kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
eco_start
set block [eco_block]

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

proc tie_high {net} {
  return [string match TIEHI* [driver_master $net]]
}

# The synchroniser stages keep their cells and places. A stage whose data was
# tied high takes its pin's level there instead, and the tie moves to the
# clear, so the fall passes the stages as the rise does; the second stage's
# clear joins the tie of its own set. No cell is added, removed or moved.
set first_stages 0
set second_stages 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(u_core_reset\.stages\\?\[[01]\\?\]|u_reg_reset\.stages\\?\[[01]\\?\]|g_slice_reset\\?\[[0-7]\\?\]\.u_reset\.stages)\$_DFF_PN0_$} $name]} {
    continue
  }
  if {![string match DFFASRHQNx1_* [[$inst getMaster] getName]]} {
    fail "reset: $name is a [[$inst getMaster] getName]"
  }
  set clear [eco_pin_net $name RESETN]
  set set_tie [eco_pin_net $name SETN]
  if {![tie_high $set_tie]} {
    fail "reset: the set of $name is not tied high"
  }
  set mux [eco_inst "${name}_scan_mux"]
  set data [eco_pin_net "${name}_scan_mux" B1]
  if {[tie_high $data]} {
    eco_connect $mux B1 $clear
    eco_connect $inst RESETN $data
    incr first_stages
  } else {
    eco_connect $inst RESETN $set_tie
    incr second_stages
  }
  puts "reset: $name clear [[[$inst findITerm RESETN] getNet] getName] data [[[$mux findITerm B1] getNet] getName]"
}
if {$first_stages != 10 || $second_stages != 2} {
  fail "reset: found $first_stages first and $second_stages second stages, not 10 and 2"
}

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
  fail "the reset stage's routing left $violations violations"
}
global_connect
check_placement
check_supplies
estimate_parasitics -placement
report_corner_slacks {slow fast}
eco_report reset_sync
eco_finish
save_stage
