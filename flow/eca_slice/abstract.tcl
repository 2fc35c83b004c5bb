source [file dirname [file normalize [info script]]]/setup.tcl

# the constraints leave out the port drivers while views are written, since a view
# would count the clock port's driver into every arc
set ::writing_views 1
set corner $::env(CORNER)

open_stage $corner
estimate_parasitics -placement
write_timing_model -library_name eca_slice_$corner $stage_dir/eca_slice_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/eca_slice.lef
}
