source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/eca_top/trunk.tcl
source $flow_dir/eca_top/eco.tcl
source $flow_dir/eca_top/respin.tcl
source $flow_dir/eca_top/recovery.tcl

# The grant loop's cells take their SLVT flavour on the routed layout, timed
# with the slow corner alone loaded on wires extracted as sign-off extracts
# them, in the functional mode. No wire changes.
set ::clock_tree_built 1
open_stage slow
set_kit_dont_use
extract_as_signoff $stage_dir {}
read_constraints $::env(SDC)
bound_reset_bypass
report_to before {report_worst_slack -max}
speed_up_grant_loop $grant_loop_aim
report_to after {report_worst_slack -max}
report_to loop {report_checks -path_delay max -from [grant_loop_registers] -to [grant_loop_registers] -format full_clock_expanded -digits 1}
save_stage
