set layout $::env(IR_LAYOUT)
set spef $::env(IR_SPEF)
set vcd $::env(IR_VCD)
set out_dir $::env(IR_OUT)
set ::env(CORNER) TT
set ::env(BUILD_DIR) $out_dir
source flow/common.tcl

proc give_up {text} {
  puts "SHIFT IR $::level: $text"
  exit 2
}

foreach input [list $layout $vcd {*}[expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file readable $input]} {
    give_up "cannot read $input"
  }
}

# SHIFT-MODE TIMING
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
set ::clock_tree_built 1
read_sdc constraints/$level.shift.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the drop analysis, and its other layers too little.
set_supply_resistance $supply_sheet_ohms
if {$spef ne ""} {
  read_spef $spef
} else {
  puts "SHIFT IR $level: no parasitics given, wires estimated from placement"
  estimate_parasitics -placement
}

# VCD SCOPE AND LENGTH
# The scope is the one that holds every port of the design and names the most of its nets, so that neither a
# bench's own copies of the port names nor a block inside the design wins.
proc vcd_header {file_name} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[lsearch -exact {POWER GROUND} [$bterm getSigType]] < 0} {
      dict set ports [regsub {\[\d+\]$} [$bterm getName] ""] 1
    }
  }
  set file [open $file_name]
  set path {}
  set best ""
  set best_count 0
  set timescale ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*\$timescale\s*(.*)$} $line all rest]} {
      set text $rest
      while {![string match {*$end*} $text] && [gets $file more] >= 0} {
        append text " $more"
      }
      set timescale [string trim [regsub {\$end.*} $text ""]]
    } elseif {[regexp {^\s*\$scope\s+\S+\s+(\S+)} $line all name]} {
      lappend path $name
      set names([llength $path]) {}
    } elseif {[regexp {^\s*\$var\s+\S+\s+\S+\s+\S+\s+(\S+)} $line all name]} {
      lappend names([llength $path]) $name
    } elseif {[regexp {^\s*\$upscope} $line]} {
      set count 0
      set found {}
      foreach name $names([llength $path]) {
        set base [regsub {\[\d+\]$} $name ""]
        if {[dict exists $ports $base]} {
          dict set found $base 1
        }
        if {[get_nets -quiet [string map {\[ \\\[ \] \\\]} $name]] ne ""} {
          incr count
        }
      }
      if {[dict size $found] == [dict size $ports] && $count > $best_count} {
        set best [join $path /]
        set best_count $count
      }
      set path [lrange $path 0 end-1]
    } elseif {[regexp {^\s*\$enddefinitions} $line]} {
      break
    }
  }
  set first ""
  while {$first eq "" && [gets $file line] >= 0} {
    regexp {^#(\d+)} $line all first
  }
  # A dump may end with a block of unknown values for every net after its last time step.
  seek $file [expr {max(0, [file size $file_name] - 16000000)}]
  set last ""
  foreach line [split [read $file] "\n"] {
    regexp {^#(\d+)} $line all last
  }
  close $file
  return [list $best $best_count $timescale $first $last]
}

lassign [vcd_header $vcd] scope matched timescale first last
set scope_note "$matched of its signals name nets here"
if {[info exists ::env(IR_SCOPE)] && $::env(IR_SCOPE) ne ""} {
  set scope $::env(IR_SCOPE)
  set scope_note "given"
}
if {$scope eq "" || $first eq "" || $last eq ""} {
  give_up "no scope of the design or no time steps in $vcd"
}
if {![regexp {^(\d+)\s*(s|ms|us|ns|ps|fs)$} $timescale all step unit]} {
  give_up "unparsed timescale '$timescale' in $vcd"
}
set step_ps [expr {$step * [dict get {s 1e12 ms 1e9 us 1e6 ns 1e3 ps 1.0 fs 1e-3} $unit]}]
set shift_period 0
foreach clock [all_clocks] {
  set shift_period [expr {max($shift_period, [get_property $clock period])}]
}
set periods [expr {($last - $first) * $step_ps / $shift_period}]
puts [format "SHIFT IR %s: VCD scope %s (%s), %.1f shift periods of %.0f ps" $level $scope $scope_note $periods $shift_period]
if {$periods < 64 - 1e-6} {
  give_up "the VCD holds [format %.1f $periods] shift periods, fewer than 64"
}

# SHIFT ACTIVITY
read_vcd -nets -scope $scope $vcd
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set pins 0
set from_vcd 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line all source count]} {
    incr pins $count
    if {$source eq "vcd"} {
      set from_vcd $count
    }
  }
}
if {$pins == 0} {
  give_up "unparsed activity annotation"
}
set annotated_pct [expr {100.0 * $from_vcd / $pins}]
puts [format "SHIFT IR %s: %d of %d pins (%.1f%%) annotated from the VCD" $level $from_vcd $pins $annotated_pct]
# The sign-off's power check asks the same share of its workload.
if {$annotated_pct < 95.0} {
  give_up "the VCD annotates fewer than 95% of the pins"
}

