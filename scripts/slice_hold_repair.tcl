source [file join [file dirname [file normalize [info script]]] .. flow lib kit.tcl]
set ::slice_hold_repair 1
source [file join [file dirname [file normalize [info script]]] slice_clock_latency.tcl]

# every stop ends in one FAIL line and a non-zero exit
proc fail {message} {
  puts "FAIL slice hold repair: $message"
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

# the slice alone at the fast corner on its extracted wires, in the functional mode
set report [setting REPORT]
set pattern [setting HOLD_CELLS]
# names the glob may reach beyond the repair cells are kept out by this expression
set name_rule {^(hold[0-9]+|hold_stitch_.*)$}
if {[info exists ::env(HOLD_NAMES)] && $::env(HOLD_NAMES) ne ""} {
  set name_rule $::env(HOLD_NAMES)
}
foreach file [kit_liberty_files fast] {
  read_liberty $file
}
read_verilog [need NETLIST]
link_design eca_slice
read_spef [need SPEF]
set ::clock_tree_built 1
read_sdc [need SDC]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

set repair_cells {}
set repair_names [dict create]
foreach cell [get_cells -quiet $pattern] {
  set name [get_full_name $cell]
  if {[regexp $name_rule $name]} {
    lappend repair_cells $cell
    dict set repair_names $name 1
  }
}
if {[dict size $repair_names] == 0} {
  fail "no cell matches $pattern and $name_rule"
}

# the clock pin of the register or SRAM that owns a path's start or end
proc clock_pin_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  set pin_name [get_full_name $pin]
  set clocks [get_pins -of_objects $cell -filter "is_clock"]
  if {[get_property $cell ref_name] eq "fakeregfile_128x64" && [llength $clocks] > 1} {
    # the SRAM's read ports are clocked by rclk, its write ports by wclk
    set side [expr {[regexp {/r[a-z_]*(\[[0-9]+\])?$} $pin_name] ? "rclk" : "wclk"}]
    foreach clock_pin $clocks {
      if {[string match */$side [get_full_name $clock_pin]]} {
        return $clock_pin
      }
    }
  }
  foreach clock_pin $clocks {
    return $clock_pin
  }
  foreach name {CLK clk wclk} {
    set found [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $found] == 1} {
      return $found
    }
  }
  return ""
}

# early clock arrival at the start's or end's clock pin, "port" for a port
proc clock_arrival {pin} {
  set clock_pin [clock_pin_of $pin]
  if {$clock_pin eq ""} {
    return "port"
  }
  set arrival [get_property $clock_pin arrival_min_rise]
  if {![string is double -strict $arrival]} {
    return "none"
  }
  return [format %.1f $arrival]
}

# late clock arrival at the end's clock pin: the capture edge that hold checks against
proc late_clock_arrival {pin} {
  set clock_pin [clock_pin_of $pin]
  if {$clock_pin eq ""} {
    return "port"
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    return "none"
  }
  return [format %.1f $arrival]
}

proc is_sram_pin {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_128x64"}]
}

set south_inputs {^(bk_ready|cr_valid|cr_slot(\[[0-9]+\])?)$}
set reset_names {core_rst_n|rst|reset|RESETN}

# first match in this order
proc path_class {start end through_mux} {
  global south_inputs reset_names
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[is_sram_pin $end]} {
    return "SRAM input"
  }
  if {[string match */SI $end_name] || $through_mux} {
    return "scan stitch"
  }
  set start_port [get_property $start is_port]
  if {$start_port && [regexp $south_inputs $start_name]} {
    return "south input"
  }
  # every other input is on the north edge, from the top's band; the reset pin has its own class
  if {$start_port && ![regexp $reset_names $start_name] && $start_name ne "core_clk"} {
    return "band input"
  }
  if {[regexp $reset_names $start_name] || [regexp $reset_names $end_name]} {
    return reset
  }
  return other
}

set classes {"SRAM input" "scan stitch" "band input" "south input" reset other}
set rows {}

proc classify {cell mode} {
  global repair_names rows
  set name [get_full_name $cell]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength [get_fanout -from $outputs -endpoints_only -flat]] == 0} {
    return 0
  }
  set path [find_timing_paths -path_delay min -through $outputs -group_path_count 1 -sort_by_slack]
  if {[llength $path] != 1} {
    return 0
  }
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    fail "slack '$slack' through $name in the $mode mode"
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set required [get_property $path required]
  if {![string is double -strict $required]} {
    fail "required time '$required' through $name in the $mode mode"
  }

  # the repair's own delay on that path: from the first repair cell's input to the last one's output;
  # a scan mux on the way (a cell with an SE or scan-enable input) marks a chain's stitch
  set first ""
  set last ""
  set through_mux 0
  set start_arrival ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$start_arrival eq ""} {
      set start_arrival [get_property $point arrival]
    }
    if {[get_property $pin is_port]} {
      continue
    }
    set point_cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $point_cell]
    if {[dict exists $repair_names $cell_name]} {
      if {$first eq ""} {
        set first [get_property $point arrival]
      }
      set last [get_property $point arrival]
    }
    if {[regexp -nocase {scan_?mux} $cell_name]} {
      set through_mux 1
    }
  }
  if {$first eq "" || ![string is double -strict $first] || ![string is double -strict $last]} {
    fail "no arrival of the repair cells on the path through $name in the $mode mode"
  }
  set added [expr {$last - $first}]
  set class [path_class $start $end $through_mux]
  # for a port start, the arrival at the port is the budget's reference clock (min input delay 0)
  set port_reference ""
  if {[get_property $start is_port]} {
    set port_reference [format %.1f $start_arrival]
  }
  lappend rows [list $name $class $mode [get_full_name $start] [get_full_name $end] [format %.1f $slack] \
    [format %.1f [expr {$slack - $added}]] [format %.1f $added] [clock_arrival $start] [clock_arrival $end] $port_reference \
    [format %.1f $required] [late_clock_arrival $end]]
  return 1
}

