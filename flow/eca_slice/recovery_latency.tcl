source [file dirname [file normalize [info script]]]/setup.tcl

# Mean late clock arrival at the registers, one corner a session, for the
# top's trunk balance. The SRAMs' clocks come earlier on purpose and are left
# out, and so is the port's driver, which the top replaces with its own trunk.
set ::writing_views 1
set ::clock_tree_built 1
set corner $::env(CORNER)
open_stage $corner
read_spef $::env(SPEF)

set total 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && is_clock"] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
if {$count == 0} {
  fail "no clocked register at $corner"
}
set handle [open $stage_dir/register_latency_$corner.txt w]
puts $handle [format "%s %.2f %d" $corner [expr {$total / $count}] $count]
close $handle
puts [format "latency: %s mean late arrival %.2f ps over %d register clock pins" $corner [expr {$total / $count}] $count]
