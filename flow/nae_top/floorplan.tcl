set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STRIPE SIZE
set stripes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nae_stripe"} {
    lappend stripes $inst
  }
}
set stripe_master [[lindex $stripes 0] getMaster]
set stripe_width [expr {[$stripe_master getWidth] / double($dbu)}]
set stripe_height [expr {[$stripe_master getHeight] / double($dbu)}]

# OUTLINE
# Two rows of four stripes with the strips and channels of the plan around them.
set die_width [expr {$west_strip + 4 * $stripe_width + 3 * $column_channel + $east_strip}]
set die_height [expr {$south_strip + 2 * $stripe_height + $middle_channel + $north_strip}]
puts [format "FLOORPLAN: stripe %.3f x %.3f um, die %.3f x %.3f um" $stripe_width $stripe_height $die_width $die_height]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# STRIPES
# The top row is mirrored, so that the north edges of both rows face the middle channel.
set lower_y $south_strip
set upper_y [expr {$south_strip + $stripe_height + $middle_channel}]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [expr {$west_strip + $column * ($stripe_width + $column_channel)}]
}
foreach inst $stripes {
  set name [$inst getName]
  if {![regexp {u_stripe([0-7])$} $name all index]} {
    error "stripe instance $name has no number"
  }
  set column [expr {$index % 4}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list [lindex $column_x $column] $upper_y] -orientation MX -exact
  } else {
    place_macro -macro_name $name -location [list [lindex $column_x $column] $lower_y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
}

# CLOCK HUB
# The clock multiplexers stand at the west end of the middle channel, beside the clk pin, so that the core clock
# reaches them before any long wire and every group's tree starts where the channel does. The pixel clock's
# multiplexer stands with them, so that in test mode group 0's shift clock reaches the pass-through as soon as it
# reaches the core's own flops.
set hub_region [odb::dbRegion_create $block clock_hub]
$hub_region setRegionType INCLUSIVE
odb::dbBox_create $hub_region [expr {round(($west_strip - $hub_reach) * $dbu)}] \
  [expr {round(($lower_y + $stripe_height + 1.0) * $dbu)}] [expr {round(($west_strip + $hub_reach) * $dbu)}] \
  [expr {round(($upper_y - 1.0) * $dbu)}]
set hub_group [odb::dbGroup_create $hub_region clock_hub]
foreach inst [$block getInsts] {
  if {[string match *u_group_clock_mux* [$inst getName]] || [string match *u_pixel_clock_mux* [$inst getName]]} {
    $hub_group addInst $inst
  }
}
puts "FLOORPLAN: [llength [$hub_group getInsts]] clock multiplexer cells held at the west end of the middle channel"

# The pass-through's middle register spreads along the middle channel over column 2, between its pins on the
# south and north edges, rather than gathering where its scan chains leave for the east edge.
set passthru_region [odb::dbRegion_create $block passthru_middle]
$passthru_region setRegionType INCLUSIVE
odb::dbBox_create $passthru_region [expr {round([lindex $column_x 2] * $dbu)}] \
  [expr {round(($lower_y + $stripe_height) * $dbu)}] [expr {round(([lindex $column_x 2] + $stripe_width) * $dbu)}] \
  [expr {round($upper_y * $dbu)}]
set passthru_group [odb::dbGroup_create $passthru_region passthru_middle]
foreach inst [$block getInsts] {
  if {[string match *u_passthru.stage2_reg* [$inst getName]]} {
    $passthru_group addInst $inst
  }
}
puts "FLOORPLAN: [llength [$passthru_group getInsts]] pass-through flops held in the middle channel over column 2"

# TEST CONTROL
# mbist_start enters at the east edge, and the registers that sample it wait at the east end of the middle channel
# for the eighth cycle of the reset tail. Placed by their other loads, in the channel's west half, they missed setup
# on the 430 um from the pin. The inputs' open flag then crosses the die register to register.
set test_region [odb::dbRegion_create $block test_control]
$test_region setRegionType INCLUSIVE
odb::dbBox_create $test_region [expr {round(($die_width - $east_strip) * $dbu)}] \
  [expr {round(($lower_y + $stripe_height + 1.0) * $dbu)}] [expr {round(($die_width - $core_margin) * $dbu)}] \
  [expr {round(($upper_y - 1.0) * $dbu)}]
set test_group [odb::dbGroup_create $test_region test_control]
foreach inst [$block getInsts] {
  if {[regexp {^u_test_ctrl\.(tail_|open_reg|mbist_run|done_reg|fail_reg|all_done_reg|result_fail_reg)} [$inst getName]]} {
    $test_group addInst $inst
  }
}
puts "FLOORPLAN: [llength [$test_group getInsts]] test control registers held at the east end of the middle channel"

# WEST PINS
set middle_y [expr {$south_strip + $stripe_height + $middle_channel / 2}]
set streams [port_names {query_* key_* value_*}]
set half [expr {[llength $streams] / 2}]
place_pins_along [lrange $streams 0 [expr {$half - 1}]] west 4.0 [expr {$middle_y - 3.0}] $pin_layer_horizontal
place_pins_along [port_names {clk rst_n}] west [expr {$middle_y - 1.0}] [expr {$middle_y + 1.0}] $pin_layer_horizontal
place_pins_along [lrange $streams $half end] west [expr {$middle_y + 3.0}] [expr {$die_height - 4.0}] $pin_layer_horizontal

# NORTH AND SOUTH PINS
# pix_in and pix_out take the same places, so the pass-through runs straight across
# stripes 6 and 2.
set column2_west [expr {[lindex $column_x 2] + 2.0}]
set column2_east [expr {[lindex $column_x 2] + $stripe_width - 2.0}]
place_pins_along [port_names {result_* status_error}] north [expr {[lindex $column_x 0] + 2.0}] \
  [expr {[lindex $column_x 1] + $stripe_width - 2.0}] $pin_layer_vertical
place_pins_along [port_names {pix_out*}] north [expr {$column2_west + 2.0}] [expr {$column2_east - 2.0}] $pin_layer_vertical
place_pins_along [port_names {pix_in*}] south [expr {$column2_west + 2.0}] [expr {$column2_east - 2.0}] $pin_layer_vertical
place_pins_along [port_names {pix_clk}] south $column2_west [expr {$column2_west + 1.0}] $pin_layer_vertical
place_pins_along [port_names {pix_rst_n}] south [expr {$column2_east - 1.0}] $column2_east $pin_layer_vertical

# EAST PINS
# Top-row stripes' chains leave through the north strip and bottom-row ones through the
# south strip, so their ports sit on the upper and lower parts of the edge, with the
# top's own chains and the test controls at the middle channel. The chains of the
# western stripes, which come furthest, take the ports nearest their strip.
set upper_scan {}
set lower_scan {}
set own_scan {}
for {set bit 0} {$bit < 144} {incr bit} {
  set pair [list "scan_in\[$bit\]" "scan_out\[$bit\]"]
  if {$bit < 16} {
    lappend own_scan {*}$pair
  } elseif {$bit < 80} {
    lappend upper_scan {*}$pair
  } else {
    lappend lower_scan {*}$pair
  }
}
set controls [port_names {scan_clk scan_en test_mode mbist_*}]
set band [expr {$middle_channel / 2 + 4.0}]
place_pins_along $lower_scan east 4.0 [expr {$middle_y - $band}] $pin_layer_horizontal
place_pins_along [concat $own_scan $controls] east [expr {$middle_y - $band}] [expr {$middle_y + $band}] $pin_layer_horizontal
place_pins_along [lreverse $upper_scan] east [expr {$middle_y + $band}] [expr {$die_height - 4.0}] $pin_layer_horizontal
