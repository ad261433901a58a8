// Piecewise-linear weight 32768 * 2^(-d/16) of a score d below the maximum
module lane_exponent (
    input  wire [9:0]  maximum_low,
    input  wire [9:0]  score_low,
    input  wire        far,
    output wire [15:0] weight
);

    wire [9:0] distance = maximum_low - score_low;
    wire       outside  = far || (|distance[9:8]);

    // SEGMENT VALUE BASE - SLOPE * r
    reg [15:0] fraction;

    always @(*) begin
        case (distance[3:0])
            4'd0:    fraction = 16'd32768;
            4'd1:    fraction = 16'd31465;
            4'd2:    fraction = 16'd30162;
            4'd3:    fraction = 16'd28859;
            4'd4:    fraction = 16'd27554;
            4'd5:    fraction = 16'd26458;
            4'd6:    fraction = 16'd25362;
            4'd7:    fraction = 16'd24266;
            4'd8:    fraction = 16'd23170;
            4'd9:    fraction = 16'd22248;
            4'd10:   fraction = 16'd21326;
            4'd11:   fraction = 16'd20404;
            4'd12:   fraction = 16'd19484;
            4'd13:   fraction = 16'd18709;
            4'd14:   fraction = 16'd17934;
            default: fraction = 16'd17159;
        endcase
    end

    // OCTAVE SHIFT
    wire [15:0] shifted = fraction >> distance[7:4];

    assign weight = outside ? 16'd0 : shifted;

endmodule
