# Static drop of the top's grid at the workload power, with each layer's share found by making the layers
# ideal one after another. An estimate for the grid's derivation: the sign-off's own drop analysis is the judge.
set layout $::env(DROP_LAYOUT)
set sources_file $::env(DROP_SOURCES)
set stripe_mw $::env(DROP_STRIPE_MW)
set top_mw $::env(DROP_TOP_MW)
set out $::env(DROP_OUT)
set ::env(BUILD_DIR) [file dirname $out]
set ::env(CORNER) TT
source flow/common.tcl

foreach input [list $layout $sources_file] {
  if {![file readable $input]} {
    puts "GRID DROP: cannot read $input"
    exit 2
  }
}
read_db $layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# LOADS
# Each stripe draws its own workload power through its M6 pins, and the top's own power is spread over its
# cells by area.
set top_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set top_area [expr {$top_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
set stripes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$stripe_mw * 1e-3}]
    incr stripes
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$top_mw * 1e-3 * [$master getWidth] * [$master getHeight] / $top_area}]
  }
}
if {$stripes != 8} {
  puts "GRID DROP: $stripes stripes found, not 8"
  exit 2
}

# SOURCES
# Each feed point of the bump pads is a source square of the strap's width.
set text [read [open $sources_file]]
foreach net_name {VDD VSS} {
  if {![regexp "sources\\.$net_name = \\\[(\[^\\n\]*)\\\]" $text all list]} {
    puts "GRID DROP: no sources for $net_name in $sources_file"
    exit 2
  }
  set vsrc [open $out.$net_name.vsrc w]
  foreach {all x y} [regexp -all -inline {(\d+\.\d+), (\d+\.\d+)} $list] {
    puts $vsrc [format "%s, %s, %.3f, %s" $x $y $upper_strap_width [expr {$net_name eq "VDD" ? 0.7 : 0.0}]]
  }
  close $vsrc
}

# DROP AND SHARES
proc worst_drop {net_name} {
  global out
  set file $out.$net_name.csv
  analyze_power_grid -net $net_name -voltage_file $file -vsrc $out.$net_name.vsrc
  set worst 0.0
  set stream [open $file]
  gets $stream
  while {[gets $stream line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net_name eq "VDD" ? 0.7 - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $stream
  return [expr {$worst * 1000}]
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set report [open $out w]
foreach net_name {VDD VSS} {
  set_supply_resistance $supply_sheet_ohms
  set total [worst_drop $net_name]
  puts $report [format "GRID DROP %s: %.2f mV, %.2f%% of 0.7 V (stripes %.1f mW each, top cells %.1f mW)" \
    $net_name $total [expr {$total / 7.0}] $stripe_mw $top_mw]
  # Layers are made ideal one after another from the bumps down, so the shares add up to the drop.
  set ideal $supply_sheet_ohms
  set before $total
  foreach group {{M9} {V8} {M8} {V7} {M7} {V6} {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5}} {
    foreach layer $group {
      dict set ideal $layer 1e-6
    }
    set_supply_resistance $ideal
    set after [worst_drop $net_name]
    puts $report [format "GRID DROP %s share of %s: %.2f mV" $net_name [join $group +] [expr {$before - $after}]]
    set before $after
  }
}
close $report
puts [read [open $out]]