# SHIFT POWER
# A hardened block's timing view has no power of its own. Each block takes its own run's shift power in place of
# what the view gives it, and the grid draws that at the block's supply pins.
set corner [sta::cmd_corner]
set block_masters {}
foreach view $block_lefs {
  foreach {all name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read [open $view]]] {
    lappend block_masters $name
  }
}
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $block_masters [[$inst getMaster] getName]] >= 0} {
    lappend blocks [$inst getName]
  }
}
set block_w 0.0
if {[llength $blocks] > 0} {
  set block_file $::env(IR_BLOCK_POWER)
  if {![file readable $block_file] || ![regexp {^\s*([0-9.eE+-]+)\s*mW} [read [open $block_file]] all block_mw]} {
    give_up "no block shift power in $block_file"
  }
  set block_w [expr {$block_mw * 1e-3}]
}
set scale $::env(IR_SCALE)
set power_w 0.0
set cells_w 0.0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[lsearch -exact $blocks $name] >= 0} {
    set inst_w $block_w
  } else {
    set inst_w [lindex [sta::instance_power $inst $corner] 3]
    set cells_w [expr {$cells_w + $inst_w}]
  }
  set power_w [expr {$power_w + $inst_w}]
  set_pdnsim_inst_power -inst $name -power [expr {$scale * $inst_w}]
}
set power_file [open $out_dir/shift_power.txt w]
puts $power_file [format "%.3f mW" [expr {$power_w * 1e3}]]
close $power_file
if {[llength $blocks] > 0} {
  puts [format "SHIFT POWER %s: %.1f mW, of which %.1f mW in its own cells and %d blocks of %.1f mW" \
    $level [expr {$power_w * 1e3}] [expr {$cells_w * 1e3}] [llength $blocks] $block_mw]
} else {
  puts [format "SHIFT POWER %s: %.1f mW" $level [expr {$power_w * 1e3}]]
}
report_power > $out_dir/shift_power.rpt

# SUPPLY AND SOURCES
# The stripe is fed over its supply pins, the top at the feed points under its bumps.
set supply [[[lindex [get_libs asap7sc7p5t_*] 0] default_operating_conditions] voltage]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set feeds [dict create VDD {} VSS {}]
if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
  set text [read [open $::env(IR_SOURCES)]]
  foreach net {VDD VSS} {
    if {![regexp "sources\\.$net\\s*=\\s*\\\[(\[^\n\]*)\\\]" $text all points]} {
      give_up "no $net sources in $::env(IR_SOURCES)"
    }
    set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    set file [open $out_dir/$net.vsrc w]
    # Each feed point stands for the micron of strap around it.
    foreach {layer x y} [regsub -all {[\[\],"]} $points " "] {
      puts $file "$x,$y,1.0,$voltage"
    }
    close $file
    dict set feeds $net [list -vsrc $out_dir/$net.vsrc]
  }
}

# STATIC DROP
set drops {}
foreach net {VDD VSS} {
  sta::redirect_string_begin
  analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv {*}[dict get $feeds $net]
  set report [sta::redirect_string_end]
  puts $report
  if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V} $report all drop]
      || ![regexp {Total power\s*:\s*([0-9.eE+-]+)\s*W} $report all grid_w]
      || ![regexp {Supply voltage\s*:\s*([0-9.eE+-]+)\s*V} $report all grid_volts]} {
    give_up "no drop, power or supply reported for $net"
  }
  # The grid must carry the scaled power of cells and blocks, at the supply divided by.
  if {abs($grid_w - $scale * $power_w) > 0.01 * $scale * $power_w} {
    give_up [format "the grid of %s carries %.1f mW, not %.1f" $net [expr {$grid_w * 1e3}] [expr {$scale * $power_w * 1e3}]]
  }
  if {abs($grid_volts - ($net eq "VDD" ? $supply : 0.0)) > 0.005} {
    give_up "the grid of $net is at $grid_volts V"
  }
  lappend drops [expr {100.0 * $drop / $supply}]

  set file [open $out_dir/$net.voltage.csv]
  gets $file
  set worst ""
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    set away [expr {abs($volts - ($net eq "VDD" ? $supply : 0.0))}]
    if {$worst eq "" || $away > [lindex $worst 0]} {
      set worst [list $away $inst $x $y]
    }
  }
  close $file
  if {$worst eq ""} {
    give_up "no pin voltages of $net"
  }
  lassign $worst away inst x y
  puts [format "SHIFT IR %s: %s worst at %s (%.1f, %.1f), %.2f mV" $level $net $inst $x $y [expr {$away * 1e3}]]
}

set limit_pct $::env(IR_LIMIT_PCT)
lassign $drops vdd_pct vss_pct
set summary [format "SHIFT IR %s: VDD %.2f%% VSS %.2f%% at %g x %.1f mW (limit %.1f%%)" \
  $level $vdd_pct $vss_pct $scale [expr {$power_w * 1e3}] $limit_pct]
puts $summary
puts [format "SHIFT IR %s: supply %.2f V at the typical corner" $level $supply]
set file [open $out_dir/shift_ir.txt w]
puts $file $summary
close $file
if {$vdd_pct > $limit_pct || $vss_pct > $limit_pct} {
  puts "SHIFT IR $level: above the limit"
  exit 1
}