set untimed {}
foreach cell $repair_cells {
  if {![classify $cell func]} {
    lappend untimed $cell
  }
}
# the clock latency at FF, from this session, in the functional mode
if {[info exists ::env(LATENCY_REPORT)] && $::env(LATENCY_REPORT) ne ""} {
  puts [slice_clock_latency $::env(LATENCY_REPORT) fast]
}
set shift_cells 0
if {[llength $untimed] > 0 && [info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""} {
  read_sdc [need SHIFT_SDC]
  set left {}
  foreach cell $untimed {
    if {[classify $cell shift]} {
      incr shift_cells
    } else {
      lappend left $cell
    }
  }
  set untimed $left
}
if {[llength $untimed] > 0} {
  fail "no hold path in either mode through [llength $untimed] cells, first [get_full_name [lindex $untimed 0]]"
}

# per cell, then per class
set handle [open $report.cells.csv w]
puts $handle "cell,class,mode,start,end,hold_slack_ps,slack_before_repair_ps,repair_delay_ps,start_clock_ps,end_clock_ps,port_reference_clock_ps,required_ps,end_clock_late_ps"
foreach row $rows {
  puts $handle [join [lmap field $row {expr {[regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}}] ,]
}
close $handle

proc stats {values} {
  if {[llength $values] == 0} {
    return [list - - -]
  }
  set sorted [lsort -real $values]
  return [list [format %.1f [lindex $sorted 0]] [format %.1f [lindex $sorted [expr {[llength $sorted] / 2}]]] \
    [format %.1f [lindex $sorted end]]]
}

set handle [open $report w]
puts $handle "slice hold-repair cells matching $pattern ($name_rule): [llength $rows], [expr {[llength $rows] - $shift_cells}] timed in the functional mode, $shift_cells in the shift mode only"
puts $handle "FF, extracted wires, ECO constraints; slack before repair is the hold slack less the repair cells' delay on the worst path through them (ps)"
puts $handle "clock columns are the early clock arrival at the start's and end's clock pin; a port start counts as port, its budget's reference clock is in port ref"
puts $handle "end req: the hold requirement above the end's late clock (the library's hold time plus 8 ps uncertainty)"
puts $handle [format "%-12s %5s %5s  %-20s %-20s %-20s %-20s %-20s %-20s %s" class cells ends \
  "before min/med/max" "after min/med/max" "start clk min/med/max" "end clk min/med/max" "port ref min/med/max" "end req min/med/max" "port starts"]
set total 0
foreach class $classes {
  set cells 0
  set ends [dict create]
  set before {}
  set after {}
  set start_clock {}
  set end_clock {}
  set reference {}
  set requirement {}
  set ports 0
  foreach row $rows {
    lassign $row name row_class mode start end slack earlier added start_arrival end_arrival port_reference required end_late
    if {$row_class ne $class} {
      continue
    }
    incr cells
    dict set ends $end 1
    lappend after $slack
    lappend before $earlier
    if {[string is double -strict $start_arrival]} {
      lappend start_clock $start_arrival
    } elseif {$start_arrival eq "port"} {
      incr ports
      lappend reference $port_reference
    }
    if {[string is double -strict $end_arrival]} {
      lappend end_clock $end_arrival
    }
    if {[string is double -strict $end_late]} {
      lappend requirement [expr {$required - $end_late}]
    }
  }
  incr total $cells
  puts $handle [format "%-12s %5d %5d  %-20s %-20s %-20s %-20s %-20s %-20s %d" $class $cells [dict size $ends] \
    [join [stats $before] /] [join [stats $after] /] [join [stats $start_clock] /] [join [stats $end_clock] /] \
    [join [stats $reference] /] [join [stats $requirement] /] $ports]
}
puts $handle [format "%-12s %5d" total $total]
close $handle


set handle [open $report]
puts [read $handle]
close $handle

if {$total != [llength $repair_cells]} {
  fail "$total cells in classes, [llength $repair_cells] repair cells"
}
if {[info exists ::env(MAX_CELLS)] && $::env(MAX_CELLS) ne ""} {
  if {![string is integer -strict $::env(MAX_CELLS)]} {
    fail "MAX_CELLS '$::env(MAX_CELLS)' is no whole number"
  }
  if {$total > $::env(MAX_CELLS)} {
    fail "$total cells, more than $::env(MAX_CELLS)"
  }
}
puts "PASS slice hold repair: $total cells classified"
