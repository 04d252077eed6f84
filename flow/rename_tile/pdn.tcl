source flow/rename_tile/settings.tcl
load_stage 2_scan_swap

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails on M1 and M2 follow the rows. M5 straps run north to south and M6
# straps east to west at the same pitch, and the M6 straps are the tile's
# supply pins, which the stripe's M7 straps land on.
define_pdn_grid -name tile -voltage_domains Core -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid tile -layer M6 -width $m6_strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

foreach net {VDD VSS} { check_power_grid -net $net }

write_db $build/3_pdn.odb
