`timescale 1ns/1ps
// Four-state reset check of the engine's control outputs and of each stripe's
module nae_top_reset_tb;

    localparam int CORE_RESET_EDGES = 8;      // minimum core reset, clk cycles
    localparam int PIXEL_RESET_EDGES = 4;     // minimum pixel reset, pix_clk cycles
    localparam int READY_LOW_FROM = 2;        // the third edge after the pin refuses a transfer
    localparam int RESULT_LOW_FROM = 4;       // result_tvalid low at most four edges after the pin
    localparam int STRIPE_LOW_FROM = 5;       // stripes take the reset two cycles after the ingress
    localparam int STATUS_LOW_FROM = 8;       // cleared within the minimum reset length
    localparam int TAIL_EDGES = 8;            // edges after the release that still refuse a transfer
    localparam int REOPEN_EDGES = 16;         // an input offered a beat takes one by then
    localparam int PIXEL_ZERO_FROM = 3;       // pix_out zero at most three pix_clk edges after the pin

    // CLOCKS
    real clk_period = 0.6779;
    real pix_period = 0.8333;
    real scan_period = 1.0;
    logic clk = 1'b0;
    logic pix_clk = 1'b0;
    logic scan_clk = 1'b0;

    initial forever #(clk_period / 2.0) clk = ~clk;

    initial begin
        #0.21;
        forever #(pix_period / 2.0) pix_clk = ~pix_clk;
    end

    initial begin
        #0.05;
        forever #(scan_period / 2.0) scan_clk = ~scan_clk;
    end

    // DUT
    logic         rst_n = 1'b0;
    logic         pix_rst_n = 1'b0;
    logic [257:0] pix_in = '0;
    logic         result_tready = 1'b1;
    logic         mbist_start = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic         stray_valid = 1'b0;  // an unmarked beat on each input from the release on

    wire          status_error;
    wire          query_tready;
    wire          key_tready;
    wire          value_tready;
    wire [255:0]  result_tdata;
    wire          result_tvalid;
    wire          result_tlast;
    wire          result_tuser;
    wire [257:0]  pix_out;
    wire [143:0]  scan_out;
    wire          mbist_done;
    wire [7:0]    mbist_fail;

    nae_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .status_error  (status_error),
        .query_tdata   (256'd0),
        .query_tvalid  (stray_valid),
        .query_tready  (query_tready),
        .query_tlast   (1'b0),
        .query_tuser   (1'b0),
        .key_tdata     (256'd0),
        .key_tvalid    (stray_valid),
        .key_tready    (key_tready),
        .key_tlast     (1'b0),
        .key_tuser     (1'b0),
        .value_tdata   (256'd0),
        .value_tvalid  (stray_valid),
        .value_tready  (value_tready),
        .value_tlast   (1'b0),
        .value_tuser   (1'b0),
        .result_tdata  (result_tdata),
        .result_tvalid (result_tvalid),
        .result_tready (result_tready),
        .result_tlast  (result_tlast),
        .result_tuser  (result_tuser),
        .pix_clk       (pix_clk),
        .pix_rst_n     (pix_rst_n),
        .pix_in        (pix_in),
        .pix_out       (pix_out),
        .scan_clk      (scan_clk),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (144'd0),
        .scan_out      (scan_out),
        .mbist_start   (mbist_start),
        .mbist_done    (mbist_done),
        .mbist_fail    (mbist_fail)
    );

    // STRIPE PORTS
    // The stripes are instances of their own module at both levels, so their ports can be
    // named from here in the RTL and in the netlist alike.
    wire [7:0] stripe_query_credit = {dut.u_stripe7.in_query_credit, dut.u_stripe6.in_query_credit,
                                      dut.u_stripe5.in_query_credit, dut.u_stripe4.in_query_credit,
                                      dut.u_stripe3.in_query_credit, dut.u_stripe2.in_query_credit,
                                      dut.u_stripe1.in_query_credit, dut.u_stripe0.in_query_credit};
    wire [7:0] stripe_kv_credit    = {dut.u_stripe7.in_kv_credit, dut.u_stripe6.in_kv_credit,
                                      dut.u_stripe5.in_kv_credit, dut.u_stripe4.in_kv_credit,
                                      dut.u_stripe3.in_kv_credit, dut.u_stripe2.in_kv_credit,
                                      dut.u_stripe1.in_kv_credit, dut.u_stripe0.in_kv_credit};
    wire [7:0] stripe_row_ready    = {dut.u_stripe7.out_row_ready, dut.u_stripe6.out_row_ready,
                                      dut.u_stripe5.out_row_ready, dut.u_stripe4.out_row_ready,
                                      dut.u_stripe3.out_row_ready, dut.u_stripe2.out_row_ready,
                                      dut.u_stripe1.out_row_ready, dut.u_stripe0.out_row_ready};
    wire [7:0] stripe_out_valid    = {dut.u_stripe7.out_valid, dut.u_stripe6.out_valid,
                                      dut.u_stripe5.out_valid, dut.u_stripe4.out_valid,
                                      dut.u_stripe3.out_valid, dut.u_stripe2.out_valid,
                                      dut.u_stripe1.out_valid, dut.u_stripe0.out_valid};
    wire [7:0] stripe_out_last     = {dut.u_stripe7.out_last, dut.u_stripe6.out_last,
                                      dut.u_stripe5.out_last, dut.u_stripe4.out_last,
                                      dut.u_stripe3.out_last, dut.u_stripe2.out_last,
                                      dut.u_stripe1.out_last, dut.u_stripe0.out_last};
    wire [7:0] stripe_mbist_done   = {dut.u_stripe7.mbist_done, dut.u_stripe6.mbist_done,
                                      dut.u_stripe5.mbist_done, dut.u_stripe4.mbist_done,
                                      dut.u_stripe3.mbist_done, dut.u_stripe2.mbist_done,
                                      dut.u_stripe1.mbist_done, dut.u_stripe0.mbist_done};
    wire [7:0] stripe_mbist_fail   = {dut.u_stripe7.mbist_fail, dut.u_stripe6.mbist_fail,
                                      dut.u_stripe5.mbist_fail, dut.u_stripe4.mbist_fail,
                                      dut.u_stripe3.mbist_fail, dut.u_stripe2.mbist_fail,
                                      dut.u_stripe1.mbist_fail, dut.u_stripe0.mbist_fail};

    // OUTPUT TABLE
    localparam int OUTPUTS = 15;
    localparam int CONTROL_BITS = 3 + 1 + 1 + 1 + 8 + 7 * 8;

    string name [OUTPUTS] = '{"query_tready", "key_tready", "value_tready", "result_tvalid",
                              "status_error", "mbist_done", "mbist_fail",
                              "stripe in_query_credit", "stripe in_kv_credit", "stripe out_row_ready",
                              "stripe out_valid", "stripe out_last", "stripe mbist_done",
                              "stripe mbist_fail", "result_tlast and result_tuser"};
    int low_from [OUTPUTS] = '{READY_LOW_FROM, READY_LOW_FROM, READY_LOW_FROM, RESULT_LOW_FROM,
                               STATUS_LOW_FROM, STATUS_LOW_FROM, STATUS_LOW_FROM,
                               STRIPE_LOW_FROM, STRIPE_LOW_FROM, STRIPE_LOW_FROM,
                               STRIPE_LOW_FROM, STRIPE_LOW_FROM, STATUS_LOW_FROM,
                               STATUS_LOW_FROM, 0};
    int first_known [OUTPUTS];
    logic [7:0] value [OUTPUTS];

    function automatic void sample();
        value[0]  = {7'd0, query_tready};
        value[1]  = {7'd0, key_tready};
        value[2]  = {7'd0, value_tready};
        value[3]  = {7'd0, result_tvalid};
        value[4]  = {7'd0, status_error};
        value[5]  = {7'd0, mbist_done};
        value[6]  = mbist_fail;
        value[7]  = stripe_query_credit;
        value[8]  = stripe_kv_credit;
        value[9]  = stripe_row_ready;
        value[10] = stripe_out_valid;
        value[11] = stripe_out_last;
        value[12] = stripe_mbist_done;
        value[13] = stripe_mbist_fail;
        value[14] = {6'd0, result_tlast, result_tuser};
    endfunction

    // FAILURES
    int errors = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) $display("RESET ERROR %s", message);
    endfunction

    // CORE CHECK
    // Cycle k of the reset lies between rising edges k and k+1 of clk, counted from the
    // reset pin, and cycle r after the release between the r-th and the next edge after
    // rst_n rises. Each output is read at the falling edge in the middle of its cycle.
    int cycles_after = 200;
    int reset_cycle = 0;
    int release_cycle = -1;       // -1 while rst_n is low
    int last_unknown = -1000;     // last cycle, counted from the release, with an unknown output
    bit payload_noted = 1'b0;
    bit reopened = 1'b0;
    bit [2:0] taken = 3'b000;

    always @(posedge clk) begin
        if (release_cycle < 0) reset_cycle++;
        else release_cycle++;
    end

    function automatic int counted();
        return (release_cycle < 0) ? reset_cycle - CORE_RESET_EDGES : release_cycle;
    endfunction

    function automatic string cycle_name(int count);
        if (count == -1000 || count == 1000000) return "no cycle";
        if (count < 0) return $sformatf("cycle %0d of the reset", count + CORE_RESET_EDGES);
        return $sformatf("cycle %0d after the release", count);
    endfunction

    function automatic bit promised(int from);
        return release_cycle >= 0 || reset_cycle >= from;
    endfunction

    always @(negedge clk) begin
        sample();
        for (int i = 0; i < OUTPUTS - 1; i++) begin
            if ($isunknown(value[i])) begin
                last_unknown = counted();
                if (promised(low_from[i]))
                    fail($sformatf("%s unknown (%b) in %s", name[i], value[i], cycle_name(counted())));
            end else if (first_known[i] == -1000) begin
                first_known[i] = counted();
            end
        end

        // promised values
        if (promised(READY_LOW_FROM) && release_cycle < TAIL_EDGES &&
            {query_tready, key_tready, value_tready} !== 3'b000)
            fail($sformatf("tready %b while the inputs must be closed, %s",
                           {query_tready, key_tready, value_tready}, cycle_name(counted())));
        // The inputs drop unmarked beats outside a frame, so each offered one is taken.
        if (release_cycle >= 0 && stray_valid)
            taken |= {query_tready === 1'b1, key_tready === 1'b1, value_tready === 1'b1};
        if (taken == 3'b111) reopened = 1'b1;
        if (release_cycle == REOPEN_EDGES && !reopened)
            fail($sformatf("inputs still closed %0d edges after the release", REOPEN_EDGES));
        for (int i = 3; i < OUTPUTS - 1; i++) begin
            if (promised(low_from[i]) && value[i] !== 8'd0)
                fail($sformatf("%s is %b in %s, expected 0", name[i], value[i], cycle_name(counted())));
        end

        // The result payload has no reset and has a meaning only with result_tvalid.
        if ($isunknown(value[14])) begin
            if (result_tvalid === 1'b1)
                fail($sformatf("result_tlast or result_tuser unknown with result_tvalid, %s",
                               cycle_name(counted())));
            else if (!payload_noted && release_cycle >= 0) begin
                $display("RESET NOTE result_tlast and result_tuser unknown (%b) while result_tvalid is low",
                         value[14][1:0]);
                payload_noted = 1'b1;
            end
        end
    end

    // PIXEL CHECK
    int pixel_cycle = 0;
    int pixel_release_cycle = -1;
    int pixel_first_zero = -1;

    always @(posedge pix_clk) begin
        if (!pix_rst_n) pixel_cycle++;
        else pixel_release_cycle++;
        pix_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                   2'($urandom)};
    end

    always @(negedge pix_clk) begin
        if (!pix_rst_n) begin
            if (pix_out === '0 && pixel_first_zero < 0) pixel_first_zero = pixel_cycle;
            if (pixel_cycle >= PIXEL_ZERO_FROM && pix_out !== '0)
                fail($sformatf("pix_out not zero in cycle %0d of the pixel reset", pixel_cycle));
        end else if ($isunknown(pix_out)) begin
            fail($sformatf("pix_out unknown in cycle %0d after the pixel reset", pixel_release_cycle));
        end
    end

    // SEQUENCE
    initial begin
        int latest;
        void'($value$plusargs("cycles_after=%d", cycles_after));
        foreach (first_known[i]) first_known[i] = -1000;
        wait (pixel_cycle == PIXEL_RESET_EDGES);
        #(0.3 * pix_period);
        pix_rst_n = 1'b1;
        wait (reset_cycle == CORE_RESET_EDGES);
        #(0.4 * clk_period);
        rst_n = 1'b1;
        stray_valid = 1'b1;
        release_cycle = 0;
        wait (release_cycle == cycles_after);
        @(negedge clk);

        latest = -1000;
        for (int i = 0; i < OUTPUTS - 1; i++) begin
            $display("RESET NOTE %s known from %s", name[i], cycle_name(first_known[i]));
            if (first_known[i] == -1000) begin
                fail($sformatf("%s never known", name[i]));
                latest = 1000000;
            end else if (first_known[i] > latest) begin
                latest = first_known[i];
            end
        end
        $display("RESET NOTE pix_out zero from cycle %0d of the pixel reset", pixel_first_zero);
        $display("RESET nae_top: %0d control outputs known from cycle %0d after reset release (all from %s), checked through cycle %0d",
                 CONTROL_BITS, (last_unknown < 0) ? 0 : last_unknown + 1, cycle_name(latest), cycles_after);
        if (errors == 0) begin
            $display("RESET PASS");
        end else begin
            $display("RESET FAIL (%0d errors)", errors);
            $error("reset check failed");
        end
        $finish;
    end

    initial begin
        #(10.0 * (CORE_RESET_EDGES + cycles_after + 100) * clk_period);
        fail("time-out");
        $display("RESET FAIL (time-out)");
        $error("reset check timed out");
        $finish;
    end

endmodule
