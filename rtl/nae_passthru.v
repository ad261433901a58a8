// Three-register pixel-bus pass-through on the pixel clock
module nae_passthru (
    input  wire         clk,
    input  wire         rst,
    input  wire [257:0] pix_in,
    output wire [257:0] pix_out
);

    reg [257:0] stage1_reg;   // south strip
    reg [257:0] stage2_reg;   // middle channel
    reg [257:0] stage3_reg;   // north strip

    always @(posedge clk) begin
        if (rst) begin
            stage1_reg <= 258'd0;
            stage2_reg <= 258'd0;
            stage3_reg <= 258'd0;
        end else begin
            stage1_reg <= pix_in;
            stage2_reg <= stage1_reg;
            stage3_reg <= stage2_reg;
        end
    end

    assign pix_out = stage3_reg;

endmodule
