create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

# functional mode
# scan and test control are static in operation
set_case_analysis 0 [get_ports scan_en]
# test_mode only bypasses for test, so it is held off here
set_case_analysis 0 [get_ports test_mode]

set scan_budget 500

source [file join [file dirname [info script]] eca_top_common.sdc]
