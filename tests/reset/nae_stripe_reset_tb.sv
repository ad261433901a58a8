`timescale 1ns/1ps
// Four-state reset check of the stripe's control outputs
module nae_stripe_reset_tb;

    localparam int RESET_EDGES = 8;           // the core reset's minimum, which the stripe receives
    localparam int PORT_LOW_FROM = 2;         // pin register, then the output flop
    localparam int STATUS_LOW_FROM = 8;       // cleared within the minimum reset length
    localparam int OUTPUTS = 7;

    // CLOCK
    real clk_period = 0.6779;
    logic clk = 1'b0;

    initial forever #(clk_period / 2.0) clk = ~clk;

    // DUT
    logic rst = 1'b1;
    logic [2:0] stripe_id = 3'd0;

    wire         in_query_credit;
    wire         in_kv_credit;
    wire         out_row_ready;
    wire         out_valid;
    wire         out_last;
    wire [127:0] out_data;
    wire [15:0]  scan_out;
    wire         mbist_done;
    wire         mbist_fail;

    nae_stripe dut (
        .clk             (clk),
        .rst             (rst),
        .stripe_id       (stripe_id),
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
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (16'd0),
        .scan_out        (scan_out),
        .mbist_start     (1'b0),
        .mbist_done      (mbist_done),
        .mbist_fail      (mbist_fail)
    );

    string name [OUTPUTS] = '{"in_query_credit", "in_kv_credit", "out_row_ready", "out_valid",
                              "out_last", "mbist_done", "mbist_fail"};
    int low_from [OUTPUTS] = '{PORT_LOW_FROM, PORT_LOW_FROM, PORT_LOW_FROM, PORT_LOW_FROM,
                               PORT_LOW_FROM, STATUS_LOW_FROM, STATUS_LOW_FROM};
    int first_known [OUTPUTS];

    // FAILURES
    int errors = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) $display("RESET ERROR %s", message);
    endfunction

    // CHECK
    // Cycle k of the reset lies between rising edges k and k+1 of clk after rst rises at
    // time 0, and cycle r after the release between the r-th and the next edge after rst
    // falls. Each output is read at the falling edge in the middle of its cycle.
    int cycles_after = 200;
    int reset_cycle = 0;
    int release_cycle = -1;
    int last_unknown = -1000;

    always @(posedge clk) begin
        if (release_cycle < 0) reset_cycle++;
        else release_cycle++;
    end

    function automatic int counted();
        return (release_cycle < 0) ? reset_cycle - RESET_EDGES : release_cycle;
    endfunction

    function automatic string cycle_name(int count);
        if (count == -1000 || count == 1000000) return "no cycle";
        if (count < 0) return $sformatf("cycle %0d of the reset", count + RESET_EDGES);
        return $sformatf("cycle %0d after the release", count);
    endfunction

    always @(negedge clk) begin
        logic [OUTPUTS-1:0] value;
        value = {mbist_fail, mbist_done, out_last, out_valid, out_row_ready, in_kv_credit,
                 in_query_credit};
        for (int i = 0; i < OUTPUTS; i++) begin
            if (release_cycle >= 0 || reset_cycle >= low_from[i]) begin
                if (value[i] !== 1'b0)
                    fail($sformatf("%s is %b in %s, expected 0", name[i], value[i],
                                   cycle_name(counted())));
            end
            if ($isunknown(value[i])) last_unknown = counted();
            else if (first_known[i] == -1000) first_known[i] = counted();
        end
    end

    // SEQUENCE
    initial begin
        int latest;
        int id;
        void'($value$plusargs("cycles_after=%d", cycles_after));
        if ($value$plusargs("stripe_id=%d", id)) stripe_id = 3'(id);
        foreach (first_known[i]) first_known[i] = -1000;
        wait (reset_cycle == RESET_EDGES);
        #(0.2 * clk_period);
        rst = 1'b0;
        release_cycle = 0;
        wait (release_cycle == cycles_after);
        @(negedge clk);

        latest = -1000;
        for (int i = 0; i < OUTPUTS; i++) begin
            $display("RESET NOTE %s known from %s", name[i], cycle_name(first_known[i]));
            if (first_known[i] == -1000) begin
                fail($sformatf("%s never known", name[i]));
                latest = 1000000;
            end else if (first_known[i] > latest) begin
                latest = first_known[i];
            end
        end
        $display("RESET nae_stripe: %0d control outputs known from cycle %0d after reset release (all from %s), checked through cycle %0d",
                 OUTPUTS, (last_unknown < 0) ? 0 : last_unknown + 1, cycle_name(latest), cycles_after);
        if (errors == 0) begin
            $display("RESET PASS");
        end else begin
            $display("RESET FAIL (%0d errors)", errors);
            $error("reset check failed");
        end
        $finish;
    end

    initial begin
        #(10.0 * (RESET_EDGES + cycles_after + 100) * clk_period);
        fail("time-out");
        $display("RESET FAIL (time-out)");
        $error("reset check timed out");
        $finish;
    end

endmodule
