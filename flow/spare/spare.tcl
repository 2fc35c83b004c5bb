# spare groups on a routed database, placed and routed with the ECO procs

set spare_group_cells {
  flop SDFHx1_ASAP7_75t_R 2
  inv INVx1_ASAP7_75t_R 2
  buf BUFx4f_ASAP7_75t_R 1
  nand2 NAND2xp5_ASAP7_75t_R 2
  nor2 NOR2xp33_ASAP7_75t_R 2
  and2 AND2x2_ASAP7_75t_R 2
  or2 OR2x2_ASAP7_75t_R 1
  xor2 XOR2xp5_ASAP7_75t_R 1
  nand3 NAND3xp33_ASAP7_75t_R 1
  and4 AND4x1_ASAP7_75t_R 1
  aoi22 AOI22xp5_ASAP7_75t_R 1
  oai21 OAI21xp5_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R

# Free runs of fill outside the allowed boxes are dropped before any claim,
# so that no spare lands in a channel, a strip or the export corridor.
proc spare_keep_runs {boxes} {
  global eco_free
  set kept [dict create]
  set row_height [ord::microns_to_dbu 0.27]
  dict for {row runs} $eco_free {
    set inside {}
    foreach run $runs {
      lassign $run x1 x2
      foreach box $boxes {
        lassign [lmap value $box {ord::microns_to_dbu $value}] bx1 by1 bx2 by2
        if {$row < $by1 || $row + $row_height > $by2} {
          continue
        }
        set left [expr {max($x1, $bx1)}]
        set right [expr {min($x2, $bx2)}]
        if {$right > $left} {
          lappend inside [list $left $right]
        }
      }
    }
    if {[llength $inside] > 0} {
      dict set kept $row [lsort -integer -index 0 $inside]
    }
  }
  set eco_free $kept
}

# One group: its cells wished at the centre, each input on one of the two
# tie nets (flop pins on the first), outputs open.
proc spare_group {index x y} {
  global spare_group_cells spare_tie
  set prefix [format spare_%02d $index]
  set here [list $x $y]
  set flop_tie [eco_net ${prefix}_tie_0]
  set gate_tie [eco_net ${prefix}_tie_1]
  set cells {}
  lappend cells [eco_cell ${prefix}_tie_0 $spare_tie $here [list L $flop_tie]]
  lappend cells [eco_cell ${prefix}_tie_1 $spare_tie $here [list L $gate_tie]]
  foreach {kind master count} $spare_group_cells {
    for {set i 0} {$i < $count} {incr i} {
      set inst [eco_cell ${prefix}_${kind}_$i $master $here {}]
      set tie [expr {$kind eq "flop" ? $flop_tie : $gate_tie}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND"} {
          $iterm connect $tie
        }
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    eco_claim_place $inst
  }
  return $cells
}

proc spare_write_list {file groups} {
  set out [open $file w]
  foreach {index x y} $groups {
    foreach inst [[eco_block] getInsts] {
      if {[string match [format spare_%02d_* $index] [$inst getName]]} {
        puts $out "[$inst getName] [[$inst getMaster] getName] [eco_location $inst]"
      }
    }
  }
  close $out
}
