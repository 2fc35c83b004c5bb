source [file dirname [file normalize [info script]]]/../lib/stage.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/lib/scan.tcl

# floorplan
set slice_master eca_slice
set macro_orientations {R0}
set top_margin 1.08
set slice_halo_x 1.08
set slice_halo_y 1.08
set tap_distance 25

# power grid
set rail_width 0.018
set m7_strap {width 0.544 spacing 0.2 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 1.0 pitch 21.6 offset 4.0}
set m9_strap {width 1.6 spacing 1.0 pitch 21.6 offset 6.0}

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.55
