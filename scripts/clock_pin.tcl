# PORT PATHS
source scripts/port_slack.tcl

# CLOCK PIN
# The session's port slack summary gets the figures of the clock pin: the minimum period and pulse-width checks and
# the clock arrivals at the registers, or at the model's clock pin with its slew. The timer reads the model's clock
# tree path groups in no report, so their values are looked up from the Liberty afterwards.
proc report_text {args} {
  sta::redirect_string_begin
  uplevel 1 $args
  set text [sta::redirect_string_end]
  if {[string trim $text] eq ""} {
    error "no output from $args"
  }
  return $text
}

# The worst row of a check report, as its slack and pin.
proc worst_check {kind} {
  set text [report_text report_check_types -$kind -digits 4]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+(?: \((?:high|low)\))?)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} \
      [string trim $line] -> pin first second slack]} {
      if {$found eq "" || $slack < [lindex $found 0]} {
        set found [list $slack [string map {" " ""} $pin]]
      }
    }
  }
  if {$found eq ""} {
    error "unparsed $kind report: $text"
  }
  return $found
}

set clocks [lmap clock [all_clocks] {expr {[get_property $clock is_virtual] ? [continue] : $clock}}]
if {[llength $clocks] != 1} {
  error "one clock expected, found [llength $clocks]"
}
set clock [lindex $clocks 0]
set sources [get_property $clock sources]
if {[llength $sources] != 1} {
  error "clock [get_name $clock] has [llength $sources] sources"
}
set clock_port [get_name [lindex $sources 0]]
set period [get_property $clock period]

set summary [open $out a]
puts $summary "clock name [get_name $clock] $clock_port"
puts $summary "clock period [format %.6f $period]"
lassign [worst_check min_pulse_width] slack pin
puts $summary "clock pulse_width [format %.6f $slack] $pin"

# Register to register paths give the level's period, and a macro's own minimum period is checked beside them.
if {$kind eq "model"} {
  lassign [worst_check min_period] slack pin
} else {
  set needed [sta::time_sta_ui [sta::find_clk_min_period $clock 0]]
  set slack [expr {$period - $needed}]
  set pin "register_paths"
  set checks [worst_check min_period]
  if {[lindex $checks 0] < $slack} {
    lassign $checks slack pin
  }
}
puts $summary "clock min_period [format %.6f $slack] $pin"

# Rising edge, early and late, from the clock's edge.
if {$kind eq "model"} {
  set pin [get_pins u_model/$clock_port]
  foreach side {early late} delay {min max} {
    puts $summary "clock pin_$side [format %.6f [get_property $pin arrival_${delay}_rise]]\
      [format %.6f [get_property $pin slew_${delay}_rise]] [get_full_name $pin]"
  }
} else {
  # OpenROAD passes no rising edge through a clock gate whose test enable is held at 1, as scan_en is in shift, so
  # the registers behind it have no arrival there. They are counted and left out.
  set early {}
  set late {}
  set registers 0
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    incr registers
    if {abs([get_property $pin arrival_min_rise]) >= $unconstrained ||
        abs([get_property $pin arrival_max_rise]) >= $unconstrained} {
      incr unclocked
      continue
    }
    set value [get_property $pin arrival_min_rise]
    if {$early eq "" || $value < [lindex $early 0]} {
      set early [list $value [get_full_name $pin]]
    }
    set value [get_property $pin arrival_max_rise]
    if {$late eq "" || $value > [lindex $late 0]} {
      set late [list $value [get_full_name $pin]]
    }
  }
  if {$early eq ""} {
    error "no register clock pin"
  }
  puts $summary "clock registers $registers $unclocked"
  puts $summary "clock register_early [format %.6f [lindex $early 0]] [lindex $early 1]"
  puts $summary "clock register_late [format %.6f [lindex $late 0]] [lindex $late 1]"
}
puts $summary "end"
close $summary
puts "CLOCK PIN: $out"
