// Shifts alternating ones and zeros through every chain of the top and its stripes and dumps a window of full chains.
`timescale 1ps/1ps
module ir_shift_top_tb;

    localparam integer REFERENCE = 1000;
    localparam integer FILL = 700;      // shift cycles; scan_max_length bounds every chain
    localparam integer WINDOW = 64;

    reg          scan_clk = 1'b0;
    reg          test_mode = 1'b0;
    reg  [143:0] scan_in = 144'd0;
    wire [143:0] scan_out;
    wire [255:0] result_tdata;
    wire [257:0] pix_out;
    wire [7:0]   mbist_fail;
    wire         status_error;
    wire         query_tready;
    wire         key_tready;
    wire         value_tready;
    wire         result_tvalid;
    wire         result_tlast;
    wire         result_tuser;
    wire         mbist_done;
    reg  [143:0] group_bits [0:3];
    reg  [143:0] last_out;
    reg [2047:0] vcd_file;
    integer      pulse = 0;
    integer      frame;
    integer      faults = 0;
    integer      owner;

    nae_top dut (
        .clk           (1'b0),
        .rst_n         (1'b1),
        .status_error  (status_error),
        .query_tdata   (256'd0),
        .query_tvalid  (1'b0),
        .query_tready  (query_tready),
        .query_tlast   (1'b0),
        .query_tuser   (1'b0),
        .key_tdata     (256'd0),
        .key_tvalid    (1'b0),
        .key_tready    (key_tready),
        .key_tlast     (1'b0),
        .key_tuser     (1'b0),
        .value_tdata   (256'd0),
        .value_tvalid  (1'b0),
        .value_tready  (value_tready),
        .value_tlast   (1'b0),
        .value_tuser   (1'b0),
        .result_tdata  (result_tdata),
        .result_tvalid (result_tvalid),
        .result_tready (1'b0),
        .result_tlast  (result_tlast),
        .result_tuser  (result_tuser),
        .pix_clk       (1'b0),
        .pix_rst_n     (1'b1),
        .pix_in        (258'd0),
        .pix_out       (pix_out),
        .scan_clk      (scan_clk),
        .scan_en       (1'b1),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .mbist_start   (1'b0),
        .mbist_done    (mbist_done),
        .mbist_fail    (mbist_fail)
    );

    always #(REFERENCE / 2) scan_clk = ~scan_clk;

    // SCAN BITS BY GROUP
    // Bits 15:0 belong to the top on group 0, and stripe s has bits 16*(s+1) and up on group s mod 4.
    initial begin
        for (frame = 0; frame < 4; frame = frame + 1) begin
            group_bits[frame] = 144'd0;
        end
        group_bits[0][15:0] = 16'hffff;
        for (owner = 1; owner < 9; owner = owner + 1) begin
            group_bits[(owner - 1) % 4] = group_bits[(owner - 1) % 4] | (144'hffff << (16 * owner));
        end
    end

    // Group g's shift clock rises on reference pulse g+1 of every four, so its inputs change half a pulse later.
    always @(negedge scan_clk) begin
        if (test_mode) begin
            pulse = pulse + 1;
            scan_in = scan_in ^ group_bits[(pulse - 1) % 4];
        end
    end

    // RESET, FILL, THEN DUMP
    initial begin
        if (!$value$plusargs("vcd=%s", vcd_file)) begin
            vcd_file = "shift.vcd";
        end
        repeat (4) @(posedge scan_clk);
        @(negedge scan_clk);
        test_mode = 1'b1;
        repeat (4 * FILL) @(negedge scan_clk);
        last_out = scan_out;
        $dumpfile(vcd_file);
        $dumpvars(1, dut);
        for (frame = 0; frame < WINDOW; frame = frame + 1) begin
            repeat (4) @(negedge scan_clk);
            #1;
            if (^scan_out === 1'bx || scan_out !== ~last_out) begin
                faults = faults + 1;
            end
            last_out = scan_out;
        end
        $dumpflush;
        if (faults != 0) begin
            $error("scan_out did not alternate in %0d of %0d shift cycles", faults, WINDOW);
        end
        $display("BENCH %s: %0d shift cycles of full chains dumped to %0s", faults ? "FAIL" : "PASS", WINDOW, vcd_file);
        $finish;
    end

endmodule
