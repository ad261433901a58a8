// Requantization of a head's eight value sums, one channel every three cycles
module lane_normalize (
    input  wire         clk,
    input  wire         rst,
    input  wire         sum_done,
    input  wire [20:0]  weight_sum,
    input  wire [7:0]   out_scale,
    input  wire         channel_done,
    input  wire [239:0] channel_sum,
    output wire [7:0]   result_channel,
    output wire         result_shift,
    output wire         result_last
);

    // STEP COUNTER
    // Step 0 is the cycle after the exponent sum is final. Division takes steps 0 to 7,
    // each channel enters the multiplier in three steps from step 9 on, and channel k
    // leaves it in step 13 + 3k.
    reg       busy;
    reg [5:0] step;
    reg [1:0] part;            // byte of R * out_scale in the multiplier, 2 first

    always @(posedge clk) begin
        if (rst)
            busy <= 1'b0;
        else if (sum_done)
            busy <= 1'b1;
        else if (step == 6'd34)
            busy <= 1'b0;
    end

    always @(posedge clk) begin
        if (sum_done)
            step <= 6'd0;
        else if (busy)
            step <= step + 6'd1;
    end

    wire divide     = busy && step <= 6'd7;
    wire accumulate = busy && step >= 6'd1 && step <= 6'd8;
    wire issue      = busy && step >= 6'd9 && step <= 6'd32;

    always @(posedge clk) begin
        if (!issue)
            part <= 2'd2;
        else if (part == 2'd0)
            part <= 2'd2;
        else
            part <= part - 2'd1;
    end

    reg issue_1;
    reg part_first_1;
    reg part_last_1;
    reg part_last_2;

    always @(posedge clk) begin
        if (rst) begin
            issue_1 <= 1'b0;
            part_last_2 <= 1'b0;
        end else begin
            issue_1 <= issue;
            part_last_2 <= issue_1 && part_last_1;
        end
    end

    always @(posedge clk) begin
        part_first_1 <= part == 2'd2;
        part_last_1 <= part == 2'd0;
    end

    assign result_shift = part_last_2;
    assign result_last = busy && step == 6'd34;

    // RECIPROCAL TIMES OUT_SCALE
    wire [23:0] scaled_reciprocal;

    lane_reciprocal u_reciprocal (
        .clk               (clk),
        .start             (sum_done),
        .weight_sum        (weight_sum),
        .divide            (divide),
        .accumulate        (accumulate),
        .rotate            (issue),
        .out_scale         (out_scale),
        .scaled_reciprocal (scaled_reciprocal)
    );

    // CHANNEL SHIFT REGISTER
    reg signed [29:0] held [0:7];

    integer c;
    always @(posedge clk) begin
        if (channel_done) begin
            for (c = 0; c < 8; c = c + 1)
                held[c] <= channel_sum[30*c+:30];
        end else if (issue && part == 2'd0) begin
            for (c = 0; c < 7; c = c + 1)
                held[c] <= held[c+1];
        end
    end

    // PARTIAL PRODUCTS
    wire [7:0] multiplier = scaled_reciprocal[23:16];

    wire signed [33:0] partial_low  = held[0] * $signed({1'b0, multiplier[3:0]});
    wire signed [33:0] partial_high = held[0] * $signed({1'b0, multiplier[7:4]});

    reg signed [33:0] low_1;
    reg signed [33:0] high_1;

    always @(posedge clk) begin
        low_1 <= partial_low;
        high_1 <= partial_high;
    end

    // ROUNDED PRODUCT, MOST SIGNIFICANT BYTE FIRST
    // The rounding constant 2^36 enters with the top byte as 2^20.
    reg signed [53:0] product;

    wire signed [53:0] low_wide  = {{20{low_1[33]}}, low_1};
    wire signed [53:0] high_wide = {{16{high_1[33]}}, high_1, 4'd0};
    wire signed [53:0] base      = part_first_1 ? 54'sd1048576 : {product[45:0], 8'd0};

    always @(posedge clk) begin
        product <= base + low_wide + high_wide;
    end

    // SATURATION
    wire signed [16:0] rounded = product[53:37];
    wire               above   = !rounded[16] && (|rounded[15:7]);
    wire               below   = rounded[16] && !(&rounded[15:7]);

    assign result_channel = above ? 8'd127 : below ? 8'd128 : rounded[7:0];

endmodule
