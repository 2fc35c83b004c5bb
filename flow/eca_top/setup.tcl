source [file dirname [file normalize [info script]]]/../lib/stage.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/lib/scan.tcl

# floorplan
set slice_master eca_slice
set macro_orientations {R0}
set top_margin 1.08
set south_margin 0.27
set slice_halo_x 1.08
set slice_halo_y 0.54
set tap_distance 25
set strip_keepout 2.0
set channel_mouth 4.32

# power grid
set rail_width 0.018
set m7_strap {width 0.544 spacing 0.2 pitch 10.8 offset 2.0}
# M8 and M9 carry no signals, so they are filled close to the width and spacing
# rules; at 1.6 um every 21.6 and 25 um the mesh dropped 6.5%
set m8_strap {width 1.8 spacing 1.0 pitch 6.48 offset 4.0}
set m9_strap {width 1.8 spacing 1.0 pitch 6.25}

# bumps of the chip, VDD and VSS in turn on a square pattern centred on the die
set bump_pitch 50.0
set bump_pad 16.0
set feed_offsets {-6.0 -2.0 2.0 6.0}

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.55
set channel_density 25

# clock tree
set cts_max_skew 25
set trunk_cell BUFx16f_ASAP7_75t_R
set pad_cell BUFx4f_ASAP7_75t_R
set pad_limit 40
set pad_step 15.0
set trunk_step 80.0
set trunk_rise 3.24
set tap_rise 1.62
set root_rise 8.64

# Under test_mode the core reset passes both synchronizer stages straight to the
# slices, a path of 1250 ps that only the shift mode times. At the slow corner the
# slice's view takes 480 ps of it for its own reset tree and the two bypass gates
# about 300, so the functional part between them, from the core synchronizer to
# each slice's reset register, is held to 500 ps in every repair from the tree
# on. Left to the repair on extracted wires alone (run r05), it moved 201 nets
# there, and the router could not close two shorts among the export pins.
set reset_bypass_budget 500

proc bound_reset_bypass {} {
  global reset_bypass_budget
  set_max_delay $reset_bypass_budget -ignore_clock_latency \
    -from [get_pins {u_core_reset.stages\[1\]$_DFF_PN0_/CLK}] \
    -to [get_pins {g_slice_reset\[*\].u_reset.stages$_DFF_PN0_/RESETN}]
}

# The flow times the functional mode, where scan_en and test_mode are constants
# that repair_design passes over, but they switch in shift mode, and sign-off
# holds their nets to the slew limit in every mode (test_mode reached the
# slices at 1.15 ns in run r06). Their port nets get a buffer each, which
# buffer_ports leaves out, and repair_design runs with the case analysis lifted.
set test_ports {scan_en test_mode}

proc buffer_test_ports {} {
  global test_ports
  foreach port $test_ports {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $port -buffer_name ${port}_input -net_name ${port}_buffered
  }
}

proc repair_design_all_modes {} {
  global test_ports
  foreach port $test_ports {
    unset_case_analysis [get_ports $port]
  }
  # the timer keeps the constants until the parasitics are estimated again
  estimate_parasitics -placement
  repair_design
  read_constraints $::env(SDC)
}

# repair after the tree
# The hold repair aims 15 ps above every limit, as in the slice, because flat
# timing reads hold a few picoseconds worse than a level's own run does.
set setup_margin 10
set hold_margin 15

# routing
set route_setup_allowance 20
set route_iterations 64
set route_time_limit 2400
set fill_cells [kit_cells {FILLER FILLERxp5}]

# stages after the tree read the constraints twice: the fast libraries warn of
# three arcs at the first timing update, which must not fall into the check of
# the constraints, and the port budgets follow the tree only on the second read
proc open_routing_stage {} {
  open_stage {slow fast}
  # the platform gives the supply mesh's layers no resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  estimate_parasitics -placement
  tee -quiet -variable ignored {report_worst_slack -max}
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
}
