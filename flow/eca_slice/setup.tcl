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

# placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62
