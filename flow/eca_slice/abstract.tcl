source [file dirname [file normalize [info script]]]/setup.tcl

# the constraints leave out the port drivers while views are written, since a view
# would count the clock port's driver into every arc
set ::writing_views 1
set corner $::env(CORNER)

# views of the routed slice take its tree and extracted wires, those of the placed one
# ideal clocks and estimates
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
}
open_stage $corner
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name eca_slice_$corner $stage_dir/eca_slice_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/eca_slice.lef
}
