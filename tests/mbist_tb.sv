// Unit test of the stripe memory test against good and faulty macros
module mbist_tb;

    parameter bit FAULTS_ON = 1;          // 0 turns the faulty macros good, so the bench must fail

    localparam int MARCH_OPS   = 256 * 10;
    localparam int MARCH_READS = 256 * 5;
    localparam int TIMEOUT     = MARCH_OPS + 200;

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic start = 1'b0;

    always #5 clk = ~clk;

    // MEMORY SETS
    // Set 0 is good, set 1 has a stuck-at cell in macro 3, set 2 a coupling fault in macro 6.
    logic         done   [3];
    logic         fail   [3];
    logic         active [3];
    logic         ce     [3];
    logic         we     [3];
    logic [7:0]   addr   [3];
    logic [63:0]  wdata  [3];
    logic [511:0] rd_out [3];
    logic [511:0] rdata  [3];

    for (genvar set = 0; set < 3; set++) begin : g_set
        stripe_mbist u_mbist (
            .clk         (clk),
            .rst         (rst),
            .start       (start),
            .done        (done[set]),
            .fail        (fail[set]),
            .bist_active (active[set]),
            .bist_ce     (ce[set]),
            .bist_we     (we[set]),
            .bist_addr   (addr[set]),
            .bist_wdata  (wdata[set]),
            .bist_rdata  (rdata[set])
        );

        for (genvar m = 0; m < 8; m++) begin : g_macro
            mbist_faulty_ram #(
                .STUCK_ON    (FAULTS_ON && set == 1 && m == 3),
                .COUPLING_ON (FAULTS_ON && set == 2 && m == 6)
            ) u_ram (
                .rd_out  (rd_out[set][64*m +: 64]),
                .addr_in (addr[set]),
                .we_in   (we[set]),
                .wd_in   (wdata[set]),
                .clk     (clk),
                .ce_in   (ce[set])
            );
        end

        // Read register next to the macros, as in the stripe
        always @(posedge clk) rdata[set] <= rd_out[set];
    end

    // OPERATION COUNTS
    int reads;
    int writes;
    int active_cycles;

    always @(posedge clk) begin
        if (ce[0] && we[0])
            writes <= writes + 1;
        if (ce[0] && !we[0])
            reads <= reads + 1;
        if (active[0])
            active_cycles <= active_cycles + 1;
    end

    // STIMULUS AND VERDICT
    int errors = 0;
    int cycles;
    bit expected_fail [3] = '{1'b0, 1'b1, 1'b1};

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("BENCH FAIL: %s", message);
            $error("%s", message);
        end
    endtask

    initial begin
        reads = 0;
        writes = 0;
        active_cycles = 0;
        repeat (4) @(posedge clk);
        rst <= 1'b0;

        // Idle until started
        repeat (20) @(posedge clk);
        for (int set = 0; set < 3; set++) begin
            check(!done[set] && !active[set] && !ce[set], $sformatf("set %0d moved before start", set));
        end

        start <= 1'b1;
        cycles = 0;
        while (!(done[0] && done[1] && done[2]) && cycles < TIMEOUT) begin
            @(posedge clk);
            cycles++;
        end
        start <= 1'b0;
        check(cycles < TIMEOUT, "memory test did not finish");
        $display("march finished after %0d cycles, %0d reads, %0d writes", cycles, reads, writes);
        check(reads == MARCH_READS, $sformatf("%0d reads instead of %0d", reads, MARCH_READS));
        check(writes == MARCH_OPS - MARCH_READS, $sformatf("%0d writes instead of %0d", writes, MARCH_OPS - MARCH_READS));
        check(active_cycles >= MARCH_OPS, $sformatf("active for only %0d cycles", active_cycles));

        for (int set = 0; set < 3; set++) begin
            $display("set %0d done=%0d fail=%0d", set, done[set], fail[set]);
            check(fail[set] == expected_fail[set], $sformatf("set %0d: fail=%0d, expected %0d", set, fail[set], expected_fail[set]));
        end

        // Result holds and the test does not run again
        start <= 1'b1;
        repeat (50) @(posedge clk);
        for (int set = 0; set < 3; set++) begin
            check(done[set] && fail[set] == expected_fail[set], $sformatf("set %0d result did not hold", set));
            check(!active[set] && !ce[set], $sformatf("set %0d ran a second time", set));
        end

        // Reset clears the result
        rst <= 1'b1;
        @(posedge clk);
        @(posedge clk);
        for (int set = 0; set < 3; set++) begin
            check(!done[set] && !fail[set], $sformatf("set %0d result survived reset", set));
        end

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
