// Line-buffer macro behaviour with an optional stuck-at cell and an optional coupling fault
module mbist_faulty_ram #(
    parameter bit       STUCK_ON       = 0,
    parameter int       STUCK_WORD     = 123,
    parameter int       STUCK_BIT      = 17,
    parameter bit       STUCK_VALUE    = 1'b0,
    parameter bit       COUPLING_ON    = 0,
    parameter int       AGGRESSOR_WORD = 37,
    parameter int       AGGRESSOR_BIT  = 5,
    parameter int       VICTIM_WORD    = 200,
    parameter int       VICTIM_BIT     = 9
) (
    output logic [63:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [63:0] mem [0:255];

    // A rising write into the aggressor cell forces the victim cell to one
    // (idempotent coupling fault). The stuck cell ignores every write.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
                if (STUCK_ON && addr_in == 8'(STUCK_WORD))
                    mem[addr_in][STUCK_BIT] <= STUCK_VALUE;
                if (COUPLING_ON && addr_in == 8'(AGGRESSOR_WORD)
                        && wd_in[AGGRESSOR_BIT] && !mem[addr_in][AGGRESSOR_BIT])
                    mem[VICTIM_WORD][VICTIM_BIT] <= 1'b1;
            end
            rd_out <= mem[addr_in];
            if (STUCK_ON && addr_in == 8'(STUCK_WORD))
                rd_out[STUCK_BIT] <= STUCK_VALUE;
        end else begin
            rd_out <= 64'bx;
        end
    end

endmodule
