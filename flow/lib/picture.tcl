source [file dirname [file normalize [info script]]]/kit.tcl

read_kit_lefs
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# the supply grid would cover everything else
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Layers/M8" "Layers/M9" "Layers/V7" "Layers/V8"} {
  lappend options -display_option [list $control false]
}

# cells to show in colour, such as the spare groups, over the cells without
# their wires; selection needs the viewer, which runs offscreen
if {[info exists ::env(HIGHLIGHT)]} {
  select -type Inst -name $::env(HIGHLIGHT) -highlight 0
  foreach control {"Nets/Signal" "Nets/Clock"} {
    lappend options -display_option [list $control false]
  }
}

# the longer side gets 1600 pixels unless asked otherwise
set size 1600
if {[info exists ::env(PICTURE_SIZE)]} {
  set size $::env(PICTURE_SIZE)
}
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] >= [$die dy] ? $size : int(double($size) * [$die dx] / [$die dy])}]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width $width {*}$options $::env(PICTURE)
exit
