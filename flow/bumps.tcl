# BUMP ARRAY
# Bumps alternate VDD and VSS on a square array over the whole outline, with the bump
# columns centred on pairs of M9 straps. Each bump feeds the strap of its net under it
# over bump_feed_um of its length, and these feed points are the supply sources for the
# drop analysis.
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
set centred [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set x0 ""
foreach vdd [dict get $straps VDD] {
  foreach vss [dict get $straps VSS] {
    set pair [expr {($vdd + $vss) / 2}]
    if {abs($vss - $vdd) < 2 * $upper_strap_width + 0.1 && ($x0 eq "" || abs($pair - $centred) < abs($x0 - $centred))} {
      set x0 $pair
    }
  }
}
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

set table [open $build_dir/bumps.csv w]
set sources [open $build_dir/power_sources.toml w]
puts $table "net,bump_x,bump_y,strap_x"
set feeds [dict create VDD {} VSS {}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set net_name [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $i * $bump_pitch}]
    set y [expr {$y0 + $j * $bump_pitch}]
    set nearest ""
    foreach strap [dict get $straps $net_name] {
      if {$nearest eq "" || abs($strap - $x) < abs($nearest - $x)} {
        set nearest $strap
      }
    }
    if {$nearest eq "" || abs($nearest - $x) > $upper_strap_width * 1.5} {
      error "no $net_name strap on M9 under the bump at $x $y"
    }
    puts $table [format "%s,%.3f,%.3f,%.3f" $net_name $x $y $nearest]
    # A strap stops at the last M8 strap that it crosses, so the feed keeps to its ends.
    lassign [dict get $strap_ends $nearest] strap_bottom strap_top
    for {set k 0} {$k <= 12} {incr k} {
      set feed_y [expr {$y - $bump_feed_um / 2 + $k * $bump_feed_um / 12}]
      if {$feed_y > $strap_bottom + 0.1 && $feed_y < $strap_top - 0.1} {
        dict lappend feeds $net_name [format {["M9", %.3f, %.3f]} $nearest $feed_y]
      }
    }
  }
}
close $table
puts $sources "# Written by flow/bumps.tcl from the top's floorplan: each bump feeds 12 um of its M9 strap."
puts $sources "\[power\]"
foreach net_name {VDD VSS} {
  puts $sources "sources.$net_name = \[[join [dict get $feeds $net_name] {, }]\]"
}
close $sources
puts "BUMPS: $columns x $rows at $bump_pitch um, written to $build_dir/bumps.csv"
