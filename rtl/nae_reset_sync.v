// Two-flop synchronizer of an asynchronous active-low reset, held inactive in test mode
module nae_reset_sync (
    input  wire clk,
    input  wire reset_n,      // asynchronous
    input  wire test_mode,
    output wire reset         // synchronous, active high
);

    reg [1:0] sync_reg;

    always @(posedge clk) begin
        sync_reg <= {sync_reg[0], reset_n};
    end

    assign reset = ~sync_reg[1] & ~test_mode;

endmodule
