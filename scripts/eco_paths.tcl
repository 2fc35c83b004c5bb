source [file join [file dirname [file normalize [info script]]] .. flow lib kit.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_paths: $name is not set"
  }
  foreach path $::env($name) {
    if {[string match */* $path] && ![file exists $path]} {
      error "eco_paths: $name names $path, which does not exist"
    }
  }
  return $::env($name)
}

# both levels flat, one corner a session, as flat timing reads them
set corner [setting CORNER]
foreach file [kit_liberty_files $corner] {
  read_liberty $file
}
read_verilog [setting SLICE_NETLIST]
read_verilog [setting TOP_NETLIST]
link_design eca_top
read_spef [setting TOP_SPEF]
foreach cell [get_cells -filter "ref_name == eca_slice" *] {
  read_spef -path [get_full_name $cell] [setting SLICE_SPEF]
}
set ::clock_tree_built 1
read_sdc [setting SDC]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# paths that the ECOs change or lie beside, by their ends
proc pins_of {pattern} {
  set found [get_pins -quiet $pattern]
  if {[llength $found] == 0} {
    error "eco_paths: no pin matches $pattern"
  }
  return $found
}
set groups [list \
  "grant loop" [list -to [pins_of {u_grant_loop.free_count*/D}]] \
  "grant answer" [list -to [pins_of {u_grant_loop.res_grant$_SDFF_PP0_/D}]] \
  "head register" [list -to [pins_of {u_res_queue.head_*/D}]] \
  "credit return" [list -through [pins_of {g_slice*/free_inc}]] \
  "credit check in the slices" [list -to [pins_of {g_slice*/u_credit.*/D}]] \
  "register port read" [list -to [pins_of {u_csr_regs.cross_rdata*/D}]] \
  "register port write" [list -to [pins_of {u_csr_regs.*/D}]]]
lappend groups "bk_ready inputs" [list -from [get_ports {bk_ready[*]}]]
set stitches [get_pins -quiet -filter "name == SI" -of_objects [get_cells -filter "ref_name =~ SDFH*" *]]
if {[llength $stitches] == 0} {
  error "eco_paths: no scan flop in the top"
}
lappend groups "scan stitches in the band" [list -to $stitches]
set reserve_off [get_pins -quiet spare_08_flop_0/QN]
if {[llength $reserve_off] > 0 && [llength [get_pins -quiet -of_objects [get_nets -of_objects $reserve_off]]] > 1} {
  lappend groups "reserve off" [list -through $reserve_off]
}
set reserve_off [get_pins -quiet {*reserve_off$_SDFFE_PP0P_/QN}]
if {[llength $reserve_off] > 0} {
  lappend groups "reserve off" [list -through $reserve_off]
}
if {[llength [get_pins -quiet {g_slice*/credit_error}]] > 0} {
  lappend groups "credit error read" [list -through [pins_of {g_slice*/credit_error}]]
  lappend groups "credit error clear" [list -through [pins_of {g_slice*/credit_error_clear}]]
}

foreach check {max min} {
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  foreach {group options} $groups {
    set paths [find_timing_paths -path_delay $check {*}$options -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "eco_paths: no $name path in $group"
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    if {![string is double -strict $slack]} {
      error "eco_paths: $name slack of $group is '$slack'"
    }
    puts [format "%-6s %-5s %-28s %8.1f ps  %s -> %s" $corner $name $group $slack \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
