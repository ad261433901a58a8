`timescale 1ns/1ps

module scan_dut (
    input  wire         scan_clk,
    input  wire         stripe_clk,
    input  wire         func_clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [143:0] scan_in,
    output wire [143:0] scan_out
);

    // FUNCTIONAL INPUTS
    // The core and pixel clocks are stopped, high for test entry and low for exit, and the data
    // pins hold values drawn once, so that capture sees known data from the pins.
    logic [255:0] query_tdata;
    logic [255:0] key_tdata;
    logic [255:0] value_tdata;
    logic [257:0] pix_in;
    logic [8:0]   controls;

    initial begin
        for (int word = 0; word < 8; word++) begin
            query_tdata[32 * word +: 32] = $urandom;
            key_tdata[32 * word +: 32] = $urandom;
            value_tdata[32 * word +: 32] = $urandom;
            pix_in[32 * word +: 32] = $urandom;
        end
        pix_in[257:256] = $urandom;
        controls = $urandom;
    end

    nae_top u_design (
        .clk           (func_clk),
        .rst_n         (reset_n),
        .status_error  (),
        .query_tdata   (query_tdata),
        .query_tvalid  (controls[0]),
        .query_tready  (),
        .query_tlast   (controls[1]),
        .query_tuser   (controls[2]),
        .key_tdata     (key_tdata),
        .key_tvalid    (controls[3]),
        .key_tready    (),
        .key_tlast     (controls[4]),
        .key_tuser     (controls[5]),
        .value_tdata   (value_tdata),
        .value_tvalid  (controls[6]),
        .value_tready  (),
        .value_tlast   (controls[7]),
        .value_tuser   (controls[8]),
        .result_tdata  (),
        .result_tvalid (),
        .result_tready (1'b1),
        .result_tlast  (),
        .result_tuser  (),
        .pix_clk       (func_clk),
        .pix_rst_n     (reset_n),
        .pix_in        (pix_in),
        .pix_out       (),
        .scan_clk      (scan_clk),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .mbist_start   (1'b0),
        .mbist_done    (),
        .mbist_fail    ()
    );

    // SHIFT ACTIVITY
    // The nets of the top and of each stripe, without the cells' internal nodes.
    task automatic dump_design();
        $dumpvars(1, u_design);
        $dumpvars(1, u_design.u_stripe0);
        $dumpvars(1, u_design.u_stripe1);
        $dumpvars(1, u_design.u_stripe2);
        $dumpvars(1, u_design.u_stripe3);
        $dumpvars(1, u_design.u_stripe4);
        $dumpvars(1, u_design.u_stripe5);
        $dumpvars(1, u_design.u_stripe6);
        $dumpvars(1, u_design.u_stripe7);
    endtask

    // START STATE
    // The shift clock generator powers up in any of its four states. The bench sets one by
    // forcing the counter flops' D pins for one reference pulse while test_mode is low, since the
    // clock muxes then pass the stopped core clock and no other flop is clocked. Whatever the
    // netlist's register polarity, the state is read back at the phase drivers (a, b).
    wire  phase_a = u_design.\u_clock_hub.u_shift_clock_gen.u_phase_drive0 .Y;
    wire  phase_b = u_design.\u_clock_hub.u_shift_clock_gen.u_phase_drive1 .Y;
    logic forced_a;
    logic forced_b;

    task automatic set_start_state(input int state);
        logic [1:0] wanted;
        case (state)
            0: wanted = 2'b00;
            1: wanted = 2'b10;
            2: wanted = 2'b11;
            3: wanted = 2'b01;
            default: $fatal(1, "start state %0d is not one of the four", state);
        endcase
        for (int value = 0; value < 4; value++) begin
            forced_a = value[1];
            forced_b = value[0];
            force u_design.\u_clock_hub.u_shift_clock_gen.phase_a_reg$_DFF_P_ .D = forced_a;
            force u_design.\u_clock_hub.u_shift_clock_gen.phase_b_reg$_DFF_P_ .D = forced_b;
            #0.5 force scan_clk = 1'b1;
            #0.5 force scan_clk = 1'b0;
            release u_design.\u_clock_hub.u_shift_clock_gen.phase_a_reg$_DFF_P_ .D;
            release u_design.\u_clock_hub.u_shift_clock_gen.phase_b_reg$_DFF_P_ .D;
            #0.5 release scan_clk;
            if ({phase_a, phase_b} === wanted) begin
                $display("SCAN nae_top: shift clock generator set to a=%b b=%b", phase_a, phase_b);
                return;
            end
        end
        $fatal(1, "the shift clock generator cannot be set to %b", wanted);
    endtask

endmodule
