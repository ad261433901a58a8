source flow/common.tcl
set stage $::env(STAGE)
set sdc_func $build_dir/views.sdc
load_stage $stage

set role [dict get {SS slow TT typical FF fast} $corner]

# ABSTRACT
# Every layer that the stripe routes on is closed over it, so the top crosses only on M7.
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}

# TIMING MODEL
# Written from constraints without the driving cell, which the model would count into every arc. A routed
# stripe is timed on its extracted wires and its built tree.
if {[tree_built $stage]} {
  read_spef $build_dir/8_final.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$role -cell_name $level $build_dir/${level}_$role.lib
