# Extraction drops the router's patches, which the next routing call puts back.
proc extracted_slack {stage_dir} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stage_dir/routed.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/routed.spef
  }
  report_corner_slacks {slow fast}
  return [list [worst_slack -max] [worst_slack -min]]
}

proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# cells that the repair adds, moves or resizes lose the wires of their nets, so
# that the router takes those nets anew
proc repair_routed {route_options} {
  global setup_margin hold_margin
  set before [instance_states]
  global_route -start_incremental
  bound_reset_bypass
  # repair_design here scattered new buffers that the router then led round the
  # congested south strip, so only timing repair runs on routed wires
  # a setup pass with nothing to mend still resizes cells across the design, and
  # the router then took 20 minutes over the touched nets at the export pins
  if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  }
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  set touched 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  puts "route: $touched nets of changed cells routed anew"
  global_route -end_incremental
  detailed_route {*}$route_options
  return [detailed_route_num_drvs]
}
