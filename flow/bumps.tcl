# BUMP ARRAY
# Bumps alternate VDD and VSS on a square array over the outline. Each bump's pad feeds every M9 strap
# of its net that lies wholly under it, over the pad's height, and these feed points are the supply sources
# for the drop analysis.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]

set straps [dict create VDD {} VSS {}]
set strap_ends [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set strap_x [expr {([$wire xMin] + [$wire xMax]) / 2000.0}]
      dict lappend straps $net_name $strap_x
      dict set strap_ends $strap_x [list [expr {[$wire yMin] / 1000.0}] [expr {[$wire yMax] / 1000.0}]]
    }
  }
  dict set straps $net_name [lsort -real -unique [dict get $straps $net_name]]
}

set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows [expr {int(floor($die_height / $bump_pitch))}]
# The sign-off's drop analysis draws each stripe's current along the stripe's centre line, so the bump columns
# stand as near the four centre lines as the pitch allows, with every pad on the die.
set phases {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nae_stripe"} {
    set box [$inst getBBox]
    lappend phases [expr {fmod(([$box xMin] + [$box xMax]) / 2000.0, $bump_pitch)}]
  }
}
set phases [lsort -real $phases]
if {[lindex $phases end] - [lindex $phases 0] > $bump_pad / 2} {
  error "BUMPS: the stripes' centre lines stand at phases $phases of the bump pitch, too far apart for one column each"
}
set x0 [expr {([lindex $phases 0] + [lindex $phases end]) / 2}]
while {$x0 < $bump_pad / 2} {
  set x0 [expr {$x0 + $bump_pitch}]
}
if {$x0 + ($columns - 1) * $bump_pitch + $bump_pad / 2 > $die_width} {
  error "BUMPS: $columns columns from $x0 um do not fit on the die"
}
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set reach [expr {($bump_pad - $upper_strap_width) / 2}]
set feed_step 1.0

set table [open $build_dir/bumps.csv w]
set sources [open $build_dir/power_sources.toml w]
puts $table "net,bump_x,bump_y,straps"
set feeds [dict create VDD {} VSS {}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set net_name [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $i * $bump_pitch}]
    set y [expr {$y0 + $j * $bump_pitch}]
    set under {}
    foreach strap [dict get $straps $net_name] {
      if {abs($strap - $x) <= $reach} {
        lappend under $strap
      }
    }
    if {[llength $under] < 2} {
      error "the $net_name bump at $x $y covers [llength $under] M9 straps of its net"
    }
    puts $table [format "%s,%.3f,%.3f,%d" $net_name $x $y [llength $under]]
    foreach strap $under {
      lassign [dict get $strap_ends $strap] strap_bottom strap_top
      for {set feed_y [expr {$y - $bump_pad / 2 + $feed_step / 2}]} {$feed_y < $y + $bump_pad / 2} {set feed_y [expr {$feed_y + $feed_step}]} {
        if {$feed_y > $strap_bottom + 0.1 && $feed_y < $strap_top - 0.1} {
          dict lappend feeds $net_name [format {["M9", %.3f, %.3f]} $strap $feed_y]
        }
      }
    }
  }
}
close $table
puts $sources "# Written by flow/bumps.tcl from the top's floorplan: each bump pad feeds the M9 straps of its net under it."
puts $sources "\[power\]"
foreach net_name {VDD VSS} {
  puts $sources "sources.$net_name = \[[join [dict get $feeds $net_name] {, }]\]"
}
close $sources
puts "BUMPS: $columns x $rows at $bump_pitch um with $bump_pad um pads, written to $build_dir/bumps.csv"
