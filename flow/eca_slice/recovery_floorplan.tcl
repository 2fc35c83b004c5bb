source [file dirname [file normalize [info script]]]/setup.tcl

read_kit_lefs
read_kit_libs slow
read_verilog $::env(NETLIST)
link_design eca_slice
read_constraints $::env(SDC)
check_constraints_complete

# the released die
lassign $slice_die die_width die_height
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $slice_margin $slice_margin [expr {$die_width - $slice_margin}] [expr {$die_height - $slice_margin}]]
source $platform/openRoad/make_tracks.tcl

# SRAMs where the base floorplan puts them
set core_top [expr {$die_height - $slice_margin}]
set middle [expr {($slice_margin + $core_top) / 2}]
set sram_height 33.6
set sram_width 8.36
set lower [snap_near [expr {$middle - $sram_gap / 2 - $sram_height}] $grid_y]
set upper [expr {$lower + $sram_height + $sram_gap}]
set east [expr {$die_width - $slice_margin - $sram_width}]
set places [list \
  [list $slice_margin $lower MY] \
  [list $slice_margin $upper MY] \
  [list $east $lower R0] \
  [list $east $upper R0]]
set rams {}
foreach cell [get_cells -filter "ref_name == $sram_master" *] {
  lappend rams [get_full_name $cell]
}
foreach ram [lsort -dictionary $rams] place $places {
  lassign $place x y orientation
  place_macro -macro_name $ram -location [list $x $y] -orientation $orientation -exact
}
check_macros $macro_orientations

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# The ECO slice's two new ports took the two spare places after free_inc on
# the routed layout, so the pin table is read with them in those places.
set handle [open $flow_dir/pin_order.csv]
set table [read $handle]
close $handle
if {[string first "free_inc (spare) (spare)" $table] < 0} {
  fail "the pin table has no two spare places after free_inc"
}
set table [string map {"free_inc (spare) (spare)" "free_inc credit_error credit_error_clear"} $table]
set handle [open $stage_dir/pin_order.csv w]
puts -nonewline $handle $table
close $handle

set keepouts [dict create M5 [strap_keepouts $m5_strap $slice_margin $die_width]]
place_pins_from_table $stage_dir/pin_order.csv eca_slice $keepouts

swap_scan_flops scan_en
save_stage
