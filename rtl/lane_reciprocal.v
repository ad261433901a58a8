// Radix-4 restoring division 2^30 / S with the quotient folded into R * out_scale
module lane_reciprocal (
    input  wire        clk,
    input  wire        start,
    input  wire [20:0] weight_sum,
    input  wire        divide,
    input  wire        accumulate,
    input  wire        rotate,
    input  wire [7:0]  out_scale,
    output reg  [23:0] scaled_reciprocal    // R * out_scale, turned a byte at a time by rotate
);

    reg [20:0] divisor;
    reg [22:0] divisor_triple;
    reg [22:0] remainder;      // 2^30 / 4^k for quotient digit k, less the divisor multiples taken
    reg [1:0]  digit;
    reg        first_step;

    // QUOTIENT DIGIT
    wire [23:0] less_one   = {1'b0, remainder} - {3'd0, divisor};
    wire [23:0] less_two   = {1'b0, remainder} - {2'd0, divisor, 1'b0};
    wire [23:0] less_three = {1'b0, remainder} - {1'b0, divisor_triple};

    // The first digit is never 3, since 2^16 < 3 * 2^15, so the triple of the divisor
    // may arrive one step late.
    wire        three_fits = !first_step && !less_three[23];
    wire [1:0]  digit_next = three_fits ? 2'd3 : !less_two[23] ? 2'd2 : !less_one[23] ? 2'd1 : 2'd0;

    reg [20:0] rest;

    always @(*) begin
        case (digit_next)
            2'd3:    rest = less_three[20:0];
            2'd2:    rest = less_two[20:0];
            2'd1:    rest = less_one[20:0];
            default: rest = remainder[20:0];
        endcase
    end

    always @(posedge clk) begin
        if (start) begin
            divisor <= weight_sum;
            remainder <= 23'd65536;
        end else if (divide) begin
            remainder <= {rest, 2'b00};
        end
    end

    always @(posedge clk) begin
        divisor_triple <= {1'b0, divisor, 1'b0} + {2'd0, divisor};
        digit <= digit_next;
        first_step <= start;
    end

    // PRODUCT WITH OUT_SCALE, MOST SIGNIFICANT DIGIT FIRST
    wire [23:0] scale_once  = digit[0] ? {16'd0, out_scale} : 24'd0;
    wire [23:0] scale_twice = digit[1] ? {15'd0, out_scale, 1'b0} : 24'd0;

    always @(posedge clk) begin
        if (start)
            scaled_reciprocal <= 24'd0;
        else if (accumulate)
            scaled_reciprocal <= {scaled_reciprocal[21:0], 2'b00} + scale_once + scale_twice;
        else if (rotate)
            scaled_reciprocal <= {scaled_reciprocal[15:0], scaled_reciprocal[23:16]};
    end

endmodule
