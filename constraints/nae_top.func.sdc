# CORE CLOCK
set core_period 677.9
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# PIXEL CLOCK
set pixel_period 833.3
create_clock -name pix_clk -period $pixel_period [get_ports pix_clk]
set_clock_uncertainty -setup 25 [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

# SCAN REFERENCE
# The shift clock generator is clocked and held in reset in functional mode too, so its reference is timed here.
create_clock -name scan_ref -period 1000 [get_ports scan_clk]
set_clock_uncertainty -setup 120 [get_clocks scan_ref]
set_clock_uncertainty -hold 8 [get_clocks scan_ref]

# MODE
# Test mode is static and low, so every group clock and the pass-through take clk and pix_clk.
set_case_analysis 0 [get_ports test_mode]
# The scan multiplexers pass functional data.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# STREAMS
set outside [at_mean_arrival core_clk]
set stream_inputs [get_ports {query_tdata[*] query_tvalid query_tlast query_tuser key_tdata[*] key_tvalid key_tlast key_tuser value_tdata[*] value_tvalid value_tlast value_tuser}]
set stream_outputs [get_ports {query_tready key_tready value_tready}]
set_input_delay {*}$outside -max 270 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 270 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# RESULT
set result_outputs [get_ports {result_tdata[*] result_tvalid result_tlast result_tuser}]
set_input_delay {*}$outside -max 305 [get_ports result_tready]
set_input_delay {*}$outside -min 0 [get_ports result_tready]
set_output_delay {*}$outside -max 305 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# CONTROL AND TEST
# Every core group runs on core_clk in functional mode, so the scan bits of all stripes are timed against it too.
# Top chains 0 and 1 hold only pass-through flops, which run on pix_clk, and are timed with the pixel bus below.
set control_budget [expr {0.4 * $core_period}]
set core_scan_bits {}
for {set bit 2} {$bit < 144} {incr bit} {
    lappend core_scan_bits $bit
}
set control_inputs [get_ports [concat {mbist_start scan_en test_mode} [lmap bit $core_scan_bits {string cat "scan_in\[$bit\]"}]]]
set control_outputs [get_ports [concat {status_error mbist_done mbist_fail[*]} [lmap bit $core_scan_bits {string cat "scan_out\[$bit\]"}]]]
set_input_delay {*}$outside -max $control_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $control_budget $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# PIXEL BUS
set outside [at_mean_arrival pix_clk]
set_input_delay {*}$outside -max 415 [get_ports {pix_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pix_in[*]}]
set_output_delay {*}$outside -max 415 [get_ports {pix_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pix_out[*]}]
set pixel_scan_budget [expr {0.4 * $pixel_period}]
set_input_delay {*}$outside -max $pixel_scan_budget [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$outside -max $pixel_scan_budget [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1]}]

# SCAN PORTS
# With scan_en at 0 no scan flop takes its scan input, so scan_in reaches no register, and scan_out carries
# nothing that the functional mode defines. The equivalence check of the routed netlist against the RTL, with
# scan_en held at 0, proves the first. Only setup is dropped: the layout is repaired against these constraints,
# and the hold checks that stay are the ones that shift needs on the same wires.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# RESETS
# rst_n is asynchronous and feeds only the first stage of its synchronizer, so one core period bounds its route.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# The synchronizer absorbs any arrival of rst_n, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# pix_rst_n is asynchronous and feeds only the first stage of its synchronizer, so one pixel period bounds its route.
set_max_delay -ignore_clock_latency $pixel_period -from [get_ports pix_rst_n]
# The synchronizer absorbs any arrival of pix_rst_n, so it has no hold requirement.
set_false_path -hold -from [get_ports pix_rst_n]
