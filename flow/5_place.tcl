source flow/common.tcl
load_stage 4_scan
set_routing_layers -signal $routing_layers

# GLOBAL PLACEMENT
# The scan stage's placement is the start, so the stitched chains keep their order.
global_placement -timing_driven -skip_initial_place -density $place_density

# PORT BUFFERS
# Every port that switches meets a buffer first, so the wire outside sees a known load and drive. Outputs take a
# stronger buffer where the level above has long wires to drive.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer

# KEPT LOADS OF CONTROL PORTS
# Repair leaves a net alone where it meets a kept cell, such as the clock multiplexers' selects. Each such group of
# loads gets a buffer of its own at its centre, so that repair then buffers the rest of the way from the pin.
if {[info exists kept_load_ports]} {
  set block [ord::get_db_block]
  foreach port $kept_load_ports {
    set kept {}
    set x 0
    set y 0
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[[$iterm getInst] isDoNotTouch] && [$iterm isInputSignal]} {
        lappend kept [get_pins [$iterm getName]]
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
      }
    }
    if {[llength $kept] == 0} {
      continue
    }
    set units [$block getDbUnitsPerMicron]
    set location [list [expr {$x / [llength $kept] / double($units)}] [expr {$y / [llength $kept] / double($units)}]]
    # The kept cells are released only while the buffer goes in.
    set kept_cells [get_cells -of_objects $kept]
    unset_dont_touch $kept_cells
    insert_buffer -buffer_cell $kept_load_buffer -load_pins $kept -location $location \
      -buffer_name ${port}_kept -net_name ${port}_kept
    set_dont_touch $kept_cells
    puts "KEPT LOADS: $port drives [llength $kept] kept pins through a buffer at $location"
  }
}

# DESIGN REPAIR
# scan_en and test_mode are constant in func mode, and get their buffer trees only when
# asked for by name.
estimate_parasitics -placement
repair_design -case_ports
repair_control_slews
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H

# TIMING REPAIR
# A first legal placement gives repair real positions to size and buffer from.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
buffer_bare_ports

# LEGAL PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_stage 5_place
report_control_slews 5_place placement
report_scan_enable
save_stage 5_place
write_def $build_dir/5_place.def
