source [file join [file dirname [file normalize [info script]]] .. flow lib kit.tcl]

proc fail {message} {
  puts "FAIL grant loop: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need {name} {
  foreach path [setting $name] {
    if {![file exists $path]} {
      fail "$name names $path, which does not exist"
    }
  }
  return $::env($name)
}

set report_dir [need REPORT_DIR]
set minimum [setting MIN_SLACK_PS]
if {![string is double -strict $minimum]} {
  fail "MIN_SLACK_PS '$minimum' is no number"
}

# both levels flat at SS in the functional mode, as flat timing reads them
foreach file [kit_liberty_files slow] {
  read_liberty $file
}
read_verilog [need SLICE_NETLIST]
read_verilog [need TOP_NETLIST]
link_design eca_top

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == eca_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  fail "found [llength $slices] slices, not 8"
}
read_spef [need TOP_SPEF]
foreach slice $slices {
  read_spef -path $slice [need SLICE_SPEF]
}

set ::clock_tree_built 1
read_sdc [need SDC]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# the loop's registers and the queue's head register, whose operands it compares
set loop_registers {}
set head_registers {}
foreach cell [all_registers] {
  set name [get_full_name $cell]
  if {[string match u_grant_loop.* $name]} {
    lappend loop_registers $cell
  } elseif {[string match u_res_queue.head_* $name]} {
    lappend head_registers $cell
  }
}
puts "grant loop: [llength $loop_registers] registers of u_grant_loop, [llength $head_registers] of u_res_queue.head_*"
if {[llength $loop_registers] == 0 || [llength $head_registers] == 0} {
  fail "a group of registers is empty"
}
set registers [concat $loop_registers $head_registers]

set paths [find_timing_paths -path_delay max -from $registers -to $registers -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  fail "no setup path between the loop's registers"
}
set worst [lindex $paths 0]
set slack [get_property $worst slack]
if {![string is double -strict $slack]} {
  fail "setup slack '$slack'"
}
set start [get_property $worst startpoint]
set end [get_property $worst endpoint]

proc clock_pin_of {pin} {
  set cell [get_cells -of_objects $pin]
  foreach clock_pin [get_pins -of_objects $cell -filter "is_clock"] {
    return $clock_pin
  }
  fail "no clock pin on [get_full_name $cell]"
}

# launch at the start's late clock, capture at the end's early clock
set launch [get_property [clock_pin_of $start] arrival_max_rise]
set capture [get_property [clock_pin_of $end] arrival_min_rise]
foreach value [list $launch $capture] {
  if {![string is double -strict $value]} {
    fail "no clock arrival at an end of the worst path ('$value')"
  }
}

set handle [open $report_dir/grant_loop.rpt w]
tee -variable text -quiet [list report_checks -path_delay max -from $registers -to $registers -format full_clock_expanded -digits 1]
puts $handle $text
close $handle

puts [format "grant loop: worst setup %+.1f ps from %s to %s" $slack [get_full_name $start] [get_full_name $end]]
puts [format "grant loop: clock at the start %.1f ps (late), at the end %.1f ps (early)" $launch $capture]
if {$slack < $minimum} {
  fail [format "setup %+.1f ps at SS, below %+.1f ps" $slack $minimum]
}
puts [format "PASS grant loop: setup %+.1f ps at SS, at least %+.1f ps" $slack $minimum]
