proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_async_flop {inst} {
  return [string match DFFASRHQN* [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [expr {[string match SDFH* [[$inst getMaster] getName]] || [is_async_flop $inst]}]
}

# no scan flop has an asynchronous reset, so those flops get a mux in front of D
# instead; each mux has its own inverter of the enable, since one inverter for all
# of them drove a net across the whole band that repair leaves alone (the enable is
# a constant in the functional mode) and broke the slew limit at sign-off
proc add_scan_mux {inst enable_net} {
  set block [ord::get_db_block]
  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt
  set name [$inst getName]
  set inverted [odb::dbNet_create $block ${name}_scan_en_n]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_$vt] ${name}_scan_inv]
  [$inverter findITerm A] connect $enable_net
  [$inverter findITerm Y] connect $inverted
  set data [[$inst findITerm D] getNet]
  set muxed [odb::dbNet_create $block ${name}_scan_d]
  set mux [odb::dbInst_create $block [[ord::get_db] findMaster AO22x1_ASAP7_75t_$vt] ${name}_scan_mux]
  [$inst findITerm D] disconnect
  [$inst findITerm D] connect $muxed
  [$mux findITerm Y] connect $muxed
  [$mux findITerm A2] connect $enable_net
  [$mux findITerm B1] connect $data
  [$mux findITerm B2] connect $inverted
}

proc scan_input {inst} {
  if {[is_async_flop $inst]} {
    return [[[ord::get_db_block] findInst "[$inst getName]_scan_mux"] findITerm A1]
  }
  return [$inst findITerm SI]
}

# the twin has two more pins, so swapMaster refuses it: the flop is made anew under its own name
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set plain {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin [scan_twin $master_name]
    if {[is_async_flop $inst]} {
      add_scan_mux $inst $enable_net
      incr swapped
      continue
    }
    if {$twin eq ""} {
      if {[string match DFF* $master_name]} {
        lappend plain "[$inst getName] ($master_name)"
      }
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }
  if {[llength $plain] > 0} {
    fail "[llength $plain] flops have no scan twin: [lrange $plain 0 4]"
  }
  puts "scan: $swapped flops made scannable"
}

proc flop_location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# down one half of the group and back along the other, starting at the end nearest the scan input
proc loop_order {flops start} {
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [flop_location $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set along [expr {[lindex $ys end] - [lindex $ys 0] > [lindex $xs end] - [lindex $xs 0] ? 1 : 0}]
  set across [expr {1 - $along}]
  set middle [lindex [expr {$across ? $ys : $xs}] [expr {[llength $flops] / 2}]]
  set low_end [lindex [expr {$along ? $ys : $xs}] 0]
  set high_end [lindex [expr {$along ? $ys : $xs}] end]
  set from_high [expr {abs([lindex $start $along] - $high_end) < abs([lindex $start $along] - $low_end)}]

  set out {}
  set back {}
  foreach inst $flops {
    set location [flop_location $inst]
    set band [expr {int([lindex $location $along] / 2.16)}]
    set key [list $band [lindex $location $across] $inst]
    if {[lindex $location $across] < $middle} {
      lappend out $key
    } else {
      lappend back $key
    }
  }
  set order {}
  set first_direction [expr {$from_high ? "-decreasing" : "-increasing"}]
  set second_direction [expr {$from_high ? "-increasing" : "-decreasing"}]
  foreach half [list $out $back] direction [list $first_direction $second_direction] {
    set previous_band ""
    set flip 0
    set bands [dict create]
    foreach key $half {
      dict lappend bands [lindex $key 0] $key
    }
    foreach band [lsort -integer $direction [dict keys $bands]] {
      set sense [expr {$flip ? "-decreasing" : "-increasing"}]
      foreach key [lsort -real -index 1 $sense [dict get $bands $band]] {
        lappend order [lindex $key 2]
      }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# a flop that samples a constant, an asynchronous port or another clock's flop, or that an
# asynchronous port resets
proc is_sync_first_stage {inst domains async_ports} {
  foreach pin {RESETN SETN} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [reaches_port [$iterm getNet] $async_ports]} {
      return 1
    }
  }
  set net [[$inst findITerm D] getNet]
  for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
    if {[reaches_port $net $async_ports]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[dict exists $domains [$source getName]]} {
      return [expr {[dict get $domains [$source getName]] ne [dict get $domains [$inst getName]]}]
    }
    if {[string match TIE* $master]} {
      return 1
    }
    if {[string match *_scan_mux [$source getName]]} {
      set net [[$source findITerm B1] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return 0
    }
  }
  return 0
}

proc reaches_port {net ports} {
  for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $ports} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc clock_domains {} {
  set domains [dict create]
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
      dict set domains [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
  }
  return $domains
}

proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    }
  }
  fail "port $name is not placed"
}

proc stitch_chain {flops scan_in scan_out domains async_ports} {
  set block [ord::get_db_block]
  set order [loop_order $flops [port_location $scan_in]]

  for {set i [expr {[llength $order] - 1}]} {$i > 0} {incr i -1} {
    if {![is_sync_first_stage [lindex $order $i] $domains $async_ports]} {
      break
    }
  }
  set keep [lindex $order $i]
  set order [lreplace $order $i $i]
  lappend order $keep

  set net [[$block findBTerm $scan_in] getNet]
  foreach inst $order {
    [scan_input $inst] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # scan outputs are tied low in the netlist until now
  set port [$block findBTerm $scan_out]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        if {[llength [$tie getITerms]] > 0 && [string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $tied
    }
  }
  return [llength $order]
}

# split flops into equal groups along x, west to east
proc split_by_x {flops count} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [flop_location $inst] 0] $inst]
  }
  set sorted {}
  foreach key [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $key 1]
  }
  set groups {}
  set size [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $size / $count}]
    set last [expr {($i + 1) * $size / $count - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

proc scan_flops_of {domains clock} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst] && [dict exists $domains [$inst getName]]
        && [dict get $domains [$inst getName]] eq $clock} {
      lappend flops $inst
    }
  }
  return $flops
}

proc check_all_flops_chained {chained} {
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} {
      incr total
    }
  }
  if {$total != $chained} {
    fail "scan chains hold $chained of $total scan flops"
  }
}

# each clock's flops are split west to east over that clock's chains, so the chains come out even
proc stitch_scan_chains {chains async_ports} {
  set domains [clock_domains]
  set chained 0
  foreach clock [lsort -unique [dict values $chains]] {
    set numbers {}
    dict for {number chain_clock} $chains {
      if {$chain_clock eq $clock} {
        lappend numbers $number
      }
    }
    set groups [split_by_x [scan_flops_of $domains $clock] [llength $numbers]]
    foreach number $numbers flops $groups {
      set length [stitch_chain $flops "scan_in\[$number\]" "scan_out\[$number\]" $domains $async_ports]
      puts "scan: chain $number on $clock holds $length flops"
      incr chained $length
    }
  }
  check_all_flops_chained $chained
}

proc port_tree {port} {
  set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set cells {}
  set nets {}
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend cells $inst
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return [list $cells $nets]
}

# timing repair sees a constant on the scan enable and would take its buffers out
proc keep_port_tree {port} {
  lassign [port_tree $port] cells nets
  foreach inst $cells {
    set_dont_touch [get_cells [$inst getName]]
  }
  puts "$port: [llength $cells] buffers kept"
}

proc check_port_tree {port limit} {
  lassign [port_tree $port] cells nets
  set widest 0
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts "$port: [llength $cells] buffers, at most $widest loads on a net"
  if {$widest > $limit} {
    fail "$port drives $widest loads from one net, over $limit"
  }
}
