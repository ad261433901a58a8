// Exponent sum and the eight weighted value sums of a head
module lane_accumulate (
    input  wire         clk,
    input  wire         rst,
    input  wire         in_valid,
    input  wire         in_first,
    input  wire         in_last,
    input  wire [15:0]  weight,
    input  wire [63:0]  value,
    input  wire [7:0]   scale,
    output reg  [7:0]   out_scale,      // held from vp_last to the next head's vp_last
    output wire         sum_done,
    output wire [20:0]  weight_sum,
    output wire         channel_done,
    output wire [239:0] channel_sum     // channel c at [30c+29:30c], signed
);

    // WEIGHT AND VALUE REGISTERS
    // An idle cycle enters with weight 0, so that the sums need no enable.
    reg [15:0] weight_1;
    reg [63:0] value_1;
    reg        valid_1;
    reg        first_1;
    reg        last_1;

    always @(posedge clk) begin
        weight_1 <= in_valid ? weight : 16'd0;
        value_1 <= value;
        first_1 <= in_first;
        last_1 <= in_last;
    end

    always @(posedge clk) begin
        if (rst)
            valid_1 <= 1'b0;
        else
            valid_1 <= in_valid;
    end

    always @(posedge clk) begin
        if (in_valid && in_last)
            out_scale <= scale;
    end

    // EXPONENT SUM
    reg [20:0] sum;

    wire        sum_restart = valid_1 && first_1;
    wire [20:0] sum_base    = sum_restart ? 21'd0 : sum;
    wire [20:0] sum_next    = sum_base + {5'd0, weight_1};

    always @(posedge clk) begin
        sum <= sum_next;
    end

    assign sum_done = valid_1 && last_1;
    assign weight_sum = sum_next;

    // WEIGHTED VALUES
    reg valid_2;
    reg first_2;
    reg last_2;

    always @(posedge clk) begin
        first_2 <= first_1;
        last_2 <= last_1;
    end

    always @(posedge clk) begin
        if (rst)
            valid_2 <= 1'b0;
        else
            valid_2 <= valid_1;
    end

    wire restart_2 = valid_2 && first_2;

    // VALUE SUMS
    // Each product leaves its stage as two partial products, which the accumulator adds.
    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : channel
            wire signed [3:0]  value_high   = value_1[8*c+7:8*c+4];
            wire signed [20:0] partial_low  = $signed({1'b0, weight_1}) * $signed({1'b0, value_1[8*c+3:8*c]});
            wire signed [20:0] partial_high = $signed({1'b0, weight_1}) * value_high;

            reg signed [20:0] low_2;
            reg signed [20:0] high_2;
            reg signed [29:0] total;

            always @(posedge clk) begin
                low_2 <= partial_low;
                high_2 <= partial_high;
            end

            wire signed [29:0] low_wide   = {{9{low_2[20]}}, low_2};
            wire signed [29:0] high_wide  = {{5{high_2[20]}}, high_2, 4'd0};
            wire signed [29:0] base       = restart_2 ? 30'sd0 : total;
            wire signed [29:0] total_next = base + low_wide + high_wide;

            always @(posedge clk) begin
                total <= total_next;
            end

            assign channel_sum[30*c+29:30*c] = total_next;
        end
    endgenerate

    assign channel_done = valid_2 && last_2;

endmodule
