proc fail {message} {
  puts "FLOW-ERROR $message"
  error $message
}

# any warning while reading means a constraint that matched nothing or was dropped;
# STA-1122 is the fast library's extra XOR arcs, met when reading builds the timing graph
proc read_constraints {sdc} {
  tee -variable text [list read_sdc $sdc]
  set problems [regexp -all -inline -line {^(?!.*STA-1122).*(?:Warning|WARNING|Error|ERROR).*$} $text]
  if {[llength $problems] > 0} {
    fail "[llength $problems] constraints in $sdc did not apply, first: [join [lrange $problems 0 4] {; }]"
  }
}

proc check_constraints_complete {} {
  tee -variable text {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
  set gaps [regexp -all -inline -line {^Warning: There (?:is|are) .*$} $text]
  if {[llength $gaps] > 0} {
    fail "timing is incomplete: [join $gaps {; }]"
  }
}

proc instance_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# macros must be fixed, inside the core, on the manufacturing grid, apart and turned as allowed
proc check_macros {allowed_orientations} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    fail "no macros found"
  }
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    lassign [instance_box $inst] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      fail "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $allowed_orientations} {
      fail "macro $name has orientation [$inst getOrient]"
    }
  }
  foreach a $macros {
    lassign [instance_box $a] ax0 ay0 ax1 ay1
    foreach b $macros {
      if {[$a getName] >= [$b getName]} {
        continue
      }
      lassign [instance_box $b] bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        fail "macros [$a getName] and [$b getName] overlap"
      }
    }
  }
  puts "macros: [llength $macros] fixed, legal and apart"
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are unconnected"
  }
}
