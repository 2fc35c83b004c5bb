source [file dirname [file normalize [info script]]]/../lib/stage.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/lib/scan.tcl

# floorplan
set sram_master fakeregfile_128x64
set sram_gap 4.32
set sram_halo_x 2.16
set sram_halo_y 1.08
set macro_orientations {R0 MY}
set tap_distance 25

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# at 0.216 um the straps take the wide via rule, whose M4 plate fills the SRAM's
# 0.096 um supply pin and breaks M4.W.3 (an even multiple of the minimum width)
set sram_m5_strap {width 0.12 spacing 0.42 pitch 1.08 offset 1.2 number_of_straps 6}

# placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_R

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_skew_limit 60
set sram_clock_pins {rclk wclk}
set sram_clock_buffer BUFx12f_ASAP7_75t_R
# clock gates keep the tree's one threshold voltage
set clock_gate_dont_use {ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}
set scan_enable_fanout 64
set setup_margin 10
# flat timing reads hold inside a block a few ps worse than the block alone
set hold_margin 15
set slvt_limit 0.35

# routing
set route_adjustment 0.25
set route_setup_floor -20
set route_iterations 64
# the filler beside a cell must have its implant, so each flavour is given
set fill_cells [kit_cells {FILLER FILLERxp5}]
set decap_cells [kit_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1}]
