source flow/common.tcl
load_stage 5_place
set_routing_layers -signal $routing_layers

# CLOCK TREE
# The skew bound keeps every port register inside the sign-off window around the mean arrival.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -max_slew $clock_max_slew
set_propagated_clock [all_clocks]

# CLOCK BUFFERS IN REGIONS
# The placer keeps every cell that belongs to no region out of the regions, so the tree's buffers were left at the
# channels' mouths, up to 60 um from the pass-through registers that they clock (65 ps of clock slew at TT). A tree
# buffer whose loads all stand in regions joins the group of the load nearest their centre and moves to that centre,
# and legalization keeps it there.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set joined 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
    }
  }
  if {![llength $loads] || [lsearch -exact [lmap load $loads {$load getGroup}] NULL] >= 0} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    set x [expr {$x + $load_x / double([llength $loads])}]
    set y [expr {$y + $load_y / double([llength $loads])}]
  }
  set nearest ""
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $load
      set best $distance
    }
  }
  [$nearest getGroup] addInst $inst
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  incr joined
}
puts "CLOCK BUFFERS: $joined tree buffers joined the region of their loads and moved to their centre"

# SHIFT GROUP DELAYS
# The groups' trees start together at the hub, but the far groups' stripes lie up to 500 um from it. In test mode
# the nearer groups take their shift clock through a few buffers, so that every group lands in its window around
# group 0's mean. Functional mode selects clk at the same multiplexers and never passes these buffers.
if {[info exists shift_delay_buffers]} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set group 0
  foreach count $shift_delay_buffers {
    set driver [[$block findInst u_clock_hub.u_shift_clock_gen.u_phase_drive$group] findITerm Y]
    for {set index 0} {$index < $count} {incr index} {
      set loads {}
      set x 0
      set y 0
      foreach iterm [[$driver getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [get_pins [$iterm getName]]
          lassign [[$iterm getInst] getLocation] load_x load_y
          set x [expr {$x + $load_x}]
          set y [expr {$y + $load_y}]
        }
      }
      set location [list [expr {$x / [llength $loads] / double($units)}] [expr {$y / [llength $loads] / double($units)}]]
      set load_cells [get_cells -of_objects $loads]
      unset_dont_touch $load_cells
      insert_buffer -buffer_cell $shift_delay_buffer -load_pins $loads -location $location \
        -buffer_name shift_delay${group}_$index -net_name shift_delay${group}_$index
      set_dont_touch $load_cells
    }
    set_dont_touch [get_cells -quiet shift_delay${group}_*]
    puts "SHIFT DELAY: group $group takes its shift clock through $count buffers"
    incr group
  }
}

# The pixel multiplexer takes group 0's shift clock too, but the pixel tree is far smaller than the trees of
# group 0's two stripes, so its flops would arrive up to 160 ps ahead of the group's mean at SS. Buffers in
# front of its test input alone bring them into the window.
if {[info exists pixel_shift_delay_buffers]} {
  set block [ord::get_db_block]
  set mux_input [$block findITerm u_clock_hub.u_pixel_clock_mux.u_mux/B1]
  set mux_cell [get_cells u_clock_hub.u_pixel_clock_mux.u_mux]
  lassign [[$mux_input getInst] getLocation] mux_x mux_y
  set location [list [expr {$mux_x / double([$block getDbUnitsPerMicron])}] \
    [expr {$mux_y / double([$block getDbUnitsPerMicron])}]]
  unset_dont_touch $mux_cell
  for {set index 0} {$index < $pixel_shift_delay_buffers} {incr index} {
    insert_buffer -buffer_cell $shift_delay_buffer -load_pins [get_pins u_clock_hub.u_pixel_clock_mux.u_mux/B1] \
      -location $location -buffer_name pixel_shift_delay_$index -net_name pixel_shift_delay_$index
  }
  set_dont_touch $mux_cell
  set_dont_touch [get_cells -quiet pixel_shift_delay_*]
  puts "SHIFT DELAY: the pixel multiplexer takes group 0's shift clock through $pixel_shift_delay_buffers more buffers"
}

# STRIPE CLOCK PINS
# Each stripe's tree was built for the edge that a BUFx4 gives at its clk pin, and its views give that edge as the
# pin's max_transition. A leaf that also drives flops, or reaches the pin over a long wire, gives a slower edge, so
# each pin takes a buffer of its own beside it.
if {[info exists stripe_clock_buffer]} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [[$inst findITerm clk] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    insert_buffer -buffer_cell $stripe_clock_buffer -load_pins [get_pins [$inst getName]/clk] -location $location \
      -buffer_name [$inst getName]_clock -net_name [$inst getName]_clock
    # A pin on a placement region's edge keeps its buffer in the region, or legalization moves it out of the region.
    set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    foreach region [$block getRegions] {
      foreach boundary [$region getBoundaries] {
        if {[$box xMin] <= [$boundary xMax] && [$box xMax] >= [$boundary xMin] && [$box yMin] <= [$boundary yMax]
            && [$box yMax] >= [$boundary yMin]} {
          [lindex [$region getGroups] 0] addInst $buffer
        }
      }
    }
    $buffer setDoNotTouch 1
  }
  puts "STRIPE CLOCK: each stripe's clk pin driven by a $stripe_clock_buffer of its own"
}

# PORT BUDGETS
# The constraints are read again behind the tree, so that port delays count from the mean arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_budgets_on_wires
allow_delay_cells
report_clock_skew > $report_dir/6_cts.skew.rpt

# CONSTANT NETS
# test_mode and scan_en are constant in the functional constraints, so their nets are buffered by name.
repair_design -case_ports
repair_control_slews

# TIMING REPAIR
# Hold waits for the global routes, where the tree is evened out on its real wires, because buffers added for a
# skew that the routes then remove are never taken out again.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
buffer_bare_ports
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_stage 6_cts
report_hold 6_cts
save_stage 6_cts
