// Johnson counter that divides the scan reference into four staggered shift clocks
module nae_shift_clock_gen (
    input  wire       scan_clk,
    input  wire       test_mode,
    output wire [3:0] shift_clk
);

    // COUNTER
    reg phase_a_reg;
    reg phase_b_reg;

    // Held at 00 on every reference pulse outside test mode, so the first test pulse
    // always starts from the same state.
    always @(posedge scan_clk) begin
        if (!test_mode) begin
            phase_a_reg <= 1'b0;
            phase_b_reg <= 1'b0;
        end else begin
            phase_a_reg <= ~phase_b_reg;
            phase_b_reg <= phase_a_reg;
        end
    end

    // PHASE DRIVERS
    BUFx2_ASAP7_75t_R u_phase_drive0 (
        .A (phase_a_reg),
        .Y (shift_clk[0])
    );

    BUFx2_ASAP7_75t_R u_phase_drive1 (
        .A (phase_b_reg),
        .Y (shift_clk[1])
    );

    INVx2_ASAP7_75t_R u_phase_drive2 (
        .A (phase_a_reg),
        .Y (shift_clk[2])
    );

    INVx2_ASAP7_75t_R u_phase_drive3 (
        .A (phase_b_reg),
        .Y (shift_clk[3])
    );

endmodule
