source flow/common.tcl

# NETLIST
read_verilog $build_dir/1_synth.v
link_design $level
read_func_constraints
set_dont_use $dont_use

# KEPT CELLS
# The clock muxes, the shift clock drivers and the clock gates are instantiated by name and
# the shift constraints define clocks on their pins, so repair must never remove or resize them.
set_dont_touch [get_cells -quiet {*u_phase_drive* *u_mux *u_select_inv *u_icg}]

# OUTLINE, MACROS AND PINS
source flow/$level/floorplan.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SPARE CELLS
source flow/spares.tcl

report_design_area
save_stage 2_floorplan
