// Read schedule of the line buffer and the steering of its data to the lanes
module stripe_schedule (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [2:0]   stripe_id,

    input  wire         config_pending,
    input  wire [15:0]  config_width,
    input  wire [15:0]  config_height,
    input  wire [7:0]   config_score_scale,
    input  wire [7:0]   config_out_scale,
    output reg          config_take,

    input  wire         read_want,
    input  wire [7:0]   read_address,
    input  wire         kv_want,
    input  wire [7:0]   kv_address,
    input  wire         query_want,
    input  wire [7:0]   query_address,
    output reg          read_grant,
    output reg          kv_grant,
    output reg          query_grant,
    output wire         step_load,

    input  wire [4:0]   kv_rows_done,
    input  wire [1:0]   query_rows_written,
    input  wire [4:0]   query_pixels_written,
    input  wire [1:0]   result_rows_freed,
    output reg  [4:0]   kv_rows_freed,
    output reg  [1:0]   query_rows_freed,

    output wire [3:0]   value_busy,
    input  wire [3:0]   result_write,
    input  wire [31:0]  result_address,
    input  wire [3:0]   result_lane,

    output reg  [3:0]   key_ce,
    output reg  [3:0]   key_we,
    output reg  [31:0]  key_addr,
    output reg  [3:0]   value_ce,
    output reg  [3:0]   value_we,
    output reg  [31:0]  value_addr,
    output reg          write_kv,
    output reg  [3:0]   write_lane,
    input  wire [255:0] key_rdata,
    input  wire [255:0] value_rdata,

    output reg  [1:0]   sp_valid,
    output wire [127:0] sp_key,
    output wire [127:0] sp_query,
    output wire [15:0]  sp_scale,
    output reg  [1:0]   sp_first,
    output reg  [1:0]   sp_last,
    output reg  [1:0]   vp_valid,
    output wire [127:0] vp_value,
    output wire [15:0]  vp_scale,
    output reg  [1:0]   vp_first,
    output reg  [1:0]   vp_last,

    output reg  [1:0]   done_valid,
    output reg  [3:0]   done_head,
    output reg  [15:0]  done_address,
    output reg  [1:0]   done_half
);

    // STEP POSITIONS
    // A position is {head, column, row} of a 196-step pair. Four counters run in lockstep: lane 0 keys (k), lane 1's
    // own key column 50 steps later (o), lane 0 values 60 steps later (v) and lane 1's own value column 110 steps
    // later (w). Each carries the parity of the pair it serves, which selects one of the two pair contexts.
    localparam [7:0] POSITION_LAST = {2'd3, 3'd6, 3'd6};

    function [7:0] advance;
        input [7:0] position;
        begin
            if (position[2:0] != 3'd6)
                advance = position + 8'd1;
            else if (position[5:3] != 3'd6)
                advance = {position[7:6], position[5:3] + 3'd1, 3'd0};
            else
                advance = {position[7:6] + 2'd1, 6'd0};
        end
    endfunction

    reg [7:0] k_position;
    reg [7:0] o_position;
    reg [7:0] v_position;
    reg [7:0] w_position;
    reg       k_parity;
    reg       o_parity;
    reg       v_parity;
    reg       w_parity;

    wire k_wrap = k_position == POSITION_LAST;

    // MOVES
    // A move has all macros it needs for one cycle while the steps stand still. Reads already issued go on.
    // Grants are registered, one-hot by priority, and the move's own register goes to the step enables alone,
    // since those reach some two hundred registers.
    reg move;

    always @(posedge clk) begin
        if (rst) begin
            read_grant  <= 1'b0;
            kv_grant    <= 1'b0;
            query_grant <= 1'b0;
            move        <= 1'b0;
        end else begin
            read_grant  <= read_want;
            kv_grant    <= !read_want && kv_want;
            query_grant <= !read_want && !kv_want && query_want;
            move        <= read_want || kv_want || query_want;
        end
    end

    assign step_load = !move;

    // NEXT PAIR
    reg        frame_active;
    reg [11:0] width;
    reg [10:0] height_m1;
    reg [10:0] height_m7;
    reg [4:0]  height_low;
    reg [7:0]  score_scale;
    reg [7:0]  out_scale;
    reg [10:0] row;
    reg [3:0]  pair;
    reg [11:0] band_end;
    reg        band_first;
    reg [4:0]  band_base;
    reg [1:0]  row_count;

    reg        query_loaded;
    reg        kv_ready;
    reg        result_free;
    reg        query_present;

    wire start      = query_loaded && kv_ready && result_free;
    wire query_go   = frame_active && query_present;
    wire pair_end   = pair == 4'd9;
    wire row_end    = row == height_m1;
    wire band_last  = band_end == width;

    always @(posedge clk) begin
        if (rst) begin
            frame_active <= 1'b0;
            config_take  <= 1'b0;
            band_base    <= 5'd0;
            row_count    <= 2'd0;
        end else begin
            config_take <= 1'b0;
            if (step_load && k_wrap && start) begin
                if (pair_end) begin
                    row_count <= row_count + 2'd1;
                    if (row_end) begin
                        band_base <= band_base + height_low;
                        if (band_last)
                            frame_active <= 1'b0;
                    end
                end
            end else if (step_load && k_wrap && !frame_active && config_pending && !config_take) begin
                frame_active <= 1'b1;
                config_take  <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (step_load && k_wrap && start) begin
            pair <= pair_end ? 4'd0 : pair + 4'd1;
            if (pair_end) begin
                row <= row_end ? 11'd0 : row + 11'd1;
                if (row_end) begin
                    band_end   <= band_end + 12'd160;
                    band_first <= 1'b0;
                end
            end
        end else if (step_load && k_wrap && !frame_active && config_pending && !config_take) begin
            width       <= config_width[11:0];
            height_m1   <= config_height[10:0] - 11'd1;
            height_m7   <= config_height[10:0] - 11'd7;
            height_low  <= config_height[4:0];
            score_scale <= config_score_scale;
            out_scale   <= config_out_scale;
            row         <= 11'd0;
            pair        <= 4'd0;
            band_end    <= 12'd160;
            band_first  <= 1'b1;
        end
    end

    // NEXT PAIR WINDOW
    // Columns are local (output column i at 3 + i). At a frame edge both lanes share one clamped window.
    reg        left_edge;
    reg        right_edge;
    reg [4:0]  window_top;
    reg [4:0]  window_top_next;
    reg        band_row_last;
    reg [4:0]  next_c0;
    reg [4:0]  next_l1m1;
    reg [4:0]  next_own;
    reg [2:0]  next_top;
    reg [4:0]  next_need;
    reg [4:0]  next_free_to;
    reg [7:0]  next_qaddr;

    reg  [10:0] row_m3;
    reg  [10:0] row_m2;
    reg         row_low3;
    reg         row_low2;
    wire        pair_low  = pair <= 4'd1;
    wire        pair_high = pair >= 4'd8;
    wire        shared    = (left_edge && pair_low) || (right_edge && pair_high);
    wire [4:0]  lane0_start = (left_edge && pair_low) ? 5'd3 : (right_edge && pair_end) ? 5'd16 : {pair, 1'b0};
    wire [4:0]  lane1_start = (left_edge && pair_low) ? 5'd3 : (right_edge && pair_high) ? 5'd16 : {pair, 1'b1};

    // The window follows the pair position over three register stages. The position changes only at the end of a
    // pair, and the window is first used at step 57.
    always @(posedge clk) begin
        row_m3          <= row - 11'd3;
        row_m2          <= row - 11'd2;
        row_low3        <= row < 11'd3;
        row_low2        <= row < 11'd2;
        left_edge       <= stripe_id == 3'd0 && band_first;
        right_edge      <= stripe_id == 3'd7 && band_last;
        band_row_last   <= row_end;
        window_top      <= row_low3 ? 5'd0 : (row_m3 > height_m7) ? height_m7[4:0] : row_m3[4:0];
        window_top_next <= row_low2 ? 5'd0 : (row_m2 > height_m7) ? height_m7[4:0] : row_m2[4:0];
    end

    always @(posedge clk) begin
        next_c0      <= shared ? lane0_start + 5'd6 : lane0_start;
        next_l1m1    <= lane1_start - 5'd1;
        next_own     <= lane1_start + 5'd6;
        next_top     <= band_base[2:0] + window_top[2:0];
        next_need    <= band_base + window_top + 5'd7;
        next_free_to <= band_base + (band_row_last ? height_low : window_top_next);
        next_qaddr   <= (row_count[0] ? 8'd228 : 8'd208) + {3'd0, pair, 1'b0};
    end

    // READINESS
    // Row counts are running counts, compared as signed five-bit differences.
    wire [4:0] kv_margin   = kv_rows_done - next_need;
    wire [1:0] result_rows = row_count - result_rows_freed;

    always @(posedge clk) begin
        kv_ready      <= !kv_margin[4];
        result_free   <= !result_rows[1];
        query_present <= query_rows_written != row_count || query_pixels_written > {pair, 1'b1};
    end

    // PAIR CONTEXTS
    reg       context_valid    [0:1];
    reg [4:0] context_c0       [0:1];
    reg [4:0] context_l1m1     [0:1];
    reg [4:0] context_own      [0:1];
    reg [2:0] context_top      [0:1];
    reg [7:0] context_qaddr    [0:1];
    reg       context_half     [0:1];
    reg [7:0] context_score    [0:1];
    reg [7:0] context_out      [0:1];
    reg       context_row_last [0:1];
    reg [4:0] context_free_to  [0:1];

    always @(posedge clk) begin
        if (rst) begin
            context_valid[0] <= 1'b0;
            context_valid[1] <= 1'b0;
        end else if (step_load && k_wrap) begin
            context_valid[!k_parity] <= start;
        end
    end

    always @(posedge clk) begin
        if (step_load && k_wrap) begin
            context_c0[!k_parity]       <= next_c0;
            context_l1m1[!k_parity]     <= next_l1m1;
            context_own[!k_parity]      <= next_own;
            context_top[!k_parity]      <= next_top;
            context_qaddr[!k_parity]    <= next_qaddr;
            context_half[!k_parity]     <= row_count[0];
            context_score[!k_parity]    <= score_scale;
            context_out[!k_parity]      <= out_scale;
            context_row_last[!k_parity] <= pair_end;
            context_free_to[!k_parity]  <= next_free_to;
        end
    end

    // STEP COUNTERS
    always @(posedge clk) begin
        if (rst) begin
            k_position   <= {2'd0, 3'd0, 3'd0};
            o_position   <= {2'd2, 3'd6, 3'd6};
            v_position   <= {2'd2, 3'd5, 3'd3};
            w_position   <= {2'd1, 3'd5, 3'd2};
            k_parity     <= 1'b0;
            o_parity     <= 1'b1;
            v_parity     <= 1'b1;
            w_parity     <= 1'b1;
            query_loaded <= 1'b0;
        end else if (step_load) begin
            k_position <= advance(k_position);
            o_position <= advance(o_position);
            v_position <= advance(v_position);
            w_position <= advance(w_position);
            if (k_wrap)
                k_parity <= !k_parity;
            if (o_position == POSITION_LAST)
                o_parity <= !o_parity;
            if (v_position == POSITION_LAST)
                v_parity <= !v_parity;
            if (w_position == POSITION_LAST)
                w_parity <= !w_parity;
            if (k_wrap)
                query_loaded <= 1'b0;
            else if (k_position == {2'd1, 3'd1, 3'd1})
                query_loaded <= query_go;
        end
    end

    // STEP DECODE
    // Lane 0 reads its first column, then the six columns it shares with lane 1. Lane 1 reads only its last column.
    wire [2:0] k_column = k_position[5:3];
    wire [2:0] v_column = v_position[5:3];

    wire [2:0] k_slot = context_top[k_parity] + k_position[2:0];
    wire [2:0] o_slot = context_top[o_parity] + o_position[2:0];
    wire [2:0] v_slot = context_top[v_parity] + v_position[2:0];
    wire [2:0] w_slot = context_top[w_parity] + w_position[2:0];
    wire [7:0] k_base;
    wire [7:0] o_base;
    wire [7:0] v_base;
    wire [7:0] w_base;

    stripe_row_base u_k_base (.slot (k_slot), .base (k_base));
    stripe_row_base u_o_base (.slot (o_slot), .base (o_base));
    stripe_row_base u_v_base (.slot (v_slot), .base (v_base));
    stripe_row_base u_w_base (.slot (w_slot), .base (w_base));

    wire [4:0] k_col = (k_column == 3'd0) ? context_c0[k_parity] : context_l1m1[k_parity] + {2'd0, k_column};
    wire [4:0] v_col = (v_column == 3'd0) ? context_c0[v_parity] : context_l1m1[v_parity] + {2'd0, v_column};

    // Query words of the next pair are read into idle key macros at steps 49h + 57 and 58 of heads 0 to 2, and the
    // head 3 word at steps 8 and 9 of the pair itself, after lane 1 has finished with the previous pair's.
    wire       q_step    = k_column == 3'd1 && (k_position[2:0] == 3'd1 || k_position[2:0] == 3'd2);
    wire       q_lane    = k_position[1];
    wire       q_current = k_position[7:6] == 2'd0;
    wire       q_first   = k_position[7:6] == 2'd1 && !q_lane;
    wire       q_ok      = q_current ? context_valid[k_parity] : q_first ? query_go : query_loaded;
    wire [7:0] q_base    = q_current ? context_qaddr[k_parity] : next_qaddr;

    reg       s1_k_valid;
    reg [7:0] s1_k_base;
    reg [4:0] s1_k_col;
    reg [1:0] s1_k_head;
    reg       s1_k_first;
    reg       s1_k_last;
    reg       s1_k_share;
    reg       s1_k_share_first;
    reg       s1_k_parity;
    reg       s1_o_valid;
    reg [7:0] s1_o_base;
    reg [4:0] s1_o_col;
    reg [1:0] s1_o_head;
    reg       s1_o_last;
    reg       s1_o_parity;
    reg       s1_v_valid;
    reg [7:0] s1_v_base;
    reg [4:0] s1_v_col;
    reg [1:0] s1_v_head;
    reg       s1_v_first;
    reg       s1_v_last;
    reg       s1_v_share;
    reg       s1_v_share_first;
    reg       s1_v_parity;
    reg       s1_w_valid;
    reg [7:0] s1_w_base;
    reg [4:0] s1_w_col;
    reg [1:0] s1_w_head;
    reg       s1_w_last;
    reg       s1_w_parity;
    reg       s1_w_free;
    reg [4:0] s1_w_free_to;
    reg       s1_q_valid;
    reg [1:0] s1_q_head;
    reg       s1_q_lane;
    reg [7:0] s1_q_address;
    reg       s1_q_free;

    always @(posedge clk) begin
        if (rst) begin
            s1_k_valid <= 1'b0;
            s1_o_valid <= 1'b0;
            s1_v_valid <= 1'b0;
            s1_w_valid <= 1'b0;
            s1_w_free  <= 1'b0;
            s1_q_valid <= 1'b0;
            s1_q_free  <= 1'b0;
        end else if (step_load) begin
            s1_k_valid <= context_valid[k_parity];
            s1_o_valid <= context_valid[o_parity] && o_position[5:3] == 3'd0;
            s1_v_valid <= context_valid[v_parity];
            s1_w_valid <= context_valid[w_parity] && w_position[5:3] == 3'd0;
            s1_w_free  <= context_valid[w_parity] && context_row_last[w_parity] && w_position == {2'd3, 3'd0, 3'd6};
            s1_q_valid <= q_step && q_ok;
            s1_q_free  <= q_step && q_current && q_lane && context_valid[k_parity] && context_row_last[k_parity];
        end
    end

    always @(posedge clk) begin
        if (step_load) begin
            s1_k_base        <= k_base;
            s1_k_col         <= k_col;
            s1_k_head        <= k_position[7:6];
            s1_k_first       <= k_position[5:0] == 6'd0;
            s1_k_last        <= k_position[5:0] == {3'd6, 3'd6};
            s1_k_share       <= k_column != 3'd0;
            s1_k_share_first <= k_position[5:0] == {3'd1, 3'd0};
            s1_k_parity      <= k_parity;
            s1_o_base        <= o_base;
            s1_o_col         <= context_own[o_parity];
            s1_o_head        <= o_position[7:6];
            s1_o_last        <= o_position[2:0] == 3'd6;
            s1_o_parity      <= o_parity;
            s1_v_base        <= v_base;
            s1_v_col         <= v_col;
            s1_v_head        <= v_position[7:6];
            s1_v_first       <= v_position[5:0] == 6'd0;
            s1_v_last        <= v_position[5:0] == {3'd6, 3'd6};
            s1_v_share       <= v_column != 3'd0;
            s1_v_share_first <= v_position[5:0] == {3'd1, 3'd0};
            s1_v_parity      <= v_parity;
            s1_w_base        <= w_base;
            s1_w_col         <= context_own[w_parity];
            s1_w_head        <= w_position[7:6];
            s1_w_last        <= w_position[2:0] == 3'd6;
            s1_w_parity      <= w_parity;
            s1_w_free_to     <= context_free_to[w_parity];
            s1_q_head        <= q_current ? 2'd3 : k_position[7:6] - 2'd1;
            s1_q_lane        <= q_lane;
            s1_q_address     <= {q_base[7:1], q_lane};
        end
    end

    // RELEASE
    // A row slot is freed when the last value read of the last output row that needs it goes to the macro, and a
    // query row when its last word is read. Moves that use the space come one cycle later at the earliest.
    always @(posedge clk) begin
        if (rst) begin
            kv_rows_freed    <= 5'd0;
            query_rows_freed <= 2'd0;
        end else if (step_load) begin
            if (s1_w_free)
                kv_rows_freed <= s1_w_free_to;
            if (s1_q_free)
                query_rows_freed <= query_rows_freed + 2'd1;
        end
    end

    // MACRO PORTS
    wire [7:0] k_address = s1_k_base + {3'd0, s1_k_col};
    wire [7:0] o_address = s1_o_base + {3'd0, s1_o_col};
    wire [7:0] v_address = s1_v_base + {3'd0, s1_v_col};
    wire [7:0] w_address = s1_w_base + {3'd0, s1_w_col};

    genvar h;
    generate
        for (h = 0; h < 4; h = h + 1) begin : g_macro
            wire k_read = s1_k_valid && s1_k_head == h;
            wire o_read = s1_o_valid && s1_o_head == h;
            wire q_read = s1_q_valid && s1_q_head == h;
            wire v_read = s1_v_valid && s1_v_head == h;
            wire w_read = s1_w_valid && s1_w_head == h;

            assign value_busy[h] = v_read || w_read;

            always @(posedge clk) begin
                if (rst) begin
                    key_ce[h]   <= 1'b0;
                    key_we[h]   <= 1'b0;
                    value_ce[h] <= 1'b0;
                    value_we[h] <= 1'b0;
                end else if (read_grant) begin
                    key_ce[h]   <= 1'b0;
                    key_we[h]   <= 1'b0;
                    value_ce[h] <= 1'b1;
                    value_we[h] <= 1'b0;
                end else if (kv_grant) begin
                    key_ce[h]   <= 1'b1;
                    key_we[h]   <= 1'b1;
                    value_ce[h] <= 1'b1;
                    value_we[h] <= 1'b1;
                end else if (query_grant) begin
                    key_ce[h]   <= 1'b1;
                    key_we[h]   <= 1'b1;
                    value_ce[h] <= 1'b0;
                    value_we[h] <= 1'b0;
                end else begin
                    key_ce[h]   <= k_read || o_read || q_read;
                    key_we[h]   <= 1'b0;
                    value_ce[h] <= v_read || w_read || result_write[h];
                    value_we[h] <= !(v_read || w_read) && result_write[h];
                end
            end

            always @(posedge clk) begin
                if (read_grant) begin
                    value_addr[8*h +: 8] <= read_address;
                end else if (kv_grant) begin
                    key_addr[8*h +: 8]   <= kv_address;
                    value_addr[8*h +: 8] <= kv_address;
                end else if (query_grant) begin
                    key_addr[8*h +: 8]   <= query_address;
                end else begin
                    key_addr[8*h +: 8]   <= k_read ? k_address : o_read ? o_address : s1_q_address;
                    value_addr[8*h +: 8] <= v_read ? v_address : w_read ? w_address : result_address[8*h +: 8];
                    write_lane[h]        <= result_lane[h];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            write_kv <= 1'b0;
        else
            write_kv <= kv_grant;
    end

    // READ TAGS
    // Tags travel with each read: on the macro pins, at the macro output, and at the read register.
    reg [2:0] k_valid_pipe;
    reg [2:0] o_valid_pipe;
    reg [2:0] v_valid_pipe;
    reg [2:0] w_valid_pipe;
    reg [2:0] q_valid_pipe;
    reg [6:0] k_tag_pipe [0:2];   // head, first, last, share, share first, parity
    reg [6:0] v_tag_pipe [0:2];
    reg [3:0] o_tag_pipe [0:2];   // head, last, parity
    reg [3:0] w_tag_pipe [0:2];
    reg [2:0] q_tag_pipe [0:2];   // head, lane

    always @(posedge clk) begin
        if (rst) begin
            k_valid_pipe <= 3'd0;
            o_valid_pipe <= 3'd0;
            v_valid_pipe <= 3'd0;
            w_valid_pipe <= 3'd0;
            q_valid_pipe <= 3'd0;
        end else begin
            k_valid_pipe <= {k_valid_pipe[1:0], step_load && s1_k_valid};
            o_valid_pipe <= {o_valid_pipe[1:0], step_load && s1_o_valid};
            v_valid_pipe <= {v_valid_pipe[1:0], step_load && s1_v_valid};
            w_valid_pipe <= {w_valid_pipe[1:0], step_load && s1_w_valid};
            q_valid_pipe <= {q_valid_pipe[1:0], step_load && s1_q_valid};
        end
    end

    always @(posedge clk) begin
        k_tag_pipe[0] <= {s1_k_head, s1_k_first, s1_k_last, s1_k_share, s1_k_share_first, s1_k_parity};
        v_tag_pipe[0] <= {s1_v_head, s1_v_first, s1_v_last, s1_v_share, s1_v_share_first, s1_v_parity};
        o_tag_pipe[0] <= {s1_o_head, s1_o_last, s1_o_parity};
        w_tag_pipe[0] <= {s1_w_head, s1_w_last, s1_w_parity};
        q_tag_pipe[0] <= {s1_q_head, s1_q_lane};
        k_tag_pipe[1] <= k_tag_pipe[0];
        v_tag_pipe[1] <= v_tag_pipe[0];
        o_tag_pipe[1] <= o_tag_pipe[0];
        w_tag_pipe[1] <= w_tag_pipe[0];
        q_tag_pipe[1] <= q_tag_pipe[0];
        k_tag_pipe[2] <= k_tag_pipe[1];
        v_tag_pipe[2] <= v_tag_pipe[1];
        o_tag_pipe[2] <= o_tag_pipe[1];
        w_tag_pipe[2] <= w_tag_pipe[1];
        q_tag_pipe[2] <= q_tag_pipe[1];
    end

    wire       k_valid       = k_valid_pipe[2];
    wire [1:0] k_head        = k_tag_pipe[2][6:5];
    wire       k_first       = k_tag_pipe[2][4];
    wire       k_last        = k_tag_pipe[2][3];
    wire       k_share       = k_tag_pipe[2][2];
    wire       k_share_first = k_tag_pipe[2][1];
    wire       k_pair        = k_tag_pipe[2][0];
    wire       v_valid       = v_valid_pipe[2];
    wire [1:0] v_head        = v_tag_pipe[2][6:5];
    wire       v_first       = v_tag_pipe[2][4];
    wire       v_last        = v_tag_pipe[2][3];
    wire       v_share       = v_tag_pipe[2][2];
    wire       v_share_first = v_tag_pipe[2][1];
    wire       v_pair        = v_tag_pipe[2][0];
    wire       o_valid       = o_valid_pipe[2];
    wire [1:0] o_head        = o_tag_pipe[2][3:2];
    wire       o_last        = o_tag_pipe[2][1];
    wire       o_pair        = o_tag_pipe[2][0];
    wire       w_valid       = w_valid_pipe[2];
    wire [1:0] w_head        = w_tag_pipe[2][3:2];
    wire       w_last        = w_tag_pipe[2][1];
    wire       w_pair        = w_tag_pipe[2][0];
    wire       q_valid       = q_valid_pipe[2];
    wire [1:0] q_head        = q_tag_pipe[2][2:1];
    wire       q_for_lane1   = q_tag_pipe[2][0];

    // QUERY REGISTERS
    // One word per lane and head. A word is replaced only after the lane's last item of that head has taken it.
    wire [63:0] query_word [0:7];   // lane * 4 + head

    generate
        for (h = 0; h < 8; h = h + 1) begin : g_query
            wire       word_clk;
            reg [63:0] word;

            assign query_word[h] = word;

            nae_clock_gate u_gate (
                .clk       (clk),
                .enable    (q_valid && {q_for_lane1, q_head} == h),
                .reset     (rst),
                .scan_en   (scan_en),
                .gated_clk (word_clk)
            );

            always @(posedge word_clk) begin
                word <= key_rdata[64*(h%4) +: 64];
            end
        end
    endgenerate

    // LANE 0 ITEMS
    reg [63:0] lane0_key;
    reg [63:0] lane0_query;
    reg [7:0]  lane0_score_scale;
    reg [63:0] lane0_value;
    reg [7:0]  lane0_out_scale;
    reg [63:0] lane1_key;
    reg [63:0] lane1_query;
    reg [7:0]  lane1_score_scale;
    reg [63:0] lane1_value;
    reg [7:0]  lane1_out_scale;

    assign sp_key   = {lane1_key, lane0_key};
    assign sp_query = {lane1_query, lane0_query};
    assign sp_scale = {lane1_score_scale, lane0_score_scale};
    assign vp_value = {lane1_value, lane0_value};
    assign vp_scale = {lane1_out_scale, lane0_out_scale};

    reg       lane0_share;
    reg       lane0_share_first;
    reg [1:0] lane0_head;
    reg       lane0_value_share;
    reg       lane0_value_share_first;

    always @(posedge clk) begin
        if (rst) begin
            sp_valid[0]       <= 1'b0;
            vp_valid[0]       <= 1'b0;
            lane0_share       <= 1'b0;
            lane0_value_share <= 1'b0;
        end else begin
            sp_valid[0]       <= k_valid;
            vp_valid[0]       <= v_valid;
            lane0_share       <= k_valid && k_share;
            lane0_value_share <= v_valid && v_share;
        end
    end

    // Item data registers load only with an item, so that the lanes never take the unread macro output.
    wire lane0_score_clk;
    wire lane0_value_clk;
    wire lane1_score_clk;
    wire lane1_value_clk;

    nae_clock_gate u_lane0_score_gate (
        .clk       (clk),
        .enable    (k_valid),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (lane0_score_clk)
    );

    nae_clock_gate u_lane0_value_gate (
        .clk       (clk),
        .enable    (v_valid),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (lane0_value_clk)
    );

    nae_clock_gate u_lane1_score_gate (
        .clk       (clk),
        .enable    (o_valid || lane0_share),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (lane1_score_clk)
    );

    nae_clock_gate u_lane1_value_gate (
        .clk       (clk),
        .enable    (w_valid || lane0_value_share),
        .reset     (rst),
        .scan_en   (scan_en),
        .gated_clk (lane1_value_clk)
    );

    always @(posedge clk) begin
        sp_first[0]             <= k_first;
        sp_last[0]              <= k_last;
        lane0_share_first       <= k_share_first;
        lane0_head              <= k_head;
        vp_first[0]             <= v_first;
        vp_last[0]              <= v_last;
        lane0_value_share_first <= v_share_first;
    end

    always @(posedge lane0_score_clk) begin
        lane0_key         <= key_rdata[64*k_head +: 64];
        lane0_query       <= query_word[{1'b0, k_head}];
        lane0_score_scale <= context_score[k_pair];
    end

    always @(posedge lane0_value_clk) begin
        lane0_value     <= value_rdata[64*v_head +: 64];
        lane0_out_scale <= context_out[v_pair];
    end

    // LANE 1 ITEMS
    // Shared items come from lane 0's input register one cycle later. An own-column read never meets one.
    always @(posedge clk) begin
        if (rst) begin
            sp_valid[1] <= 1'b0;
            vp_valid[1] <= 1'b0;
        end else begin
            sp_valid[1] <= o_valid || lane0_share;
            vp_valid[1] <= w_valid || lane0_value_share;
        end
    end

    always @(posedge clk) begin
        sp_first[1] <= !o_valid && lane0_share_first;
        sp_last[1]  <= o_valid && o_last;
        vp_first[1] <= !w_valid && lane0_value_share_first;
        vp_last[1]  <= w_valid && w_last;
    end

    always @(posedge lane1_score_clk) begin
        if (o_valid) begin
            lane1_key         <= key_rdata[64*o_head +: 64];
            lane1_query       <= query_word[{1'b1, o_head}];
            lane1_score_scale <= context_score[o_pair];
        end else begin
            lane1_key         <= lane0_key;
            lane1_query       <= query_word[{1'b1, lane0_head}];
            lane1_score_scale <= lane0_score_scale;
        end
    end

    always @(posedge lane1_value_clk) begin
        if (w_valid) begin
            lane1_value     <= value_rdata[64*w_head +: 64];
            lane1_out_scale <= context_out[w_pair];
        end else begin
            lane1_value     <= lane0_value;
            lane1_out_scale <= lane0_out_scale;
        end
    end

    // RESULT DESCRIPTORS
    // Given with each lane's last value item. The lane's result follows within 40 cycles, before its next one.
    always @(posedge clk) begin
        if (rst)
            done_valid <= 2'b00;
        else
            done_valid <= {w_valid && w_last, v_valid && v_last};
    end

    always @(posedge clk) begin
        done_head[1:0]     <= v_head;
        done_address[7:0]  <= context_qaddr[v_pair];
        done_half[0]       <= context_half[v_pair];
        done_head[3:2]     <= w_head;
        done_address[15:8] <= {context_qaddr[w_pair][7:1], 1'b1};
        done_half[1]       <= context_half[w_pair];
    end

endmodule
