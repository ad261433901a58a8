`timescale 1ns/1ps

module scan_dut (
    input  wire        scan_clk,
    input  wire        stripe_clk,
    input  wire        func_clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // FUNCTIONAL INPUTS
    // Fixed values drawn once, so that capture sees known data from the pins.
    logic [127:0] in_data;
    logic [1:0]   in_kind;
    logic [2:0]   stripe_id;
    logic         in_valid;
    logic         out_take;

    initial begin
        in_data = {$urandom, $urandom, $urandom, $urandom};
        in_kind = $urandom;
        stripe_id = 3'd5;
        in_valid = $urandom;
        out_take = $urandom;
    end

    // The top's group 0 multiplexer: the bench's shift clock in test mode, the stopped core clock
    // outside it. The stripe's own reset comes from the top and stays inactive here.
    wire group_clk = test_mode ? stripe_clk : func_clk;

    nae_stripe u_design (
        .clk             (group_clk),
        .rst             (1'b0),
        .stripe_id       (stripe_id),
        .in_valid        (in_valid),
        .in_kind         (in_kind),
        .in_data         (in_data),
        .in_query_credit (),
        .in_kv_credit    (),
        .out_row_ready   (),
        .out_take        (out_take),
        .out_valid       (),
        .out_last        (),
        .out_data        (),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .mbist_start     (1'b0),
        .mbist_done      (),
        .mbist_fail      ()
    );

    // SHIFT ACTIVITY
    // The stripe's own nets, without the cells' internal nodes.
    task automatic dump_design();
        $dumpvars(1, u_design);
    endtask

    task automatic set_start_state(input int state);
        $fatal(1, "the stripe has no shift clock generator");
    endtask

endmodule
