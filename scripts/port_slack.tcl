# SESSION
# KIND is level (a level's routed netlist, the stripes as their models), flat (the top with each stripe's netlist and
# parasitics under its instance) or model (a level's timing model alone, under a wrapper).
set kind $::env(KIND)
set level $::env(LEVEL)
set corner $::env(CORNER)
set sdc $::env(SDC)
set sdc_given $sdc
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set role [dict get {SS slow TT typical FF fast} $corner]

proc require {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

# LIBRARIES
# One corner per session, with the dated versions named so that a stray later file is never picked.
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

# NETLIST AND PARASITICS
# The LEFs let the arrival helper of the committed constraints tell the blocks from the registers, and OpenROAD links
# no netlist without them.
read_lef [require $platform/lef/asap7_tech_1x_201209.lef]
foreach tag {R L SL} {
  read_lef [require $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
read_lef [require $platform/lef/fakeram_256x64.lef]
switch $kind {
  level {
    if {$level eq "nae_top"} {
      read_lef [require $::env(STRIPE_LEF)]
      read_liberty [require $::env(STRIPE_LIB)]
    }
    read_verilog [require $::env(NETLIST)]
    link_design $level
    read_spef [require $::env(SPEF)]
  }
  flat {
    read_verilog [require $::env(STRIPE_NETLIST)]
    read_verilog [require $::env(NETLIST)]
    link_design -hier $level
    read_spef [require $::env(SPEF)]
    for {set index 0} {$index < 8} {incr index} {
      read_spef -path u_stripe$index [require $::env(STRIPE_SPEF)]
    }
  }
  model {
    read_lef [require $::env(MODEL_LEF)]
    read_liberty [require $::env(MODEL)]
    read_verilog [require $::env(NETLIST)]
    link_design ${level}_model
  }
  default {
    error "unknown session kind $kind"
  }
}

# CONSTRAINTS
# The wrapper is not the level, so the model session skips the written design name.
set ::clock_tree_built 1
if {$kind eq "model"} {
  set file [open [require $sdc]]
  set text [regsub -all -line {^current_design .*$} [read $file] ""]
  close $file
  set sdc $out.sdc
  set file [open $sdc w]
  puts $file $text
  close $file
}
puts "SDC START [require $sdc]"
read_sdc $sdc
puts "SDC END"
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
if {$kind eq "flat"} {
  # The top's constraints do not see the macros inside the stripes, which take the stripe's derate.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
}
if {[info exists ::env(MODEL_DERATE)]} {
  set_timing_derate -early $::env(MODEL_DERATE) -cell_delay [get_lib_cells */$level]
  set_timing_derate -late $::env(MODEL_DERATE) -cell_delay [get_lib_cells */$level]
}

# PORT PATHS
# The worst slack of every path through each data input and each output, read at the port, and the worst port-to-port
# path. Inputs held by case analysis start no path and are left out.
set unconstrained 1e29
proc port_pin {port} {
  return [[sta::top_instance] find_pin [get_name $port]]
}
proc slack_text {value} {
  global unconstrained
  return [expr {abs($value) >= $unconstrained ? "inf" : [format %.6f $value]}]
}

set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[sta::pin_sim_logic_value [port_pin $port]] ni {0 1}} {
    dict set data_inputs [get_full_name $port] 1
  }
}

set summary [open $out w]
puts $summary "kind $kind"
puts $summary "level $level"
puts $summary "corner $corner"
puts $summary "sdc $sdc_given"
puts $summary "setup_wns [sta::worst_slack -max]"
puts $summary "setup_tns [sta::total_negative_slack -max]"
puts $summary "hold_wns [sta::worst_slack -min]"
puts $summary "hold_tns [sta::total_negative_slack -min]"

set worst {}
foreach {class ports} [list input_register [dict keys $data_inputs] register_output [lmap port [all_outputs] {get_full_name $port}]] {
  foreach name $ports {
    set pin [port_pin [get_ports $name]]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $summary "port $class $name [slack_text $setup] [slack_text $hold]"
    foreach side {setup hold} {
      set value [set $side]
      if {abs($value) < $unconstrained && (![dict exists $worst $class,$side] || $value < [lindex [dict get $worst $class,$side] 0])} {
        dict set worst $class,$side [list $value $name]
      }
    }
  }
}
foreach class {input_register register_output} {
  foreach side {setup hold} {
    if {[dict exists $worst $class,$side]} {
      lassign [dict get $worst $class,$side] value name
      set ends [expr {$class eq "input_register" ? "$name -" : "- $name"}]
      puts $summary "path $class $side [format %.6f $value] $ends"
    } else {
      puts $summary "path $class $side none"
    }
  }
}

foreach {side delay} {setup max hold min} {
  set found none
  foreach path [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    if {[dict exists $data_inputs $start]} {
      set found "[format %.6f [get_property $path slack]] $start [get_full_name [get_property $path endpoint]]"
      break
    }
  }
  puts $summary "path input_output $side $found"
}
close $summary
puts "PORT SLACK: $out"
