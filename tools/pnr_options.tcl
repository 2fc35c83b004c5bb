# options of laypnr's own that the flow asks for by purpose; without this file the
# flow runs on OpenROAD's commands alone

# the tree builder spends skew on data paths unless bounded
proc tree_skew_options {max_skew} {
  return [list -max_skew $max_skew]
}

# repair_design leaves the nets of ports under case analysis unbuffered
proc case_port_repair_options {} {
  return {-case_ports}
}

# hold repair also pads ends that already meet its aim, unless told to leave them
proc hold_aim_options {} {
  return {-hold_missed_only}
}
