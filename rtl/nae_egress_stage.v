// Result return register for one stripe column, merged into the chain toward the egress
module nae_egress_stage (
    input  wire         clk,
    input  wire         rst,

    input  wire         top_row_ready,
    input  wire         top_valid,
    input  wire         top_last,
    input  wire [127:0] top_data,
    input  wire         bottom_row_ready,
    input  wire         bottom_valid,
    input  wire         bottom_last,
    input  wire [127:0] bottom_data,
    output wire         top_take,
    output wire         bottom_take,

    input  wire [1:0]   take,              // bottom, top
    output wire [1:0]   row_ready,         // bottom, top

    input  wire         chain_in_valid,    // from the column to the east
    input  wire         chain_in_last,
    input  wire [127:0] chain_in_data,
    output wire         chain_out_valid,
    output wire         chain_out_last,
    output wire [127:0] chain_out_data
);

    // REQUESTS AND ROW STATUS
    reg [1:0] take_reg;
    reg [1:0] row_ready_reg;

    always @(posedge clk) begin
        if (rst) begin
            take_reg      <= 2'd0;
            row_ready_reg <= 2'd0;
        end else begin
            take_reg      <= take;
            row_ready_reg <= {bottom_row_ready, top_row_ready};
        end
    end

    assign top_take    = take_reg[0];
    assign bottom_take = take_reg[1];
    assign row_ready   = row_ready_reg;

    // RESULT CHAIN
    // The egress pulls one stripe at a time, so at most one of the three sources is
    // valid in a cycle, and each source holds zero while it is not valid. The sources
    // are merged by OR, which keeps the late stripe valids out of the data path.
    reg         valid_reg;
    reg         last_reg;
    reg [127:0] data_reg;

    always @(posedge clk) begin
        if (rst)
            valid_reg <= 1'b0;
        else
            valid_reg <= top_valid || bottom_valid || chain_in_valid;
        last_reg <= top_last || bottom_last || chain_in_last;
        data_reg <= top_data | bottom_data | chain_in_data;
    end

    assign chain_out_valid = valid_reg;
    assign chain_out_last  = last_reg;
    assign chain_out_data  = data_reg;

endmodule
