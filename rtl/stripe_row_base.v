// First word of a line-buffer row slot, 26 words per slot
module stripe_row_base (
    input  wire [2:0] slot,
    output reg  [7:0] base
);

    always @(*) begin
        case (slot)
            3'd0: base = 8'd0;
            3'd1: base = 8'd26;
            3'd2: base = 8'd52;
            3'd3: base = 8'd78;
            3'd4: base = 8'd104;
            3'd5: base = 8'd130;
            3'd6: base = 8'd156;
            default: base = 8'd182;
        endcase
    end

endmodule
