proc slice_box {index} {
  set inst [[ord::get_db_block] findInst "g_slice\\\[$index\\\].u_slice"]
  if {$inst eq "NULL"} {
    fail "no slice $index"
  }
  return [lmap value [instance_box $inst] {ord::dbu_to_microns $value}]
}

# the band over the slices and the channel between slices 3 and 4, in microns
proc congestion_regions {} {
  set die [[ord::get_db_block] getDieArea]
  set die_x [ord::dbu_to_microns [$die xMax]]
  set die_y [ord::dbu_to_microns [$die yMax]]
  set west [slice_box 3]
  set east [slice_box 4]
  return [dict create \
    band [list 0.0 [lindex $west 3] $die_x $die_y] \
    channel [list [lindex $west 2] 0.0 [lindex $east 0] [lindex $west 3]]]
}

proc read_guides {path} {
  set boxes {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[llength $line] == 5 && [string is integer [lindex $line 0]]} {
      lassign $line x0 y0 x1 y1 layer
      lappend boxes [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] $layer]
    }
  }
  close $handle
  return $boxes
}

proc layer_tracks {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [lmap value [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] {ord::dbu_to_microns $value}]
  return [list $horizontal [lsort -real $tracks]]
}

# Each guide box that runs along its layer holds one track in every gcell whose
# middle it covers, and a gcell holds the layer's tracks that cross it; the
# report gives demand over supply of the gcells whose middles lie in a region,
# layer by layer, with the worst gcell and the share of gcells over 90%.
proc report_region_congestion {guide_file layers path} {
  set boxes [read_guides $guide_file]
  set size 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set side [expr {min($x1 - $x0, $y1 - $y0)}]
    if {$size == 0.0 || $side < $size} {
      set size $side
    }
  }
  if {$size <= 0.0} {
    fail "no global route guides in $guide_file"
  }
  set handle [open $path w]
  puts $handle [format "gcell %.3f um" $size]
  puts $handle [format "%-8s %-4s %9s %9s %7s %7s %9s" region layer demand supply usage worst over_90]
  dict for {region area} [congestion_regions] {
    lassign $area rx0 ry0 rx1 ry1
    foreach layer $layers {
      lassign [layer_tracks $layer] horizontal tracks
      set demand [dict create]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1 name
        if {$name ne $layer || $x1 <= $rx0 || $x0 >= $rx1 || $y1 <= $ry0 || $y0 >= $ry1} {
          continue
        }
        # a box of one gcell along the layer is a via or a pin's access, not a wire
        if {($horizontal ? $x1 - $x0 : $y1 - $y0) < 1.5 * $size} {
          continue
        }
        for {set column [expr {int(round($x0 / $size))}]} {($column + 0.5) * $size < $x1} {incr column} {
          for {set row [expr {int(round($y0 / $size))}]} {($row + 0.5) * $size < $y1} {incr row} {
            dict incr demand [list $column $row]
          }
        }
      }
      set total_demand 0
      set total_supply 0
      set worst 0.0
      set over 0
      set cells 0
      for {set column [expr {int(ceil($rx0 / $size - 0.5))}]} {($column + 0.5) * $size < $rx1} {incr column} {
        for {set row [expr {int(ceil($ry0 / $size - 0.5))}]} {($row + 0.5) * $size < $ry1} {incr row} {
          set low [expr {($horizontal ? $row : $column) * $size}]
          set high [expr {$low + $size}]
          set supply 0
          foreach track $tracks {
            if {$track >= $low && $track < $high} {
              incr supply
            }
          }
          if {$supply == 0} {
            continue
          }
          set used [expr {[dict exists $demand [list $column $row]] ? [dict get $demand [list $column $row]] : 0}]
          incr total_demand $used
          incr total_supply $supply
          incr cells
          set ratio [expr {double($used) / $supply}]
          set worst [expr {max($worst, $ratio)}]
          if {$ratio > 0.9} {
            incr over
          }
        }
      }
      if {$total_supply == 0} {
        continue
      }
      set line [format "%-8s %-4s %9d %9d %6.1f%% %6.1f%% %8.1f%%" $region $layer $total_demand $total_supply \
        [expr {100.0 * $total_demand / $total_supply}] [expr {100.0 * $worst}] [expr {100.0 * $over / $cells}]]
      puts $handle $line
      puts "congestion: $line"
    }
  }
  close $handle
}
