# recovery settings and steps over the slice's base flow; the respin's chain,
# delay-cell and routed-repair steps are shared with the top
source $flow_dir/eca_top/trunk.tcl
source $flow_dir/eca_top/eco.tcl
source $flow_dir/eca_top/respin.tcl
source $flow_dir/recovery/clock_points.tcl
source $flow_dir/recovery/hold_cells.tcl

# The aim is 5 ps plus the 0.9 ps that sign-off read below the flow's final
# report on the spare slice. Flat timing read hold inside the slices no worse
# than the slice's sign-off (runs r08 and r10).
set hold_margin 6

# setup target of 139 ps with 10 ps for sign-off
set setup_margin 150

# Leaves of BUFx6f drive their 19 or so flops within the slew limit; the
# BUFx12f leaves that the builder picks by itself spent 6% more clock power
# at a later insertion delay.
set clock_leaf_buffer BUFx6f_ASAP7_75t_R

# a gated branch may come this much after the ungated registers at SS
set gate_skew_limit 10

set slice_chains {0 1 2 3}

# inputs from the band and the south edge, which take one delay cell each
proc hold_input_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL" && $name ni {core_clk scan_en test_mode}} {
      lappend ports $name
    }
  }
  return $ports
}
set route_time_limit 3600

# the slice has no reset bypass of its own
proc bound_reset_bypass {} {}

# the routed slice as a DEF, extracted in a session of the open engine
proc extract_as_signoff {stage_dir corners} {
  global flow_dir
  write_def $stage_dir/extract.def
  set ::env(DEF) $stage_dir/extract.def
  set ::env(SPEF) $stage_dir/extracted.spef
  if {[catch {exec openroad -exit -no_splash -threads 8 $flow_dir/eca_slice/recovery_extract.tcl > $stage_dir/extract.log 2>@1} message]} {
    fail "extraction failed: $message, see $stage_dir/extract.log"
  }
  file delete $stage_dir/extract.def
  if {[llength $corners] == 0} {
    read_spef $stage_dir/extracted.spef
  } else {
    foreach corner $corners {
      read_spef -corner $corner $stage_dir/extracted.spef
    }
  }
}

# The slice's repair puts inverter pairs on stitches and on the chain ends, so
# a chain is traced through inverters as well as buffers.

proc buffered_loads {net} {
  set loads {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    set front $next
  }
  return $loads
}

proc buffered_net_tree {net} {
  set nets [list $net]
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          set child [[$inst findITerm Y] getNet]
          lappend nets $child
          lappend next $child
        }
      }
    }
    set front $next
  }
  return $nets
}

proc remove_unloaded_buffers {candidates} {
  set removed 0
  set seen [dict create]
  while {[llength $candidates] > 0} {
    set inst [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && ([llength [$out getBTerms]] > 0 || [llength [$out getITerms]] > 1)} {
      continue
    }
    dict set seen [$inst getName] 1
    set feed [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
    incr removed
    if {$feed ne "NULL"} {
      set driver [driver_of $feed]
      if {$driver ne "NULL"} {
        lappend candidates [$driver getInst]
      }
    }
  }
  return $removed
}
