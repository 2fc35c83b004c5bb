source [file join [file dirname [file normalize [info script]]] .. flow $::env(LEVEL) setup.tcl]
source $flow_dir/lib/reports.tcl

proc check_written {path} {
  if {![file exists $path] || [file size $path] == 0} {
    fail "$path was not written"
  }
}

proc read_corner_spefs {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
  }
}

set view $::env(VIEW)
set ::clock_tree_built 1

switch $view {
  liberty {
    # the constraints leave out the port drivers, since a model would count the
    # clock port's driver into every arc
    set ::writing_views 1
    set corner $::env(CORNER)
    open_stage $corner
    read_spef $::env(SPEF)
    write_timing_model -library_name ${level}_$corner $::env(OUT)
    check_written $::env(OUT)
  }
  lef {
    read_db $::env(PREVIOUS_DB)
    write_abstract_lef -bloat_occupied_layers $::env(OUT)
    check_written $::env(OUT)
  }
  spef {
    # the extraction moves a few values with the libraries loaded, so the corner's
    # own are read and no other
    read_kit_libs $::env(CORNER)
    if {[info exists ::env(SLICE_LIB)]} {
      read_liberty $::env(SLICE_LIB)
    }
    read_db $::env(PREVIOUS_DB)
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(OUT)
    check_written $::env(OUT)
  }
  sdc - readback {
    # The constraints are read on the extracted wires, so the register that the
    # port budgets count from lies near the mean clock arrival of the layout. The
    # SPEF is read again after them because a load set later is timed wrongly
    # until then.
    read_kit_corners {slow fast}
    foreach corner {slow fast} {
      set variable SLICE_LIB_[string toupper $corner]
      if {[info exists ::env($variable)]} {
        read_liberty -corner $corner $::env($variable)
      }
    }
    read_db $::env(PREVIOUS_DB)
    read_corner_spefs
    read_constraints $::env(SDC)
    read_corner_spefs
    if {$view eq "sdc"} {
      write_sdc -no_timestamp $::env(OUT)
      check_written $::env(OUT)
    }
    report_corner_slacks {slow fast}
  }
  default {
    fail "no view $view"
  }
}
