# SCAN REFERENCE
create_clock -name scan_ref -period 1000 [get_ports scan_clk]
set_clock_uncertainty -setup 120 [get_clocks scan_ref]
set_clock_uncertainty -hold 8 [get_clocks scan_ref]

# SHIFT CLOCKS
# Group 0 follows phase a of the Johnson counter, rising on reference pulse 1 and falling on pulse 3.
create_generated_clock -name scan_clk0 -source [get_ports scan_clk] -edges {1 5 9} [get_pins {u_clock_hub.u_shift_clock_gen.u_phase_drive0/Y}]
# Group 1 follows phase b, one reference period after group 0.
create_generated_clock -name scan_clk1 -source [get_ports scan_clk] -edges {3 7 11} [get_pins {u_clock_hub.u_shift_clock_gen.u_phase_drive1/Y}]
# Group 2 follows phase a inverted, two reference periods after group 0.
create_generated_clock -name scan_clk2 -source [get_ports scan_clk] -edges {5 9 13} [get_pins {u_clock_hub.u_shift_clock_gen.u_phase_drive2/Y}]
# Group 3 follows phase b inverted, three reference periods after group 0.
create_generated_clock -name scan_clk3 -source [get_ports scan_clk] -edges {7 11 15} [get_pins {u_clock_hub.u_shift_clock_gen.u_phase_drive3/Y}]
set shift_clocks [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
set_clock_uncertainty -setup 120 $shift_clocks
set_clock_uncertainty -hold 8 $shift_clocks

# MODE
# Test mode is static and high, so every group and the pass-through take their shift clock.
set_case_analysis 1 [get_ports test_mode]
# The scan multiplexers pass functional data for the capture pulses.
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

# SCAN PORTS
# Bits 15:0 are the top's own chains on group 0, and stripe s owns bits 16*(s+1) to 16*(s+1)+15 on group s mod 4.
set shift_period 4000
set test_budget [expr {0.25 * $shift_period}]

# Groups 1 to 3 have registers only inside the stripes, which the top times through their models, so the mean
# arrival of these clocks cannot be measured here. Their ports are timed against a virtual clock with the group's
# phase and the mean arrival of group 0's registers, which the clock tree balances with the stripes' own registers.
set group0_latency [mean_clock_arrival scan_clk0]
for {set group 1} {$group < 4} {incr group} {
    set rise [expr {1000 * $group}]
    # Phase of the group at the boundary, for its scan ports only.
    create_clock -name scan_port$group -period $shift_period -waveform [list $rise [expr {$rise + 2000}]]
    set_clock_latency -source $group0_latency [get_clocks scan_port$group]
    set_clock_uncertainty -setup 120 [get_clocks scan_port$group]
    set_clock_uncertainty -hold 8 [get_clocks scan_port$group]
}

for {set owner 0} {$owner < 9} {incr owner} {
    set group [expr {$owner ? ($owner - 1) % 4 : 0}]
    if {$group} {
        set outside [list -clock scan_port$group]
    } else {
        set outside [at_mean_arrival scan_clk0]
    }
    set inputs {}
    set outputs {}
    for {set bit [expr {16 * $owner}]} {$bit < 16 * ($owner + 1)} {incr bit} {
        lappend inputs "scan_in\[$bit\]"
        lappend outputs "scan_out\[$bit\]"
    }
    set_input_delay {*}$outside -max $test_budget [get_ports $inputs]
    set_input_delay {*}$outside -min 0 [get_ports $inputs]
    set_output_delay {*}$outside -max $test_budget [get_ports $outputs]
    set_output_delay {*}$outside -min 0 [get_ports $outputs]
}

# OTHER PORTS
# The top's stream, pass-through and test-control flops all take group 0's clock in test mode.
set outside [at_mean_arrival scan_clk0]
set other_inputs [get_ports {query_tdata[*] query_tvalid query_tlast query_tuser key_tdata[*] key_tvalid key_tlast key_tuser value_tdata[*] value_tvalid value_tlast value_tuser result_tready pix_in[*] mbist_start scan_en test_mode}]
set other_outputs [get_ports {query_tready key_tready value_tready result_tdata[*] result_tvalid result_tlast result_tuser pix_out[*] status_error mbist_done mbist_fail[*]}]
set_input_delay {*}$outside -max $test_budget $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max $test_budget $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# RESETS
# rst_n is asynchronous and feeds only the first stage of its synchronizer, so one core period bounds its route.
set_max_delay -ignore_clock_latency 677.9 -from [get_ports rst_n]
# The synchronizer absorbs any arrival of rst_n, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# pix_rst_n is asynchronous and feeds only the first stage of its synchronizer, so one pixel period bounds its route.
set_max_delay -ignore_clock_latency 833.3 -from [get_ports pix_rst_n]
# The synchronizer absorbs any arrival of pix_rst_n, so it has no hold requirement.
set_false_path -hold -from [get_ports pix_rst_n]
