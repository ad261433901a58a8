# SETTINGS
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set platform $::env(SYNTH_PLATFORM)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first file sets the units, and the macro's own view comes last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
flow_source $platform/setRC.tcl

# REGISTERS
# Registers keep their names and stored polarity, so that the scan swap, the register check of sign-off and the equivalence
# checker all pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$::env(SYNTH_LEAK_PRICE) ne ""} {
    set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
}

# SOURCES
foreach box $::env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# KIT CELLS
# Clock gates, clock muxes and the shift clock drivers stay as instantiated, also where an enable is held at 1.
set kit_cells {}
foreach pattern $::env(SYNTH_KEEP_CELLS) {
    lappend kit_cells {*}[get_cells -quiet $pattern]
}
if {[llength $kit_cells]} {
    set_dont_touch $kit_cells
}
puts "kit cells kept: [llength $kit_cells]"

# SYNTHESIS
file delete -force $out_dir/1_synth.stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/1_synth.stages

# REPORTS
report_results > $out_dir/synth_results.txt
report_worst_slack -digits 1 >> $out_dir/synth_results.txt
report_checks -path_count 20 -format end -digits 1 > $out_dir/synth_paths.txt
report_checks -path_count 3 -digits 1 >> $out_dir/synth_paths.txt
report_estimate > $out_dir/synth_estimate.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_self_check > $out_dir/synth_self_check.txt

# CELL COUNTS
# Logic cells leave out buffers, ties and macros, and the SLVT share counts every instance.
set counts [dict create cells 0 logic 0 buffers 0 ties 0 registers 0 macros 0 slvt 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    dict incr counts cells
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict incr counts macros
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match TIE* $name]} {
        dict incr counts ties
    } else {
        dict incr counts logic
    }
    if {[string match DFF* $name] || [string match SDF* $name]} {
        dict incr counts registers
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt
    }
}
set share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]
set summary [open $out_dir/synth_counts.txt w]
puts $summary [format "%s slvt_share_pct %.1f" $counts $share]
close $summary

# NETLIST AND REFERENCE
write_netlist $out_dir/1_synth.v
write_reference -findings $out_dir/1_synth.ref.findings $out_dir/1_synth.ref.v
