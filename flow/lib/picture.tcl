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

# the longer side gets 1600 pixels unless asked otherwise
set size 1600
if {[info exists ::env(PICTURE_SIZE)]} {
  set size $::env(PICTURE_SIZE)
}
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] >= [$die dy] ? $size : int(double($size) * [$die dx] / [$die dy])}]
save_image -width $width {*}$options $::env(PICTURE)
