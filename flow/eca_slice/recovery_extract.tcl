source [file dirname [file normalize [info script]]]/../lib/kit.tcl
source [file dirname [file normalize [info script]]]/../lib/checks.tcl
source [file dirname [file normalize [info script]]]/../eca_top/respin.tcl

# the routed slice from its DEF, extracted by the open engine with resistive cuts
read_kit_lefs
read_def $::env(DEF)
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
