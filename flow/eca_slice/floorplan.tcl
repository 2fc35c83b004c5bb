source [file dirname [file normalize [info script]]]/setup.tcl

read_kit_lefs
read_kit_libs slow
read_verilog $::env(NETLIST)
link_design eca_slice
read_constraints $::env(SDC)
check_constraints_complete

# the outline is frozen, and the derivation from the synthesized area is kept
# beside it as a record
set cell_area 0.0
set flops 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
    incr flops
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set srams [llength [get_cells -filter "ref_name == $sram_master" *]]
set core_area [expr {($cell_area + $srams * $sram_area) / $start_utilization}]

# the top's width is r times its height: n w^2 + b w - r A = 0 for the slice's core width w
set fixed [expr {2 * $end_strip + 2 * $slice_count * $slice_margin + ($slice_count - 1) * $channel
                 - $outline_ratio * ($south_strip + 2 * $slice_margin + $band_target)}]
set core_width [expr {(-$fixed + sqrt($fixed * $fixed + 4 * $slice_count * $outline_ratio * $core_area)) / (2 * $slice_count)}]
set die_width [snap_up [expr {$core_width + 2 * $slice_margin}] $grid_x]
set die_height [snap_up [expr {$core_area / ($die_width - 2 * $slice_margin) + 2 * $slice_margin}] $grid_y]
set top_width [expr {2 * $end_strip + $slice_count * $die_width + ($slice_count - 1) * $channel}]
set top_height [snap_up [expr {$top_width / $outline_ratio}] $grid_y]
set band [expr {$top_height - $south_strip - $die_height}]
set core_final [expr {($die_width - 2 * $slice_margin) * ($die_height - 2 * $slice_margin)}]

set derivation [open $stage_dir/outline.txt w]
foreach {label value} [list \
    "cells" [llength [$block getInsts]] \
    "flops with scan twins" $flops \
    "cell area with scan flops (um2)" [format %.1f $cell_area] \
    "SRAM area (um2)" [format %.1f [expr {$srams * $sram_area}]] \
    "core area at [expr {round($start_utilization * 100)}]% (um2)" [format %.1f $core_area] \
    "core width solved (um)" [format %.2f $core_width] \
    "slice die (um)" [format "%.3f x %.3f" $die_width $die_height] \
    "slice core (um2)" [format %.1f $core_final] \
    "starting utilization" [format %.3f [expr {($cell_area + $srams * $sram_area) / $core_final}]] \
    "top outline (um)" [format "%.3f x %.3f" $top_width $top_height] \
    "top aspect" [format %.3f [expr {$top_width / $top_height}]] \
    "top band (um)" [format %.3f $band]] {
  puts $derivation [format "%-36s %s" $label $value]
  puts [format "outline: %-36s %s" $label $value]
}
lassign $slice_die die_width die_height
puts $derivation [format "%-36s %.3f x %.3f" "frozen slice die (um)" $die_width $die_height]
puts $derivation [format "%-36s %.3f" "starting utilization, frozen die" \
  [expr {($cell_area + $srams * $sram_area) / (($die_width - 2 * $slice_margin) * ($die_height - 2 * $slice_margin))}]]
close $derivation

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $slice_margin $slice_margin [expr {$die_width - $slice_margin}] [expr {$die_height - $slice_margin}]]
source $platform/openRoad/make_tracks.tcl

# SRAMs on the side edges, pin edges facing the middle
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

# rows beside the SRAMs start past the halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

set keepouts [dict create M5 [strap_keepouts $m5_strap $slice_margin $die_width]]
place_pins_from_table $flow_dir/pin_order.csv eca_slice $keepouts

swap_scan_flops scan_en
save_stage
