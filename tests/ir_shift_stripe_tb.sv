// Shifts alternating ones and zeros through every chain of the stripe and dumps a window of full chains.
`timescale 1ps/1ps
module ir_shift_stripe_tb;

    localparam integer PERIOD = 4000;
    localparam integer FILL = 700;      // scan_max_length bounds every chain
    localparam integer WINDOW = 64;

    reg          clk = 1'b0;
    reg  [15:0]  scan_in = 16'h0000;
    wire [15:0]  scan_out;
    wire [127:0] out_data;
    wire         in_query_credit;
    wire         in_kv_credit;
    wire         out_row_ready;
    wire         out_valid;
    wire         out_last;
    wire         mbist_done;
    wire         mbist_fail;
    reg  [15:0]  last_out;
    integer      cycle;
    integer      faults = 0;
    reg [2047:0] vcd_file;

    nae_stripe dut (
        .clk             (clk),
        .rst             (1'b0),
        .stripe_id       (3'd0),
        .in_valid        (1'b0),
        .in_kind         (2'd0),
        .in_data         (128'd0),
        .in_query_credit (in_query_credit),
        .in_kv_credit    (in_kv_credit),
        .out_row_ready   (out_row_ready),
        .out_take        (1'b0),
        .out_valid       (out_valid),
        .out_last        (out_last),
        .out_data        (out_data),
        .scan_en         (1'b1),
        .test_mode       (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .mbist_start     (1'b0),
        .mbist_done      (mbist_done),
        .mbist_fail      (mbist_fail)
    );

    always #(PERIOD / 2) clk = ~clk;

    // FILL, THEN DUMP
    initial begin
        if (!$value$plusargs("vcd=%s", vcd_file)) begin
            vcd_file = "shift.vcd";
        end
        repeat (FILL) begin
            @(negedge clk);
            scan_in = ~scan_in;
        end
        last_out = scan_out;
        $dumpfile(vcd_file);
        $dumpvars(1, dut);
        for (cycle = 0; cycle < WINDOW; cycle = cycle + 1) begin
            @(negedge clk);
            scan_in = ~scan_in;
            if (^scan_out === 1'bx || scan_out !== ~last_out) begin
                faults = faults + 1;
            end
            last_out = scan_out;
        end
        $dumpflush;
        if (faults != 0) begin
            $error("scan_out did not alternate in %0d of %0d cycles", faults, WINDOW);
        end
        $display("BENCH %s: %0d shift cycles of full chains dumped to %0s", faults ? "FAIL" : "PASS", WINDOW, vcd_file);
        $finish;
    end

endmodule
