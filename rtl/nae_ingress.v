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

    localparam [1:0] KV_REALIGN = 2'd0;    // dropping pairs until a marked key
    localparam [1:0] KV_IDLE    = 2'd1;    // frame opener held until its packet
    localparam [1:0] KV_ACTIVE  = 2'd2;

    reg  [1:0] query_state;
    reg  [1:0] kv_state;
    wire       frame_clear = rst || clear;

    // INPUT SKID BUFFERS
    wire         inputs_open = open && !clear && query_state != Q_ABORT;
    wire         query_head_valid;
    wire [257:0] query_head;
    wire         key_head_valid;
    wire [257:0] key_head;
    wire         value_head_valid;
    wire [257:0] value_head;
    wire         query_pop;
    wire         kv_pop;

    nae_skid_buffer #(.WIDTH(258)) u_query_skid (
        .clk       (clk),
        .rst       (rst),
        .open      (inputs_open),
        .in_valid  (query_tvalid),
        .in_ready  (query_tready),
        .in_data   ({query_tuser, query_tlast, query_tdata}),
        .out_valid (query_head_valid),
        .out_pop   (query_pop),
        .out_data  (query_head)
    );

    nae_skid_buffer #(.WIDTH(258)) u_key_skid (
        .clk       (clk),
        .rst       (rst),
        .open      (inputs_open),
        .in_valid  (key_tvalid),
        .in_ready  (key_tready),
        .in_data   ({key_tuser, key_tlast, key_tdata}),
        .out_valid (key_head_valid),
        .out_pop   (kv_pop),
        .out_data  (key_head)
    );

    nae_skid_buffer #(.WIDTH(258)) u_value_skid (
        .clk       (clk),
        .rst       (rst),
        .open      (inputs_open),
        .in_valid  (value_tvalid),
        .in_ready  (value_tready),
        .in_data   ({value_tuser, value_tlast, value_tdata}),
        .out_valid (value_head_valid),
        .out_pop   (kv_pop),
        .out_data  (value_head)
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

    // BEAT SEQUENCER
    reg         busy;                      // a pixel is part sent
    reg         busy_kv;
    reg  [1:0]  beat;                      // next beat of the busy pixel
    reg  [7:0]  busy_mask;
    reg         prefer_kv;

    wire query_pixel_ok = query_state == Q_ACTIVE && query_head_valid && !query_user
                          && (query_stripe & ~has_query_pixel) == 8'd0;
    wire config_ok      = query_state == Q_IDLE && packet_ready && packet_legal
                          && !pending_valid && &has_query_beat;
    wire kv_pixel_ok    = kv_state == KV_ACTIVE && query_state != Q_ABORT && pair_valid
                          && (kv_mask & ~has_kv_pixel) == 8'd0;
    // A packet goes first, since it is rare and opens the frame for the other stream.
    wire start_config   = !busy && config_ok;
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
    wire query_drop = query_state == Q_IDLE && query_head_valid && !query_user;
    wire abort_now  = query_state == Q_ACTIVE && packet_ready && packet_legal;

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
    wire kv_drop       = kv_state == KV_REALIGN && query_state != Q_ABORT && pair_valid && !key_user;
    wire kv_aligned    = kv_state == KV_REALIGN && query_state != Q_ABORT && pair_valid && key_user;
    wire kv_open_frame = kv_state == KV_IDLE && pending_valid;
    wire nothing_held  = query_state == Q_IDLE && kv_state == KV_IDLE && !pending_valid;

    assign kv_pop = kv_sent || kv_drop;

    always @(posedge clk) begin
        if (frame_clear) begin
            kv_state <= KV_REALIGN;
        end else if (kv_aligned) begin
            kv_state <= KV_IDLE;
        end else if (packet_illegal && nothing_held) begin
            kv_state <= KV_REALIGN;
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
