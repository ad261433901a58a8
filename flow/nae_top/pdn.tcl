# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M5 and M6 stop at the stripes, whose own straps lie there. M7 runs over the whole
# outline and lands on the stripes' M6 pins, since M8 alone would miss the mirrored row.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width \
  -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}] -pitch $m5_strap_pitch -offset 1.0
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width \
  -spacing [expr {$m6_strap_pitch / 2 - $m6_strap_width}] -pitch $m6_strap_pitch -offset 1.0
# The sign-off's drop analysis draws each supply pin of a stripe at the stripe's centre line, so every M6 pin
# meets its net's M7 strap there: the M7 pairs repeat with the column pitch and stand astride each centre line.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nae_stripe"} {
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  }
}
set centres [lsort -real -unique $centres]
if {[llength $centres] != 4} {
  error "PDN: the stripes stand in [llength $centres] columns, not 4"
}
set m7_strap_pitch [expr {([lindex $centres end] - [lindex $centres 0]) / 3.0 / $m7_pairs_per_column}]
set core_x [expr {[[$block getCoreArea] xMin] / double($units)}]
set pair_gap [expr {$m7_strap_width + $m7_pair_spacing}]
set m7_offset [expr {fmod([lindex $centres 0] - $pair_gap / 2 - $core_x, $m7_strap_pitch)}]
puts [format "PDN: M7 pairs every %.3f um, first strap at %.3f um from the core's edge, stripe centres %s" \
  $m7_strap_pitch $m7_offset $centres]
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width \
  -spacing $m7_pair_spacing -pitch $m7_strap_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $upper_strap_width \
  -spacing [expr {$upper_strap_pitch / 2 - $upper_strap_width}] -pitch $upper_strap_pitch -offset 1.0
# The M9 straps are the engine's supply pins. Every bump pad covers at least two straps of its net.
add_pdn_stripe -grid top -layer M9 -width $upper_strap_width \
  -spacing [expr {$upper_strap_pitch / 2 - $upper_strap_width}] -pitch $upper_strap_pitch -offset 1.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias at the default pitch break the spacing rules of V6 and V8.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# STRIPES
# The top's M5 and M6 straps stop 0.1 um short of the stripes, or their cut ends stand 40 nm from the stripes' own straps.
define_pdn_grid -name stripes -macro -cells nae_stripe -voltage_domains CORE -halo 0.1
add_pdn_connect -grid stripes -layers {M6 M7} -cut_pitch 0.078
