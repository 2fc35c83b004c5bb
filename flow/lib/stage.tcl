set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/outline.tcl

set level $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

proc open_stage {corner} {
  read_kit_libs $corner
  if {[info exists ::env(SLICE_LIB)]} {
    read_liberty $::env(SLICE_LIB)
  }
  read_db $::env(PREVIOUS_DB)
  read_constraints $::env(SDC)
  set_kit_rc
}

proc save_stage {} {
  global level stage_dir
  write_db $stage_dir/$level.odb
  write_def $stage_dir/$level.def
}

proc report_to {name command} {
  global stage_dir
  tee -file $stage_dir/$name.rpt [list uplevel #0 $command]
}

proc dict_options {settings} {
  set options {}
  dict for {key value} $settings {
    lappend options -$key $value
  }
  return $options
}
