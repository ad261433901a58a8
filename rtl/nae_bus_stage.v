// Distribution bus register for one stripe column, with its stripes' valids, reset and credits
module nae_bus_stage #(
    parameter COLUMN = 0
) (
    input  wire         clk,
    input  wire         test_mode,
    input  wire         reset_request,     // stripes' reset before its middle-channel register
    output wire         stripe_rst,

    input  wire         in_valid,
    input  wire [1:0]   in_kind,
    input  wire [7:0]   in_mask,
    input  wire [127:0] in_data,
    output wire         out_valid,         // to the next column and to this column's stripes
    output wire [1:0]   out_kind,
    output wire [7:0]   out_mask,
    output wire [127:0] out_data,
    output wire         top_valid,         // stripe COLUMN
    output wire         bottom_valid,      // stripe COLUMN + 4

    input  wire         top_query_credit,
    input  wire         top_kv_credit,
    input  wire         bottom_query_credit,
    input  wire         bottom_kv_credit,
    output wire [3:0]   credit             // bottom kv, bottom query, top kv, top query
);

    // RESET
    // Kept out of the scan chains and held set in test mode, as in the egress
    reg reset_reg;

    wire reset_local = reset_reg && !test_mode;

    always @(posedge clk) begin
        reset_reg <= reset_request || test_mode;
    end

    assign stripe_rst = reset_reg;

    // BUS REGISTER
    reg         valid_reg;
    reg [1:0]   kind_reg;
    reg [7:0]   mask_reg;
    reg [127:0] data_reg;
    reg         top_valid_reg;
    reg         bottom_valid_reg;

    always @(posedge clk) begin
        if (reset_local) begin
            valid_reg        <= 1'b0;
            top_valid_reg    <= 1'b0;
            bottom_valid_reg <= 1'b0;
        end else begin
            valid_reg        <= in_valid;
            top_valid_reg    <= in_valid && in_mask[COLUMN];
            bottom_valid_reg <= in_valid && in_mask[COLUMN + 4];
        end
        kind_reg <= in_kind;
        mask_reg <= in_mask;
        data_reg <= in_data;
    end

    assign out_valid    = valid_reg;
    assign out_kind     = kind_reg;
    assign out_mask     = mask_reg;
    assign out_data     = data_reg;
    assign top_valid    = top_valid_reg;
    assign bottom_valid = bottom_valid_reg;

    // CREDIT RETURN
    reg [3:0] credit_reg;

    always @(posedge clk) begin
        if (reset_local)
            credit_reg <= 4'd0;
        else
            credit_reg <= {bottom_kv_credit, bottom_query_credit, top_kv_credit, top_query_credit};
    end

    assign credit = credit_reg;

endmodule
