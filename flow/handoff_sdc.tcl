source flow/common.tcl
set def $::env(DEF)
set mode $::env(MODE)
set spef $::env(SPEF)
set out $::env(OUT)
set source_sdc constraints/$level.$mode.sdc

# TIMING AFTER THE TREE
# The session runs in the sign-off's timer on the routed DEF. The router's own timer reads an output delay with a
# reference pin against that register's early arrival, less the common clock path, where the sign-off's takes the
# late one, and it picks another reference register, so numbers written from it miss the sign-off's slack.
read_def $def
read_spef $spef
set ::clock_tree_built 1
read_sdc $source_sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# REFERENCE ARRIVALS
# {early late} of the clock's rising edge at a register clock pin, less the edge time.
proc rising_arrival {pin_name clock_name} {
  set pin [get_pins $pin_name]
  set clock [lindex [get_clocks $clock_name] 0]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock_name at $pin_name in: $text"
  }
  return [list [expr {$early - $rise}] [expr {$late - $rise}]]
}

# The timer adds a generated clock's own source latency, late to a -max delay and early to a -min one, to every port
# delay against it, where a reference pin's arrival already holds it. The arrival at the clock's source pin is taken
# off for such a clock.
proc source_arrival {clock_name} {
  set clock [lindex [get_clocks $clock_name] 0]
  if {![get_property $clock is_generated]} {
    return {0 0}
  }
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "$clock_name has [llength $sources] source pins"
  }
  return [rising_arrival [get_full_name [lindex $sources 0]] $clock_name]
}

# PORT DELAYS AS NUMBERS
# The committed constraints count each port budget from the arrival at a reference register. The timer takes that
# register's late arrival for a -max delay and its early one for a -min delay, at inputs and outputs alike, so the
# same arrival is added to each input delay and taken from each output delay here.
set written $out.tool
write_sdc -no_timestamp $written
set file [open $written]
set lines [split [read $file] \n]
close $file
file delete $written

set references {}
set converted 0
set body {}
foreach line $lines {
  if {![regexp {^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
        $line -> command value options pin rest]} {
    lappend body $line
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock_name]} {
    error "no clock in: $line"
  }
  if {[regexp {\-clock_fall} $options]} {
    error "a falling reference edge is not handled: $line"
  }
  if {![dict exists $references $clock_name,$pin]} {
    lassign [rising_arrival $pin $clock_name] early late
    lassign [source_arrival $clock_name] source_early source_late
    dict set references $clock_name,$pin \
      [list $clock_name $pin $early $late $source_early $source_late [expr {$early - $source_early}] [expr {$late - $source_late}]]
  }
  lassign [dict get $references $clock_name,$pin] - - - - - - early late
  set sides {}
  if {[regexp {(^| )-max( |$)} $options]} {
    lappend sides max
  }
  if {[regexp {(^| )-min( |$)} $options]} {
    lappend sides min
  }
  if {$sides eq {}} {
    set sides {max min}
  }
  regsub -all {(^| )-(max|min)(?= |$)} $options {} options
  foreach side $sides {
    set arrival [expr {$side eq "max" ? $late : $early}]
    if {$command eq "set_input_delay"} {
      set number [expr {$value + $arrival}]
    } else {
      set number [expr {$value - $arrival}]
    }
    lappend body [format "%s %.4f %s -%s %s" $command $number [string trim $options] $side $rest]
    incr converted
  }
}
if {[dict size $references] == 0} {
  puts "HANDOFF SDC: no reference pin in $source_sdc at $corner"
}

# HEADER
set commit $::env(RUN_COMMIT)
set file [open $out w]
puts $file "# $level $mode constraints at $corner, written by flow/handoff_sdc.tcl from $def with"
puts $file "# [file tail $spef] after the clock tree, in the run of commit $commit, from $source_sdc."
puts $file "# The port budgets count from the clock arrival at one register, given here as numbers (ps from the edge):"
dict for {key reference} $references {
  lassign $reference clock_name pin early late source_early source_late
  puts $file [format "#   %s at %s: early %.4f, late %.4f, mean of all registers %.4f" \
    $clock_name $pin $early $late [mean_clock_arrival $clock_name]]
  if {$source_early != 0 || $source_late != 0} {
    puts $file [format "#   %s is generated: its source latency, early %.4f and late %.4f, is taken off, since the timer adds it" \
      $clock_name $source_early $source_late]
  }
}
puts $file "# Slack in the writing session: setup [format %.4f $setup_before], hold [format %.4f $hold_before]."
puts $file [join $body \n]
close $file
puts "HANDOFF SDC: $out, $converted port delays made numbers against [dict size $references] reference pins"
