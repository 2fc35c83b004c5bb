source [file join [file dirname [file normalize [info script]]] .. flow lib kit.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_endpoints: $name is not set"
  }
  foreach path $::env($name) {
    if {[string match */* $path] && ![file exists $path]} {
      error "hold_endpoints: $name names $path, which does not exist"
    }
  }
  return $::env($name)
}

# the top alone reads the slice's timing view, the flat design both netlists
set scope [setting SCOPE]
set mode [setting MODE]
set corner [setting CORNER]
set count [setting COUNT]
foreach file [kit_liberty_files $corner] {
  read_liberty $file
}
if {$scope eq "top"} {
  read_liberty [setting SLICE_LIB]
} elseif {$scope eq "flat"} {
  read_verilog [setting SLICE_NETLIST]
} else {
  error "hold_endpoints: SCOPE is top or flat, not $scope"
}
read_verilog [setting TOP_NETLIST]
link_design eca_top
read_spef [setting TOP_SPEF]
if {$scope eq "flat"} {
  foreach cell [get_cells -filter "ref_name == eca_slice" *] {
    read_spef -path [get_full_name $cell] [setting SLICE_SPEF]
  }
}
set ::clock_tree_built 1
read_sdc [setting SDC]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# class of a path, from its ends
proc path_class {start end} {
  if {![string match */* $end]} {
    return "output port"
  }
  if {[string match */SI $end]} {
    return "scan stitch"
  }
  if {[string match */RESETN $end] || [string match */SETN $end] || [string match *reset* $end]} {
    return "reset stage"
  }
  if {[string match g_slice* $end]} {
    return "top into slice"
  }
  if {[string match g_slice* $start]} {
    return "slice into top"
  }
  if {[string match csr_* $start] || [string match *u_csr_front.* $end]} {
    return "register port input"
  }
  if {[string match *u_export.* $end]} {
    return "export bus register"
  }
  if {[string match *u_csr* $end] || [string match *u_csr* $start]} {
    return "register crossing"
  }
  return "top register to register"
}

# worst paths to distinct endpoints in the top, or in the top and slices when flat
if {$scope eq "top"} {
  set paths [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
} else {
  set paths [find_timing_paths -path_delay min -group_path_count [expr {$count * 40}] -endpoint_path_count 1 \
    -sort_by_slack]
}
set listed 0
puts [format "%-4s %-24s %9s  %s" rank class "slack ps" "start -> end"]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {$scope eq "flat" && [string match g_slice* $end] && [string match g_slice* $start]} {
    continue
  }
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    error "hold_endpoints: slack '$slack' at $end"
  }
  incr listed
  puts [format "%-4d %-24s %9.1f  %s -> %s" $listed [path_class $start $end] $slack $start $end]
  if {$listed == $count} {
    break
  }
}
if {$listed < $count} {
  error "hold_endpoints: only $listed endpoints"
}
