source flow/common.tcl
load_stage 2_floorplan

source flow/$level/pdn.tcl
pdngen

# PADS ON MACRO SUPPLY BARS
# A via pad on a macro's M4 supply bar is as tall as the bar (96 nm, an even multiple of the minimum width),
# and any check that sees this layout without the macro's own metal finds it too narrow for that height. Each
# pad is lengthened along its bar, on the bar's own footprint, past the rule's reach.
if {[info exists macro_pad_length]} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set half [expr {round($macro_pad_length * $units / 2)}]
  set m4 [[ord::get_db_tech] findLayer M4]
  set bars {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne $m4} {
            continue
          }
          set rect [odb::Rect]
          $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
          $transform apply $rect
          lappend bars [list [$mterm getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
  set lengthened 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getTechVia] eq "NULL" && [$box getBlockVia] eq "NULL"} {
          continue
        }
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[$via getBottomLayer] ne $m4} {
          continue
        }
        lassign [$box getViaXY] x y
        foreach bar $bars {
          lassign $bar pin x1 y1 x2 y2
          if {$pin eq $net_name && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            odb::dbSBox_create $swire $m4 [expr {max($x1, $x - $half)}] $y1 [expr {min($x2, $x + $half)}] $y2 STRIPE
            incr lengthened
            break
          }
        }
      }
    }
  }
  puts "PDN: $lengthened via pads lengthened to $macro_pad_length um along macro supply bars"
  if {$lengthened == 0} {
    error "no via pad found on a macro supply bar"
  }
}

# The top is fed by bumps, which the grid check does not see as terminals.
set terminals {}
if {[info exists bump_pitch]} {
  source flow/bumps.tcl
  set terminals -dont_require_terminals
}

check_power_grid -net VDD -error_file $report_dir/3_pdn.VDD.rpt {*}$terminals
check_power_grid -net VSS -error_file $report_dir/3_pdn.VSS.rpt {*}$terminals
save_stage 3_pdn
