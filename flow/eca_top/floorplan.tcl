source [file dirname [file normalize [info script]]]/setup.tcl

read_kit_lefs
read_lef $::env(SLICE_LEF)
read_kit_libs slow
read_liberty $::env(SLICE_LIB)
read_verilog $::env(NETLIST)
link_design eca_top
read_constraints $::env(SDC)
check_constraints_complete

# the outline is frozen; the slice's abstract must still give it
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
if {abs($slice_width - [lindex $slice_die 0]) > 1e-6 || abs($slice_height - [lindex $slice_die 1]) > 1e-6
    || abs($die_width - [lindex $top_die 0]) > 1e-6 || abs($die_height - [lindex $top_die 1]) > 1e-6} {
  fail "outline [format "%.3f x %.3f" $die_width $die_height] is not the frozen [join $top_die { x }]"
}
lassign $top_die die_width die_height

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $top_margin $south_margin [expr {$die_width - $top_margin}] [expr {$die_height - $top_margin}]]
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

set keepouts [dict create M7 [strap_keepouts $m7_strap $top_margin $die_width]]
place_pins_from_table $flow_dir/pin_order.csv eca_top $keepouts

# The export pins fan in to the channel between slices 3 and 4 through the south
# strip and the channel's mouth, whose tracks they need to the last one, so no
# row, cell or rail stands there.
set block [ord::get_db_block]
set pin_xs {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] == 0} {
        lappend pin_xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
      }
    }
  }
}
set zone_x0 [ord::microns_to_dbu [expr {[tcl::mathfunc::min {*}$pin_xs] - $strip_keepout}]]
set zone_x1 [ord::microns_to_dbu [expr {[tcl::mathfunc::max {*}$pin_xs] + $strip_keepout}]]
set zone_y1 [ord::microns_to_dbu [expr {$south_strip + $channel_mouth}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $zone_y1 || [$box xMax] <= $zone_x0 || [$box xMin] >= $zone_x1} {
    continue
  }
  set site [$row getSite]
  set step [$site getWidth]
  set name [$row getName]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set sites [$row getSiteCount]
  odb::dbRow_destroy $row
  set west_sites [expr {($zone_x0 - $origin_x) / $step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
  }
  set east_x [expr {max($origin_x, $origin_x + (($zone_x1 - $origin_x + $step - 1) / $step) * $step)}]
  set east_sites [expr {$sites - ($east_x - $origin_x) / $step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $step
  }
}

# Only the channel between slices 3 and 4 holds logic. Cells in the other channels
# and the end strips could reach the centre only through the south strip, which
# the read-out and credit ports fill, so those keep no rows above the strip.
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slice_boxes [instance_box $inst]
  }
}
set slice_boxes [lsort -integer -index 0 $slice_boxes]
set die_x1 [[$block getDieArea] xMax]
set side_gaps [list [list 0 [lindex $slice_boxes 0 0]]]
for {set index 0} {$index < [llength $slice_boxes] - 1} {incr index} {
  if {$index != 3} {
    lappend side_gaps [list [lindex $slice_boxes $index 2] [lindex $slice_boxes [expr {$index + 1}] 0]]
  }
}
lappend side_gaps [list [lindex $slice_boxes end 2] $die_x1]
set slice_y0 [lindex $slice_boxes 0 1]
set slice_y1 [lindex $slice_boxes 0 3]
cut_rows -endcap_master $tap_cell -halo_width_x $slice_halo_x -halo_width_y $slice_halo_y
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $slice_y0 || [$box yMax] > $slice_y1} {
    continue
  }
  foreach gap $side_gaps {
    if {[$box xMin] >= [lindex $gap 0] && [$box xMax] <= [lindex $gap 1]} {
      odb::dbRow_destroy $row
      break
    }
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $slice_halo_x -halo_width_y $slice_halo_y

swap_scan_flops scan_en
save_stage
