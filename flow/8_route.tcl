source flow/common.tcl
load_stage 7_groute
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/8_route.congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $report_dir/8_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer $routing_layer_max \
  -droute_time_limit $route_time_limit

# ROUTED TIMING REPAIR
set extraction_rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules
read_budgets_on_wires
lower_input_hold_budgets
set routed_margin 0
if {[info exists routed_setup_margin]} {
  set routed_margin $routed_setup_margin
}
set design_args [list -case_ports]
if {[info exists routed_slew_margin]} {
  lappend design_args -slew_margin $routed_slew_margin
}
repair_routed_timing -rounds 3 -setup_margin $routed_margin -hold_margin [expr {$hold_margin / 2.0}] \
  -extract_args [list -ext_model_file $extraction_rules] \
  -design_args $design_args -route_args [list -bottom_routing_layer M2 -top_routing_layer $routing_layer_max]

# ECO
# A narrow miss or a slew over its limit that the routed repair leaves gets a second pass on the routed database, which takes every gain,
# shortens late nets that go round and moves the clocks of late registers.
extract_parasitics -ext_model_file $extraction_rules
set routed_setup [sta::worst_slack -max]
set routed_hold [sta::worst_slack -min]
set routed_slews [sta::max_slew_violation_count]
puts [format "ROUTED REPAIR: setup %.1f ps, hold %.1f ps, %d pins over their slew limits" $routed_setup $routed_hold $routed_slews]
if {$routed_setup < 0 || $routed_hold < 0 || $routed_slews > 0} {
  repair_routed_timing -rounds 2 -more_rounds -all_gains -setup_margin [expr {$routed_margin + 2}] -hold_margin [expr {$hold_margin / 2.0}] \
    -extract_args [list -ext_model_file $extraction_rules] \
    -design_args $design_args -route_args [list -bottom_routing_layer M2 -top_routing_layer $routing_layer_max]
}

# SLEWS LEFT OVER
# A routed wire that both passes leave over its slew limit gets a buffer halfway along it, and only the nets that
# change are routed again. The sign-off's extraction reads some long wires slower than the router's, so with
# slew_fix_above a wire counts as over its limit from that slew on. The control nets are read with their case
# analysis lifted, since the sign-off holds their slews to the limits too, and the routed repair, which sees no
# transition on them, had left a delay cell driving 130 um of a control net (0.58 ns). A wire driven by a delay
# cell takes the buffer beside its driver. Ports take no buffer.
if {[info exists slew_fix_buffer]} {
  extract_parasitics -ext_model_file $extraction_rules
  if {[info exists control_ports]} {
    lift_control_cases ""
  }
  if {[info exists slew_fix_above]} {
    set_max_transition $slew_fix_above [current_design]
  }
  report_check_types -max_slew -violators -digits 1 > $report_dir/8_route.slews_left.rpt
  if {[info exists slew_fix_above]} {
    set_max_transition 1e6 [current_design]
  }
  if {[info exists control_ports]} {
    set_case_analysis 0 [get_ports $control_ports]
  }
  set file [open $report_dir/8_route.slews_left.rpt]
  set over [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} [read $file]]
  close $file
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set touched {}
  set index 0
  foreach {line pin_name} $over {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      continue
    }
    # A buffer halfway along a clock wire would move the clock of everything behind it, so clock pins are left.
    if {[get_property [get_pins $pin_name] is_clock]} {
      puts "SLEW FIX: clock pin $pin_name left over its limit"
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getName] in $touched} {
      continue
    }
    # A slow input takes the buffer alone. A slow output, such as a stripe pin, has its whole wire split.
    set loads {}
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
    }
    if {![llength $loads]} {
      continue
    }
    if {!$index} {
      global_route -start_incremental
    }
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set load_x 0
    set load_y 0
    set load_pins {}
    foreach load $loads {
      set box [$load getBBox]
      set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $loads]}]
      set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $loads]}]
      lappend load_pins [get_pins [$load getName]]
    }
    set location [list [expr {($driver_x + $load_x) / 2.0 / $units}] [expr {($driver_y + $load_y) / 2.0 / $units}]]
    if {[string match HB* [[[$driver getInst] getMaster] getName]]} {
      set location [list [expr {$driver_x / $units}] [expr {$driver_y / $units}]]
    }
    # Kept cells, such as the scan output drivers, are released while the buffer goes in.
    set kept {}
    foreach load $loads {
      if {[[$load getInst] isDoNotTouch]} {
        lappend kept [get_cells [[$load getInst] getName]]
      }
    }
    if {[llength $kept]} {
      unset_dont_touch $kept
    }
    odb::dbWire_destroy [$net getWire]
    insert_buffer -buffer_cell $slew_fix_buffer -load_pins $load_pins -location $location \
      -buffer_name slew_fix_$index -net_name slew_fix_$index
    if {[llength $kept]} {
      set_dont_touch $kept
    }
    lappend touched [$net getName]
    incr index
  }
  if {$index} {
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $report_dir/8_route.slew_fix_drc.rpt -bottom_routing_layer M2 \
      -top_routing_layer $routing_layer_max -droute_time_limit $route_time_limit
  }
  puts "SLEW FIX: $index wires over their slew limit buffered halfway: $touched"
}

buffer_bare_ports 0

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $report_dir/8_route.final_drc.rpt
set drc_file [open $report_dir/8_route.final_drc.rpt]
set route_markers [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set supply_faults 0
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -dont_require_terminals}]} {
    incr supply_faults
  }
}
set route_file [open $report_dir/8_route.route.rpt w]
puts $route_file "router_markers $route_markers"
puts $route_file "wiring_faults $wiring_faults"
puts $route_file "unrouted_nets $unrouted"
puts $route_file "supply_faults $supply_faults"
close $route_file
puts "ROUTE: $wiring_faults wiring faults, $route_markers router markers, $unrouted unrouted nets, $supply_faults supplies not connected"

# DATABASE
# The database and the DEF are written before extraction, which drops the router's patches.
save_stage 8_route
write_def $build_dir/8_final.def

# TIMING
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/8_final.spef
read_budgets_on_wires
report_stage 8_route
report_hold 8_route
report_control_slews 8_route
