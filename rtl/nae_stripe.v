// Hardened stripe with its line buffer, read schedule and lanes for 20 output columns
module nae_stripe #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [2:0]   stripe_id,
    input  wire         in_valid,
    input  wire [1:0]   in_kind,
    input  wire [127:0] in_data,
    output wire         in_query_credit,
    output wire         in_kv_credit,
    output wire         out_row_ready,
    input  wire         out_take,
    output wire         out_valid,
    output wire         out_last,
    output wire [127:0] out_data,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,
    input  wire         mbist_start,
    output wire         mbist_done,
    output wire         mbist_fail
);

    // PIN REGISTERS
    // The reset register stays out of the scan chains and is held set in test mode, so
    // the first edge after test exit already resets the stripe.
    reg       rst_reg;
    reg [2:0] stripe_id_reg;
    reg       mbist_start_reg;

    wire rst_local = rst_reg && !test_mode;

    always @(posedge clk) begin
        rst_reg         <= rst || test_mode;
        stripe_id_reg   <= stripe_id;
        mbist_start_reg <= mbist_start;
    end

    // The chains are stitched in the layout.
    assign scan_out = 16'd0;

    // INPUT
    wire [15:0]  config_width;
    wire [15:0]  config_height;
    wire [7:0]   config_score_scale;
    wire [7:0]   config_out_scale;
    wire         config_pending;
    wire         config_take;
    wire         kv_want;
    wire [7:0]   kv_address;
    wire [511:0] kv_wdata;
    wire         kv_grant;
    wire [4:0]   kv_rows_freed;
    wire [4:0]   kv_rows_done;
    wire         query_want;
    wire [7:0]   query_address;
    wire [255:0] query_wdata;
    wire         query_grant;
    wire [1:0]   query_rows_freed;
    wire [1:0]   query_rows_written;
    wire [4:0]   query_pixels_written;

    stripe_input u_input (
        .clk                  (clk),
        .rst                  (rst_local),
        .scan_en              (scan_en),
        .stripe_id            (stripe_id_reg),
        .in_valid             (in_valid),
        .in_kind              (in_kind),
        .in_data              (in_data),
        .in_query_credit      (in_query_credit),
        .in_kv_credit         (in_kv_credit),
        .config_width         (config_width),
        .config_height        (config_height),
        .config_score_scale   (config_score_scale),
        .config_out_scale     (config_out_scale),
        .config_pending       (config_pending),
        .config_take          (config_take),
        .kv_want              (kv_want),
        .kv_address           (kv_address),
        .kv_wdata             (kv_wdata),
        .kv_grant             (kv_grant),
        .kv_rows_freed        (kv_rows_freed),
        .kv_rows_done         (kv_rows_done),
        .query_want           (query_want),
        .query_address        (query_address),
        .query_wdata          (query_wdata),
        .query_grant          (query_grant),
        .query_rows_freed     (query_rows_freed),
        .query_rows_written   (query_rows_written),
        .query_pixels_written (query_pixels_written)
    );

    // SCHEDULE
    wire         read_want;
    wire [7:0]   read_address;
    wire         read_grant;
    wire         step_load;
    wire [1:0]   result_rows_freed;
    wire [3:0]   value_busy;
    wire [3:0]   result_write;
    wire [31:0]  result_address;
    wire [3:0]   result_lane;
    wire [127:0] hold_data;
    wire [3:0]   key_ce;
    wire [3:0]   key_we;
    wire [31:0]  key_addr;
    wire [3:0]   value_ce;
    wire [3:0]   value_we;
    wire [31:0]  value_addr;
    wire         write_kv;
    wire [3:0]   write_lane;
    wire [255:0] key_rdata;
    wire [255:0] value_rdata;
    wire [1:0]   sp_valid;
    wire [127:0] sp_key;
    wire [127:0] sp_query;
    wire [15:0]  sp_scale;
    wire [1:0]   sp_first;
    wire [1:0]   sp_last;
    wire [1:0]   vp_valid;
    wire [127:0] vp_value;
    wire [15:0]  vp_scale;
    wire [1:0]   vp_first;
    wire [1:0]   vp_last;
    wire [1:0]   done_valid;
    wire [3:0]   done_head;
    wire [15:0]  done_address;
    wire [1:0]   done_half;

    stripe_schedule u_schedule (
        .clk                  (clk),
        .rst                  (rst_local),
        .scan_en              (scan_en),
        .stripe_id            (stripe_id_reg),
        .config_pending       (config_pending),
        .config_width         (config_width),
        .config_height        (config_height),
        .config_score_scale   (config_score_scale),
        .config_out_scale     (config_out_scale),
        .config_take          (config_take),
        .read_want            (read_want),
        .read_address         (read_address),
        .kv_want              (kv_want),
        .kv_address           (kv_address),
        .query_want           (query_want),
        .query_address        (query_address),
        .read_grant           (read_grant),
        .kv_grant             (kv_grant),
        .query_grant          (query_grant),
        .step_load            (step_load),
        .kv_rows_done         (kv_rows_done),
        .query_rows_written   (query_rows_written),
        .query_pixels_written (query_pixels_written),
        .result_rows_freed    (result_rows_freed),
        .kv_rows_freed        (kv_rows_freed),
        .query_rows_freed     (query_rows_freed),
        .value_busy           (value_busy),
        .result_write         (result_write),
        .result_address       (result_address),
        .result_lane          (result_lane),
        .key_ce               (key_ce),
        .key_we               (key_we),
        .key_addr             (key_addr),
        .value_ce             (value_ce),
        .value_we             (value_we),
        .value_addr           (value_addr),
        .write_kv             (write_kv),
        .write_lane           (write_lane),
        .key_rdata            (key_rdata),
        .value_rdata          (value_rdata),
        .sp_valid             (sp_valid),
        .sp_key               (sp_key),
        .sp_query             (sp_query),
        .sp_scale             (sp_scale),
        .sp_first             (sp_first),
        .sp_last              (sp_last),
        .vp_valid             (vp_valid),
        .vp_value             (vp_value),
        .vp_scale             (vp_scale),
        .vp_first             (vp_first),
        .vp_last              (vp_last),
        .done_valid           (done_valid),
        .done_head            (done_head),
        .done_address         (done_address),
        .done_half            (done_half)
    );

    // LANES
    wire [LANES-1:0]    result_valid;
    wire [64*LANES-1:0] result_data;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            lane_attend u_lane (
                .clk       (clk),
                .rst       (rst_local),
                .sp_valid  (sp_valid[l]),
                .sp_key    (sp_key[64*l +: 64]),
                .sp_query  (sp_query[64*l +: 64]),
                .sp_scale  (sp_scale[8*l +: 8]),
                .sp_first  (sp_first[l]),
                .sp_last   (sp_last[l]),
                .vp_valid  (vp_valid[l]),
                .vp_value  (vp_value[64*l +: 64]),
                .vp_scale  (vp_scale[8*l +: 8]),
                .vp_first  (vp_first[l]),
                .vp_last   (vp_last[l]),
                .res_valid (result_valid[l]),
                .res_data  (result_data[64*l +: 64])
            );
        end
    endgenerate

    // OUTPUT
    stripe_output u_output (
        .clk               (clk),
        .rst               (rst_local),
        .scan_en           (scan_en),
        .out_take          (out_take),
        .out_row_ready     (out_row_ready),
        .out_valid         (out_valid),
        .out_last          (out_last),
        .out_data          (out_data),
        .result_valid      (result_valid),
        .result_data       (result_data),
        .done_valid        (done_valid),
        .done_head         (done_head),
        .done_address      (done_address),
        .done_half         (done_half),
        .step_load         (step_load),
        .value_busy        (value_busy),
        .result_write      (result_write),
        .result_address    (result_address),
        .result_lane       (result_lane),
        .hold_data         (hold_data),
        .read_want         (read_want),
        .read_address      (read_address),
        .read_grant        (read_grant),
        .value_rdata       (value_rdata),
        .result_rows_freed (result_rows_freed)
    );

    // MEMORY TEST
    wire         bist_active;
    wire         bist_ce;
    wire         bist_we;
    wire [7:0]   bist_addr;
    wire [63:0]  bist_wdata;

    stripe_mbist u_mbist (
        .clk         (clk),
        .rst         (rst_local),
        .start       (mbist_start_reg),
        .done        (mbist_done),
        .fail        (mbist_fail),
        .bist_active (bist_active),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata),
        .bist_rdata  ({value_rdata, key_rdata})
    );

    // LINE BUFFER
    // Key macro h holds head h of keys and queries, value macro h head h of values and results.
    wire [63:0] key_wdata   [0:3];
    wire [63:0] value_wdata [0:3];

    genvar h;
    generate
        for (h = 0; h < 4; h = h + 1) begin : g_wdata
            assign key_wdata[h]   = write_kv ? kv_wdata[64*h +: 64] : query_wdata[64*h +: 64];
            assign value_wdata[h] = write_kv ? kv_wdata[256 + 64*h +: 64] : hold_data[64*write_lane[h] +: 64];
        end
    endgenerate

    nae_lb_ram u_key_ram0 (
        .clk (clk), .test_mode (test_mode),
        .ce (key_ce[0]), .we (key_we[0]), .addr (key_addr[7:0]), .wdata (key_wdata[0]), .rdata (key_rdata[63:0]),
        .bist_active (bist_active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_wdata (bist_wdata)
    );

    nae_lb_ram u_key_ram1 (
        .clk (clk), .test_mode (test_mode),
        .ce (key_ce[1]), .we (key_we[1]), .addr (key_addr[15:8]), .wdata (key_wdata[1]), .rdata (key_rdata[127:64]),
        .bist_active (bist_active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_wdata (bist_wdata)
    );

    nae_lb_ram u_key_ram2 (
        .clk (clk), .test_mode (test_mode),
        .ce (key_ce[2]), .we (key_we[2]), .addr (key_addr[23:16]), .wdata (key_wdata[2]), .rdata (key_rdata[191:128]),
        .bist_active (bist_active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_wdata (bist_wdata)
    );

    nae_lb_ram u_key_ram3 (
        .clk (clk), .test_mode (test_mode),
        .ce (key_ce[3]), .we (key_we[3]), .addr (key_addr[31:24]), .wdata (key_wdata[3]), .rdata (key_rdata[255:192]),
        .bist_active (bist_active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_wdata (bist_wdata)
    );

    nae_lb_ram u_value_ram0 (
        .clk (clk), .test_mode (test_mode),
        .ce (value_ce[0]), .we (value_we[0]), .addr (value_addr[7:0]), .wdata (value_wdata[0]), .rdata (value_rdata[63:0]),
        .bist_active (bist_active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_wdata (bist_wdata)
    );

    nae_lb_ram u_value_ram1 (
        .clk (clk), .test_mode (test_mode),
        .ce (value_ce[1]), .we (value_we[1]), .addr (value_addr[15:8]), .wdata (value_wdata[1]), .rdata (value_rdata[127:64]),
        .bist_active (bist_active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_wdata (bist_wdata)
    );

    nae_lb_ram u_value_ram2 (
        .clk (clk), .test_mode (test_mode),
        .ce (value_ce[2]), .we (value_we[2]), .addr (value_addr[23:16]), .wdata (value_wdata[2]), .rdata (value_rdata[191:128]),
        .bist_active (bist_active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_wdata (bist_wdata)
    );

    nae_lb_ram u_value_ram3 (
        .clk (clk), .test_mode (test_mode),
        .ce (value_ce[3]), .we (value_we[3]), .addr (value_addr[31:24]), .wdata (value_wdata[3]), .rdata (value_rdata[255:192]),
        .bist_active (bist_active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_wdata (bist_wdata)
    );

endmodule
