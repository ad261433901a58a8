// Two-entry registered skid buffer, so the upstream ready comes from a flop
module nae_skid_buffer #(
    parameter WIDTH = 258
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             open,         // 0 closes the input
    input  wire             in_valid,
    output wire             in_ready,
    output wire             room,         // ready next cycle if open
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_pop,
    output wire [WIDTH-1:0] out_data
);

    reg             ready_reg;
    reg             head_valid;
    reg [WIDTH-1:0] head_data;
    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    wire take      = in_valid && in_ready;
    wire head_free = !head_valid || out_pop;

    assign room = head_free || !(skid_valid || take);

    always @(posedge clk) begin
        if (rst) begin
            ready_reg  <= 1'b0;
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (head_free) begin
                head_valid <= skid_valid || take;
                skid_valid <= 1'b0;
            end else if (take) begin
                skid_valid <= 1'b1;
            end
            ready_reg <= open && room;
        end
    end

    always @(posedge clk) begin
        if (head_free)
            head_data <= skid_valid ? skid_data : in_data;
        if (take && !head_free)
            skid_data <= in_data;
    end

    // The port ready also falls with the reset itself, so the first refused transfer
    // comes one cycle after the synchronizer rather than two.
    assign in_ready  = ready_reg && !rst;
    assign out_valid = head_valid;
    assign out_data  = head_data;

endmodule
