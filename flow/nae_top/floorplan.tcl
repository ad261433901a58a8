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

# PASS-THROUGH
# The pass-through's registers stand in the channels beside column 2: the first in their bottom quarter, nearest
# pix_in, the third in their top quarter, nearest pix_out, and the second in the two quarters between. Placed by their
# chains alone, first registers stood in the north strip, 317 ps of wire from their pins on the south edge (run r12).
# Held in the strips beside their pins, they crowded the pins' buffers, and the pixel tree reached them 77 ps apart.
# Left free between the other two, the second gathered in the middle channel, which the distribution bus fills, and
# overflowed it. The placer keeps other cells out of a region, so the boxes leave the rest of the channels free.
set channel2_west [list [expr {[lindex $column_x 2] - $column_channel}] [lindex $column_x 2]]
set channel2_east [list [expr {[lindex $column_x 2] + $stripe_width}] [expr {[lindex $column_x 2] + $stripe_width + $column_channel}]]
set half [expr {$stripe_height / 2}]
set lower_outer [list $lower_y [expr {$lower_y + $half}]]
set lower_inner [list [expr {$lower_y + $half}] [expr {$lower_y + $stripe_height}]]
set upper_inner [list $upper_y [expr {$upper_y + $half}]]
set upper_outer [list [expr {$upper_y + $half}] [expr {$upper_y + $stripe_height}]]
proc channel_boxes {heights} {
  global channel2_west channel2_east
  set boxes {}
  foreach height $heights {
    lappend boxes [concat $channel2_west $height] [concat $channel2_east $height]
  }
  return $boxes
}
set passthru_boxes [list passthru_first *u_passthru.stage1_reg* [channel_boxes [list $lower_outer]] \
  passthru_middle *u_passthru.stage2_reg* [channel_boxes [list $lower_inner $upper_inner]] \
  passthru_third *u_passthru.stage3_reg* [channel_boxes [list $upper_outer]]]
foreach {name pattern boxes} $passthru_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x_low x_high y_low y_high
    odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
      [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
    }
  }
  puts "FLOORPLAN: [llength [$group getInsts]] pass-through flops held in region $name"
}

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
