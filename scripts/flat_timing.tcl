source [file join [file dirname [file normalize [info script]]] .. flow lib kit.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
  return $::env($name)
}

proc need {name} {
  foreach path [setting $name] {
    if {![file exists $path]} {
      error "flat_timing: $name names $path, which does not exist"
    }
  }
  return $::env($name)
}

set mode [setting MODE]
set corner [setting CORNER]
set report_dir [need REPORT_DIR]
set stem $report_dir/flat_${mode}_$corner

# both levels' final netlists, one corner a session as in sign-off
foreach file [kit_liberty_files $corner] {
  read_liberty $file
}
read_verilog [need SLICE_NETLIST]
read_verilog [need TOP_NETLIST]
link_design eca_top

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == eca_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  error "flat_timing: found [llength $slices] slices, not 8"
}
read_spef [need TOP_SPEF]
foreach slice $slices {
  read_spef -path $slice [need SLICE_SPEF]
}

set ::clock_tree_built 1
read_sdc [need SDC]
# the slice's own constraints add only the SRAM's derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# registers of each level, and the slices' boundary pins
set slice_registers {}
set top_registers {}
foreach cell [all_registers] {
  if {[string match "g_slice*" [get_full_name $cell]]} {
    lappend slice_registers $cell
  } else {
    lappend top_registers $cell
  }
}
set slice_inputs {}
set slice_outputs {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      lappend slice_inputs $pin
    } elseif {$direction eq "output"} {
      lappend slice_outputs $pin
    }
  }
}
puts "flat_timing: [llength $slice_registers] slice registers, [llength $top_registers] top registers,\
  [llength $slice_inputs] slice inputs, [llength $slice_outputs] slice outputs"
if {[llength $slice_registers] == 0 || [llength $top_registers] == 0 || [llength $slice_inputs] == 0} {
  error "flat_timing: a group of registers or pins is empty"
}

# worst path of each group, setup and hold
# Port budgets count from the mean clock arrival at the registers, which in the
# flat design takes in the slices' registers too, so paths from clocked inputs
# or to outputs are reported here and judged by each level's own sign-off. The
# reset inputs are bounded without a clock, so they are judged.
set resets [get_ports {core_rst_n reg_rst_n}]
set clocked_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_rst_n reg_rst_n core_clk reg_clk}} {
    lappend clocked_inputs $port
  }
}
set registers [concat $top_registers $slice_registers]
set groups [list \
  registers [list -from $registers -to $registers] \
  top_to_top [list -from $top_registers -to $top_registers] \
  top_to_slice [list -from $top_registers -through $slice_inputs -to $slice_registers] \
  slice_to_top [list -from $slice_registers -through $slice_outputs -to $top_registers] \
  inside_slices [list -from $slice_registers -to $slice_registers] \
  resets [list -from $resets] \
  inputs [list -from $clocked_inputs] \
  outputs [list -to [all_outputs]]]
set judged {registers top_to_top top_to_slice slice_to_top inside_slices resets}
set summary [open $stem.txt w]
set detail [open $stem.rpt w]
set failed 0
foreach check {max min} {
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  foreach {group options} $groups {
    set paths [find_timing_paths -path_delay $check {*}$options -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      # the SDC takes hold off the reset ports
      if {$check eq "min" && $group eq "resets"} {
        set line [format "%-5s %-6s %-6s %-14s %12s  %s" $mode $corner $name $group "no path" "NONE (false path)"]
        puts $summary $line
        puts $line
        continue
      }
      error "flat_timing: no $name path in group $group"
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    if {![string is double -strict $slack]} {
      error "flat_timing: $name slack of group $group is '$slack'"
    }
    if {$group ni $judged} {
      set verdict "REPORTED"
    } elseif {$slack < 0} {
      set verdict "MISS"
      set failed 1
    } else {
      set verdict "MET"
    }
    set line [format "%-5s %-6s %-6s %-14s %9.1f ps  %s  %s -> %s" $mode $corner $name $group $slack $verdict \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    puts $summary $line
    puts $line
    tee -variable text -quiet [list report_checks -path_delay $check {*}$options -format full_clock_expanded -digits 1]
    puts $detail "== $name, $group\n$text"
  }
}
close $summary
close $detail
if {$failed} {
  error "flat_timing: negative slack in $mode at $corner, see $stem.txt"
}
