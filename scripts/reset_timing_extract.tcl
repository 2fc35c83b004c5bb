source [file join [file dirname [file normalize [info script]]] .. flow lib kit.tcl]

foreach name {PREVIOUS_DB SLICE_LIB OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "reset_timing_extract: $name is not set"
  }
}
set out_dir $::env(OUT_DIR)

read_kit_libs slow
read_liberty $::env(SLICE_LIB)
read_db $::env(PREVIOUS_DB)

# the netlist without taps and fillers, as the final stage writes it
set physical {}
foreach name [kit_cells {FILLER FILLERxp5 TAPCELL}] {
  if {[[ord::get_db] findMaster $name] ne "NULL"} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $out_dir/eca_top.v

# parasitics with the final stage's rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eca_top_slow.spef
