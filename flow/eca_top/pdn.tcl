source [file dirname [file normalize [info script]]]/setup.tcl

open_stage slow

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, then the M7 to M9 mesh over the whole die; M9 carries the bumps later
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 {*}[dict_options $m7_strap]
add_pdn_stripe -grid core -layer M8 {*}[dict_options $m8_strap]
add_pdn_stripe -grid core -layer M9 {*}[dict_options $m9_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
# default cut arrays above M6 break the via spacing rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the slices' M6 supply pins meet the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -orient $macro_orientations \
  -halo [list $slice_halo_x $slice_halo_y $slice_halo_x $slice_halo_y]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_macros $macro_orientations
save_stage
