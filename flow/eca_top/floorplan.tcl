source [file dirname [file normalize [info script]]]/setup.tcl

read_kit_lefs
read_lef $::env(SLICE_LEF)
read_kit_libs slow
read_liberty $::env(SLICE_LIB)
read_verilog $::env(NETLIST)
link_design eca_top
read_constraints $::env(SDC)
check_constraints_complete

# outline from the slice's abstract
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set die_width [expr {2 * $end_strip + $slice_count * $slice_width + ($slice_count - 1) * $channel}]
set die_height [snap_up [expr {$die_width / $outline_ratio}] $grid_y]
set band [expr {$die_height - $south_strip - $slice_height}]

set derivation [open $stage_dir/outline.txt w]
foreach {label value} [list \
    "slice (um)" [format "%.3f x %.3f" $slice_width $slice_height] \
    "channel (um)" [format %.3f $channel] \
    "outline (um)" [format "%.3f x %.3f" $die_width $die_height] \
    "aspect" [format %.3f [expr {$die_width / $die_height}]] \
    "band (um)" [format %.3f $band]] {
  puts $derivation [format "%-16s %s" $label $value]
  puts [format "outline: %-16s %s" $label $value]
}
close $derivation

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $top_margin $top_margin [expr {$die_width - $top_margin}] [expr {$die_height - $top_margin}]]
source $platform/openRoad/make_tracks.tcl

# slices in one row on the south edge, 0 to 7 west to east
set slices {}
foreach cell [get_cells -filter "ref_name == $slice_master" *] {
  set name [get_full_name $cell]
  if {![regexp {g_slice\[(\d+)\]} $name -> index]} {
    fail "slice $name has no index in its name"
  }
  lappend slices [list $index $name]
}
if {[llength $slices] != $slice_count} {
  fail "found [llength $slices] slices, not $slice_count"
}
foreach entry [lsort -integer -index 0 $slices] {
  lassign $entry index name
  set x [expr {$end_strip + $index * ($slice_width + $channel)}]
  place_macro -macro_name $name -location [list $x $south_strip] -orientation R0 -exact
}
check_macros $macro_orientations

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $slice_halo_x -halo_width_y $slice_halo_y

set keepouts [dict create M7 [strap_keepouts $m7_strap $top_margin $die_width]]
place_pins_from_table $flow_dir/pin_order.csv eca_top $keepouts

swap_scan_flops scan_en
save_stage
