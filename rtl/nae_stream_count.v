// Key or value beats of a frame counted at the input, with the input's state
module nae_stream_count (
    input  wire        clk,
    input  wire        rst,
    input  wire        open_frame,        // first beat taken with the packet
    input  wire        abort,
    input  wire        take,
    input  wire [10:0] last_row,
    input  wire [3:0]  last_band,
    output wire        ends,              // a beat taken now is the frame's last
    output wire [1:0]  state
);

    localparam [1:0] KV_DROP  = 2'd0;
    localparam [1:0] KV_WAIT  = 2'd1;
    localparam [1:0] KV_COUNT = 2'd2;

    reg [1:0]  state_reg;
    reg [7:0]  column;
    reg [10:0] row;
    reg [3:0]  band;
    reg [10:0] row_end;
    reg [3:0]  band_end;

    // A band row has three more beats on each side where another band adjoins it.
    wire [7:0] row_last = 8'd159 + (band != 4'd0 ? 8'd3 : 8'd0) + (band != band_end ? 8'd3 : 8'd0);
    wire       row_done = column == row_last;

    assign ends  = row_done && row == row_end && band == band_end;
    assign state = state_reg;

    always @(posedge clk) begin
        if (rst || abort)
            state_reg <= KV_DROP;
        else if (open_frame)
            state_reg <= KV_COUNT;
        else if (state_reg == KV_COUNT && take && ends)
            state_reg <= KV_WAIT;
    end

    always @(posedge clk) begin
        if (open_frame) begin
            column   <= 8'd1;
            row      <= 11'd0;
            band     <= 4'd0;
            row_end  <= last_row;
            band_end <= last_band;
        end else if (state_reg == KV_COUNT && take) begin
            if (row_done) begin
                column <= 8'd0;
                if (row == row_end) begin
                    row  <= 11'd0;
                    band <= band + 4'd1;
                end else begin
                    row <= row + 11'd1;
                end
            end else begin
                column <= column + 8'd1;
            end
        end
    end

endmodule
