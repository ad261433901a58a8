# SHIFT CLOCK
set period 4000
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 120 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Test mode is static and high, which disables the macros and forces their read data.
set_case_analysis 1 [get_ports test_mode]
# The scan multiplexers pass functional data for the capture pulse.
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
# Each side of a boundary path gets half the shift period. The functional budget binds the same paths far tighter than
# the 1 ns that the stagger leaves from group 3 to group 0 at the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set boundary [expr {0.5 * $period}]
set_input_delay {*}$outside -max $boundary [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $boundary [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
