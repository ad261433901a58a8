source flow/common.tcl
load_stage 5_place
set_routing_layers -signal $routing_layers

# CLOCK TREE
# The skew bound keeps every port register inside the sign-off window around the mean arrival.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -max_slew $clock_max_slew
set_propagated_clock [all_clocks]

# PORT BUDGETS
# The constraints are read again behind the tree, so that port delays count from the mean arrival.
set ::clock_tree_built 1
read_func_constraints
set_propagated_clock [all_clocks]
allow_delay_cells
estimate_parasitics -placement
report_clock_skew > $report_dir/6_cts.skew.rpt

# CONSTANT NETS
# test_mode and scan_en are constant in the functional constraints, so their nets are buffered by name.
repair_design -case_ports

# TIMING REPAIR
# Hold waits for the global routes, where the tree is evened out on its real wires, because buffers added for a
# skew that the routes then remove are never taken out again.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_stage 6_cts
report_hold 6_cts
save_stage 6_cts
