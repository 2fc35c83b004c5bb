proc slice_clock_pins {} {
  global slice_master
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} {
      continue
    }
    if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      fail "slice [$inst getName] has no index in its name"
    }
    lappend pins [list $index [$inst findITerm core_clk]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $pins] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    fail "pin [pin_name $iterm] has no shape"
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# the latest and earliest clock-tree latency that a timing view gives its clock pin,
# read from the file, since the timer keeps it from the tree builder; the first entry
# of each table is for a sharp edge, as the taps give
proc view_clock_latency {path pin} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    fail "$path has no pin $pin"
  }
  set latency {}
  foreach type {max_clock_tree_path min_clock_tree_path} {
    set at [string first "timing_type : $type" $text $start]
    if {$at < 0} {
      fail "$path gives no $type for $pin"
    }
    set pattern {cell_rise\([^)]*\) *\{[^\}]*values\("([^",]+)}
    if {![regexp -start $at $pattern $text -> value]} {
      fail "$path has no table for the $type of $pin"
    }
    lappend latency [string trim $value]
  }
  return $latency
}

# the top is balanced to the middle of the slice's earliest and latest registers
proc slice_latency {corner} {
  lassign [view_clock_latency $::env(SLICE_LIB_[string toupper $corner]) core_clk] late early
  return [expr {($late + $early) / 2.0}]
}

# one buffer driving the given pins, placed at a point
proc insert_trunk_buffer {name cell pins location} {
  set names {}
  foreach iterm $pins {
    lappend names [pin_name $iterm]
  }
  set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $names] \
    -location $location -buffer_name $name -net_name ${name}_net]
  # the new names carry a number, which the trunk's procs would not find
  set inst [[ord::get_db_block] findInst [get_full_name $inst]]
  $inst rename $name
  [[$inst findITerm Y] getNet] rename ${name}_net
  return $inst
}

# late arrival of the rising clock edge at a pin, at one corner
proc clock_arrival {pin corner} {
  tee -variable text -quiet [list report_arrival -scene $corner -digits 3 [get_full_name $pin]]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no clock arrival at [get_full_name $pin]: $text"
  }
  return $late
}

proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc register_clock_pins {clock} {
  global slice_master
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_property $cell liberty_cell] name] ne $slice_master} {
      lappend pins $pin
    }
  }
  return $pins
}

# insertion delay at the slices' registers (pin plus view) against the top's, per corner
proc report_clock_balance {name slice_pins top_pins} {
  global stage_dir
  set handle [open $stage_dir/$name.rpt w]
  puts $handle [format "%-8s %-28s %9s %9s %9s" corner group min mean max]
  foreach corner {slow fast} {
    set latency [slice_latency $corner]
    foreach group {slices top} pins [list $slice_pins $top_pins] offset [list $latency 0.0] {
      set values {}
      foreach pin $pins {
        lappend values [expr {[clock_arrival $pin $corner] + $offset}]
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set label [expr {$group eq "slices" ? [format "slice pins + %.1f ps view" $latency] : "top registers"}]
      puts $handle [format "%-8s %-28s %9.1f %9.1f %9.1f" $corner $label \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    }
  }
  close $handle
  puts [read [set handle [open $stage_dir/$name.rpt]]]
  close $handle
}

# Pad buffers sit behind the trunk's root on one of two sides: clock_pad_top_N in
# front of the top's own tree, clock_pad_slices_N in front of the trunk's halves.
proc driven_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc side_of {inst} {
  set name [$inst getName]
  if {[string match clock_pad_top_* $name]} {
    return top
  }
  if {[string match clock_pad_slices_* $name] || [string match clock_trunk_1_* $name]} {
    return slices
  }
  return top
}

# the pads of one side from the root outwards, and the pins that the last one drives
proc pad_chain {side} {
  set root [[ord::get_db_block] findInst clock_trunk_root]
  set net [driven_net $root]
  set pads {}
  while {1} {
    set next ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clock_pad_${side}_* [$inst getName]]} {
        set next $inst
      } elseif {[side_of $inst] eq $side} {
        lappend loads $iterm
      }
    }
    if {$next eq ""} {
      return [list $pads $loads]
    }
    lappend pads $next
    set net [driven_net $next]
  }
}

proc add_pad {side cell location} {
  lassign [pad_chain $side] pads loads
  set index 0
  while {[[ord::get_db_block] findInst clock_pad_${side}_$index] ne "NULL"} {
    incr index
  }
  set inst [insert_trunk_buffer clock_pad_${side}_$index $cell $loads $location]
  set_dont_touch [get_cells [$inst getName]]
  return $inst
}

proc remove_pad {side} {
  lassign [pad_chain $side] pads loads
  set pad [lindex $pads end]
  set feed [[$pad findITerm A] getNet]
  set out [driven_net $pad]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  unset_dont_touch [get_cells [$pad getName]]
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $out
}

# slices against the top's registers, in the mean of the slow and fast corners,
# whose latencies scale apart
proc clock_gap {slice_pins top_pins} {
  set gap 0.0
  foreach corner {slow fast} {
    set gap [expr {$gap + ([mean_arrival $slice_pins $corner] + [slice_latency $corner] - [mean_arrival $top_pins $corner]) / 2}]
  }
  return $gap
}

# Pads go in front of the early side, or come off the late one, until the mean
# arrival at the slices' registers (pin plus view) meets that at the top's
# registers within half a pad, or the sign turns. The estimate is renewed by the
# given script after each move.
proc balance_trunk {slice_pins top_pins location update} {
  global pad_cell pad_limit pad_step
  set gap [clock_gap $slice_pins $top_pins]
  puts [format "clock: slice view latency %.1f ps slow, %.1f ps fast, gap %.1f ps before balancing" \
    [slice_latency slow] [slice_latency fast] $gap]
  set step $pad_step
  set moves 0
  while {abs($gap) > $step / 2} {
    if {$moves >= $pad_limit} {
      fail "trunk still $gap ps out of balance after $moves moves"
    }
    set late [expr {$gap > 0 ? "slices" : "top"}]
    set early [expr {$gap > 0 ? "top" : "slices"}]
    if {[llength [lindex [pad_chain $late] 0]] > 0} {
      remove_pad $late
    } else {
      add_pad $early $pad_cell $location
    }
    incr moves
    uplevel #0 $update
    set previous $gap
    set gap [clock_gap $slice_pins $top_pins]
    set step [expr {abs($previous - $gap)}]
    if {$step < 1.0} {
      fail "a pad moved the balance by only $step ps"
    }
    if {$gap * $previous < 0} {
      break
    }
  }
  puts [format "clock: %d moves, %d pads before the top's tree, %d before the slices', gap %.1f ps" $moves \
    [llength [lindex [pad_chain top] 0]] [llength [lindex [pad_chain slices] 0]] $gap]
}
