source flow/common.tcl
set base_dir $::env(BASE_DIR)
set change_file $::env(CHANGE)
read_db $base_dir/8_route.odb
set ::clock_tree_built 1
read_func_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# SPARES OF THE BASE
# The change may join only spares that stand where the floorplan stage listed them.
set spares [dict create]
set file [open $base_dir/spares.csv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] cluster name master x y orient tie_net
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "spare $name ($master) is not in the base"
  }
  lassign [$inst getLocation] inst_x inst_y
  if {abs($inst_x - round($x * $units)) > 0 || abs($inst_y - round($y * $units)) > 0} {
    error "spare $name has moved from $x $y"
  }
  dict set spares $name $tie_net
}
close $file

# Spares and their tie nets are kept cells and nets, which the database refuses to rewire, so each is released for
# its own change and kept again after it.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && $object ne "" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$net eq ""} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc find_pin {path} {
  global block
  if {![regexp {^(.+)/([^/]+)$} $path all inst_name pin_name]} {
    error "pin $path is not INSTANCE/PIN"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "instance $inst_name has no pin $pin_name"
  }
  return $iterm
}

# CHANGES
# cut PIN takes a pin off its net, lift PIN takes a spare's input off its tie net, and join NET PIN connects a pin to
# a net, which is made if it does not exist. A spare's pin may be joined only once it is lifted, or if it is an
# output that is still open.
set touched [dict create]
set opened {}
set changes 0
global_route -start_incremental
set file [open $change_file]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set action [lindex $words 0]
  switch -- $action {
    cut {
      set iterm [find_pin [lindex $words 1]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "$change_file:$line_number: [lindex $words 1] is on no net"
      }
      dict set touched [$net getName] $net
      rewire $iterm ""
      lappend opened $iterm
    }
    lift {
      set path [lindex $words 1]
      set iterm [find_pin $path]
      set inst_name [[$iterm getInst] getName]
      if {![dict exists $spares $inst_name]} {
        error "$change_file:$line_number: $inst_name is no spare"
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [dict get $spares $inst_name]} {
        error "$change_file:$line_number: $path is not on its tie net [dict get $spares $inst_name]"
      }
      dict set touched [$net getName] $net
      rewire $iterm ""
      lappend opened $iterm
    }
    join {
      lassign $words action net_name path
      set iterm [find_pin $path]
      if {[$iterm getNet] ne "NULL"} {
        error "$change_file:$line_number: $path is still on [[$iterm getNet] getName]; cut or lift it first"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
      rewire $iterm $net
      dict set touched $net_name $net
    }
    default {
      error "$change_file:$line_number: unknown change '$action'"
    }
  }
  incr changes
}
close $file
if {$changes == 0} {
  error "$change_file holds no change"
}
foreach iterm $opened {
  if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
    error "$change_file leaves the input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] open"
  }
}

# ROUTES OF THE TOUCHED NETS
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco.congestion.rpt
puts "ECO: $changes changes on [dict size $touched] nets: [lsort [dict keys $touched]]"

# DETAILED ROUTE
detailed_route -output_drc $report_dir/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer $routing_layer_max \
  -droute_time_limit $route_time_limit

# CHECKS
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $report_dir/eco.final_drc.rpt
set drc_file [open $report_dir/eco.final_drc.rpt]
set route_markers [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "ECO ROUTE: $wiring_faults wiring faults, $route_markers router markers, $unrouted unrouted nets"
if {$wiring_faults || $route_markers || $unrouted} {
  error "ECO: the changed layout does not route clean"
}

# DATABASE AND TIMING
save_stage 8_route
write_def $build_dir/8_final.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/8_final.spef
read_budgets_on_wires
report_stage 8_route
report_hold 8_route
