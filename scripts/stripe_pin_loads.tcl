# WHAT THE TOP GIVES THE STRIPES' PINS
# The top's routed netlist and SPEF at one corner, each stripe as its view of that corner, under the top's functional
# constraints with the clocks propagated, in the sign-off's timer. OUT gets, for every pin of the eight stripes:
#   clock PIN RISE FALL    the transition that the top's clock tree gives a stripe's clock pin (late, ps)
#   input PIN RISE FALL    the transition that the top gives a stripe's data input (late, ps)
#   output PIN WIRE PINS PORTS
#                          the top's load on a stripe's output: its extracted wire, the cell inputs that the net
#                          reaches and the set_load of any top port on it (fF)
# scripts/stripe_pin_margins.py holds them against the limits in the stripe's views.
set corner $::env(CORNER)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

proc require {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

# LIBRARIES
# One corner per session, with the dated versions named, as in scripts/port_slack.tcl.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set stem $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version
    set found [glob -nocomplain $stem.lib $stem.lib.gz]
    if {[llength $found] != 1} {
      error "no single library for $group $vt $corner $version: $found"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty [require $lib_dir/fakeram_256x64.lib]
read_lef [require $platform/lef/asap7_tech_1x_201209.lef]
foreach tag {R L SL} {
  read_lef [require $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
read_lef [require $platform/lef/fakeram_256x64.lef]
read_lef [require $::env(STRIPE_LEF)]
read_liberty [require $::env(STRIPE_LIB)]

# NETLIST, PARASITICS AND CONSTRAINTS
read_verilog [require $::env(NETLIST)]
link_design nae_top
read_spef [require $::env(SPEF)]
set ::clock_tree_built 1
read_sdc [require $::env(SDC)]
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# The sign-off's own report of the limits, over the whole top.
report_check_types -max_slew -max_capacitance -violators -digits 2 > $out.violators.rpt

# STRIPE PINS
set scene [lindex [sta::scenes] 0]
proc port_capacitance {pin} {
  return [get_property [$pin liberty_port] capacitance]
}
set file [open $out w]
puts $file "# corner $corner, top $::env(NETLIST) $::env(SPEF), stripe $::env(STRIPE_LIB), $::env(SDC)"
set counts {clock 0 input 0 output 0}
set stripes {}
foreach cell [get_cells u_stripe*] {
  if {[get_property $cell ref_name] eq "nae_stripe"} {
    lappend stripes $cell
  }
}
if {[llength $stripes] != 8} {
  error "[llength $stripes] stripe instances, not 8"
}
foreach stripe $stripes {
  foreach pin [get_pins -of_objects $stripe] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set kind [expr {[sta::is_clock $pin] ? "clock" : "input"}]
      puts $file [format "%s %s %.4f %.4f" $kind $name [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
      dict incr counts $kind
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set wire 0.0
    set loads 0.0
    set ports 0.0
    if {$net ne ""} {
      set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
      foreach other [get_pins -quiet -of_objects $net] {
        if {$other ne $pin && [get_property $other direction] eq "input"} {
          set loads [expr {$loads + [port_capacitance $other]}]
        }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
          set ports [expr {$ports + [sta::port_ext_pin_cap $port max] * 1e15}]
        }
      }
    }
    puts $file [format "output %s %.6f %.6f %.6f" $name $wire $loads $ports]
    dict incr counts output
  }
}
close $file
puts "STRIPE PIN LOADS: $corner: [dict get $counts clock] clock, [dict get $counts input] data inputs, [dict get $counts output] outputs into $out"
