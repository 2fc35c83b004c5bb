source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/eca_top/trunk.tcl
source $flow_dir/eca_top/respin.tcl
source $flow_dir/eca_top/recovery.tcl

open_routing_stage
check_placement
check_supplies
check_macros $macro_orientations

# the netlist leaves out the taps and fillers, which have no timing view
set physical {}
foreach name [concat $fill_cells [kit_cells TAPCELL]] {
  if {[[ord::get_db] findMaster $name] ne "NULL"} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $stage_dir/$level.v

# the database and the DEF go first, since extraction drops the router's patches
save_stage

# parasitics as sign-off extracts them: the kit has one set of rules, written
# once for each corner
extract_as_signoff $stage_dir {slow fast}
foreach corner {slow fast} {
  file copy -force $stage_dir/extracted.spef $stage_dir/${level}_$corner.spef
}

report_clock_balance clock [get_pins [lmap iterm [slice_clock_pins] {pin_name $iterm}]] [register_clock_pins core_clk]
report_to timing {report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3}
report_to hold {report_checks -path_delay min -format full_clock_expanded -digits 3}
report_corner_slacks {slow fast}
write_placement_summary
