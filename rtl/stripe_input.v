// Distribution-bus input of a stripe with its beat buffers, credits and pending configuration
module stripe_input (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [2:0]   stripe_id,
    input  wire         in_valid,
    input  wire [1:0]   in_kind,
    input  wire [127:0] in_data,
    output reg          in_query_credit,
    output reg          in_kv_credit,

    output reg  [15:0]  config_width,
    output reg  [15:0]  config_height,
    output reg  [7:0]   config_score_scale,
    output reg  [7:0]   config_out_scale,
    output reg          config_pending,
    input  wire         config_take,

    output wire         kv_want,
    output wire [7:0]   kv_address,
    output wire [511:0] kv_wdata,
    input  wire         kv_grant,
    input  wire [4:0]   kv_rows_freed,
    output reg  [4:0]   kv_rows_done,

    output wire         query_want,
    output wire [7:0]   query_address,
    output wire [255:0] query_wdata,
    input  wire         query_grant,
    input  wire [1:0]   query_rows_freed,
    output reg  [1:0]   query_rows_written,
    output reg  [4:0]   query_pixels_written
);

    localparam [1:0] KIND_QUERY  = 2'd0;
    localparam [1:0] KIND_KV     = 2'd1;
    localparam [1:0] KIND_CONFIG = 2'd2;

    // PIN REGISTERS
    reg         beat_valid;
    reg [1:0]   beat_kind;
    reg [127:0] beat_data;

    always @(posedge clk) begin
        if (rst)
            beat_valid <= 1'b0;
        else
            beat_valid <= in_valid;
    end

    always @(posedge clk) begin
        beat_kind <= in_kind;
        beat_data <= in_data;
    end

    wire query_beat  = beat_valid && beat_kind == KIND_QUERY;
    wire kv_beat     = beat_valid && beat_kind == KIND_KV;
    wire config_beat = beat_valid && beat_kind == KIND_CONFIG;

    // PENDING CONFIGURATION
    // The key-and-value input and the schedule each take the packet at their own frame boundary.
    reg kv_config_pending;
    wire kv_config_take;

    always @(posedge clk) begin
        if (config_beat) begin
            config_width       <= beat_data[15:0];
            config_height      <= beat_data[31:16];
            config_score_scale <= beat_data[39:32];
            config_out_scale   <= beat_data[47:40];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            config_pending    <= 1'b0;
            kv_config_pending <= 1'b0;
        end else if (config_beat) begin
            config_pending    <= 1'b1;
            kv_config_pending <= 1'b1;
        end else begin
            if (config_take)
                config_pending <= 1'b0;
            if (kv_config_take)
                kv_config_pending <= 1'b0;
        end
    end

    // KEY AND VALUE BUFFER
    // Two pixels of four beats each, in the order key low, key high, value low and value high.
    reg [1:0]   kv_beat_index;
    reg         kv_write_buffer;
    reg         kv_read_buffer;
    reg         kv_write_select;
    reg [1:0]   kv_full;
    wire [127:0] kv_word [0:7];
    reg [7:0]   kv_pixel_address [0:1];
    reg [4:0]   kv_pixel_row [0:1];
    reg [1:0]   kv_pixel_row_end;

    wire kv_pixel_done = kv_beat && kv_beat_index == 2'd3;

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_kv_word
            wire        word_clk;
            reg [127:0] word;

            assign kv_word[n] = word;

            nae_clock_gate u_gate (
                .clk       (clk),
                .enable    (kv_beat && {kv_write_buffer, kv_beat_index} == n),
                .reset     (rst),
                .scan_en   (scan_en),
                .gated_clk (word_clk)
            );

            always @(posedge word_clk) begin
                word <= beat_data;
            end
        end
    endgenerate

    // KEY AND VALUE POSITION
    // Local column 3 is output column 0. Rows follow a running count, and row slot is its low three bits.
    reg        kv_active;
    reg [11:0] kv_width;
    reg [10:0] kv_height_m1;
    reg [10:0] kv_row;
    reg [4:0]  kv_column;
    reg [11:0] kv_band_end;
    reg        kv_band_first;
    reg [4:0]  kv_row_count;

    wire       kv_left_edge  = stripe_id == 3'd0 && kv_band_first;
    wire       kv_right_edge = stripe_id == 3'd7 && kv_band_end == kv_width;
    wire [4:0] kv_last_column = kv_right_edge ? 5'd22 : 5'd25;
    wire       kv_row_end    = kv_column == kv_last_column;
    wire       kv_band_end_row = kv_row == kv_height_m1;
    wire [7:0] kv_slot_base;

    assign kv_config_take = !kv_active && kv_config_pending;

    stripe_row_base u_kv_row_base (
        .slot (kv_row_count[2:0]),
        .base (kv_slot_base)
    );

    always @(posedge clk) begin
        if (rst) begin
            kv_active <= 1'b0;
        end else if (kv_config_take) begin
            kv_active <= 1'b1;
        end else if (kv_pixel_done && kv_row_end && kv_band_end_row && kv_band_end == kv_width) begin
            kv_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            kv_row_count <= 5'd0;
        end else if (kv_pixel_done && kv_row_end) begin
            kv_row_count <= kv_row_count + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (kv_config_take) begin
            kv_width      <= config_width[11:0];
            kv_height_m1  <= config_height[10:0] - 11'd1;
            kv_row        <= 11'd0;
            kv_column     <= (stripe_id == 3'd0) ? 5'd3 : 5'd0;
            kv_band_end   <= 12'd160;
            kv_band_first <= 1'b1;
        end else if (kv_pixel_done) begin
            if (!kv_row_end) begin
                kv_column <= kv_column + 5'd1;
            end else if (!kv_band_end_row) begin
                kv_row    <= kv_row + 11'd1;
                kv_column <= kv_left_edge ? 5'd3 : 5'd0;
            end else begin
                kv_row        <= 11'd0;
                kv_column     <= 5'd0;
                kv_band_end   <= kv_band_end + 12'd160;
                kv_band_first <= 1'b0;
            end
        end
    end

    // KEY AND VALUE PIXELS
    always @(posedge clk) begin
        if (kv_pixel_done) begin
            kv_pixel_address[kv_write_buffer] <= kv_slot_base + {3'd0, kv_column};
            kv_pixel_row[kv_write_buffer]     <= kv_row_count;
            kv_pixel_row_end[kv_write_buffer] <= kv_row_end;
        end
    end

    wire       kv_next_buffer = kv_grant ? !kv_read_buffer : kv_read_buffer;
    wire [4:0] kv_rows_ahead  = kv_pixel_row[kv_next_buffer] - kv_rows_freed;
    wire       kv_slot_free   = kv_rows_ahead < 5'd8;

    always @(posedge clk) begin
        if (rst) begin
            kv_beat_index   <= 2'd0;
            kv_write_buffer <= 1'b0;
            kv_read_buffer  <= 1'b0;
            kv_full         <= 2'b00;
            kv_rows_done    <= 5'd0;
        end else begin
            if (kv_beat)
                kv_beat_index <= kv_beat_index + 2'd1;
            if (kv_pixel_done)
                kv_write_buffer <= !kv_write_buffer;
            if (kv_grant)
                kv_read_buffer <= !kv_read_buffer;
            if (kv_grant && kv_pixel_row_end[kv_read_buffer])
                kv_rows_done <= kv_rows_done + 5'd1;
            kv_full[0] <= (kv_full[0] && !(kv_grant && !kv_read_buffer)) || (kv_pixel_done && !kv_write_buffer);
            kv_full[1] <= (kv_full[1] && !(kv_grant && kv_read_buffer)) || (kv_pixel_done && kv_write_buffer);
        end
    end

    // Write selects have a reset, so that the macros' write data is known from power-up.
    always @(posedge clk) begin
        if (rst)
            kv_write_select <= 1'b0;
        else if (kv_grant)
            kv_write_select <= kv_read_buffer;
    end

    assign kv_want    = kv_full[kv_next_buffer] && kv_slot_free;
    assign kv_address = kv_pixel_address[kv_read_buffer];
    assign kv_wdata   = kv_write_select ? {kv_word[7], kv_word[6], kv_word[5], kv_word[4]}
                                        : {kv_word[3], kv_word[2], kv_word[1], kv_word[0]};

    // QUERY BUFFER
    // Two pixels of two beats. Query pixel i of a band row goes to word 208 + 20p + i of each key macro.
    reg         query_beat_index;
    reg         query_write_buffer;
    reg         query_read_buffer;
    reg         query_write_select;
    reg [1:0]   query_full;
    wire [127:0] query_word [0:3];
    reg [7:0]   query_pixel_address [0:1];
    reg [1:0]   query_pixel_row [0:1];
    reg [4:0]   query_in_pixel;
    reg [1:0]   query_in_row;

    wire query_pixel_done = query_beat && query_beat_index;

    generate
        for (n = 0; n < 4; n = n + 1) begin : g_query_word
            wire        word_clk;
            reg [127:0] word;

            assign query_word[n] = word;

            nae_clock_gate u_gate (
                .clk       (clk),
                .enable    (query_beat && {query_write_buffer, query_beat_index} == n),
                .reset     (rst),
                .scan_en   (scan_en),
                .gated_clk (word_clk)
            );

            always @(posedge word_clk) begin
                word <= beat_data;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (query_pixel_done) begin
            query_pixel_address[query_write_buffer] <= (query_in_row[0] ? 8'd228 : 8'd208) + {3'd0, query_in_pixel};
            query_pixel_row[query_write_buffer]     <= query_in_row;
        end
    end

    wire       query_next_buffer = query_grant ? !query_read_buffer : query_read_buffer;
    wire [1:0] query_rows_ahead  = query_pixel_row[query_next_buffer] - query_rows_freed;

    always @(posedge clk) begin
        if (rst) begin
            query_beat_index     <= 1'b0;
            query_write_buffer   <= 1'b0;
            query_read_buffer    <= 1'b0;
            query_full           <= 2'b00;
            query_in_pixel       <= 5'd0;
            query_in_row         <= 2'd0;
            query_pixels_written <= 5'd0;
            query_rows_written   <= 2'd0;
        end else begin
            if (query_beat)
                query_beat_index <= !query_beat_index;
            if (query_pixel_done) begin
                query_write_buffer <= !query_write_buffer;
                query_in_pixel     <= (query_in_pixel == 5'd19) ? 5'd0 : query_in_pixel + 5'd1;
                if (query_in_pixel == 5'd19)
                    query_in_row <= query_in_row + 2'd1;
            end
            if (query_grant) begin
                query_read_buffer    <= !query_read_buffer;
                query_pixels_written <= (query_pixels_written == 5'd19) ? 5'd0 : query_pixels_written + 5'd1;
                if (query_pixels_written == 5'd19)
                    query_rows_written <= query_rows_written + 2'd1;
            end
            query_full[0] <= (query_full[0] && !(query_grant && !query_read_buffer)) || (query_pixel_done && !query_write_buffer);
            query_full[1] <= (query_full[1] && !(query_grant && query_read_buffer)) || (query_pixel_done && query_write_buffer);
        end
    end

    always @(posedge clk) begin
        if (rst)
            query_write_select <= 1'b0;
        else if (query_grant)
            query_write_select <= query_read_buffer;
    end

    assign query_want    = query_full[query_next_buffer] && !query_rows_ahead[1];
    assign query_address = query_pixel_address[query_read_buffer];
    assign query_wdata   = query_write_select ? {query_word[3], query_word[2]} : {query_word[1], query_word[0]};

    // CREDITS
    // A beat's credit goes back when it leaves the buffer, one pulse per cycle.
    reg [2:0] query_credit_count;
    reg [3:0] kv_credit_count;

    wire [2:0] query_credit_add = (query_grant ? 3'd2 : 3'd0) + (config_beat ? 3'd1 : 3'd0);
    wire [3:0] kv_credit_add    = kv_grant ? 4'd4 : 4'd0;

    always @(posedge clk) begin
        if (rst) begin
            query_credit_count <= 3'd0;
            kv_credit_count    <= 4'd0;
            in_query_credit    <= 1'b0;
            in_kv_credit       <= 1'b0;
        end else begin
            query_credit_count <= query_credit_count + query_credit_add - {2'd0, query_credit_count != 3'd0};
            kv_credit_count    <= kv_credit_count + kv_credit_add - {3'd0, kv_credit_count != 4'd0};
            in_query_credit    <= query_credit_count != 3'd0;
            in_kv_credit       <= kv_credit_count != 4'd0;
        end
    end

endmodule
