# SPARE CELL CLUSTERS
# Clusters stand on a regular grid over the core and are fixed before the first placement, so that a later change in
# metal alone finds spare gates near any logic. A grid point that falls on a macro or its halo, or in the clock hub,
# takes the nearest free sites instead, and a cluster that then lands within the merge distance of another is dropped.
# Every input is tied low by the cluster's own tie cell and every output is left open. The cells and the tie nets
# are kept, so that no later step removes, sizes or buffers them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_kind {master_name} {
  regsub {_ASAP7_75t_.*$} $master_name {} base
  regsub {x[0-9p]+$} $base {} kind
  return [string tolower $kind]
}

# Free intervals of each row, in database units, less every placed cell and each blocked box.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set blocked {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set halo 0
  if {[[$inst getMaster] isBlock]} {
    set halo [expr {round($macro_halo * $dbu)}]
  }
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach region [$block getRegions] {
  if {[$region getName] in $spare_avoid_regions} {
    foreach box [$region getBoundaries] {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc row_taken {row_index} {
  global rows blocked taken
  if {[dict exists $taken $row_index]} {
    return [dict get $taken $row_index]
  }
  lassign [lindex $rows $row_index] row x0 y0 x1 y1
  set spans {}
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $y1 && $by1 > $y0 && $bx0 < $x1 && $bx1 > $x0} {
      lappend spans [list $bx0 $bx1]
    }
  }
  dict set taken $row_index [lsort -integer -index 0 $spans]
  return [dict get $taken $row_index]
}

# The site-aligned place nearest the target where a cell of this width fits, or {} if the row has none.
proc fit_in_row {row_index width target_x} {
  global rows
  lassign [lindex $rows $row_index] row x0 y0 x1 y1 site_width
  set best {}
  set start $x0
  foreach span [concat [row_taken $row_index] [list [list $x1 $x1]]] {
    lassign $span span_start span_end
    set gap_end [expr {min($span_start, $x1)}]
    if {$gap_end - $start >= $width} {
      set x [expr {max($start, min($gap_end - $width, $target_x - $width / 2))}]
      set x [expr {$x0 + (($x - $x0 + $site_width - 1) / $site_width) * $site_width}]
      if {$x + $width > $gap_end} {
        set x [expr {$x - $site_width}]
      }
      if {$x >= $start} {
        set cost [expr {abs($x + $width / 2 - $target_x)}]
        if {$best eq "" || $cost < [lindex $best 1]} {
          set best [list $x $cost]
        }
      }
    }
    set start [expr {max($start, $span_end)}]
  }
  return $best
}

proc place_spare {master target_x target_y} {
  global rows taken
  set width [$master getWidth]
  set best {}
  set row_count [llength $rows]
  for {set index 0} {$index < $row_count} {incr index} {
    lassign [lindex $rows $index] row x0 y0 x1 y1
    set dy [expr {abs(($y0 + $y1) / 2 - $target_y)}]
    if {$best ne "" && $dy >= [lindex $best 2]} {
      continue
    }
    set found [fit_in_row $index $width $target_x]
    if {$found eq ""} {
      continue
    }
    set cost [expr {[lindex $found 1] + $dy}]
    if {$best eq "" || $cost < [lindex $best 2]} {
      set best [list $index [lindex $found 0] $cost]
    }
  }
  if {$best eq ""} {
    error "no free sites for a spare [$master getName] near $target_x $target_y"
  }
  lassign $best index x
  lassign [lindex $rows $index] row x0 y0 x1 y1 site_width orient
  dict set taken $index [lsort -integer -index 0 [concat [row_taken $index] [list [list $x [expr {$x + $width}]]]]]
  return [list $x $y0 $orient]
}

# GRID
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {int(ceil(double($core_width) / $pitch))}]
set grid_rows [expr {int(ceil(double($core_height) / $pitch))}]
set step_x [expr {double($core_width) / $columns}]
set step_y [expr {double($core_height) / $grid_rows}]

set taken [dict create]
set centres {}
set cluster 0
set cell_count 0
set cell_area 0.0
set list_file [open $build_dir/spares.csv w]
puts $list_file "cluster,instance,master,x_um,y_um,orient,tie_net"
for {set gy 0} {$gy < $grid_rows} {incr gy} {
  for {set gx 0} {$gx < $columns} {incr gx} {
    set target_x [expr {round([$core xMin] + ($gx + 0.5) * $step_x)}]
    set target_y [expr {round([$core yMin] + ($gy + 0.5) * $step_y)}]

    # A trial place for the tie cell shows where the cluster would land.
    set saved_taken $taken
    set tie_master [$db findMaster $spare_tie]
    lassign [place_spare $tie_master $target_x $target_y] x y orient
    set taken $saved_taken
    set near 0
    foreach centre $centres {
      if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) < $spare_merge * $dbu} {
        set near 1
        break
      }
    }
    if {$near} {
      continue
    }

    # CLUSTER CELLS
    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tielo]
    lassign [place_spare $tie_master $target_x $target_y] x y orient
    $tie setOrient $orient
    $tie setLocation $x $y
    set tie_net [odb::dbNet_create $block spare_${cluster}_lo]
    foreach mterm [$tie_master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        [$tie findITerm [$mterm getName]] connect $tie_net
      }
    }
    set members [list $tie]
    set sum_x $x
    set sum_y $y
    foreach {master_name count} $spare_mix {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no cell $master_name for the spares"
      }
      set kind [spare_kind $master_name]
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$copy]
        lassign [place_spare $master $target_x $target_y] x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $tie_net
          }
        }
        lappend members $inst
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    foreach inst $members {
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      set box [$inst getBBox]
      set cell_area [expr {$cell_area + ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / double($dbu * $dbu)}]
      puts $list_file [format "%d,%s,%s,%.3f,%.3f,%s,%s" $cluster [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient] [$tie_net getName]]
    }
    $tie_net setDoNotTouch 1
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    incr cell_count [llength $members]
    incr cluster
  }
}
close $list_file
puts [format "SPARES: %d clusters of %d cells on a %.1f um grid (%d x %d points), %.1f um2" $cluster \
  [expr {$cell_count / max($cluster, 1)}] $spare_pitch $columns $grid_rows $cell_area]
