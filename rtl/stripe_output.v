// Result side of a stripe, from the lanes' head results to the pull of finished rows
module stripe_output (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         out_take,
    output reg          out_row_ready,
    output reg          out_valid,
    output reg          out_last,
    output reg  [127:0] out_data,

    input  wire [1:0]   result_valid,
    input  wire [127:0] result_data,
    input  wire [1:0]   done_valid,
    input  wire [3:0]   done_head,
    input  wire [15:0]  done_address,
    input  wire [1:0]   done_half,

    input  wire         step_load,
    input  wire [3:0]   value_busy,
    output wire [3:0]   result_write,
    output wire [31:0]  result_address,
    output wire [3:0]   result_lane,
    output wire [127:0] hold_data,

    output wire         read_want,
    output reg  [7:0]   read_address,
    input  wire         read_grant,
    input  wire [255:0] value_rdata,
    output reg  [1:0]   result_rows_freed
);

    // HEAD RESULTS
    // A lane's result takes the descriptor of its last value group, and waits in a holding register for a step
    // in which its value macro is idle.
    reg [1:0] pending_head   [0:1];
    reg [7:0] pending_address [0:1];
    reg       pending_half   [0:1];
    wire [1:0] hold_head    [0:1];
    wire [7:0] hold_address [0:1];
    wire       hold_half    [0:1];
    reg [1:0] hold_valid;
    wire [1:0] hold_write;

    genvar l;
    generate
        for (l = 0; l < 2; l = l + 1) begin : g_lane
            wire       hold_clk;
            reg [63:0] data;
            reg [1:0]  head;
            reg [7:0]  address;
            reg        half;

            assign hold_data[64*l +: 64] = data;
            assign hold_head[l]          = head;
            assign hold_address[l]       = address;
            assign hold_half[l]          = half;

            always @(posedge clk) begin
                if (done_valid[l]) begin
                    pending_head[l]    <= done_head[2*l +: 2];
                    pending_address[l] <= done_address[8*l +: 8];
                    pending_half[l]    <= done_half[l];
                end
            end

            nae_clock_gate u_hold_gate (
                .clk       (clk),
                .enable    (result_valid[l]),
                .reset     (rst),
                .scan_en   (scan_en),
                .gated_clk (hold_clk)
            );

            always @(posedge hold_clk) begin
                data    <= result_data[64*l +: 64];
                head    <= pending_head[l];
                address <= pending_address[l];
                half    <= pending_half[l];
            end

            always @(posedge clk) begin
                if (rst)
                    hold_valid[l] <= 1'b0;
                else if (result_valid[l])
                    hold_valid[l] <= 1'b1;
                else if (hold_write[l])
                    hold_valid[l] <= 1'b0;
            end
        end
    endgenerate

    // RESULT WRITES
    // Lane 0 goes first when both wait for the same macro.
    wire same_head = hold_head[0] == hold_head[1];

    assign hold_write[0] = hold_valid[0] && step_load && !value_busy[hold_head[0]];
    assign hold_write[1] = hold_valid[1] && step_load && !value_busy[hold_head[1]] && !(hold_write[0] && same_head);

    genvar h;
    generate
        for (h = 0; h < 4; h = h + 1) begin : g_write
            wire lane0 = hold_write[0] && hold_head[0] == h;
            wire lane1 = hold_write[1] && hold_head[1] == h;

            assign result_write[h]            = lane0 || lane1;
            assign result_address[8*h +: 8]   = lane0 ? hold_address[0] : hold_address[1];
            assign result_lane[h]             = !lane0;
        end
    endgenerate

    // FINISHED ROWS
    // A row is finished when all 80 words of its half are written. Rows finish in order. Writes are counted one
    // cycle late, which keeps the count off the path from the schedule's step decode.
    reg [6:0] written [0:1];
    reg [1:0] rows_done;
    reg [1:0] wrote;
    reg [1:0] wrote_half;

    always @(posedge clk) begin
        if (rst)
            wrote <= 2'b00;
        else
            wrote <= hold_write;
        wrote_half <= {hold_half[1], hold_half[0]};
    end

    wire [1:0] half0_add = {1'b0, wrote[0] && !wrote_half[0]} + {1'b0, wrote[1] && !wrote_half[1]};
    wire [1:0] half1_add = {1'b0, wrote[0] && wrote_half[0]} + {1'b0, wrote[1] && wrote_half[1]};
    wire [6:0] half0_next = written[0] + {5'd0, half0_add};
    wire [6:0] half1_next = written[1] + {5'd0, half1_add};
    wire       half0_done = half0_next == 7'd80;
    wire       half1_done = half1_next == 7'd80;
    wire [1:0] rows_done_next = rows_done + {1'b0, half0_done} + {1'b0, half1_done};

    always @(posedge clk) begin
        if (rst) begin
            written[0] <= 7'd0;
            written[1] <= 7'd0;
            rows_done  <= 2'd0;
        end else begin
            written[0] <= half0_done ? 7'd0 : half0_next;
            written[1] <= half1_done ? 7'd0 : half1_next;
            rows_done  <= rows_done_next;
        end
    end

    // PULL
    // Reads are at least two cycles apart, so that each pixel's two beats leave before the next pixel arrives.
    reg       take;
    reg [1:0] take_count;
    reg [4:0] read_pixel;
    reg       read_half;
    reg [2:0] read_pipe;
    reg [2:0] read_last_pipe;
    reg       second_beat;
    reg       second_last;

    wire [1:0] take_count_next = take_count + {1'b0, take} - {1'b0, read_grant};
    wire       pixel_end       = read_pixel == 5'd19;

    assign read_want = take_count_next != 2'd0 && !read_grant;

    always @(posedge clk) begin
        if (rst) begin
            take       <= 1'b0;
            take_count <= 2'd0;
            read_pixel <= 5'd0;
            read_half  <= 1'b0;
        end else begin
            take       <= out_take;
            take_count <= take_count_next;
            if (read_grant) begin
                read_pixel <= pixel_end ? 5'd0 : read_pixel + 5'd1;
                if (pixel_end)
                    read_half <= !read_half;
            end
        end
    end

    always @(posedge clk) begin
        read_address <= (read_half ? 8'd228 : 8'd208) + {3'd0, read_pixel};
    end

    always @(posedge clk) begin
        if (rst) begin
            read_pipe      <= 3'd0;
            read_last_pipe <= 3'd0;
        end else begin
            read_pipe      <= {read_pipe[1:0], read_grant};
            read_last_pipe <= {read_last_pipe[1:0], read_grant && pixel_end};
        end
    end

    // BEATS
    wire       data_clk;
    wire       upper_clk;
    wire       row_freed = second_beat && second_last;
    wire [1:0] rows_freed_next = result_rows_freed + {1'b0, row_freed};
    reg [127:0] upper_half;

    // The beat register clears in the cycle after each beat, so out_data is zero whenever
    // out_valid is low and the egress can merge the stripes' outputs without a select.
    nae_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (read_pipe[2] || second_beat || out_valid),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    nae_clock_gate u_upper_gate (
        .clk       (clk),
        .enable    (read_pipe[2]),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (upper_clk)
    );

    always @(posedge upper_clk) begin
        upper_half <= value_rdata[255:128];
    end

    always @(posedge data_clk) begin
        if (read_pipe[2])
            out_data <= value_rdata[127:0];
        else if (second_beat)
            out_data <= upper_half;
        else
            out_data <= 128'd0;
    end

    always @(posedge clk) begin
        if (rst) begin
            second_beat       <= 1'b0;
            second_last       <= 1'b0;
            out_valid         <= 1'b0;
            out_last          <= 1'b0;
            out_row_ready     <= 1'b0;
            result_rows_freed <= 2'd0;
        end else begin
            second_beat       <= read_pipe[2];
            second_last       <= read_last_pipe[2];
            out_valid         <= read_pipe[2] || second_beat;
            out_last          <= row_freed;
            out_row_ready     <= rows_done_next != rows_freed_next;
            result_rows_freed <= rows_freed_next;
        end
    end

endmodule
