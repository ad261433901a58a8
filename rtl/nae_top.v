// Neighborhood-attention denoise engine: eight stripes, their distribution and collection
module nae_top (
    // CORE AND STATUS
    input  wire         clk,
    input  wire         rst_n,
    output wire         status_error,

    // INPUT STREAMS
    input  wire [255:0] query_tdata,
    input  wire         query_tvalid,
    output wire         query_tready,
    input  wire         query_tlast,
    input  wire         query_tuser,
    input  wire [255:0] key_tdata,
    input  wire         key_tvalid,
    output wire         key_tready,
    input  wire         key_tlast,
    input  wire         key_tuser,
    input  wire [255:0] value_tdata,
    input  wire         value_tvalid,
    output wire         value_tready,
    input  wire         value_tlast,
    input  wire         value_tuser,

    // RESULT STREAM
    output wire [255:0] result_tdata,
    output wire         result_tvalid,
    input  wire         result_tready,
    output wire         result_tlast,
    output wire         result_tuser,

    // PIXEL-BUS PASS-THROUGH
    input  wire         pix_clk,
    input  wire         pix_rst_n,
    input  wire [257:0] pix_in,
    output wire [257:0] pix_out,

    // TEST
    input  wire         scan_clk,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [143:0] scan_in,
    output wire [143:0] scan_out,
    input  wire         mbist_start,
    output wire         mbist_done,
    output wire [7:0]   mbist_fail
);

    // CLOCKS
    wire [3:0] group_clk;
    wire       pixel_clk;
    wire       core_clk = group_clk[0];

    nae_clock_hub u_clock_hub (
        .clk       (clk),
        .pix_clk   (pix_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .group_clk (group_clk),
        .pixel_clk (pixel_clk)
    );

    // RESETS AND TEST CONTROL
    wire       core_rst;
    wire       pixel_rst;
    wire       clear;
    wire       block_reset;
    wire       inputs_open;
    wire       abort_request;
    wire       egress_idle;
    wire       stripe_mbist_start;
    wire [7:0] stripe_mbist_done;
    wire [7:0] stripe_mbist_fail;

    nae_test_ctrl u_test_ctrl (
        .clk                (core_clk),
        .pixel_clk          (pixel_clk),
        .rst_n              (rst_n),
        .pix_rst_n          (pix_rst_n),
        .test_mode          (test_mode),
        .mbist_start        (mbist_start),
        .core_rst           (core_rst),
        .pixel_rst          (pixel_rst),
        .clear              (clear),
        .block_reset        (block_reset),
        .inputs_open        (inputs_open),
        .abort_request      (abort_request),
        .egress_idle        (egress_idle),
        .stripe_mbist_start (stripe_mbist_start),
        .stripe_mbist_done  (stripe_mbist_done),
        .stripe_mbist_fail  (stripe_mbist_fail),
        .mbist_done         (mbist_done),
        .mbist_fail         (mbist_fail)
    );

    // INGRESS
    wire         ingress_valid;
    wire [1:0]   ingress_kind;
    wire [7:0]   ingress_mask;
    wire [127:0] ingress_data;
    wire [7:0]   query_credit;
    wire [7:0]   kv_credit;
    wire         config_valid;
    wire [3:0]   config_last_band;
    wire [10:0]  config_last_row;

    nae_ingress u_ingress (
        .clk              (core_clk),
        .rst              (core_rst),
        .clear            (clear),
        .open             (inputs_open),
        .query_tdata      (query_tdata),
        .query_tvalid     (query_tvalid),
        .query_tready     (query_tready),
        .query_tlast      (query_tlast),
        .query_tuser      (query_tuser),
        .key_tdata        (key_tdata),
        .key_tvalid       (key_tvalid),
        .key_tready       (key_tready),
        .key_tlast        (key_tlast),
        .key_tuser        (key_tuser),
        .value_tdata      (value_tdata),
        .value_tvalid     (value_tvalid),
        .value_tready     (value_tready),
        .value_tlast      (value_tlast),
        .value_tuser      (value_tuser),
        .bus_valid        (ingress_valid),
        .bus_kind         (ingress_kind),
        .bus_mask         (ingress_mask),
        .bus_data         (ingress_data),
        .query_credit     (query_credit),
        .kv_credit        (kv_credit),
        .config_valid     (config_valid),
        .config_last_band (config_last_band),
        .config_last_row  (config_last_row),
        .abort_request    (abort_request),
        .status_error     (status_error)
    );

    // DISTRIBUTION BUS
    wire         stage0_valid;
    wire [1:0]   stage0_kind;
    wire [7:0]   stage0_mask;
    wire [127:0] stage0_data;
    wire [3:0]   stage0_credit;
    wire         stage1_valid;
    wire [1:0]   stage1_kind;
    wire [7:0]   stage1_mask;
    wire [127:0] stage1_data;
    wire [3:0]   stage1_credit;
    wire         stage2_valid;
    wire [1:0]   stage2_kind;
    wire [7:0]   stage2_mask;
    wire [127:0] stage2_data;
    wire [3:0]   stage2_credit;
    wire [1:0]   stage3_kind;
    wire [127:0] stage3_data;
    wire [3:0]   stage3_credit;
    wire [3:0]   stripe_rst;
    wire [7:0]   stripe_in_valid;
    wire [7:0]   stripe_query_credit;
    wire [7:0]   stripe_kv_credit;

    nae_bus_stage #(.COLUMN(0)) u_bus_stage0 (
        .clk                 (core_clk),
        .test_mode           (test_mode),
        .reset_request       (block_reset),
        .stripe_rst          (stripe_rst[0]),
        .in_valid            (ingress_valid),
        .in_kind             (ingress_kind),
        .in_mask             (ingress_mask),
        .in_data             (ingress_data),
        .out_valid           (stage0_valid),
        .out_kind            (stage0_kind),
        .out_mask            (stage0_mask),
        .out_data            (stage0_data),
        .top_valid           (stripe_in_valid[0]),
        .bottom_valid        (stripe_in_valid[4]),
        .top_query_credit    (stripe_query_credit[0]),
        .top_kv_credit       (stripe_kv_credit[0]),
        .bottom_query_credit (stripe_query_credit[4]),
        .bottom_kv_credit    (stripe_kv_credit[4]),
        .credit              (stage0_credit)
    );

    nae_bus_stage #(.COLUMN(1)) u_bus_stage1 (
        .clk                 (core_clk),
        .test_mode           (test_mode),
        .reset_request       (block_reset),
        .stripe_rst          (stripe_rst[1]),
        .in_valid            (stage0_valid),
        .in_kind             (stage0_kind),
        .in_mask             (stage0_mask),
        .in_data             (stage0_data),
        .out_valid           (stage1_valid),
        .out_kind            (stage1_kind),
        .out_mask            (stage1_mask),
        .out_data            (stage1_data),
        .top_valid           (stripe_in_valid[1]),
        .bottom_valid        (stripe_in_valid[5]),
        .top_query_credit    (stripe_query_credit[1]),
        .top_kv_credit       (stripe_kv_credit[1]),
        .bottom_query_credit (stripe_query_credit[5]),
        .bottom_kv_credit    (stripe_kv_credit[5]),
        .credit              (stage1_credit)
    );

    nae_bus_stage #(.COLUMN(2)) u_bus_stage2 (
        .clk                 (core_clk),
        .test_mode           (test_mode),
        .reset_request       (block_reset),
        .stripe_rst          (stripe_rst[2]),
        .in_valid            (stage1_valid),
        .in_kind             (stage1_kind),
        .in_mask             (stage1_mask),
        .in_data             (stage1_data),
        .out_valid           (stage2_valid),
        .out_kind            (stage2_kind),
        .out_mask            (stage2_mask),
        .out_data            (stage2_data),
        .top_valid           (stripe_in_valid[2]),
        .bottom_valid        (stripe_in_valid[6]),
        .top_query_credit    (stripe_query_credit[2]),
        .top_kv_credit       (stripe_kv_credit[2]),
        .bottom_query_credit (stripe_query_credit[6]),
        .bottom_kv_credit    (stripe_kv_credit[6]),
        .credit              (stage2_credit)
    );

    nae_bus_stage #(.COLUMN(3)) u_bus_stage3 (
        .clk                 (core_clk),
        .test_mode           (test_mode),
        .reset_request       (block_reset),
        .stripe_rst          (stripe_rst[3]),
        .in_valid            (stage2_valid),
        .in_kind             (stage2_kind),
        .in_mask             (stage2_mask),
        .in_data             (stage2_data),
        .out_valid           (),
        .out_kind            (stage3_kind),
        .out_mask            (),
        .out_data            (stage3_data),
        .top_valid           (stripe_in_valid[3]),
        .bottom_valid        (stripe_in_valid[7]),
        .top_query_credit    (stripe_query_credit[3]),
        .top_kv_credit       (stripe_kv_credit[3]),
        .bottom_query_credit (stripe_query_credit[7]),
        .bottom_kv_credit    (stripe_kv_credit[7]),
        .credit              (stage3_credit)
    );

    assign query_credit = {stage3_credit[2], stage2_credit[2], stage1_credit[2], stage0_credit[2],
                           stage3_credit[0], stage2_credit[0], stage1_credit[0], stage0_credit[0]};
    assign kv_credit    = {stage3_credit[3], stage2_credit[3], stage1_credit[3], stage0_credit[3],
                           stage3_credit[1], stage2_credit[1], stage1_credit[1], stage0_credit[1]};

    // STRIPES
    // Stripe s runs on the clock of group s mod 4 and owns scan bits 16(s+1) to 16(s+1)+15.
    wire [7:0]    stripe_row_ready;
    wire [7:0]    stripe_take;
    wire [7:0]    stripe_out_valid;
    wire [7:0]    stripe_out_last;
    wire [1023:0] stripe_out_data;

    nae_stripe u_stripe0 (
        .clk             (group_clk[0]),
        .rst             (stripe_rst[0]),
        .stripe_id       (3'd0),
        .in_valid        (stripe_in_valid[0]),
        .in_kind         (stage0_kind),
        .in_data         (stage0_data),
        .in_query_credit (stripe_query_credit[0]),
        .in_kv_credit    (stripe_kv_credit[0]),
        .out_row_ready   (stripe_row_ready[0]),
        .out_take        (stripe_take[0]),
        .out_valid       (stripe_out_valid[0]),
        .out_last        (stripe_out_last[0]),
        .out_data        (stripe_out_data[127:0]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[31:16]),
        .scan_out        (scan_out[31:16]),
        .mbist_start     (stripe_mbist_start),
        .mbist_done      (stripe_mbist_done[0]),
        .mbist_fail      (stripe_mbist_fail[0])
    );

    nae_stripe u_stripe1 (
        .clk             (group_clk[1]),
        .rst             (stripe_rst[1]),
        .stripe_id       (3'd1),
        .in_valid        (stripe_in_valid[1]),
        .in_kind         (stage1_kind),
        .in_data         (stage1_data),
        .in_query_credit (stripe_query_credit[1]),
        .in_kv_credit    (stripe_kv_credit[1]),
        .out_row_ready   (stripe_row_ready[1]),
        .out_take        (stripe_take[1]),
        .out_valid       (stripe_out_valid[1]),
        .out_last        (stripe_out_last[1]),
        .out_data        (stripe_out_data[255:128]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[47:32]),
        .scan_out        (scan_out[47:32]),
        .mbist_start     (stripe_mbist_start),
        .mbist_done      (stripe_mbist_done[1]),
        .mbist_fail      (stripe_mbist_fail[1])
    );

    nae_stripe u_stripe2 (
        .clk             (group_clk[2]),
        .rst             (stripe_rst[2]),
        .stripe_id       (3'd2),
        .in_valid        (stripe_in_valid[2]),
        .in_kind         (stage2_kind),
        .in_data         (stage2_data),
        .in_query_credit (stripe_query_credit[2]),
        .in_kv_credit    (stripe_kv_credit[2]),
        .out_row_ready   (stripe_row_ready[2]),
        .out_take        (stripe_take[2]),
        .out_valid       (stripe_out_valid[2]),
        .out_last        (stripe_out_last[2]),
        .out_data        (stripe_out_data[383:256]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[63:48]),
        .scan_out        (scan_out[63:48]),
        .mbist_start     (stripe_mbist_start),
        .mbist_done      (stripe_mbist_done[2]),
        .mbist_fail      (stripe_mbist_fail[2])
    );

    nae_stripe u_stripe3 (
        .clk             (group_clk[3]),
        .rst             (stripe_rst[3]),
        .stripe_id       (3'd3),
        .in_valid        (stripe_in_valid[3]),
        .in_kind         (stage3_kind),
        .in_data         (stage3_data),
        .in_query_credit (stripe_query_credit[3]),
        .in_kv_credit    (stripe_kv_credit[3]),
        .out_row_ready   (stripe_row_ready[3]),
        .out_take        (stripe_take[3]),
        .out_valid       (stripe_out_valid[3]),
        .out_last        (stripe_out_last[3]),
        .out_data        (stripe_out_data[511:384]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[79:64]),
        .scan_out        (scan_out[79:64]),
        .mbist_start     (stripe_mbist_start),
        .mbist_done      (stripe_mbist_done[3]),
        .mbist_fail      (stripe_mbist_fail[3])
    );

    nae_stripe u_stripe4 (
        .clk             (group_clk[0]),
        .rst             (stripe_rst[0]),
        .stripe_id       (3'd4),
        .in_valid        (stripe_in_valid[4]),
        .in_kind         (stage0_kind),
        .in_data         (stage0_data),
        .in_query_credit (stripe_query_credit[4]),
        .in_kv_credit    (stripe_kv_credit[4]),
        .out_row_ready   (stripe_row_ready[4]),
        .out_take        (stripe_take[4]),
        .out_valid       (stripe_out_valid[4]),
        .out_last        (stripe_out_last[4]),
        .out_data        (stripe_out_data[639:512]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[95:80]),
        .scan_out        (scan_out[95:80]),
        .mbist_start     (stripe_mbist_start),
        .mbist_done      (stripe_mbist_done[4]),
        .mbist_fail      (stripe_mbist_fail[4])
    );

    nae_stripe u_stripe5 (
        .clk             (group_clk[1]),
        .rst             (stripe_rst[1]),
        .stripe_id       (3'd5),
        .in_valid        (stripe_in_valid[5]),
        .in_kind         (stage1_kind),
        .in_data         (stage1_data),
        .in_query_credit (stripe_query_credit[5]),
        .in_kv_credit    (stripe_kv_credit[5]),
        .out_row_ready   (stripe_row_ready[5]),
        .out_take        (stripe_take[5]),
        .out_valid       (stripe_out_valid[5]),
        .out_last        (stripe_out_last[5]),
        .out_data        (stripe_out_data[767:640]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[111:96]),
        .scan_out        (scan_out[111:96]),
        .mbist_start     (stripe_mbist_start),
        .mbist_done      (stripe_mbist_done[5]),
        .mbist_fail      (stripe_mbist_fail[5])
    );

    nae_stripe u_stripe6 (
        .clk             (group_clk[2]),
        .rst             (stripe_rst[2]),
        .stripe_id       (3'd6),
        .in_valid        (stripe_in_valid[6]),
        .in_kind         (stage2_kind),
        .in_data         (stage2_data),
        .in_query_credit (stripe_query_credit[6]),
        .in_kv_credit    (stripe_kv_credit[6]),
        .out_row_ready   (stripe_row_ready[6]),
        .out_take        (stripe_take[6]),
        .out_valid       (stripe_out_valid[6]),
        .out_last        (stripe_out_last[6]),
        .out_data        (stripe_out_data[895:768]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[127:112]),
        .scan_out        (scan_out[127:112]),
        .mbist_start     (stripe_mbist_start),
        .mbist_done      (stripe_mbist_done[6]),
        .mbist_fail      (stripe_mbist_fail[6])
    );

    nae_stripe u_stripe7 (
        .clk             (group_clk[3]),
        .rst             (stripe_rst[3]),
        .stripe_id       (3'd7),
        .in_valid        (stripe_in_valid[7]),
        .in_kind         (stage3_kind),
        .in_data         (stage3_data),
        .in_query_credit (stripe_query_credit[7]),
        .in_kv_credit    (stripe_kv_credit[7]),
        .out_row_ready   (stripe_row_ready[7]),
        .out_take        (stripe_take[7]),
        .out_valid       (stripe_out_valid[7]),
        .out_last        (stripe_out_last[7]),
        .out_data        (stripe_out_data[1023:896]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[143:128]),
        .scan_out        (scan_out[143:128]),
        .mbist_start     (stripe_mbist_start),
        .mbist_done      (stripe_mbist_done[7]),
        .mbist_fail      (stripe_mbist_fail[7])
    );

    // The top's own chains are stitched in the layout.
    assign scan_out[15:0] = 16'd0;

    // EGRESS
    nae_egress u_egress (
        .clk              (core_clk),
        .test_mode        (test_mode),
        .reset_request    (block_reset),
        .abort_request    (abort_request),
        .idle             (egress_idle),
        .config_valid     (config_valid),
        .config_last_band (config_last_band),
        .config_last_row  (config_last_row),
        .out_row_ready    (stripe_row_ready),
        .out_valid        (stripe_out_valid),
        .out_last         (stripe_out_last),
        .out_data         (stripe_out_data),
        .out_take         (stripe_take),
        .result_tdata     (result_tdata),
        .result_tvalid    (result_tvalid),
        .result_tready    (result_tready),
        .result_tlast     (result_tlast),
        .result_tuser     (result_tuser)
    );

    // PASS-THROUGH
    nae_passthru u_passthru (
        .clk     (pixel_clk),
        .rst     (pixel_rst),
        .pix_in  (pix_in),
        .pix_out (pix_out)
    );

endmodule
