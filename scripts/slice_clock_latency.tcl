proc latency_fail {message} {
  puts "FAIL slice clock latency: $message"
  exit 1
}

proc latency_stats {values} {
  if {[llength $values] == 0} {
    return "- / - / -"
  }
  set sorted [lsort -real $values]
  set sum [tcl::mathop::+ {*}$sorted]
  return [format "%.1f / %.1f / %.1f" [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

# write the table for the loaded, constrained design to the file, and return its text
proc slice_clock_latency {file corner} {
  set found [dict create registers,early {} registers,late {} sram,early {} sram,late {}]
  set counts [dict create registers 0 sram 0]
  set unclocked [dict create registers 0 sram 0]
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeregfile_128x64 $master]} {
      set group sram
    } elseif {[string match *DF* $master]} {
      set group registers
    } else {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      set min_rise [get_property $pin arrival_min_rise]
      set max_rise [get_property $pin arrival_max_rise]
      # unclocked pins (the spare flops' tied clocks) have no finite arrival
      if {![string is double -strict $min_rise] || ![string is double -strict $max_rise]
          || abs($min_rise) > 1e6 || abs($max_rise) > 1e6} {
        dict incr unclocked $group
        continue
      }
      dict lappend found $group,early $min_rise
      dict lappend found $group,late $max_rise
      dict incr counts $group
    }
  }
  set text "clock latency of core_clk at $corner (rising edge, derated, ps): min / mean / max\n"
  append text [format "%-28s %6s %9s  %-26s %-26s\n" "clock pins" count unclocked early late]
  foreach {group label} {registers "register clock pins" sram "SRAM clock pins (rclk, wclk)"} {
    append text [format "%-28s %6d %9d  %-26s %-26s\n" $label [dict get $counts $group] [dict get $unclocked $group] \
      [latency_stats [dict get $found $group,early]] [latency_stats [dict get $found $group,late]]]
  }
  if {[dict get $counts registers] == 0 || [dict get $counts sram] == 0} {
    latency_fail "no clock arrival at the registers or at the SRAMs at $corner"
  }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  return $text
}

if {![info exists ::slice_hold_repair]} {
  source [file join [file dirname [file normalize [info script]]] .. flow lib kit.tcl]
  foreach name {LATENCY_CORNER NETLIST SPEF SDC LATENCY_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      latency_fail "$name is not set"
    }
  }
  foreach file [kit_liberty_files $::env(LATENCY_CORNER)] {
    read_liberty $file
  }
  read_verilog $::env(NETLIST)
  link_design eca_slice
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
  puts [slice_clock_latency $::env(LATENCY_REPORT) $::env(LATENCY_CORNER)]
}
