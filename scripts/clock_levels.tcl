source [file join [file dirname [file normalize [info script]]] .. flow lib kit.tcl]

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_levels: $name is not set"
  }
  foreach path $::env($name) {
    if {![file exists $path]} {
      error "clock_levels: $name names $path, which does not exist"
    }
  }
  return $::env($name)
}

set corners {slow fast}
set report [open [need REPORT_DIR]/clock_levels.rpt w]

define_corners {*}$corners
foreach corner $corners {
  foreach file [kit_liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_verilog [need SLICE_NETLIST]
read_verilog [need TOP_NETLIST]
link_design eca_top

set ::clock_tree_built 1
read_sdc [need SDC]
set_propagated_clock [all_clocks]

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == eca_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  error "clock_levels: found [llength $slices] slices, not 8"
}
foreach corner $corners {
  set tag [string toupper $corner]
  read_spef -corner $corner [need TOP_SPEF_$tag]
  foreach slice $slices {
    read_spef -corner $corner -path $slice [need SLICE_SPEF_$tag]
  }
}

# late arrival of the rising edge at each register clock pin, grouped by level
proc arrivals {corner} {
  global slices
  set groups [dict create]
  foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    set group top
    foreach slice $slices {
      if {[string first "$slice/" $name] == 0} {
        set group $slice
        break
      }
    }
    tee -variable text -quiet [list report_arrival -scene $corner -digits 3 $name]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "clock_levels: no clock arrival at $name"
    }
    dict lappend groups $group $late
  }
  return $groups
}

proc line {handle corner group values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $handle [format "%-6s %-22s %6d %9.1f %9.1f %9.1f %9.1f" $corner $group [llength $values] $low $mean $high [expr {$high - $low}]]
}

puts $report [format "%-6s %-22s %6s %9s %9s %9s %9s" corner group pins min mean max spread]
foreach corner $corners {
  set groups [arrivals $corner]
  if {![dict exists $groups top]} {
    error "clock_levels: no register of the top at $corner"
  }
  set all {}
  dict for {group values} $groups {
    line $report $corner $group $values
    set all [concat $all $values]
  }
  line $report $corner "all registers" $all
  set slice_means {}
  foreach slice $slices {
    if {![dict exists $groups $slice]} {
      error "clock_levels: no register of $slice at $corner"
    }
    set values [dict get $groups $slice]
    lappend slice_means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set top_values [dict get $groups top]
  set top_mean [expr {[tcl::mathop::+ {*}$top_values] / [llength $top_values]}]
  puts $report [format "%-6s slice means from %.1f to %.1f ps, top mean %.1f ps" $corner \
    [tcl::mathfunc::min {*}$slice_means] [tcl::mathfunc::max {*}$slice_means] $top_mean]
  puts $report ""
}
foreach corner $corners {
  tee -variable text -quiet [list report_clock_skew -scene $corner -clock core_clk -digits 1]
  puts $report "$corner\n$text"
}
close $report
puts [read [set handle [open $::env(REPORT_DIR)/clock_levels.rpt]]]
close $handle
