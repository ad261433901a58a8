source flow/common.tcl
load_stage 3_pdn
set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# SCAN FLOPS
# The kit's scan flops have QN only, like the flops that they replace, so every chain
# inverts at each stage.
proc region_members {} {
  global block
  set counts [dict create]
  foreach region [$block getRegions] {
    set members 0
    foreach group [$region getGroups] {
      incr members [llength [$group getInsts]]
    }
    dict set counts [$region getName] $members
  }
  return $counts
}
set regions_before [region_members]
set scan_enable_net [port_net $scan_enable]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq "" || [scan_excluded [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  # The new flop takes the old one's placement group, so that the floorplan's regions still hold it.
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}
global_connect
puts "SCAN: $swapped flops swapped to scan flops"
dict for {region members} [region_members] {
  puts "SCAN: region $region holds $members cells"
  if {$members != [dict get $regions_before $region]} {
    error "the swap left region $region with $members cells, from [dict get $regions_before $region]"
  }
}

# FIRST PLACEMENT
global_placement -density $place_density -skip_io

# CHAIN ORDER
# Columns: each chain takes one column of flops, rises in its western half and comes
# back in its eastern half, so both ends lie at the south edge. Rows: each chain takes one
# band, runs west in its upper half and back east in its lower half, so both ends lie at
# the east edge.
proc order_chains {flops count order} {
  set major [expr {$order eq "columns" ? 1 : 2}]
  set minor [expr {$order eq "columns" ? 2 : 1}]
  set sorted [lsort -real -index $major $flops]
  set total [llength $sorted]
  set chains {}
  for {set c 0} {$c < $count} {incr c} {
    set first [expr {$c * $total / $count}]
    set last [expr {($c + 1) * $total / $count - 1}]
    set band [lrange $sorted $first $last]
    set half [expr {[llength $band] / 2}]
    if {$order eq "columns"} {
      set out [lsort -real -increasing -index $minor [lrange $band 0 [expr {$half - 1}]]]
      set back [lsort -real -decreasing -index $minor [lrange $band $half end]]
    } else {
      set out [lsort -real -decreasing -index $minor [lrange $band $half end]]
      set back [lsort -real -increasing -index $minor [lrange $band 0 [expr {$half - 1}]]]
    }
    lappend chains [concat $out $back]
  }
  return $chains
}

set group_flops [dict create]
foreach group $scan_groups {
  dict set group_flops [lindex $group 0] {}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDF* [[$inst getMaster] getName]] || [scan_excluded $name]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  foreach group $scan_groups {
    if {[string match [lindex $group 1] $name]} {
      dict lappend group_flops [lindex $group 0] $entry
      break
    }
  }
}

# STITCHING
# A buffer of its own drives each chain output from the last flop, so that flop's functional
# loads and the wire beyond the pin do not slow the chain end.
proc drive_port {port_name net last_flop chain} {
  global block db scan_out_driver
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tie [$iterm getInst]
        if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $old
        }
      }
    }
  }
  set driver [odb::dbInst_create $block [$db findMaster $scan_out_driver] "scan_driver_$chain"]
  [$driver findITerm A] connect $net
  set driven [odb::dbNet_create $block "scan_driver_${chain}_out"]
  [$driver findITerm Y] connect $driven
  $bterm connect $driven
  $driver setLocation {*}[$last_flop getLocation]
  $driver setPlacementStatus PLACED
  # Inside the partition the chain end meets its budget with room, so timing repair
  # would size this buffer down.
  $driver setDoNotTouch 1
}

set report [open $report_dir/4_scan.chains.rpt w]
puts $report [format "%-6s %-10s %7s  %s" chain group flops "first and last flop"]
set chain 0
foreach group $scan_groups {
  lassign $group group_name pattern count
  foreach flops [order_chains [dict get $group_flops $group_name] $count $scan_order] {
    if {[llength $flops] > $scan_max_length} {
      error "chain $chain has [llength $flops] flops, over $scan_max_length"
    }
    set previous [port_net "$scan_port_in\[$chain\]"]
    foreach entry $flops {
      set flop [lindex $entry 0]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }
    drive_port "$scan_port_out\[$chain\]" $previous [lindex $flops end 0] $chain
    puts $report [format "%-6d %-10s %7d  %s %s" $chain $group_name [llength $flops] \
      [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
    incr chain
  }
}
close $report
global_connect
puts "SCAN: $chain chains stitched"

save_stage 4_scan
