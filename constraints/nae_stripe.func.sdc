# CORE CLOCK
set period 677.9
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Test mode is static and low in functional operation, which enables the macros.
set_case_analysis 0 [get_ports test_mode]
# The scan multiplexers pass functional data.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The line-buffer macro has a typical view only, so it gets twice the derate of the kit's cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Inputs are registered at the pin and outputs leave straight from flops, so the top's side of every boundary path
# takes 60% of the period and the stripe keeps the other 40%, which is 251 ps after uncertainty. Synthesis of the top
# assumes the same split at the stripe's pins.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set boundary [expr {0.6 * $period}]
set_input_delay {*}$outside -max $boundary [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $boundary [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# SCAN PORTS
# With scan_en at 0 no scan flop takes its scan input, so scan_in reaches no register, and scan_out carries
# nothing that the functional mode defines. The equivalence check of the routed netlist against the RTL, with
# scan_en held at 0, proves the first. Only setup is dropped: the layout is repaired against these constraints,
# and the hold checks that stay are the ones that shift needs on the same wires.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
