# SESSION
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

proc input {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# OpenSTA's with_output_to_variable catches nothing that the timer prints, so reports are caught here, and an empty
# one stops the session.
proc report_text {args} {
  sta::redirect_string_begin
  uplevel 1 $args
  set text [sta::redirect_string_end]
  if {[string trim $text] eq ""} {
    error "no output from $args"
  }
  return $text
}

proc require {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

# LIBRARIES
# One corner per session. The dated versions are named, so that a stray later file is never picked.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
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
# The macro has a typical view only.
read_liberty [require $lib_dir/fakeram_256x64.lib]

# NETLISTS AND PARASITICS
set stripe_netlist [require [input STRIPE_NETLIST build/nae_stripe/8_final.v]]
set stripe_spef [require [input STRIPE_SPEF build/nae_stripe/8_final.spef]]
set top_netlist [require [input TOP_NETLIST build/nae_top/8_final.v]]
set top_spef [require [input TOP_SPEF build/nae_top/8_final.spef]]
read_verilog $stripe_netlist
read_verilog $top_netlist
link_design nae_top

set stripes {}
for {set index 0} {$index < 8} {incr index} {
  lappend stripes u_stripe$index
}
read_spef $top_spef
foreach stripe $stripes {
  read_spef -path $stripe $stripe_spef
}

# CONSTRAINTS
set sdc [require [input SDC constraints/nae_top.$mode.sdc]]
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
# The top's constraints do not see the macros inside the stripes, so their derate from the stripe's constraints is
# given here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ANNOTATION
# Extraction leaves out nets without a load, such as an adder's unused carry, so only loaded ones count.
set annotation [report_text report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "unparsed annotation report"
}
set report [open $out_dir/annotation.rpt w]
puts $report $annotation
close $report

set loaded_unannotated 0
foreach line [lrange [split [regsub {Found \d+ partially.*} $annotation ""] \n] 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
  if {[llength $pin] != 1} {
    incr loaded_unannotated
    continue
  }
  # A cell output that drives nothing has no net.
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -of_objects $net]] > 1} {
    incr loaded_unannotated
  }
}

# SLACK
set summary [open $out_dir/timing.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "sdc $sdc"
foreach path [list $top_netlist $top_spef $stripe_netlist $stripe_spef $sdc] {
  puts $summary "input $path [clock format [file mtime $path] -format {%Y-%m-%dT%H:%M:%S} -gmt 1]"
}
puts $summary "unannotated_drivers $unannotated"
puts $summary "loaded_unannotated_drivers $loaded_unannotated"
puts $summary "partially_annotated_drivers $partial"
puts $summary "setup_wns [sta::worst_slack -max]"
puts $summary "setup_tns [sta::total_negative_slack -max]"
puts $summary "hold_wns [sta::worst_slack -min]"
puts $summary "hold_tns [sta::total_negative_slack -min]"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $out_dir/hold.rpt

# STRIPE BOUNDARY PATHS
# The clock port is left out, since the launch clock of every path inside a stripe passes it.
proc owner {pin} {
  if {[regexp {^(u_stripe\d+)/} [get_full_name $pin] -> stripe]} {
    return $stripe
  }
  return top
}

set boundary {}
foreach stripe $stripes {
  foreach pin [get_pins $stripe/*] {
    if {[get_name $pin] ne "clk"} {
      lappend boundary $pin
    }
  }
}
puts $summary "boundary_pins [llength $boundary]"
foreach {side delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -through $boundary -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack]
  puts $summary "crossing_${side}_paths [llength $ends]"
  foreach end [lrange $ends 0 4] {
    set start [get_full_name [get_property $end startpoint]]
    set owners {}
    set data 0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_full_name $pin] eq $start} {
        set data 1
      }
      if {$data && [lindex $owners end] ne [owner $pin]} {
        lappend owners [owner $pin]
      }
    }
    set finish [get_full_name [get_property $end endpoint]]
    puts $summary "crossing_$side [get_property $end slack] $start $finish [join $owners >]"
  }
  report_checks -path_delay $delay -through $boundary -group_path_count 1 -format full_clock_expanded -digits 1 \
    > $out_dir/crossing_$side.rpt
}
close $summary

# CLOCK ARRIVALS
# The rising arrival, early and late, at the clock pin of every flop, edge time included. OpenSTA passes no edge
# through a clock gate whose test enable is held at 1, as scan_en is in shift, so the gated flops would have no
# arrival. scan_en is freed here: the gates' clock arcs are the same either way.
unset_case_analysis [get_ports scan_en]
set arrivals [open $out_dir/arrivals.txt w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  # Spare flops have their clock pins tied off and no arrival.
  if {[regexp {(^|/)spare_\d+_} [get_full_name $pin]]} {
    continue
  }
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  set text [report_text report_arrival -digits 3 $pin]
  set found 0
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      puts $arrivals "[get_full_name $pin] $clock $early $late"
      incr found
    }
  }
  if {!$found} {
    set names [expr {[llength $clocks] ? [join $clocks ,] : "none"}]
    puts $arrivals "[get_full_name $pin] $names - -"
  }
}
close $arrivals

# CLOCK NETWORK SLEW
set slews [open $out_dir/clock_slew.txt w]
foreach pin [get_pins -hierarchical * -filter "is_hierarchical==0"] {
  if {[sta::is_clock $pin]} {
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    set names [expr {[llength $clocks] ? [join $clocks ,] : "none"}]
    puts $slews "[get_full_name $pin] $names [get_property $pin slew_max]"
  }
}
close $slews

set done [open $out_dir/session.done w]
puts $done "$mode $corner"
close $done
