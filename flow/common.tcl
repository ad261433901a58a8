# LEVEL AND FOLDERS
set level $::env(LEVEL)
set build_dir build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set report_dir $build_dir/reports
file mkdir $report_dir
set platform $::env(FLOW_HOME)/platforms/asap7

source flow/$level/settings.tcl

set threads 4
if {[info exists ::env(NUM_THREADS)]} {
  set threads $::env(NUM_THREADS)
}
set_thread_count $threads
suppress_message PPL 70

# LIBRARIES
set vt_tag {R L SL}
set vt_name {RVT LVT SLVT}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tag {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach view $block_lefs {
  read_lef $view
}

# The slow corner unless a view of another corner is being written. From the clock tree on, the flow
# loads the slow and fast corners together, so that setup and hold are repaired at once.
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corners [list $corner]
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
proc read_corner_libs {corner args} {
  global platform vt_name block_libs
  foreach vt $vt_name {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$args [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  read_liberty {*}$args $platform/lib/NLDM/fakeram_256x64.lib
  if {[dict exists $block_libs $corner]} {
    foreach view [dict get $block_libs $corner] {
      read_liberty {*}$args $view
    }
  }
}
if {[llength $corners] == 1} {
  read_corner_libs $corner
} else {
  define_corners {*}$corners
  foreach each $corners {
    read_corner_libs $each -corner $each
  }
}

# SUPPLY RESISTANCE
# Ohms per square of each metal and per cut of each via, from the kit's extraction rules, for the drop analyses.
# M8 and M9 are as thin as M7.
set supply_sheet_ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
proc set_supply_resistance {ohms} {
  foreach {layer value} $ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $value
  }
}

# CONSTRAINTS AND WIRES
set sdc_func constraints/$level.func.sdc
if {[info exists ::env(SDC_FUNC)]} {
  set sdc_func $::env(SDC_FUNC)
}

proc read_func_constraints {} {
  global sdc_func platform
  read_sdc $sdc_func
  source $platform/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops the grid's drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  global signal_wire_layer
  if {[info exists signal_wire_layer]} {
    set_wire_rc -signal -layer $signal_wire_layer
  }
  # The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19.
  set_wire_rc -clock -layer M5
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# STAGE DATABASES
proc load_stage {name} {
  global build_dir dont_use
  read_db $build_dir/$name.odb
  # Behind the tree, port budgets count from the registers' mean clock arrival.
  if {[tree_built $name]} {
    set ::clock_tree_built 1
  }
  read_func_constraints
  if {[tree_built $name]} {
    set_propagated_clock [all_clocks]
  }
  set_dont_use $dont_use
  if {[tree_built $name]} {
    allow_delay_cells
  }
}

# The delay cells give hold repair more delay for their area than buffers do.
# PORT BUDGETS ON WIRES
# A stage reads the constraints with its database, before any wire is estimated, so the register that a port budget
# counts from would be chosen on clock arrivals without wires, up to 25 ps from the one that the sign-off chooses on
# its extracted wires. Once a stage has its parasitics, the constraints are read again.
proc read_budgets_on_wires {} {
  read_func_constraints
  set_propagated_clock [all_clocks]
}

# INPUT HOLD MARGIN
# The engine's whole-chip timing takes the port budgets' reference register among all its registers, the stripes'
# among them, and at the fast corner that register's clock comes earlier than the one the top alone chooses (323.1
# against 334.0 ps at func FF, run r9). The top's hold on those inputs is therefore repaired as if their minimum
# input delays were input_hold_margin lower; the reports after repair read the constraints as written.
proc lower_input_hold_budgets {} {
  global input_hold_margin input_hold_ports
  if {![info exists input_hold_margin]} {
    return
  }
  foreach {clock patterns} $input_hold_ports {
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$input_hold_margin}] [get_ports $patterns]
  }
}

proc allow_delay_cells {} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

# CONTROL NET SLEWS
# The timer gives nets under case analysis no transition, and the wire estimate skips them, so repair leaves the
# constant control nets' slews alone. Their case analysis is lifted and their wires estimated while the slews are
# repaired or reported, and the case analysis is set again for timing. Later timing repair sizes the cells of
# constant nets for area, and had made delay cells of the control trees' buffers, so the trees' buffers and
# inverters are kept from then on. The scan output drivers are kept cells, and repair leaves the nets into them
# alone, so they are released while the slews are repaired.
proc lift_control_cases {parasitics} {
  global control_ports
  unset_case_analysis [get_ports $control_ports]
  if {$parasitics ne ""} {
    estimate_parasitics -$parasitics
  }
}

# The buffers and inverters that the control ports reach through buffers and inverters alone.
proc control_tree_cells {} {
  global control_ports
  set block [ord::get_db_block]
  set nets [lmap port $control_ports {[$block findBTerm $port] getNet}]
  set cells {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      set name [$inst getName]
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
          || [string match *u_phase_drive* $name] || [string match *u_select_inv* $name]} {
        continue
      }
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

proc repair_control_slews {{parasitics placement} {margin ""} {control_nets_only 0}} {
  global control_ports control_slew_margin
  if {![info exists control_ports]} {
    return
  }
  if {$margin eq ""} {
    set margin $control_slew_margin
  }
  set block [ord::get_db_block]
  set drivers {}
  for {set chain 0} {[set driver [$block findInst scan_driver_$chain]] ne "NULL"} {incr chain} {
    lappend drivers $driver
  }
  set tree [control_tree_cells]
  foreach inst [concat $tree $drivers] {
    $inst setDoNotTouch 0
  }

  # Every other net is held while the control trees are repaired alone.
  set held {}
  if {$control_nets_only} {
    set control_nets [dict create]
    foreach port $control_ports {
      dict set control_nets [[$block findBTerm $port] getNet] 1
    }
    foreach inst $tree {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict set control_nets [$iterm getNet] 1
        }
      }
    }
    foreach net [$block getNets] {
      if {![dict exists $control_nets $net] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
  }
  lift_control_cases $parasitics
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 [get_ports $control_ports]
  foreach net $held {
    $net setDoNotTouch 0
  }
  set kept [control_tree_cells]
  foreach inst [concat $kept $drivers] {
    $inst setDoNotTouch 1
  }
  puts "CONTROL TREES: [llength $kept] buffers and inverters kept"
}

proc report_control_slews {name {parasitics ""}} {
  global control_ports report_dir
  if {![info exists control_ports]} {
    return
  }
  lift_control_cases $parasitics
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $report_dir/$name.slew.rpt
  set_case_analysis 0 [get_ports $control_ports]
  set file [open $report_dir/$name.slew.rpt]
  set over [regexp -all -line {VIOLATED} [read $file]]
  close $file
  puts "[string toupper $name]: $over slew and capacitance limits over with the control ports free"
}

# PORT BUFFERS
# Setup repair takes out buffers that it finds of no use, a port's own buffer too, and the port then meets logic
# directly. After each repair, an input port that meets logic gets a buffer again, next to the port. The clock
# ports are left to the tree.
proc buffer_bare_ports {{repair 1}} {
  global port_buffer
  if {![info exists port_buffer]} {
    return
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}
        || [$bterm getName] in $clock_ports} {
      continue
    }
    set bare {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend bare [get_pins [$iterm getName]]
      }
    }
    if {![llength $bare]} {
      continue
    }
    incr added
    if {!$repair} {
      puts "PORT BUFFERS: [$bterm getName] meets logic"
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    set name port_buffer_[$bterm getId]
    for {set copy 1} {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {incr copy} {
      set name port_buffer_[$bterm getId]_$copy
    }
    insert_buffer -buffer_cell $port_buffer -load_pins $bare -location $location -buffer_name $name -net_name $name
  }
  puts "PORT BUFFERS: $added input ports [expr {$repair ? {buffered again} : {meet logic}}]"
}

proc tree_built {name} {
  return [expr {[scan $name %d] >= 6}]
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

proc report_stage {name} {
  global report_dir
  report_design_area > $report_dir/$name.area.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/$name.setup.rpt
  check_setup -verbose > $report_dir/$name.check.rpt
  report_wns > $report_dir/$name.summary.rpt
  report_tns >> $report_dir/$name.summary.rpt
  report_design_area >> $report_dir/$name.summary.rpt
  puts "[string toupper $name]: wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"
}

proc report_hold {name} {
  global report_dir
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/$name.hold.rpt
  set file [open $report_dir/$name.summary.rpt a]
  puts $file "hold wns [format %.1f [sta::worst_slack -min]]"
  close $file
  puts "[string toupper $name]: hold wns [format %.1f [sta::worst_slack -min]] ps, tns [format %.1f [sta::total_negative_slack -min]] ps"
}

# SCAN CELLS
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name all edge drive vt]} {
    return SDF${edge}${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_excluded {inst_name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $inst_name]} {
      return 1
    }
  }
  return 0
}

