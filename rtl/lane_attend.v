// Attention lane: scores, softmax weights and the requantized mean of a head's values
module lane_attend (
    input  wire        clk,
    input  wire        rst,
    input  wire        sp_valid,
    input  wire [63:0] sp_key,
    input  wire [63:0] sp_query,
    input  wire [7:0]  sp_scale,
    input  wire        sp_first,
    input  wire        sp_last,
    input  wire        vp_valid,
    input  wire [63:0] vp_value,
    input  wire [7:0]  vp_scale,
    input  wire        vp_first,
    input  wire        vp_last,
    output reg         res_valid,
    output reg  [63:0] res_data
);

    // SCORE PASS
    // A head's final maximum is usable by a value item seven cycles after its sp_last
    // (SCORE_LATENCY 7): five stages to the score, the running maximum and the near start.
    wire               score_valid;
    wire               score_first;
    wire               score_last;
    wire signed [19:0] score;

    lane_dot_product u_dot_product (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (sp_valid),
        .in_first    (sp_first),
        .in_last     (sp_last),
        .key         (sp_key),
        .query       (sp_query),
        .scale       (sp_scale),
        .score_valid (score_valid),
        .score_first (score_first),
        .score_last  (score_last),
        .score       (score)
    );

    wire [10:0] score_entry;
    wire [9:0]  maximum_low;
    wire        value_far;

    lane_maximum u_maximum (
        .clk         (clk),
        .rst         (rst),
        .score_valid (score_valid),
        .score_first (score_first),
        .score_last  (score_last),
        .score       (score),
        .entry       (score_entry),
        .value_valid (vp_valid),
        .value_first (vp_first),
        .value_last  (vp_last),
        .maximum_low (maximum_low),
        .value_far   (value_far)
    );

    wire [10:0] buffered_entry;

    lane_score_buffer u_score_buffer (
        .clk          (clk),
        .rst          (rst),
        .write_valid  (score_valid),
        .write_entry  (score_entry),
        .read_advance (vp_valid),
        .read_entry   (buffered_entry)
    );

    // VALUE PASS
    wire [15:0] weight;

    lane_exponent u_exponent (
        .maximum_low (maximum_low),
        .score_low   (buffered_entry[9:0]),
        .far         (buffered_entry[10] || value_far),
        .weight      (weight)
    );

    wire         sum_done;
    wire [20:0]  weight_sum;
    wire         channel_done;
    wire [239:0] channel_sum;
    wire [7:0]   out_scale;

    lane_accumulate u_accumulate (
        .clk          (clk),
        .rst          (rst),
        .in_valid     (vp_valid),
        .in_first     (vp_first),
        .in_last      (vp_last),
        .weight       (weight),
        .value        (vp_value),
        .scale        (vp_scale),
        .out_scale    (out_scale),
        .sum_done     (sum_done),
        .weight_sum   (weight_sum),
        .channel_done (channel_done),
        .channel_sum  (channel_sum)
    );

    // NORMALIZATION
    // The result leaves 37 cycles after vp_last.
    wire [7:0] result_channel;
    wire       result_shift;
    wire       result_last;

    lane_normalize u_normalize (
        .clk            (clk),
        .rst            (rst),
        .sum_done       (sum_done),
        .weight_sum     (weight_sum),
        .out_scale      (out_scale),
        .channel_done   (channel_done),
        .channel_sum    (channel_sum),
        .result_channel (result_channel),
        .result_shift   (result_shift),
        .result_last    (result_last)
    );

    // RESULT
    always @(posedge clk) begin
        if (result_shift)
            res_data <= {result_channel, res_data[63:8]};
    end

    always @(posedge clk) begin
        if (rst)
            res_valid <= 1'b0;
        else
            res_valid <= result_last;
    end

endmodule
