create_clock -name core_clk -period 10000 [get_ports core_clk]

# scan shift
# shift mode holds the scan enable high, opening every clock gate
set_case_analysis 1 [get_ports scan_en]
# the tester holds test_mode high for the whole test
set_case_analysis 1 [get_ports test_mode]

set scan_budget 3000

source [file join [file dirname [info script]] eca_slice_common.sdc]
