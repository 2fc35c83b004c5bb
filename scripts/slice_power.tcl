source [file join [file dirname [file normalize [info script]]] .. flow lib kit.tcl]

proc fail {message} {
  puts "FAIL slice power: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need {name} {
  set path [setting $name]
  if {![file exists $path]} {
    fail "$name names $path, which does not exist"
  }
  return $path
}

set report [setting REPORT]
set activity [need ACTIVITY]
set scope [setting SCOPE]
foreach file [kit_liberty_files typical] {
  read_liberty $file
}
read_verilog [need NETLIST]
link_design eca_slice
read_spef [need SPEF]
set ::clock_tree_built 1
read_sdc [need SDC]

if {[string match *.saif $activity]} {
  read_saif -scope $scope $activity
} else {
  read_vcd -scope $scope $activity
}
with_output_to_variable annotation {report_activity_annotation}
if {![regexp {(?:vcd|saif)\s+([0-9]+)} $annotation -> annotated] || ![regexp {unannotated\s+([0-9]+)} $annotation -> unannotated]} {
  fail "no activity annotation read from $activity under $scope:\n$annotation"
}
if {$annotated == 0} {
  fail "no pin of the slice got activity from $activity under $scope"
}

set corner [sta::cmd_corner]
set groups {clock registers combinational sram physical}
set labels [dict create clock "clock network" registers "registers" combinational "combinational logic" \
  sram "SRAM macros" physical "fill, decap, tap (apart)"]
set sums [dict create]
foreach group $groups {
  dict set sums $group {0.0 0.0 0.0 0.0}
  dict set counts $group 0
}
set hold_sum {0.0 0.0 0.0 0.0}
set hold_count 0

# pins of the cells by their activity's origin: from the simulation, the clock, or neither
set pin_origins [dict create]
set pin_total 0
set pin_toggling 0

foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set lib_cell [get_lib_cells -quiet */$master]
  if {[regexp {^(TAPCELL|DECAP|FILLER|FILL)} $master] || [llength $lib_cell] == 0} {
    set group physical
  } elseif {$master eq "fakeregfile_128x64"} {
    set group sram
  } elseif {[regexp {^(S?DF|DHL|DLL|ASYNC_DFF)} $master]} {
    set group registers
  } else {
    set group combinational
    # the tree's buffers, inverters and clock gates, and the macros' clock buffers, drive clock nets
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set group clock
        break
      }
    }
  }
  dict incr counts $group
  if {$group ne "physical"} {
    set power [sta::instance_power $cell $corner]
    if {[llength $power] != 4} {
      fail "no power for $name ($master): $power"
    }
    dict set sums $group [lmap sum [dict get $sums $group] value $power {expr {$sum + $value}}]
    if {[regexp {^hold[0-9]+$} $name]} {
      set hold_sum [lmap sum $hold_sum value $power {expr {$sum + $value}}]
      incr hold_count
    }
    foreach pin [get_pins -of_objects $cell] {
      set found [get_property $pin activity]
      set origin [lindex $found 2]
      dict incr pin_origins $origin
      incr pin_total
      if {[string is double -strict [lindex $found 0]] && [lindex $found 0] > 0} {
        incr pin_toggling
      }
    }
  }
}

with_output_to_variable tool_table {report_power}

proc mw {value} {
  return [format %.3f [expr {$value * 1e3}]]
}

set total {0.0 0.0 0.0 0.0}
set handle [open $report w]
puts $handle "slice power at TT (typical libraries, $::env(SPEF)), activity of $activity under $scope"
puts $handle "clock period [format %.0f [get_property [lindex [all_clocks] 0] period]] ps; instance power summed by group (mW)"
puts $handle [format "%-26s %6s %10s %10s %10s %10s %7s" group cells internal switching leakage total share]
set all 0.0
foreach group {clock registers combinational sram} {
  set all [expr {$all + [lindex [dict get $sums $group] 3]}]
}
foreach group {clock registers combinational sram} {
  lassign [dict get $sums $group] internal switching leakage sum
  puts $handle [format "%-26s %6d %10s %10s %10s %10s %6.1f%%" [dict get $labels $group] [dict get $counts $group] \
    [mw $internal] [mw $switching] [mw $leakage] [mw $sum] [expr {100.0 * $sum / $all}]]
  set total [lmap sum $total value [dict get $sums $group] {expr {$sum + $value}}]
}
lassign $total internal switching leakage sum
puts $handle [format "%-26s %6s %10s %10s %10s %10s" total "" [mw $internal] [mw $switching] [mw $leakage] [mw $sum]]
puts $handle [format "%-26s %6d %10s" [dict get $labels physical] [dict get $counts physical] "no power"]
lassign $hold_sum internal switching leakage sum
puts $handle [format "%-26s %6d %10s %10s %10s %10s   (inside combinational)" "  of which hold<n> cells" $hold_count \
  [mw $internal] [mw $switching] [mw $leakage] [mw $sum]]
puts $handle ""
set from_activity [expr {[dict exists $pin_origins vcd] ? [dict get $pin_origins vcd] : 0}]
incr from_activity [expr {[dict exists $pin_origins saif] ? [dict get $pin_origins saif] : 0}]
puts $handle "pins of the cells: $pin_total; by activity origin: [join [lmap {origin count} $pin_origins {format "%s %d (%.1f%%)" $origin $count [expr {100.0 * $count / $pin_total}]}] {, }]"
puts $handle [format "share of pins with activity from the simulation: %.1f%%; pins toggling at all: %d (%.1f%%)" \
  [expr {100.0 * $from_activity / $pin_total}] $pin_toggling [expr {100.0 * $pin_toggling / $pin_total}]]
puts $handle "the router's annotation: [string map {"\n" "; "} [string trim $annotation]]"
puts $handle ""
puts $handle "the router's own report_power of the same session, for comparison:"
puts $handle $tool_table
close $handle

set handle [open $report]
puts [read $handle]
close $handle
if {$from_activity == 0} {
  fail "no pin has activity from the simulation"
}
puts "PASS slice power: [mw [lindex $total 3]] mW"
