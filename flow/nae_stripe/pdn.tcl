# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND STRAPS
# The M6 straps are the stripe's supply pins. The top's vertical M7 straps land on them.
define_pdn_grid -name stripe -voltage_domains CORE -pins M6
add_pdn_stripe -grid stripe -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid stripe -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid stripe -layer M5 -width $m5_strap_width \
  -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}] -pitch $m5_strap_pitch -offset 1.0
add_pdn_stripe -grid stripe -layer M6 -width $m6_strap_width \
  -spacing [expr {$m6_strap_pitch / 2 - $m6_strap_width}] -pitch $m6_strap_pitch -offset 1.0
add_pdn_connect -grid stripe -layers {M1 M2}
add_pdn_connect -grid stripe -layers {M2 M5}
add_pdn_connect -grid stripe -layers {M5 M6}

# LINE-BUFFER MACROS
# Their supply pins are M4 bars across the whole macro, met by the M5 straps above.
define_pdn_grid -name line_buffer -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid line_buffer -layers {M4 M5}
