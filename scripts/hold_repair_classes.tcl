source [file join [file dirname [file normalize [info script]]] .. flow lib kit.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_repair_classes: $name is not set"
  }
  return $::env($name)
}

proc need {name} {
  foreach path [setting $name] {
    if {![file exists $path]} {
      error "hold_repair_classes: $name names $path, which does not exist"
    }
  }
  return $::env($name)
}

# the top alone at the fast corner, with the slice's timing view, as the top's sign-off reads it
set report [setting REPORT]
set pattern [setting HOLD_CELLS]
foreach file [kit_liberty_files fast] {
  read_liberty $file
}
read_liberty [need SLICE_LIB]
read_verilog [need TOP_NETLIST]
link_design eca_top
read_spef [need TOP_SPEF]
set ::clock_tree_built 1
read_sdc [need SDC]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# the earliest clock arrival inside the slice, from its view, counts at the slice's clock pin
set handle [open $::env(SLICE_LIB)]
set text [read $handle]
close $handle
set at [string first {pin("core_clk")} $text]
set at [string first {timing_type : min_clock_tree_path} $text $at]
if {$at < 0 || ![regexp -start $at {cell_rise\([^)]*\) *\{[^\}]*values\("([^",]+)} $text -> slice_latency]} {
  error "hold_repair_classes: the slice view gives no min_clock_tree_path for core_clk"
}
set slice_latency [string trim $slice_latency]

set repair_cells [get_cells $pattern]
set repair_names [dict create]
foreach cell $repair_cells {
  dict set repair_names [get_full_name $cell] 1
}
if {[dict size $repair_names] == 0} {
  error "hold_repair_classes: no cell matches $pattern"
}

proc clock_pin_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  foreach clock_pin [get_pins -of_objects $cell -filter "is_clock"] {
    return $clock_pin
  }
  foreach name {CLK core_clk reg_clk} {
    set found [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $found] == 1} {
      return $found
    }
  }
  return ""
}

# early clock arrival at a register, or at a slice's clock pin plus its inner latency
proc clock_arrival {pin} {
  global slice_latency
  set clock_pin [clock_pin_of $pin]
  if {$clock_pin eq ""} {
    return "port"
  }
  set arrival [get_property $clock_pin arrival_min_rise]
  if {![string is double -strict $arrival]} {
    return "none"
  }
  if {[string match g_slice* [get_full_name $clock_pin]]} {
    set arrival [expr {$arrival + $slice_latency}]
  }
  return [format %.1f $arrival]
}

proc path_class {start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[regexp {reset|rst_n|RESETN} $start_name] || [regexp {reset|rst_n|RESETN} $end_name]} {
    return reset
  }
  if {[string match */SI $end_name] && ![string match g_slice* $end_name]} {
    return "scan stitch"
  }
  if {[string match g_slice* $end_name] || [regexp {^(bk|cr)_} $start_name]} {
    return "into a slice"
  }
  if {[string match csr_* $start_name]} {
    return "register port input"
  }
  return other
}

# each repair cell belongs to the worst hold end that it drives, in the
# functional mode, or in the shift mode where only that mode times it
set classes {reset "scan stitch" "into a slice" "register port input" other}
set rows {}
set seen_ends [dict create]

proc classify {cell mode} {
  global repair_names rows seen_ends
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
    error "hold_repair_classes: slack '$slack' through $name"
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]

  # the repair's own delay on that path: from the first repair cell's input to the last one's output
  set first ""
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $repair_names $cell_name]} {
      if {$first eq ""} {
        set first [get_property $point arrival]
      }
      set last [get_property $point arrival]
    }
  }
  set added [expr {$last - $first}]
  set class [path_class $start $end]
  set end_name [get_full_name $end]
  lappend rows [list $name $class $mode [get_full_name $start] $end_name $slack [expr {$slack - $added}] \
    [clock_arrival $start] [clock_arrival $end]]
  dict set seen_ends $end_name $class
  return 1
}

set untimed {}
foreach cell $repair_cells {
  if {![classify $cell func]} {
    lappend untimed $cell
  }
}
if {[llength $untimed] > 0 && [info exists ::env(SHIFT_SDC)]} {
  read_sdc [need SHIFT_SDC]
  set left {}
  foreach cell $untimed {
    if {![classify $cell shift]} {
      lappend left $cell
    }
  }
  set untimed $left
}
if {[llength $untimed] > 0} {
  error "hold_repair_classes: no hold path through [llength $untimed] cells, first [get_full_name [lindex $untimed 0]]"
}

# per cell, then per class
set handle [open $report.cells.csv w]
puts $handle "cell,class,mode,start,end,hold_slack_ps,slack_before_repair_ps,start_clock_ps,end_clock_ps"
foreach row $rows {
  puts $handle [join $row ,]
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
puts $handle "repair cells matching $pattern: [llength $rows], slice view's earliest inner clock latency $slice_latency ps"
puts $handle "slack before repair is the hold slack at FF less the repair cells' delay on the worst path through them"
puts $handle [format "%-20s %6s %6s  %-23s %-23s %-23s %-23s" class cells ends \
  "before repair min/med/max" "after min/med/max" "start clock min/med/max" "end clock min/med/max"]
set total 0
foreach class $classes {
  set cells 0
  set ends [dict create]
  set before {}
  set after {}
  set start_clock {}
  set end_clock {}
  foreach row $rows {
    lassign $row name row_class mode start end slack earlier start_arrival end_arrival
    if {$row_class ne $class} {
      continue
    }
    incr cells
    dict set ends $end 1
    lappend after $slack
    lappend before $earlier
    if {[string is double -strict $start_arrival]} {
      lappend start_clock $start_arrival
    }
    if {[string is double -strict $end_arrival]} {
      lappend end_clock $end_arrival
    }
  }
  incr total $cells
  puts $handle [format "%-20s %6d %6d  %-23s %-23s %-23s %-23s" $class $cells [dict size $ends] \
    [join [stats $before] /] [join [stats $after] /] [join [stats $start_clock] /] [join [stats $end_clock] /]]
}
puts $handle [format "%-20s %6d" total $total]
close $handle
puts [read [set handle [open $report]]]
close $handle

if {$total != [llength $repair_cells]} {
  error "hold_repair_classes: $total cells in classes, [llength $repair_cells] repair cells"
}
if {[info exists ::env(MAX_CELLS)] && $total > $::env(MAX_CELLS)} {
  puts "FAIL hold repair: $total cells, more than $::env(MAX_CELLS)"
  exit 1
}
