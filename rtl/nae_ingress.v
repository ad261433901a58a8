// Input streams, frame counting and beat distribution with per-stripe credits
module nae_ingress (
    input  wire         clk,
    input  wire         rst,
    input  wire         clear,             // abort clear of counters, credits and bus
    input  wire         open,              // reset tail over and no memory test

    input  wire [255:0] query_tdata,
    input  wire         query_tvalid,
    output wire         query_tready,
    input  wire         query_tlast,
    input  wire         query_tuser,
    input  wire [255:0] key_tdata,
    input  wire         key_tvalid,
    output wire         key_tready,
    input  wire         key_tlast,
    input  wire         key_tuser,
    input  wire [255:0] value_tdata,
    input  wire         value_tvalid,
    output wire         value_tready,
    input  wire         value_tlast,
    input  wire         value_tuser,

    output wire         bus_valid,
    output wire [1:0]   bus_kind,
    output wire [7:0]   bus_mask,
    output wire [127:0] bus_data,
    input  wire [7:0]   query_credit,      // one pulse per freed beat, stripe s at bit s
    input  wire [7:0]   kv_credit,

    output wire         config_valid,      // to the egress
    output wire [3:0]   config_last_band,  // bands - 1
    output wire [10:0]  config_last_row,   // height - 1

    output wire         abort_request,
    output wire         status_error
);

    // BEAT KINDS
    localparam [1:0] KIND_QUERY  = 2'd0;
    localparam [1:0] KIND_KV     = 2'd1;
    localparam [1:0] KIND_CONFIG = 2'd2;

    // STATES
    localparam [1:0] Q_IDLE   = 2'd0;      // waiting for a packet, other queries dropped
    localparam [1:0] Q_ACTIVE = 2'd1;
    localparam [1:0] Q_ABORT  = 2'd2;      // packet held until the clear is over

    localparam KV_IDLE   = 1'b0;           // frame opener held until its packet
    localparam KV_ACTIVE = 1'b1;

    reg  [1:0] query_state;
    reg        kv_state;
    wire       frame_clear = rst || clear;

    // INPUT SKID BUFFERS
    // The query input holds tready low and looks at each offered beat before it takes
    // it, which AXI4-Stream keeps in place until then, so a packet is never taken by
    // surprise. A legal packet, also one that aborts a frame, waits at the port and is
    // taken on one edge with its frame's first key and value beats, so a reset loses
    // all three or none of them.
    wire         query_head_valid;
    wire [257:0] query_head;
    wire         key_head_valid;
    wire [257:0] key_head;
    wire         value_head_valid;
    wire [257:0] value_head;
    wire         query_pop;
    wire         kv_pop;
    wire         query_open;
    wire         key_open;
    wire         value_open;
    wire         query_store;
    wire         key_store;
    wire         value_store;
    wire         query_room;
    wire         key_room;
    wire         value_room;
    wire         kv_flush = rst || clear;

    nae_skid_buffer #(.WIDTH(258)) u_query_skid (
        .clk       (clk),
        .rst       (rst),
        .open      (query_open),
        .in_valid  (query_store),
        .in_ready  (query_tready),
        .room      (query_room),
        .in_data   ({query_tuser, query_tlast, query_tdata}),
        .out_valid (query_head_valid),
        .out_pop   (query_pop),
        .out_data  (query_head)
    );

    nae_skid_buffer #(.WIDTH(258)) u_key_skid (
        .clk       (clk),
        .rst       (kv_flush),
        .open      (key_open),
        .in_valid  (key_store),
        .in_ready  (key_tready),
        .room      (key_room),
        .in_data   ({key_tuser, key_tlast, key_tdata}),
        .out_valid (key_head_valid),
        .out_pop   (kv_pop),
        .out_data  (key_head)
    );

    nae_skid_buffer #(.WIDTH(258)) u_value_skid (
        .clk       (clk),
        .rst       (kv_flush),
        .open      (value_open),
        .in_valid  (value_store),
        .in_ready  (value_tready),
        .room      (value_room),
        .in_data   ({value_tuser, value_tlast, value_tdata}),
        .out_valid (value_head_valid),
        .out_pop   (kv_pop),
        .out_data  (value_head)
    );

    // INPUT GATES
    localparam [1:0] GATE_WATCH = 2'd0;    // no frame open, stray queries dropped
    localparam [1:0] GATE_COUNT = 2'd1;    // frame open, queries counted
    localparam [1:0] GATE_ABORT = 2'd2;    // aborting packet held at the port

    localparam [1:0] KV_DROP  = 2'd0;      // unmarked beats dropped, a marked one waits
    localparam [1:0] KV_WAIT  = 2'd1;      // frame done, the next beat waits
    localparam [1:0] KV_COUNT = 2'd2;      // frame open, beats counted

    reg  [1:0]  query_gate;
    reg  [1:0]  key_gate;
    reg  [1:0]  value_gate;
    reg         taking_frame;
    reg         taking_packet;
    reg         abort_cleared;

    wire query_transfer   = query_tvalid && query_tready;
    wire key_transfer     = key_tvalid && key_tready;
    wire value_transfer   = value_tvalid && value_tready;
    wire query_offer  = query_tvalid && !query_tready;
    wire key_offer    = key_tvalid && !key_tready;
    wire value_offer  = value_tvalid && !value_tready;
    wire inputs_ready = open && !clear;

    // Packet seen at the port, decoded one cycle later
    reg        seen_packet;
    reg        decoded_packet;
    reg [15:0] seen_width;
    reg [15:0] seen_height;
    reg        seen_legal;
    reg [3:0]  seen_last_band;
    reg [10:0] seen_last_row;

    wire seen_capture = query_offer && query_tuser;

    wire [6:0]  seen_units   = seen_width[11:5];
    wire [14:0] seen_product = seen_units * 8'd205;
    wire [4:0]  seen_bands   = seen_product[14:10];

    always @(posedge clk) begin
        if (rst) begin
            seen_packet    <= 1'b0;
            decoded_packet <= 1'b0;
        end else begin
            seen_packet    <= query_offer && query_tuser;
            decoded_packet <= seen_packet && query_offer;
        end
        if (seen_capture) begin
            seen_width  <= query_tdata[15:0];
            seen_height <= query_tdata[31:16];
        end
        seen_legal     <= seen_width[4:0] == 5'd0 && seen_width[15:12] == 4'd0
                          && seen_units != 7'd0 && seen_units <= 7'd80
                          && seen_bands * 3'd5 == seen_units
                          && seen_height[15:11] == 5'd0 && seen_height[10:0] >= 11'd7;
        seen_last_band <= seen_bands[3:0] - 4'd1;
        seen_last_row  <= seen_height[10:0] - 11'd1;
    end

    // Input counts
    reg  [7:0]  query_count_column;
    reg  [10:0] query_count_row;
    reg  [3:0]  query_count_band;
    reg  [10:0] query_count_last_row;
    reg  [3:0]  query_count_last_band;
    wire        query_count_end = query_count_column == 8'd159 && query_count_row == query_count_last_row
                                  && query_count_band == query_count_last_band;

    wire key_ends;
    wire value_ends;

    // Take decisions, each raising tready for the next edge
    // A packet offered in a frame stops the key and value inputs until it is decoded,
    // so no beat of the next frame can be counted as the frame in flight's.
    wire packet_waits  = query_tvalid && query_tuser;
    wire frame_opens   = query_gate == GATE_WATCH || query_gate == GATE_ABORT && abort_cleared;
    wire key_opener    = key_offer && (key_gate == KV_WAIT || key_gate == KV_DROP && key_tuser);
    wire value_opener  = value_offer && (value_gate == KV_WAIT || value_gate == KV_DROP && value_tuser);
    wire start_frame   = inputs_ready && frame_opens && decoded_packet && seen_legal
                         && query_offer && key_opener && value_opener
                         && query_room && key_room && value_room;
    wire take_illegal  = inputs_ready && query_gate != GATE_ABORT && decoded_packet && !seen_legal
                         && query_offer;
    wire abort_taken   = query_gate == GATE_COUNT && decoded_packet && seen_legal && query_offer;
    wire drop_query    = inputs_ready && query_gate == GATE_WATCH && query_offer && !query_tuser;
    wire kv_unchecked  = !(query_gate == GATE_COUNT && packet_waits);
    wire drop_key      = inputs_ready && kv_unchecked && key_gate == KV_DROP && key_offer && !key_tuser;
    wire drop_value    = inputs_ready && kv_unchecked && value_gate == KV_DROP && value_offer && !value_tuser;
    wire query_counted = inputs_ready && query_gate == GATE_COUNT && query_offer && !query_tuser;
    wire key_counted   = inputs_ready && kv_unchecked && key_gate == KV_COUNT && !(key_transfer && key_ends);
    wire value_counted = inputs_ready && kv_unchecked && value_gate == KV_COUNT && !(value_transfer && value_ends);

    assign query_open  = query_counted || start_frame || take_illegal || drop_query;
    assign key_open    = key_counted || start_frame || drop_key;
    assign value_open  = value_counted || start_frame || drop_value;

    // Dropped beats complete their transfer but are not stored
    assign query_store = query_tvalid && (query_gate == GATE_COUNT || taking_frame || taking_packet);
    assign key_store   = key_tvalid && (key_gate == KV_COUNT || taking_frame);
    assign value_store = value_tvalid && (value_gate == KV_COUNT || taking_frame);

    wire frame_taken = taking_frame && query_transfer;

    always @(posedge clk) begin
        if (rst) begin
            taking_frame  <= 1'b0;
            taking_packet <= 1'b0;
        end else begin
            taking_frame  <= start_frame;
            taking_packet <= take_illegal;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            query_gate    <= GATE_WATCH;
            abort_cleared <= 1'b0;
        end else begin
            case (query_gate)
                GATE_COUNT:
                    if (abort_taken)
                        query_gate <= GATE_ABORT;
                    else if (query_transfer && !query_tuser && query_count_end)
                        query_gate <= GATE_WATCH;
                default:
                    if (frame_taken)
                        query_gate <= GATE_COUNT;
            endcase
            if (query_gate != GATE_ABORT || frame_taken)
                abort_cleared <= 1'b0;
            else if (clear)
                abort_cleared <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (frame_taken) begin
            query_count_column    <= 8'd0;
            query_count_row       <= 11'd0;
            query_count_band      <= 4'd0;
            query_count_last_row  <= seen_last_row;
            query_count_last_band <= seen_last_band;
        end else if (query_gate == GATE_COUNT && query_transfer && !query_tuser) begin
            if (query_count_column == 8'd159) begin
                query_count_column <= 8'd0;
                if (query_count_row == query_count_last_row) begin
                    query_count_row  <= 11'd0;
                    query_count_band <= query_count_band + 4'd1;
                end else begin
                    query_count_row <= query_count_row + 11'd1;
                end
            end else begin
                query_count_column <= query_count_column + 8'd1;
            end
        end
    end

    nae_stream_count u_key_count (
        .clk         (clk),
        .rst         (rst),
        .open_frame  (frame_taken),
        .abort       (abort_taken),
        .take        (key_transfer),
        .last_row    (seen_last_row),
        .last_band   (seen_last_band),
        .ends        (key_ends),
        .state       (key_gate)
    );

    nae_stream_count u_value_count (
        .clk         (clk),
        .rst         (rst),
        .open_frame  (frame_taken),
        .abort       (abort_taken),
        .take        (value_transfer),
        .last_row    (seen_last_row),
        .last_band   (seen_last_band),
        .ends        (value_ends),
        .state       (value_gate)
    );

    wire [255:0] query_data  = query_head[255:0];
    wire         query_last  = query_head[256];
    wire         query_user  = query_head[257];
    wire [255:0] key_data    = key_head[255:0];
    wire         key_last    = key_head[256];
    wire         key_user    = key_head[257];
    wire [255:0] value_data  = value_head[255:0];
    wire         value_last  = value_head[256];
    wire         value_user  = value_head[257];
    wire         pair_valid  = key_head_valid && value_head_valid;

    // PACKET DECODE
    // Decoded one cycle after the packet reaches the head; the head only changes on a
    // pop, which also clears the decoded flag.
    reg        packet_decoded;
    reg        packet_legal;
    reg [3:0]  packet_last_band;
    reg [10:0] packet_last_row;

    wire [15:0] packet_width_field  = query_data[15:0];
    wire [15:0] packet_height_field = query_data[31:16];
    wire [6:0]  width_units         = packet_width_field[11:5];      // width / 32
    wire [14:0] bands_product       = width_units * 8'd205;
    wire [4:0]  bands_estimate      = bands_product[14:10];          // width_units / 5 up to 80
    wire        width_legal         = packet_width_field[4:0] == 5'd0
                                      && packet_width_field[15:12] == 4'd0
                                      && width_units != 7'd0
                                      && width_units <= 7'd80
                                      && bands_estimate * 3'd5 == width_units;
    wire        height_legal        = packet_height_field[15:11] == 5'd0
                                      && packet_height_field[10:0] >= 11'd7;

    always @(posedge clk) begin
        if (frame_clear)
            packet_decoded <= 1'b0;
        else
            packet_decoded <= query_head_valid && query_user && !query_pop;
        packet_legal     <= width_legal && height_legal;
        packet_last_band <= bands_estimate[3:0] - 4'd1;
        packet_last_row  <= packet_height_field[10:0] - 11'd1;
    end

    wire packet_ready   = packet_decoded && query_head_valid && query_user;
    wire packet_illegal = packet_ready && !packet_legal;

    // CREDITS
    reg  [2:0] query_credits [0:7];        // 0 to 4
    reg  [3:0] kv_credits    [0:7];        // 0 to 8
    reg  [7:0] query_return;
    reg  [7:0] kv_return;
    wire [7:0] query_take;
    wire [7:0] kv_take;
    wire [7:0] has_query_beat;
    wire [7:0] has_query_pixel;
    wire [7:0] has_kv_pixel;

    always @(posedge clk) begin
        if (frame_clear) begin
            query_return <= 8'd0;
            kv_return    <= 8'd0;
        end else begin
            query_return <= query_credit;
            kv_return    <= kv_credit;
        end
    end

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_credit
            always @(posedge clk) begin
                if (frame_clear) begin
                    query_credits[s] <= 3'd4;
                    kv_credits[s]    <= 4'd8;
                end else begin
                    if (query_return[s] && !query_take[s])
                        query_credits[s] <= query_credits[s] + 3'd1;
                    else if (!query_return[s] && query_take[s])
                        query_credits[s] <= query_credits[s] - 3'd1;
                    if (kv_return[s] && !kv_take[s])
                        kv_credits[s] <= kv_credits[s] + 4'd1;
                    else if (!kv_return[s] && kv_take[s])
                        kv_credits[s] <= kv_credits[s] - 4'd1;
                end
            end

            assign has_query_beat[s]  = query_credits[s] != 3'd0;
            assign has_query_pixel[s] = query_credits[s] >= 3'd2;
            assign has_kv_pixel[s]    = kv_credits[s] >= 4'd4;
        end
    endgenerate

    // QUERY POSITION
    reg  [3:0]  query_band_end;
    reg  [10:0] query_row_end_index;
    reg  [3:0]  query_band;
    reg  [10:0] query_row;
    reg  [4:0]  query_run;                 // column within the stripe, 0 to 19
    reg  [7:0]  query_stripe;              // one-hot

    wire query_row_end   = query_stripe[7] && query_run == 5'd19;
    wire query_last_row  = query_row == query_row_end_index;
    wire query_last_band = query_band == query_band_end;
    wire query_frame_end = query_row_end && query_last_row && query_last_band;

    // KEY AND VALUE POSITION
    // The run counts columns from three left of the band, so the stripe windows are
    // 20 wide and overlap by six. The group index is one-hot over nine groups.
    reg  [3:0]  kv_band_end;
    reg  [10:0] kv_row_end_index;
    reg  [3:0]  kv_band;
    reg  [10:0] kv_row;
    reg  [4:0]  kv_run;
    reg  [8:0]  kv_group;
    reg         kv_first;
    reg         pending_valid;
    reg  [3:0]  pending_band_end;
    reg  [10:0] pending_row_end_index;

    wire       kv_last_band = kv_band == kv_band_end;
    wire       kv_last_row  = kv_row == kv_row_end_index;
    wire       kv_row_end   = kv_group[8] && kv_run == (kv_last_band ? 5'd2 : 5'd5);
    wire       kv_frame_end = kv_row_end && kv_last_row && kv_last_band;
    wire [7:0] kv_mask      = kv_group[7:0] | (kv_run < 5'd6 ? kv_group[8:1] : 8'd0);

    // A legal packet taken but not yet passed on
    reg  config_behind;
    wire start_config;

    always @(posedge clk) begin
        if (rst)
            config_behind <= 1'b0;
        else if (frame_taken)
            config_behind <= 1'b1;
        else if (start_config)
            config_behind <= 1'b0;
    end

    wire victim_ahead = query_gate == GATE_ABORT && !config_behind;

    // BEAT SEQUENCER
    reg         busy;                      // a pixel is part sent
    reg         busy_kv;
    reg  [1:0]  beat;                      // next beat of the busy pixel
    reg  [7:0]  busy_mask;
    reg         prefer_kv;

    wire query_pixel_ok = query_state == Q_ACTIVE && !victim_ahead && query_head_valid && !query_user
                          && (query_stripe & ~has_query_pixel) == 8'd0;
    wire config_ok      = query_state == Q_IDLE && packet_ready && packet_legal
                          && !pending_valid && &has_query_beat;
    wire kv_pixel_ok    = kv_state == KV_ACTIVE && query_state != Q_ABORT && pair_valid
                          && (kv_mask & ~has_kv_pixel) == 8'd0;
    // A packet goes first, since it is rare and opens the frame for the other stream.
    assign start_config = !busy && config_ok;
    wire start_kv       = !busy && kv_pixel_ok && !config_ok && (prefer_kv || !query_pixel_ok);
    wire start_query    = !busy && query_pixel_ok && !start_kv;
    wire final_beat     = busy && (busy_kv ? beat == 2'd3 : beat == 2'd1);
    wire query_sent     = final_beat && !busy_kv;
    wire kv_sent        = final_beat && busy_kv;

    always @(posedge clk) begin
        if (frame_clear) begin
            busy      <= 1'b0;
            busy_kv   <= 1'b0;
            beat      <= 2'd0;
            busy_mask <= 8'd0;
            prefer_kv <= 1'b0;
        end else if (busy) begin
            beat <= beat + 2'd1;
            if (final_beat)
                busy <= 1'b0;
        end else if (start_kv || start_query) begin
            busy      <= 1'b1;
            busy_kv   <= start_kv;
            beat      <= 2'd1;
            busy_mask <= start_kv ? kv_mask : query_stripe;
            prefer_kv <= !start_kv;
        end else if (start_config) begin
            prefer_kv <= 1'b1;
        end
    end

    // BUS OUTPUT
    // Later beats of a pixel take their data through registered one-hot selects, so
    // only the first beat waits for the arbitration.
    reg          bus_valid_reg;
    reg  [1:0]   bus_kind_reg;
    reg  [7:0]   bus_mask_reg;
    reg  [127:0] bus_data_reg;
    reg          select_query_high;
    reg          select_key_high;
    reg          select_value_low;
    reg          select_value_high;

    wire       fire      = busy || start_kv || start_query || start_config;
    wire       fire_kv   = busy ? busy_kv : start_kv;
    wire [7:0] fire_mask = busy ? busy_mask
                         : start_kv ? kv_mask
                         : start_query ? query_stripe
                         : 8'hff;
    wire [1:0] fire_kind = fire_kv ? KIND_KV : start_config ? KIND_CONFIG : KIND_QUERY;

    wire [127:0] later_data = ({128{select_query_high}} & query_data[255:128])
                            | ({128{select_key_high}} & key_data[255:128])
                            | ({128{select_value_low}} & value_data[127:0])
                            | ({128{select_value_high}} & value_data[255:128]);
    wire [127:0] first_data = start_kv ? key_data[127:0] : query_data[127:0];
    wire [127:0] fire_data  = busy ? later_data : first_data;

    always @(posedge clk) begin
        if (frame_clear) begin
            select_query_high <= 1'b0;
            select_key_high   <= 1'b0;
            select_value_low  <= 1'b0;
            select_value_high <= 1'b0;
        end else begin
            select_query_high <= start_query;
            select_key_high   <= start_kv;
            select_value_low  <= select_key_high;
            select_value_high <= select_value_low;
        end
    end

    always @(posedge clk) begin
        if (frame_clear) begin
            bus_valid_reg <= 1'b0;
        end else begin
            bus_valid_reg <= fire;
        end
        bus_kind_reg <= fire_kind;
        bus_mask_reg <= fire ? fire_mask : 8'd0;
        bus_data_reg <= fire_data;
    end

    assign query_take = fire && !fire_kv ? fire_mask : 8'd0;
    assign kv_take    = fire && fire_kv ? fire_mask : 8'd0;

    assign bus_valid = bus_valid_reg;
    assign bus_kind  = bus_kind_reg;
    assign bus_mask  = bus_mask_reg;
    assign bus_data  = bus_data_reg;

    // QUERY STREAM
    // Once the aborted frame's packet has been passed on, its queries still in the buffer
    // are dropped, and the abort acts when the buffer is empty. Queries ahead of that
    // packet belong to a complete frame and go on.
    wire query_drop = victim_ahead && query_state == Q_ACTIVE && query_head_valid && !query_user
                      && !(busy && !busy_kv);
    wire abort_now  = victim_ahead && query_state == Q_ACTIVE && !query_head_valid;

    assign query_pop = query_sent || start_config || query_drop || packet_illegal;

    always @(posedge clk) begin
        if (frame_clear) begin
            query_state <= Q_IDLE;
        end else if (abort_now) begin
            query_state <= Q_ABORT;
        end else if (start_config) begin
            query_state <= Q_ACTIVE;
        end else if (query_sent && query_frame_end) begin
            query_state <= Q_IDLE;
        end
    end

    always @(posedge clk) begin
        if (start_config) begin
            query_band_end      <= packet_last_band;
            query_row_end_index <= packet_last_row;
            query_band          <= 4'd0;
            query_row    <= 11'd0;
            query_run    <= 5'd0;
            query_stripe <= 8'd1;
        end else if (query_sent) begin
            query_run    <= query_run == 5'd19 ? 5'd0 : query_run + 5'd1;
            if (query_run == 5'd19)
                query_stripe <= {query_stripe[6:0], query_stripe[7]};
            if (query_row_end && query_last_row) begin
                query_row  <= 11'd0;
                query_band <= query_band + 4'd1;
            end else if (query_row_end) begin
                query_row  <= query_row + 11'd1;
            end
        end
    end

    // KEY AND VALUE STREAM
    wire kv_open_frame = kv_state == KV_IDLE && pending_valid;

    assign kv_pop = kv_sent;

    always @(posedge clk) begin
        if (frame_clear) begin
            kv_state <= KV_IDLE;
        end else if (kv_open_frame) begin
            kv_state <= KV_ACTIVE;
        end else if (kv_sent && kv_frame_end) begin
            kv_state <= KV_IDLE;
        end
    end

    always @(posedge clk) begin
        if (frame_clear) begin
            pending_valid <= 1'b0;
        end else if (start_config) begin
            pending_valid <= 1'b1;
        end else if (kv_open_frame) begin
            pending_valid <= 1'b0;
        end
        if (start_config) begin
            pending_band_end      <= packet_last_band;
            pending_row_end_index <= packet_last_row;
        end
    end

    // A row of band 0 starts three columns in, since it has no left halo.
    always @(posedge clk) begin
        if (kv_open_frame) begin
            kv_band_end      <= pending_band_end;
            kv_row_end_index <= pending_row_end_index;
            kv_band          <= 4'd0;
            kv_row    <= 11'd0;
            kv_run    <= 5'd3;
            kv_group  <= 9'd1;
            kv_first  <= 1'b1;
        end else if (kv_sent) begin
            kv_first <= 1'b0;
            if (kv_row_end) begin
                kv_group <= 9'd1;
                if (kv_last_row) begin
                    kv_row  <= 11'd0;
                    kv_band <= kv_band + 4'd1;
                    kv_run  <= 5'd0;
                end else begin
                    kv_row  <= kv_row + 11'd1;
                    kv_run  <= kv_band == 4'd0 ? 5'd3 : 5'd0;
                end
            end else if (kv_run == 5'd19) begin
                kv_run   <= 5'd0;
                kv_group <= {kv_group[7:0], 1'b0};
            end else begin
                kv_run <= kv_run + 5'd1;
            end
        end
    end

    // CONFIGURATION TO THE EGRESS
    reg        config_valid_reg;
    reg [3:0]  config_last_band_reg;
    reg [10:0] config_last_row_reg;

    always @(posedge clk) begin
        if (frame_clear)
            config_valid_reg <= 1'b0;
        else
            config_valid_reg <= start_config;
        if (start_config) begin
            config_last_band_reg <= packet_last_band;
            config_last_row_reg  <= packet_last_row;
        end
    end

    assign config_valid  = config_valid_reg;
    assign config_last_band = config_last_band_reg;
    assign config_last_row  = config_last_row_reg;

    // ERRORS
    wire query_last_wrong = start_query && query_last != query_row_end;
    wire kv_last_wrong    = start_kv && (key_last != kv_row_end || value_last != kv_row_end);
    wire kv_user_wrong    = start_kv && (key_user != kv_first || value_user != kv_first);

    reg error_reg;

    always @(posedge clk) begin
        if (rst)
            error_reg <= 1'b0;
        else if (query_last_wrong || kv_last_wrong || kv_user_wrong || abort_now || packet_illegal)
            error_reg <= 1'b1;
    end

    assign abort_request = query_state == Q_ABORT;
    assign status_error  = error_reg;

endmodule
