source [file dirname [file normalize [info script]]]/setup.tcl

open_stage slow

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps; the M6 straps are the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[dict_options $m6_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the SRAM supply runs on M4 across the macro; the core's M5 straps cross it only
# once or twice, so it gets M5 straps of its own, clear of its pin edge
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -orient $macro_orientations -halo 0
add_pdn_stripe -grid sram -layer M5 {*}[dict_options $sram_m5_strap]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_macros $macro_orientations
save_stage
