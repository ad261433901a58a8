# PIN LIMITS OF A LEVEL'S VIEW
# Run by the views rule of flow/flow.mk, one corner a session, after flow/views.tcl has written the model of that
# corner. The level's routed layout and SPEF are timed under its full functional constraints, driving cell included,
# as its closure was, and OUT gets what scripts/view_limits.py turns into the model's pin limits:
#   clock PORT RISE FALL              the transition at a clock port, rise and fall (late, ps)
#   load PORT PIN LIBRARY CELL PORT_SLEW PIN_SLEW
#                                     a cell input that a data input's net reaches, the Liberty file of its cell, and
#                                     the transition at the port and at the pin (late, worse edge, ps)
#   unloaded PORT                     a data input whose net reaches no cell
#   driver PORT PIN LIBRARY CELL WIRE PINS
#                                     the cell that drives an output, its Liberty file, and the level's own load on the
#                                     net: wire and cell input pins, without the constraints' set_load (fF)
source flow/common.tcl
set out $::env(OUT)
load_stage $::env(STAGE)
read_spef $build_dir/8_final.spef

proc worse_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc library_file {pin} {
  set cell [get_property [get_property $pin liberty_port] lib_cell]
  set name [get_full_name $cell]
  set library [string range $name 0 [expr {[string last / $name] - 1}]]
  return [list [get_property [get_libs $library] filename] [get_name $cell]]
}

# The timer's net capacitances are in farads, and the Liberty ports' in fF.
proc femto {value} {
  return [format %.6f [expr {$value * 1e15}]]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend clock_ports [get_full_name $source]
    }
  }
}

set scene [lindex [sta::scenes] 0]
set file [open $out w]
puts $file "# level $level, corner $corner, $::env(STAGE) with its SPEF, $sdc_func"
set counts {clock 0 data 0 output 0}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    puts $file [format "clock %s %.4f %.4f" $name [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
    dict incr counts clock
    continue
  }
  dict incr counts data
  set port_slew [worse_slew $port]
  set loads 0
  set net [get_nets -quiet -of_objects $port]
  if {$net ne ""} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      lassign [library_file $pin] library cell
      puts $file [format "load %s %s %s %s %.4f %.4f" $name [get_full_name $pin] $library $cell $port_slew [worse_slew $pin]]
      incr loads
    }
  }
  if {!$loads} {
    puts $file "unloaded $name"
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set net [get_nets -of_objects $port]
  set drivers {}
  set pins 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    } else {
      set pins [expr {$pins + [get_property [get_property $pin liberty_port] capacitance]}]
    }
  }
  if {[llength $drivers] != 1} {
    error "output $name has [llength $drivers] cell drivers"
  }
  set driver [lindex $drivers 0]
  lassign [library_file $driver] library cell
  puts $file [format "driver %s %s %s %s %s %.6f" $name [get_full_name $driver] $library $cell \
    [femto [sta::Net_wire_capacitance $net $scene max]] $pins]
  dict incr counts output
}
close $file
puts "VIEW LIMITS: $level $corner: [dict get $counts clock] clock, [dict get $counts data] data inputs, [dict get $counts output] outputs into $out"
