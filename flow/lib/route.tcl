proc check_route_slack {corner floor} {
  set worst [worst_slack -corner $corner -max]
  if {$worst < $floor} {
    fail [format "setup at %s is %.1f at global route, below %.1f" $corner $worst $floor]
  }
}

proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [regexp -all -line {^\s*violation type:} $text]
}

proc check_router_markers {report} {
  set markers [count_markers $report]
  puts "route: $markers markers left by the router"
  if {$markers > 0} {
    fail "$markers markers after detailed routing, see $report"
  }
}

# decap cells go in only where the router's check stays clean beside them;
# otherwise the rows get plain fill
proc fill_rows {decaps fills report} {
  filler_placement [concat $decaps $fills]
  file delete $report
  drt::check_drc -output_file $report
  set markers [count_markers $report]
  if {$markers > 0} {
    puts "fill: $markers markers with decap cells, filling without them"
    remove_fillers
    filler_placement $fills
    file delete $report
    drt::check_drc -output_file $report
    set markers [count_markers $report]
  }
  puts "fill: $markers markers after fill"
  if {$markers > 0} {
    fail "$markers markers after fill, see $report"
  }
}
