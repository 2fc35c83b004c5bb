source [file join [file dirname [file normalize [info script]]] .. flow lib kit.tcl]

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_sdf: $name is not set"
  }
  foreach path $::env($name) {
    if {![file exists $path]} {
      error "write_sdf: $name names $path, which does not exist"
    }
  }
  return $::env($name)
}

# both levels linked flat at the slow corner, as flat timing does
foreach file [kit_liberty_files slow] {
  read_liberty $file
}
read_verilog [need SLICE_NETLIST]
read_verilog [need TOP_NETLIST]
link_design eca_top

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == eca_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  error "write_sdf: found [llength $slices] slices, not 8"
}
read_spef [need TOP_SPEF]
foreach slice $slices {
  read_spef -path $slice [need SLICE_SPEF]
}

# The functional constraints give the input slews and output loads. Their case
# analysis is lifted, because arcs from a constant pin would leave the SDF.
set ::clock_tree_built 1
read_sdc [need SDC]
unset_case_analysis [get_ports {scan_en test_mode}]

# The timer leaves the flops' asynchronous set and clear arcs out of its graph,
# and the SDF holds 0 for them unless SDF_OPTIONS asks for their values; the
# unmended synchronizers clear through exactly those arcs.
set options {}
if {[info exists ::env(SDF_OPTIONS)]} {
  set options $::env(SDF_OPTIONS)
}
set output $::env(SDF)
write_sdf -divider . -digits 4 -no_timestamp {*}$options $output.new
file rename -force $output.new $output

# mean clock arrival at the registers, and each watched output's arrival from its clock pin
set windows [open $::env(WINDOWS) w]
foreach clock {core_clk reg_clk} {
  puts $windows "latency $clock [format %.1f [mean_clock_arrival $clock]]"
}
foreach {port clock} {res_ready core_clk exp_ready core_clk res_grant core_clk csr_ack reg_clk
                      bk_valid[0] core_clk bk_valid[1] core_clk bk_valid[2] core_clk bk_valid[3] core_clk
                      bk_valid[4] core_clk bk_valid[5] core_clk bk_valid[6] core_clk bk_valid[7] core_clk} {
  with_output_to_variable text [list report_arrival -digits 1 [get_ports $port]]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    error "write_sdf: no arrival from $clock at $port: $text"
  }
  puts $windows "output $port $clock [expr {min($rise_early, $fall_early)}] [expr {max($rise_late, $fall_late)}]"
}
close $windows

puts "write_sdf: [llength [get_cells -hierarchical *]] instances, [llength $slices] slices, [file size $output] bytes"
