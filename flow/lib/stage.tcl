set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/outline.tcl

# the router's own options, asked for by purpose; its make include names a file
# that gives them, and OpenROAD runs without
proc tree_skew_options {max_skew} {
  return {}
}

proc case_port_repair_options {} {
  return {}
}

if {[info exists ::env(PNR_OPTIONS)]} {
  source $::env(PNR_OPTIONS)
}

set level $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# one corner, or a list of corners read side by side; with a list, a block's view
# comes from SLICE_LIB_<CORNER> for each corner
proc open_stage {corners} {
  if {[llength $corners] == 1} {
    read_kit_libs $corners
    if {[info exists ::env(SLICE_LIB)]} {
      read_liberty $::env(SLICE_LIB)
    }
  } else {
    read_kit_corners $corners
    foreach corner $corners {
      set variable SLICE_LIB_[string toupper $corner]
      if {[info exists ::env($variable)]} {
        read_liberty -corner $corner $::env($variable)
      } elseif {[info exists ::env(SLICE_LIB)]} {
        fail "SLICE_LIB names one corner, and $variable is missing"
      }
    }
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
