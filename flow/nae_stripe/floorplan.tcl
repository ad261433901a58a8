set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST AREA
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_excluded [$inst getName]]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

# CORE SIZE
set x_grid 0.432                       ;# sites and M5 tracks
set y_grid 2.16                        ;# rows and M4 tracks
set core_area [expr {$cell_area / $place_utilization + $macro_area}]
set core_width [snap_up [expr {sqrt($core_area / $core_aspect)}] $x_grid]
set core_height [snap_up [expr {$core_area / $core_width}] $y_grid]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "FLOORPLAN: cells %.1f um2 after scan, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# LINE-BUFFER MACROS
# Keys west of centre, values east of centre. Each pair stands back to back, so the pin
# edges of its outer columns face the rows beside the stripe edge and its inner columns
# face the lanes between the pairs.
set core_east [expr {$core_margin + $core_width}]
set key_west [snap_up [expr {$core_margin + $outer_rows}] $x_grid]
set key_east [snap_up [expr {$key_west + $macro_width}] $x_grid]
set value_east [snap_down [expr {$core_east - $outer_rows - $macro_width}] $x_grid]
set value_west [snap_down [expr {$value_east - $macro_width}] $x_grid]
set lower_y [snap_up [expr {$core_margin + $south_band}] $y_grid]
set upper_y [snap_up [expr {$lower_y + $macro_height + $macro_stack_gap}] $y_grid]

set column_x [dict create key,0 $key_west key,1 $key_east value,0 $value_west value,1 $value_east]
set column_orient [dict create key,0 R0 key,1 MY value,0 R0 value,1 MY]
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {(key|value)\D*([0-3])} $name all kind index]} {
    error "macro $name is neither a key nor a value line buffer"
  }
  set column [expr {$index / 2}]
  set y [expr {$index % 2 ? $upper_y : $lower_y}]
  place_macro -macro_name $name -location [list [dict get $column_x $kind,$column] $y] \
    -orientation [dict get $column_orient $kind,$column] -exact
  $inst setPlacementStatus FIRM
}

set centre_rows [expr {$value_west - $key_east - $macro_width - 2 * $macro_halo}]
set north_band [expr {$core_margin + $core_height - $upper_y - $macro_height}]
puts [format "FLOORPLAN: lanes %.2f um between the pairs, north band %.2f um" $centre_rows $north_band]
if {$centre_rows < 16 + 2 * $macro_halo || $north_band < $south_band} {
  error "core too small for the macro columns"
}

# PINS
set middle [expr {$die_width / 2}]
set inputs [port_names {in_*}]
set outputs [port_names {out_*}]
set controls [port_names {clk rst stripe_id*}]
place_pins_along $inputs north [expr {0.04 * $die_width}] [expr {$middle - 2.5}] $pin_layer_vertical
place_pins_along $controls north [expr {$middle - 2.5}] [expr {$middle + 2.5}] $pin_layer_vertical
place_pins_along $outputs north [expr {$middle + 2.5}] [expr {0.96 * $die_width}] $pin_layer_vertical

# Each chain's ports sit together, in the order of the chains from west to east, with the
# test controls in the middle of the edge.
set test_pins {}
for {set i 0} {$i < $scan_chains} {incr i} {
  if {$i == $scan_chains / 2} {
    lappend test_pins {*}[port_names {scan_en test_mode mbist_*}]
  }
  lappend test_pins "$scan_port_in\[$i\]" "$scan_port_out\[$i\]"
}
place_pins_along $test_pins south [expr {0.04 * $die_width}] [expr {0.96 * $die_width}] $pin_layer_vertical
