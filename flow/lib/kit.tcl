set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vt_list {R L SL}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set row_height 0.270
set site_width 0.054

# corner names and their liberty tags
set corner_tags {slow SS fast FF typical TT}

proc read_kit_lefs {} {
  global platform vt_list
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
}

proc kit_liberty_files {corner} {
  global lib_dir vt_list corner_tags
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt $vt_list {
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  # the SRAM has a typical view only; its derate is in the SDC
  lappend files $lib_dir/fakeregfile_128x64.lib
  return $files
}

proc read_kit_libs {corner} {
  foreach file [kit_liberty_files $corner] {
    read_liberty $file
  }
}

# several corners in one session, for repair and reports; views take one corner each
proc read_kit_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [kit_liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc kit_cells {names} {
  global vt_list
  set cells {}
  foreach name $names {
    foreach vt $vt_list {
      lappend cells ${name}_ASAP7_75t_$vt
    }
  }
  return $cells
}

# DFFHQx4 has no scan twin, and the x1p and xp cells crowd the pins
proc set_kit_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFLQN*}
}

proc set_kit_rc {} {
  global platform
  source $platform/setRC.tcl
  # clock nets go on M5 and above, not at the platform's averaged 51 ohm/um
  set_wire_rc -clock -layer M5
}