# GRID SNAPPING
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Spreads ports evenly between two points of one die edge, on the layer's tracks.
proc place_pins_along {ports edge from to layer} {
  global die_width die_height
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [expr {[$tech_layer getPitch] / 1000.0}]
  set step [expr {($to - $from) / double($count)}]
  set i 0
  foreach port $ports {
    set along [snap_down [expr {$from + ($i + 0.5) * $step}] $pitch]
    switch $edge {
      north {set location [list $along $die_height]}
      south {set location [list $along 0]}
      west {set location [list 0 $along]}
      east {set location [list $die_width $along]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr i
  }
}

# Counts the buffers and inverters between the scan enable port and the scan flops.
proc report_scan_enable {} {
  global scan_enable report_dir
  set block [ord::get_db_block]
  set pending [list [list [[$block findBTerm $scan_enable] getNet] 0]]
  set cells 0
  set largest 0
  set depth 0
  set flops 0
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        incr cells
        lappend pending [list [[$inst getFirstOutput] getNet] [expr {$level + 1}]]
      } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SE"} {
        incr flops
        if {$level > $depth} {
          set depth $level
        }
      }
    }
    if {$loads > $largest} {
      set largest $loads
    }
  }
  set text "SCAN ENABLE: $flops scan flops behind $cells buffers and inverters, $depth levels, largest fanout $largest"
  puts $text
  set file [open $report_dir/scan_enable.rpt w]
  puts $file $text
  close $file
}
