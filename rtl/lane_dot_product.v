// Scaled dot product of a query and a key head-slice, in five stages
module lane_dot_product (
    input  wire               clk,
    input  wire               rst,
    input  wire               in_valid,
    input  wire               in_first,
    input  wire               in_last,
    input  wire        [63:0] key,
    input  wire        [63:0] query,
    input  wire        [7:0]  scale,
    output reg                score_valid,
    output reg                score_first,
    output reg                score_last,
    output reg  signed [19:0] score
);

    // INPUT REGISTERS
    // The key and query come from macro read registers across the stripe, so they are
    // registered here before the first multiply.
    reg [63:0] key_0;
    reg [63:0] query_0;
    reg [7:0]  scale_0;
    reg        valid_0;
    reg        first_0;
    reg        last_0;

    always @(posedge clk) begin
        key_0 <= key;
        query_0 <= query;
        scale_0 <= scale;
        first_0 <= in_first;
        last_0 <= in_last;
    end

    always @(posedge clk) begin
        if (rst)
            valid_0 <= 1'b0;
        else
            valid_0 <= in_valid;
    end

    // CHANNEL PRODUCTS
    reg signed [15:0] product_1 [0:7];
    reg        [7:0]  scale_1;
    reg               valid_1;
    reg               first_1;
    reg               last_1;

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : channel
            wire signed [7:0]  query_channel = query_0[8*c+7:8*c];
            wire signed [7:0]  key_channel   = key_0[8*c+7:8*c];
            wire signed [15:0] product       = query_channel * key_channel;

            always @(posedge clk) begin
                product_1[c] <= product;
            end
        end
    endgenerate

    always @(posedge clk) begin
        scale_1 <= scale_0;
        first_1 <= first_0;
        last_1 <= last_0;
    end

    always @(posedge clk) begin
        if (rst)
            valid_1 <= 1'b0;
        else
            valid_1 <= valid_0;
    end

    // DOT PRODUCT
    reg signed [18:0] dot;

    integer k;
    always @(*) begin
        dot = 19'sd0;
        for (k = 0; k < 8; k = k + 1)
            dot = dot + {{3{product_1[k][15]}}, product_1[k]};
    end

    reg signed [18:0] dot_2;
    reg        [7:0]  scale_2;
    reg               valid_2;
    reg               first_2;
    reg               last_2;

    always @(posedge clk) begin
        dot_2 <= dot;
        scale_2 <= scale_1;
        first_2 <= first_1;
        last_2 <= last_1;
    end

    always @(posedge clk) begin
        if (rst)
            valid_2 <= 1'b0;
        else
            valid_2 <= valid_1;
    end

    // SCALED SCORE
    wire signed [22:0] scaled_low  = dot_2 * $signed({1'b0, scale_2[3:0]});
    wire signed [22:0] scaled_high = dot_2 * $signed({1'b0, scale_2[7:4]});

    reg signed [22:0] low_3;
    reg signed [22:0] high_3;
    reg               valid_3;
    reg               first_3;
    reg               last_3;

    always @(posedge clk) begin
        low_3 <= scaled_low;
        high_3 <= scaled_high;
        first_3 <= first_2;
        last_3 <= last_2;
    end

    always @(posedge clk) begin
        if (rst)
            valid_3 <= 1'b0;
        else
            valid_3 <= valid_2;
    end

    wire signed [26:0] low_wide  = {{4{low_3[22]}}, low_3};
    wire signed [26:0] high_wide = {high_3, 4'd0};
    wire signed [26:0] scaled    = low_wide + high_wide;

    always @(posedge clk) begin
        score <= scaled[25:6];
        score_first <= first_3;
        score_last <= last_3;
    end

    always @(posedge clk) begin
        if (rst)
            score_valid <= 1'b0;
        else
            score_valid <= valid_3;
    end

endmodule
