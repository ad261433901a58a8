source flow/common.tcl
load_stage 6_cts
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/7_groute.congestion.rpt -verbose

# CLOCK TREE ON ROUTES
# The tree was balanced on estimated wires, and its routes come out longer at the far end of the die.
estimate_parasitics -global_routing
repair_clock_tree -max_skew $clock_max_skew
report_clock_skew > $report_dir/7_groute.skew.rpt

# TIMING REPAIR
# Repair on the routes' parasitics, then legalize and route again where cells changed.
estimate_parasitics -global_routing
read_budgets_on_wires
report_stage 7_groute_before_repair
lower_input_hold_budgets
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
buffer_bare_ports

# CONTROL NET SLEWS ON ROUTES
# Repair since the tree stage can leave a control net over its slew limit, which the timer does not see under the
# case analysis (a test_mode branch reached 0.41 ns of 0.32 after routing). Repair of the whole design here
# rebuffered over 5,000 nets and overflowed the routes, so the control nets are repaired alone, to their limits.
repair_control_slews global_routing 0 1
detailed_placement
check_placement -verbose
global_route -congestion_report_file $report_dir/7_groute.congestion.rpt

# TIMING
estimate_parasitics -global_routing
read_budgets_on_wires
report_stage 7_groute
report_hold 7_groute
report_control_slews 7_groute global_routing
save_stage 7_groute
