// Reset synchronization, reset tail, abort clear and memory test control
module nae_test_ctrl (
    input  wire       clk,
    input  wire       pixel_clk,
    input  wire       rst_n,
    input  wire       pix_rst_n,
    input  wire       test_mode,
    input  wire       mbist_start,

    output wire       core_rst,            // ingress and configuration
    output wire       pixel_rst,           // pass-through
    output wire       clear,               // abort clear of the ingress counters
    output wire       block_reset,         // stripes, bus and egress, before their registers
    output wire       inputs_open,

    input  wire       abort_request,
    input  wire       egress_idle,

    output wire       stripe_mbist_start,
    input  wire [7:0] stripe_mbist_done,
    input  wire [7:0] stripe_mbist_fail,
    output wire       mbist_done,
    output wire [7:0] mbist_fail
);

    // RESET SYNCHRONIZERS
    nae_reset_sync u_core_reset_sync (
        .clk       (clk),
        .reset_n   (rst_n),
        .test_mode (test_mode),
        .reset     (core_rst)
    );

    nae_reset_sync u_pixel_reset_sync (
        .clk       (pixel_clk),
        .reset_n   (pix_rst_n),
        .test_mode (test_mode),
        .reset     (pixel_rst)
    );

    // RESET TAIL
    // The memory test request is sampled in the eighth cycle after the release, and the
    // input buffers open one cycle later, so no transfer is taken while the stripes
    // come out of their delayed reset or once a test has been started.
    reg [2:0] tail_count;
    reg       tail_done;
    reg       open_reg;
    reg       mbist_run;

    wire tail_last = !tail_done && tail_count == 3'd7;
    wire run_test  = mbist_start && !test_mode;

    always @(posedge clk) begin
        if (core_rst) begin
            tail_count <= 3'd0;
            tail_done  <= 1'b0;
            open_reg   <= 1'b0;
            mbist_run  <= 1'b0;
        end else if (tail_last) begin
            tail_done <= 1'b1;
            open_reg  <= !run_test;
            mbist_run <= run_test;
        end else if (!tail_done) begin
            tail_count <= tail_count + 3'd1;
        end
    end

    assign inputs_open        = open_reg;
    assign stripe_mbist_start = mbist_run;

    // ABORT CLEAR
    reg [3:0] clear_count;
    reg       clear_reg;

    always @(posedge clk) begin
        if (core_rst) begin
            clear_count <= 4'd0;
            clear_reg   <= 1'b0;
        end else if (clear_reg) begin
            clear_count <= clear_count + 4'd1;
            if (clear_count == 4'd15)
                clear_reg <= 1'b0;
        end else if (abort_request && egress_idle) begin
            clear_count <= 4'd0;
            clear_reg   <= 1'b1;
        end
    end

    assign clear       = clear_reg;
    assign block_reset = core_rst || clear_reg;

    // MEMORY TEST STATUS
    reg [7:0] done_reg;
    reg [7:0] fail_reg;
    reg       all_done_reg;
    reg [7:0] result_fail_reg;

    always @(posedge clk) begin
        if (core_rst) begin
            done_reg        <= 8'd0;
            fail_reg        <= 8'd0;
            all_done_reg    <= 1'b0;
            result_fail_reg <= 8'd0;
        end else begin
            done_reg <= stripe_mbist_done;
            fail_reg <= stripe_mbist_fail;
            if (mbist_run && &done_reg) begin
                all_done_reg    <= 1'b1;
                result_fail_reg <= fail_reg;
            end
        end
    end

    assign mbist_done = all_done_reg;
    assign mbist_fail = result_fail_reg;

endmodule
