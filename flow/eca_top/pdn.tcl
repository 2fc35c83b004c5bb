source [file dirname [file normalize [info script]]]/setup.tcl

open_stage slow

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, then the M7 to M9 mesh over the whole die; M9 carries the bumps later
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 {*}[dict_options $m7_strap]
add_pdn_stripe -grid core -layer M8 {*}[dict_options $m8_strap]

# M9 pairs repeat at an eighth of the bump pitch, with one pair centred under every bump
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set die_middle_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set pair_width [expr {2 * [dict get $m9_strap width] + [dict get $m9_strap spacing]}]
set m9_offset [expr {fmod($die_middle_x - $pair_width / 2 - [ord::dbu_to_microns [$core xMin]], [dict get $m9_strap pitch])}]
add_pdn_stripe -grid core -layer M9 {*}[dict_options $m9_strap] -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# default cut arrays from M6 up break the via spacing rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 4 -max_columns 4

# the slices' M6 supply pins meet the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -orient $macro_orientations \
  -halo [list $slice_halo_x $slice_halo_y $slice_halo_x $slice_halo_y]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_macros $macro_orientations

# feed points for the sign-off's drop analysis
# Every bump of the chip's pattern feeds the M9 straps of its net under its pad;
# the bumps stand at the bump pitch around the die's middle, VDD where row and
# column add up to an even number. A bump on the die's edge may have no strap
# under the part of it over the core.
set block [ord::get_db_block]
set middle_x $die_middle_x
set middle_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
}
set points [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
set first_column [expr {int(ceil(($x0 - $middle_x) / $bump_pitch))}]
set first_row [expr {int(ceil(($y0 - $middle_y) / $bump_pitch))}]
for {set column $first_column} {$middle_x + $column * $bump_pitch <= $x1} {incr column} {
  for {set row $first_row} {$middle_y + $row * $bump_pitch <= $y1} {incr row} {
    set x [expr {$middle_x + $column * $bump_pitch}]
    set y [expr {$middle_y + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set found 0
    foreach strap [dict get $straps $net] {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 < $x - $bump_pad / 2 || $sx1 > $x + $bump_pad / 2} {
        continue
      }
      foreach offset $feed_offsets {
        set point_y [expr {$y + $offset}]
        if {$point_y > $sy0 && $point_y < $sy1} {
          dict lappend points $net [format {["M9", %.3f, %.3f]} [expr {($sx0 + $sx1) / 2}] $point_y]
          set found 1
        }
      }
    }
    set inside [expr {$x - $bump_pad / 2 >= $x0 && $x + $bump_pad / 2 <= $x1 && $y - $bump_pad / 2 >= $y0 && $y + $bump_pad / 2 <= $y1}]
    if {!$found && $inside} {
      fail "no $net strap under the bump at $x $y"
    }
    if {$found} {
      dict incr bumps $net
    }
  }
}
set handle [open $stage_dir/power_sources.toml w]
foreach net {VDD VSS} {
  puts $handle "sources.$net = \[[join [dict get $points $net] {, }]\]"
  puts "power: $net fed at [llength [dict get $points $net]] points under [dict get $bumps $net] bumps"
}
close $handle

save_stage
