source flow/common.tcl

# NETLIST
read_verilog $build_dir/1_synth.v
link_design $level
read_func_constraints
set_dont_use $dont_use

# OUTLINE, MACROS AND PINS
source flow/$level/floorplan.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_stage 2_floorplan
