# slices sit on this grid at the top, so that their tracks and rows stay in step
set grid_x 0.432
set grid_y 2.160

set slice_count 8
set slice_margin 1.080
set start_utilization 0.46
set sram_area [expr {8.36 * 33.6}]

set channel 11.664
set south_strip 2.160
set end_strip 4.320
set band_target 25.0
set outline_ratio 3.0

# frozen outlines (um), derived from the first synthesis as doc/plan.rst shows;
# the floorplans check the derivation against them
set slice_die {64.368 174.960}
set top_die {605.232 203.040}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_near {value step} {
  return [expr {round($value / $step) * $step}]
}
