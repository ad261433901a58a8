`timescale 1ns/1ps
// Self-checking top-level testbench of the attention engine.
module nae_tb;
    import nae_model::*;

    localparam int STYLE_RANDOM = 0;
    localparam int STYLE_EXTREME = 1;
    localparam int STYLE_LATE_MAX = 2;
    localparam int STYLE_SATURATED = 3;

    localparam int STALL_LIMIT = 20000;   // cycles without any transfer
    localparam int ERROR_LATENCY = 64;    // cycles from an offending beat to status_error

    // A height whose last row index has bit 10 set, and how much of that frame runs
    // before a core reset cuts it.
    localparam int TALL_HEIGHT = 1027;
    localparam int TALL_ROWS = 12;
    localparam int TALL_RESULTS = 4 * 160;

    // With one query every 20 cycles a band row of queries takes 3,200 cycles, longer than
    // the stripes take to compute it, so each stripe waits for its queries and finishes its
    // row after the stripe to its left, and the egress waits on every stripe in turn.
    localparam int SLOW_QUERY_PAUSE = 19;

    // Aborts in abort, each with the new frame's first pair one edge later than the one before.
    localparam int ABORT_ROUNDS = 4;
    localparam int START_LIMIT = 16000;   // cycles from a packet to its frame's first result

    // Rounds of abort_reset, each with the edge after the aborting packet's first offer at
    // which rst_n falls, the queries of the aborted frame before that packet, and the beat at
    // which its keys and values wait for the abort (-1 to send them all before).
    localparam int RESET_ABORT_ROUNDS = 2;
    int reset_abort_offset [RESET_ABORT_ROUNDS] = '{0, 5};
    int reset_abort_queries [RESET_ABORT_ROUNDS] = '{10, 209};
    int reset_abort_kv_stop [RESET_ABORT_ROUNDS] = '{480, -1};

    // Test-mode passes in passthru, and the edges after each exit whose outputs are judged:
    // eight with rst_n low and eight of the reset tail.
    localparam int EXIT_ROUNDS = 3;
    localparam int EXIT_CHECK_EDGES = 16;

    // CLOCKS

    real clk_period = 0.6779;
    real pix_period = 0.8333;
    logic clk = 1'b0;
    logic pix_clk = 1'b0;
    logic scan_clk = 1'b0;
    bit scan_running = 1'b0;

    // The core clock stops only in the test-mode parts of passthru, at the level in clk_rest.
    bit clk_running = 1'b1;
    logic clk_rest = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.6779;
        forever begin
            #(clk_period / 2.0);
            if (clk_running || clk !== clk_rest) clk = ~clk;
        end
    end

    // The pixel clock runs only where a run judges the pass-through or needs its
    // activity, since its edges cost a fifth of the simulation time. It stops low.
    bit pix_running = 1'b0;

    initial begin
        #0.21;
        forever begin
            wait (pix_running);
            #(pix_period / 2.0) pix_clk = 1'b1;
            #(pix_period / 2.0) pix_clk = 1'b0;
        end
    end

    // The reference gets a few pulses in every run so that the shift clock generator
    // reaches its start state, and runs on only where a run asks for it. It stops low.
    initial begin
        #0.05;
        repeat (8) #0.5 scan_clk = ~scan_clk;
        forever begin
            wait (scan_running);
            #0.5 scan_clk = 1'b1;
            #0.5 scan_clk = 1'b0;
        end
    end

    // DUT

    logic rst_n = 1'b0;
    logic pix_rst_n = 1'b0;
    logic status_error;

    logic [255:0] query_tdata = '0;
    logic query_tvalid = 1'b0;
    logic query_tready;
    logic query_tlast = 1'b0;
    logic query_tuser = 1'b0;
    logic [255:0] key_tdata = '0;
    logic key_tvalid = 1'b0;
    logic key_tready;
    logic key_tlast = 1'b0;
    logic key_tuser = 1'b0;
    logic [255:0] value_tdata = '0;
    logic value_tvalid = 1'b0;
    logic value_tready;
    logic value_tlast = 1'b0;
    logic value_tuser = 1'b0;

    logic [255:0] result_tdata;
    logic result_tvalid;
    logic result_tready = 1'b0;
    logic result_tlast;
    logic result_tuser;

    logic [257:0] pix_in = '0;
    logic [257:0] pix_out;

    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [143:0] scan_in = '0;
    logic [143:0] scan_out;
    logic mbist_start = 1'b0;
    logic mbist_done;
    logic [7:0] mbist_fail;

    nae_top dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .status_error (status_error),
        .query_tdata  (query_tdata),
        .query_tvalid (query_tvalid),
        .query_tready (query_tready),
        .query_tlast  (query_tlast),
        .query_tuser  (query_tuser),
        .key_tdata    (key_tdata),
        .key_tvalid   (key_tvalid),
        .key_tready   (key_tready),
        .key_tlast    (key_tlast),
        .key_tuser    (key_tuser),
        .value_tdata  (value_tdata),
        .value_tvalid (value_tvalid),
        .value_tready (value_tready),
        .value_tlast  (value_tlast),
        .value_tuser  (value_tuser),
        .result_tdata (result_tdata),
        .result_tvalid(result_tvalid),
        .result_tready(result_tready),
        .result_tlast (result_tlast),
        .result_tuser (result_tuser),
        .pix_clk      (pix_clk),
        .pix_rst_n    (pix_rst_n),
        .pix_in       (pix_in),
        .pix_out      (pix_out),
        .scan_clk     (scan_clk),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .mbist_start  (mbist_start),
        .mbist_done   (mbist_done),
        .mbist_fail   (mbist_fail)
    );

    // FAILURES

    string test_name = "";
    int errors = 0;
    longint cycle = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 12) $display("BENCH ERROR cycle %0d: %s", cycle, message);
    endfunction

    // PSEUDO-RANDOM DATA

    logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

    function automatic logic [63:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(next_random() % 64'(limit));
    endfunction

    function automatic logic [7:0] random_byte(int amplitude);
        return 8'(random_below(2 * amplitude) - amplitude);
    endfunction

    // The byte count is a variable so that the simulator keeps this loop instead of
    // unrolling it at every call, which tripled the bench's compile time.
    int pixel_bytes = 32;

    function automatic pixel_t random_pixel(int amplitude);
        pixel_t pixel;
        pixel = '0;
        for (int b = 0; b < pixel_bytes; b++) pixel[8*b +: 8] = random_byte(amplitude);
        return pixel;
    endfunction

    function automatic pixel_t extreme_pixel(int amplitude);
        int pick;
        pick = random_below(10);
        if (pick == 0) return {32{8'h80}};
        if (pick == 1) return {32{8'h7f}};
        if (pick < 5) return random_pixel(128);
        return random_pixel(amplitude);
    endfunction

    // Each head slice is all -128, all 127, a random mix of the two, or full range.
    function automatic pixel_t saturated_pixel();
        pixel_t pixel;
        int pick;
        pixel = random_pixel(128);
        for (int h = 0; h < HEADS; h++) begin
            pick = random_below(6);
            for (int c = 0; c < CHANNELS; c++) begin
                if (pick == 0) pixel[64*h + 8*c +: 8] = 8'h80;
                if (pick == 1) pixel[64*h + 8*c +: 8] = 8'h7f;
                if (pick == 2) pixel[64*h + 8*c +: 8] = random_below(2) ? 8'h7f : 8'h80;
            end
        end
        return pixel;
    endfunction

    // STREAMS

    typedef struct {
        logic [255:0] data;
        logic last;
        logic user;
        bit flagged;        // the engine must report this beat on status_error
        int wait_kv;        // key and value beats accepted before this one is offered
        int wait_results;   // result beats received before this one is offered
        int wait_phase;     // test phase before this one is offered
        int after_packet;   // query beat whose transfer this one waits for, -1 for none
        int packet_delay;   // first edge of the offer, counted from that transfer
        int after_offer;    // query beat whose first offer this one waits for, -1 for none
        int offer_delay;    // first edge of the offer, counted from that offer
        bit aborts;         // a packet that aborts the frame in flight, reported from its offer
        int pause;          // cycles the source idles after the previous transfer
        bit skipped;        // never offered
    } beat_t;

    beat_t query_beats[$];
    beat_t key_beats[$];
    beat_t value_beats[$];
    int query_next = 0;
    int key_next = 0;
    int value_next = 0;
    int source_gap = 0;      // percent of cycles in which a source holds its next beat back
    int phase = 0;

    function automatic beat_t make_beat(logic [255:0] data, logic last, logic user);
        beat_t beat;
        beat.data = data;
        beat.last = last;
        beat.user = user;
        beat.flagged = 1'b0;
        beat.wait_kv = 0;
        beat.wait_results = 0;
        beat.wait_phase = 0;
        beat.after_packet = -1;
        beat.packet_delay = 1;
        beat.after_offer = -1;
        beat.offer_delay = 1;
        beat.aborts = 1'b0;
        beat.pause = 0;
        beat.skipped = 1'b0;
        return beat;
    endfunction

    // FRAMES

    typedef struct {
        int width;
        int height;
        int score_scale;
        int out_scale;
        int first_query;
        int first_kv;
        int first_result;
        int first_pixel;
        int style;
        int results;        // 0 for a frame that never computes
        bit cut_at_tuser;   // an abort may end this frame at the next frame's first beat
        bit packet_first;   // no key or value beat may be taken before the packet
        int stray_packet;   // query beat of an illegal packet among the frame's queries, or -1
    } frame_t;

    frame_t frames[$];
    int planned_results = 0;
    pixel_t store_query[$];
    pixel_t store_key[$];
    pixel_t store_value[$];
    bit hold_queries = 1'b0;

    function automatic int kv_row_beats(int width, int band);
        int first_column;
        int last_column;
        first_column = 160 * band - 3;
        if (first_column < 0) first_column = 0;
        last_column = 160 * band + 162;
        if (last_column > width - 1) last_column = width - 1;
        return last_column - first_column + 1;
    endfunction

    // Queries of band row q wait for the key and value row that leads them. The lead is
    // six rows at the top of a band (rows 0 to 7 against query rows 0 and 1) and four
    // further down, the most that eight row slots allow without a deadlock.
    function automatic int leading_row(int row, int height);
        int lead;
        if (row < 2) lead = row + 6;
        else if (row < 4) lead = 7;
        else lead = row + 4;
        if (lead > height - 1) lead = height - 1;
        return lead;
    endfunction

    function automatic void push_packet(int width, int height, int score_scale, int out_scale,
                                        bit flagged);
        beat_t beat;
        logic [255:0] data;
        data = {next_random(), next_random(), next_random(), next_random()};
        data[15:0] = 16'(width);
        data[31:16] = 16'(height);
        data[39:32] = 8'(score_scale);
        data[47:40] = 8'(out_scale);
        beat = make_beat(data, 1'b1, 1'b1);
        beat.flagged = flagged;
        query_beats.push_back(beat);
    endfunction

    function automatic pixel_t late_max_key(int x, int y);
        pixel_t pixel;
        pixel = random_pixel(128);
        for (int h = 0; h < HEADS; h++) begin
            pixel[64*h +: 8] = 8'(x >> 5);
            pixel[64*h + 8 +: 8] = 8'(x & 31);
            pixel[64*h + 16 +: 8] = 8'(y);
        end
        return pixel;
    endfunction

    // The score of every neighbor is ax * column + ay * row with ax and ay positive,
    // so the unique maximum sits at the window's last column and last row.
    function automatic pixel_t late_max_query();
        pixel_t pixel;
        int ax;
        int ay;
        pixel = '0;
        for (int h = 0; h < HEADS; h++) begin
            ax = 1 + random_below(3);
            ay = 1 + random_below(12 << h);
            if (ay > 127) ay = 127;
            pixel[64*h +: 8] = 8'(32 * ax);
            pixel[64*h + 8 +: 8] = 8'(ax);
            pixel[64*h + 16 +: 8] = 8'(ay);
        end
        return pixel;
    endfunction

    function automatic int head_score(pixel_t query, pixel_t key, int h, int score_scale);
        return reference::scaled_score(reference::dot_product(reference::head_slice(query, h),
                                                              reference::head_slice(key, h)),
                                       score_scale);
    endfunction

    function automatic void check_late_max(pixel_t query, window_t keys, int score_scale,
                                           int x, int y);
        int last;
        for (int h = 0; h < HEADS; h++) begin
            last = head_score(query, keys[NEIGHBORS-1], h, score_scale);
            for (int j = 0; j < NEIGHBORS - 1; j++) begin
                if (head_score(query, keys[j], h, score_scale) >= last) begin
                    fail($sformatf("late_max data: pixel (%0d,%0d) head %0d peaks at neighbor %0d",
                                   x, y, h, j));
                    return;
                end
            end
        end
    endfunction

    // A frame may carry the data of its first rows only, when a core reset cuts it before
    // any later row is needed; such a frame is one band wide.
    function automatic int add_frame(int width, int height, int score_scale, int out_scale,
                                     int style, int amplitude, int data_rows, int query_pause);
        frame_t frame;
        int bands;
        int first_column;
        int beats;
        int row_end [];
        int rows;
        beat_t beat;

        bands = width / 160;
        rows = (data_rows > 0 && data_rows < height) ? data_rows : height;
        if (rows < height && bands > 1) fail("a frame cut short must be one band wide");
        frame.width = width;
        frame.height = height;
        frame.score_scale = score_scale;
        frame.out_scale = out_scale;
        frame.first_query = query_beats.size();
        frame.first_kv = key_beats.size();
        frame.first_result = planned_results;
        frame.first_pixel = store_query.size();
        frame.style = style;
        frame.results = width * height;
        frame.cut_at_tuser = 1'b0;
        frame.packet_first = 1'b0;
        frame.stray_packet = -1;
        planned_results += width * height;

        for (int i = 0; i < width * rows; i++) begin
            case (style)
                STYLE_EXTREME: begin
                    store_query.push_back(extreme_pixel(amplitude));
                    store_key.push_back(extreme_pixel(amplitude));
                    store_value.push_back(extreme_pixel(128));
                end
                STYLE_SATURATED: begin
                    store_query.push_back(saturated_pixel());
                    store_key.push_back(saturated_pixel());
                    store_value.push_back(saturated_pixel());
                end
                STYLE_LATE_MAX: begin
                    store_query.push_back(late_max_query());
                    store_key.push_back(late_max_key(i % width, i / width));
                    store_value.push_back(random_pixel(128));
                end
                default: begin
                    store_query.push_back(random_pixel(amplitude));
                    store_key.push_back(random_pixel(amplitude));
                    store_value.push_back(random_pixel(128));
                end
            endcase
        end

        // keys and values
        row_end = new[bands * height];
        for (int b = 0; b < bands; b++) begin
            first_column = (b == 0) ? 0 : 160 * b - 3;
            beats = kv_row_beats(width, b);
            for (int y = 0; y < rows; y++) begin
                for (int i = 0; i < beats; i++) begin
                    beat = make_beat(store_key[frame.first_pixel + y * width + first_column + i],
                                     i == beats - 1, b == 0 && y == 0 && i == 0);
                    key_beats.push_back(beat);
                    beat.data = store_value[frame.first_pixel + y * width + first_column + i];
                    value_beats.push_back(beat);
                end
                row_end[b * height + y] = key_beats.size();
            end
        end

        // configuration packet and queries
        push_packet(width, height, score_scale, out_scale, 1'b0);
        for (int b = 0; b < bands; b++) begin
            for (int y = 0; y < rows; y++) begin
                for (int x = 160 * b; x < 160 * b + 160; x++) begin
                    beat = make_beat(store_query[frame.first_pixel + y * width + x],
                                     x == 160 * b + 159, 1'b0);
                    beat.pause = query_pause;
                    if (hold_queries) beat.wait_kv = row_end[b * height + leading_row(y, height)];
                    query_beats.push_back(beat);
                end
            end
        end

        frames.push_back(frame);
        return frames.size() - 1;
    endfunction

    // Cuts frame f down to its packet, its first key and value pair (or all of its keys and
    // values) and its first few queries. Such a frame is aborted and gives no result.
    function automatic void make_stub(int f, int queries, bit all_kv);
        int kv_end;
        kv_end = (f + 1 < frames.size()) ? frames[f + 1].first_kv : key_beats.size();
        for (int i = frames[f].first_query + 1 + queries; i < query_beats.size(); i++)
            query_beats[i].skipped = 1'b1;
        if (!all_kv) begin
            for (int i = frames[f].first_kv + 1; i < kv_end; i++) begin
                key_beats[i].skipped = 1'b1;
                value_beats[i].skipped = 1'b1;
            end
        end
        planned_results -= frames[f].results;
        frames[f].results = 0;
    endfunction

    int stray_beat = -1;     // query beat of an illegal packet in mid-frame, -1 for none
    int stray_frame = -1;

    // Puts a flagged illegal packet among the queries of frame f, the last frame built so far,
    // after the given number of them.
    function automatic void add_stray_packet(int f, int queries, int width, int height);
        int at;
        at = frames[f].first_query + 1 + queries;
        push_packet(width, height, 30, 128, 1'b1);
        query_beats.insert(at, query_beats.pop_back());
        frames[f].stray_packet = at;
        stray_beat = at;
        stray_frame = f;
    endfunction

    // Result pixel (x, y) of a frame, with its neighbors in window order, column by column,
    // taken from the keys and values stored from pixel kv_base on.
    function automatic pixel_t mixed_result(frame_t frame, int kv_base, int x, int y);
        window_t keys;
        window_t values;
        pixel_t query;
        int wx;
        int wy;
        int base;
        wx = reference::window_start(x, frame.width);
        wy = reference::window_start(y, frame.height);
        base = kv_base;
        for (int i = 0; i < SPAN; i++) begin
            for (int j = 0; j < SPAN; j++) begin
                keys[SPAN*i + j] = store_key[base + (wy + j) * frame.width + wx + i];
                values[SPAN*i + j] = store_value[base + (wy + j) * frame.width + wx + i];
            end
        end
        query = store_query[frame.first_pixel + y * frame.width + x];
        if (frame.style == STYLE_LATE_MAX && base == frame.first_pixel)
            check_late_max(query, keys, frame.score_scale, x, y);
        return reference::pixel_result(query, keys, values, frame.score_scale, frame.out_scale);
    endfunction

    function automatic pixel_t expected_result(frame_t frame, int x, int y);
        return mixed_result(frame, frame.first_pixel, x, y);
    endfunction

    // Names the frames whose queries and keys give a beat that matched nothing, among the
    // frame expected and its neighbors of the same size.
    function automatic void explain_mismatch(logic [255:0] data, int f, int x, int y);
        int pixels;
        for (int g = f; g <= f + 1 && g < frames.size(); g++) begin
            pixels = frames[g].width * frames[g].height;
            if (frames[g].first_pixel + pixels > store_query.size()) continue;
            for (int h = f - 1; h <= f + 1 && h < frames.size(); h++) begin
                if (h < 0 || frames[h].width != frames[g].width ||
                    frames[h].height != frames[g].height ||
                    frames[h].first_pixel + pixels > store_key.size()) continue;
                if (mixed_result(frames[g], frames[h].first_pixel, x, y) === data)
                    $display("BENCH NOTE the beat is pixel (%0d,%0d) of frame %0d %s %0d", x, y, g,
                             "computed over the keys and values of frame", h);
            end
        end
    endfunction

    // Query beat of pixel (x, y) in band b of frame f.
    function automatic int query_index(int f, int b, int y, int x);
        int index;
        index = frames[f].first_query + 1 + (b * frames[f].height + y) * 160 + x - 160 * b;
        if (frames[f].stray_packet >= 0 && index >= frames[f].stray_packet) index++;
        return index;
    endfunction

    function automatic int kv_index(int f, int y, int i);
        return frames[f].first_kv + y * kv_row_beats(frames[f].width, 0) + i;
    endfunction

    // RESET MONITORS

    // The edge counts change after every rising edge of clk, so that every process sees
    // the same count at an edge. The functions below give the number of the edge being taken.
    int core_low_edges = 0;      // rising clk edges since rst_n fell, while it is low
    int core_high_edges = 1000;  // rising clk edges since rst_n rose
    bit core_reset_acted = 1'b0;
    int pix_low_edges = 0;
    int pix_high_edges = 1000;
    bit pix_reset_acted = 1'b0;

    function automatic int core_low_edge();
        return rst_n ? 0 : core_low_edges + 1;
    endfunction

    function automatic int core_high_edge();
        return rst_n ? core_high_edges + 1 : 0;
    endfunction

    function automatic bit core_closed();
        return core_low_edge() >= 3 || (rst_n && core_reset_acted && core_high_edge() <= 8);
    endfunction

    // The egress takes the reset one register after the ingress, so the result port may
    // still complete a beat at edges 3 and 4 and must be quiet from edge 5.
    function automatic bit result_closed();
        return core_low_edge() >= 5 || (rst_n && core_reset_acted && core_high_edge() <= 8);
    endfunction

    function automatic bit core_settling();
        return !rst_n || core_high_edge() <= 8;
    endfunction

    // INPUT SOURCES

    // edge_now changes only through a nonblocking assignment, so every process sees the
    // same number at an edge, whatever the order in which the simulator runs them.
    longint edge_now = 0;
    int query_offered = -1;      // query beat on the port
    int key_offered = -1;
    int value_offered = -1;
    longint query_edge [int];    // edge of each query transfer
    longint query_offer_edge [int];  // first edge at which each query beat was offered
    longint last_query_edge = -2;

    always @(posedge clk) edge_now <= edge_now + 1;

    // Edge at which query beat i was taken, the current edge included, or -1.
    function automatic longint query_taken_edge(int i);
        if (query_edge.exists(i)) return query_edge[i];
        if (query_tvalid && query_tready && core_reset_acted && query_offered == i) return edge_now;
        return -1;
    endfunction

    // First edge at which query beat i was offered, the current edge included, or -1.
    function automatic longint query_offered_edge(int i);
        if (query_offer_edge.exists(i)) return query_offer_edge[i];
        if (query_tvalid && core_reset_acted && query_offered == i) return edge_now;
        return -1;
    endfunction

    int results_received = 0;
    longint last_progress = 0;
    bit inputs_must_stay_closed = 1'b0;
    int first_query_edge = -1;   // edge after the last rst_n rise of the first query transfer
    int first_kv_edge = -1;

    function automatic int kv_accepted();
        return (key_next < value_next) ? key_next : value_next;
    endfunction

    longint query_since = 0;     // cycle of each source's last transfer
    longint key_since = 0;
    longint value_since = 0;

    bit steady_offer = 1'b0;     // sources leave no valid gaps

    // A beat decided on at one edge is offered from the next.
    function automatic bit may_offer(beat_t beat, longint since);
        longint packet_edge;
        if (!core_reset_acted) return 1'b0;
        if (cycle < since + beat.pause) return 1'b0;
        if (beat.wait_phase > phase) return 1'b0;
        if (beat.wait_results > results_received) return 1'b0;
        if (beat.wait_kv > kv_accepted()) return 1'b0;
        if (beat.after_packet >= 0) begin
            packet_edge = query_taken_edge(beat.after_packet);
            if (packet_edge < 0 || edge_now + 1 < packet_edge + beat.packet_delay) return 1'b0;
        end
        if (beat.after_offer >= 0) begin
            packet_edge = query_offered_edge(beat.after_offer);
            if (packet_edge < 0 || edge_now + 1 < packet_edge + beat.offer_delay) return 1'b0;
        end
        if (source_gap > 0 && !steady_offer && ($urandom % 100) < source_gap) return 1'b0;
        return 1'b1;
    endfunction

    function automatic int kv_frame(int index);
        for (int f = frames.size() - 1; f >= 0; f--)
            if (frames[f].first_kv <= index) return f;
        return -1;
    endfunction

    // A key or value beat of a frame so marked must not be taken before the frame's packet,
    // though it may be taken on the same edge.
    function automatic void check_packet_first(int index, string source);
        int f;
        f = kv_frame(index);
        if (f >= 0 && frames[f].packet_first && query_taken_edge(frames[f].first_query) < 0)
            fail($sformatf("frame %0d: %s beat %0d taken before the frame's packet", f, source,
                           index - frames[f].first_kv));
    endfunction

    // status_error must stay low until an offending beat is taken, or an aborting packet is
    // first offered, and be high from ERROR_LATENCY cycles after that until the next core reset.
    bit error_armed = 1'b0;
    longint error_deadline = 0;

    function automatic void note_abort_offer();
        error_armed = 1'b1;
        if (error_deadline < cycle + ERROR_LATENCY) error_deadline = cycle + ERROR_LATENCY;
    endfunction

    function automatic void note_transfer(beat_t beat, string source);
        last_progress = cycle;
        if (beat.pause >= 100)
            $display("BENCH NOTE %s source resumed at cycle %0d after %0d idle cycles, %0d %s",
                     source, cycle, beat.pause, results_received, "results out");
        if (beat.flagged) begin
            error_armed = 1'b1;
            if (error_deadline < cycle + ERROR_LATENCY) error_deadline = cycle + ERROR_LATENCY;
        end
    endfunction

    always @(posedge clk) begin
        if (query_tvalid && core_reset_acted && !query_offer_edge.exists(query_offered)) begin
            query_offer_edge[query_offered] = edge_now;
            if (query_beats[query_offered].aborts && !core_settling()) note_abort_offer();
        end
        if (query_tvalid && query_tready && core_reset_acted) begin
            if (core_closed())
                fail($sformatf("query transfer at edge %0d of rst_n low, %0d after it rose",
                               core_low_edge(), core_high_edge()));
            if (inputs_must_stay_closed) fail("query transfer during the memory test");
            if (first_query_edge < 0 && rst_n) first_query_edge = core_high_edge();
            if (edge_now == last_query_edge + 1)
                fail("query transfers on two edges in a row");
            last_query_edge = edge_now;
            note_transfer(query_beats[query_next], "query");
            query_edge[query_next] = edge_now;
            query_next++;
            query_since = cycle;
        end
        while (query_next < query_beats.size() && query_beats[query_next].skipped) query_next++;
        if (!query_tvalid || query_tready) begin
            if (query_next < query_beats.size() &&
                may_offer(query_beats[query_next], query_since)) begin
                query_tvalid <= 1'b1;
                query_offered <= query_next;
                query_tdata <= query_beats[query_next].data;
                query_tlast <= query_beats[query_next].last;
                query_tuser <= query_beats[query_next].user;
            end else begin
                query_tvalid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (key_tvalid && key_tready && core_reset_acted) begin
            if (core_closed())
                fail($sformatf("key transfer at edge %0d of rst_n low, %0d after it rose",
                               core_low_edge(), core_high_edge()));
            if (inputs_must_stay_closed) fail("key transfer during the memory test");
            if (first_kv_edge < 0 && rst_n) first_kv_edge = core_high_edge();
            note_transfer(key_beats[key_next], "key");
            check_packet_first(key_next, "key");
            key_next++;
            key_since = cycle;
        end
        while (key_next < key_beats.size() && key_beats[key_next].skipped) key_next++;
        if (!key_tvalid || key_tready) begin
            if (key_next < key_beats.size() && may_offer(key_beats[key_next], key_since)) begin
                key_tvalid <= 1'b1;
                key_offered <= key_next;
                key_tdata <= key_beats[key_next].data;
                key_tlast <= key_beats[key_next].last;
                key_tuser <= key_beats[key_next].user;
            end else begin
                key_tvalid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (value_tvalid && value_tready && core_reset_acted) begin
            if (core_closed())
                fail($sformatf("value transfer at edge %0d of rst_n low, %0d after it rose",
                               core_low_edge(), core_high_edge()));
            if (inputs_must_stay_closed) fail("value transfer during the memory test");
            note_transfer(value_beats[value_next], "value");
            check_packet_first(value_next, "value");
            value_next++;
            value_since = cycle;
        end
        while (value_next < value_beats.size() && value_beats[value_next].skipped) value_next++;
        if (!value_tvalid || value_tready) begin
            if (value_next < value_beats.size() &&
                may_offer(value_beats[value_next], value_since)) begin
                value_tvalid <= 1'b1;
                value_offered <= value_next;
                value_tdata <= value_beats[value_next].data;
                value_tlast <= value_beats[value_next].last;
                value_tuser <= value_beats[value_next].user;
            end else begin
                value_tvalid <= 1'b0;
            end
        end
    end

    // ABORT MONITOR
    // Edges are counted from the first edge at which an aborting packet is offered (edge 1).
    // A watch ends at the new frame's first query, or at a core reset.
    int abort_beat = -1;         // aborting packet under watch, -1 for none
    int abort_frame = -1;        // frame that it opens
    longint abort_start = 0;     // edge_now at edge 1
    bit abort_error_low = 1'b0;  // status_error was low at edge 1, so its rise can be seen
    int abort_rise = -1;
    int abort_key_drop = -1;
    int abort_value_drop = -1;
    int abort_taken = -1;
    bit abort_edge1_taken = 1'b0;

    function automatic string edge_text(int edge_number);
        return (edge_number < 0) ? "none" : $sformatf("%0d", edge_number);
    endfunction

    function automatic int packet_frame(int beat);
        foreach (frames[f]) if (frames[f].first_query == beat) return f;
        return -1;
    endfunction

    always @(posedge clk) begin
        int e;
        int first_kv;
        bit packet_taken;
        if (abort_beat < 0 && query_tvalid && core_reset_acted && !core_settling() &&
            query_beats[query_offered].aborts && query_offered_edge(query_offered) == edge_now &&
            packet_frame(query_offered) >= 0) begin
            abort_beat = query_offered;
            abort_frame = packet_frame(query_offered);
            abort_start = edge_now;
            abort_error_low = status_error === 1'b0;
            abort_rise = -1;
            abort_key_drop = -1;
            abort_value_drop = -1;
            abort_taken = -1;
            abort_edge1_taken = (key_tvalid && key_tready) || (value_tvalid && value_tready);
        end
        if (abort_beat >= 0) begin
            e = int'(edge_now - abort_start) + 1;
            first_kv = frames[abort_frame].first_kv;
            packet_taken = query_tvalid && query_tready && query_offered == abort_beat;
            if (abort_error_low && abort_rise < 0 && status_error === 1'b1) begin
                abort_rise = e - 1;
                if (abort_rise < 4)
                    fail($sformatf("abort by frame %0d: status_error rose at edge %0d, before 4",
                                   abort_frame, abort_rise));
            end

            // refusals, drops and the new frame's pair
            if (key_tvalid && key_tready && e >= 2 && abort_taken < 0 && !packet_taken) begin
                if (e <= 4 || key_offered >= first_kv)
                    fail($sformatf("abort by frame %0d: key beat %0d taken at edge %0d",
                                   abort_frame, key_offered, e));
                if (abort_key_drop < 0) abort_key_drop = e;
            end
            if (value_tvalid && value_tready && e >= 2 && abort_taken < 0 && !packet_taken) begin
                if (e <= 4 || value_offered >= first_kv)
                    fail($sformatf("abort by frame %0d: value beat %0d taken at edge %0d",
                                   abort_frame, value_offered, e));
                if (abort_value_drop < 0) abort_value_drop = e;
            end
            if (packet_taken) begin
                abort_taken = e;
                if (!(key_tvalid && key_tready && key_offered == first_kv &&
                      value_tvalid && value_tready && value_offered == first_kv))
                    fail($sformatf("abort by frame %0d: packet taken at edge %0d without its pair",
                                   abort_frame, e));
                if (e < ((abort_rise >= 0) ? abort_rise : 4) + 21)
                    fail($sformatf("abort by frame %0d: packet taken at edge %0d, %s %0d",
                                   abort_frame, e, "status_error rose at edge", abort_rise));
            end

            // first query of the new frame
            if (query_tvalid && query_tready && query_offered > abort_beat) begin
                $display("BENCH NOTE abort by frame %0d, edges from its first offer: %s %s, %s %s, %s",
                         abort_frame, "status_error rise", edge_text(abort_rise),
                         "first dropped key beat", edge_text(abort_key_drop),
                         $sformatf("first dropped value beat %s, packet and pair %0d, %s %0d, %s %0d",
                                   edge_text(abort_value_drop), abort_taken, "first query", e,
                                   "victim beats taken at edge 1", abort_edge1_taken));
                if (e < abort_taken + 2)
                    fail($sformatf("abort by frame %0d: first query at edge %0d, packet at %0d",
                                   abort_frame, e, abort_taken));
                abort_beat = -1;
            end

            // A core reset ends the watch once it takes effect.
            if (abort_beat >= 0 && core_low_edge() >= 3) begin
                $display("BENCH NOTE abort by frame %0d: core reset took effect at edge %0d, %s %s",
                         abort_frame, e, "status_error rise", edge_text(abort_rise));
                abort_beat = -1;
            end
        end
    end

    // RESULT SCOREBOARD

    int frame_index = 0;
    int position = 0;
    int ready_percent = 100;
    int mismatches = 0;
    int measured_frame = -1;
    longint row_start [$];
    realtime row_start_time [$];

    // Steps over frames that give no result.
    function automatic void skip_silent_frames();
        while (frame_index < frames.size() && frames[frame_index].results == 0) frame_index++;
    endfunction

    function automatic void check_result(logic [255:0] data, logic last, logic user);
        frame_t frame;
        pixel_t want;
        int band;
        int row;
        int x;
        skip_silent_frames();
        if (frame_index < frames.size() && frames[frame_index].cut_at_tuser && user &&
            position > 0) begin
            $display("BENCH NOTE frame %0d aborted after %0d of %0d results", frame_index, position,
                     frames[frame_index].results);
            frame_index++;
            position = 0;
            skip_silent_frames();
        end
        if (frame_index >= frames.size()) begin
            fail($sformatf("extra result beat %064h", data));
            return;
        end
        frame = frames[frame_index];
        band = position / (160 * frame.height);
        row = (position % (160 * frame.height)) / 160;
        x = 160 * band + position % 160;
        want = expected_result(frame, x, row);
        if (data !== want || last !== (position % 160 == 159) || user !== (position == 0)) begin
            mismatches++;
            if (mismatches == 1) explain_mismatch(data, frame_index, x, row);
            fail({$sformatf("frame %0d pixel (%0d,%0d) band %0d: ", frame_index, x, row, band),
                  $sformatf("expected %064h last %0d user %0d, ", want, position % 160 == 159,
                            position == 0),
                  $sformatf("got %064h last %0d user %0d", data, last, user)});
        end
        if (frame_index == measured_frame && position % 160 == 0) begin
            row_start.push_back(cycle);
            row_start_time.push_back($realtime);
        end
        position++;
        results_received++;
        last_progress = cycle;
        if (position == frame.results) begin
            frame_index++;
            position = 0;
        end
    endfunction

    function automatic int results_of(int f);
        if (frame_index > f) return frames[f].results;
        if (frame_index == f) return position;
        return 0;
    endfunction

    // A core reset loses every result of the frame in flight that was not yet taken.
    function automatic void cut_frame(int f);
        skip_silent_frames();
        if (frame_index == f) begin
            $display("BENCH NOTE frame %0d cut by reset after %0d of %0d results", f, position,
                     frames[f].results);
            frame_index++;
            position = 0;
        end else if (frame_index < f) begin
            fail($sformatf("reset cuts frame %0d while frame %0d is still incomplete",
                           f, frame_index));
        end
    endfunction

    logic held_valid = 1'b0;
    logic [257:0] held_beat = '0;

    always @(posedge clk) begin
        if (core_reset_acted && !core_settling()) begin
            if (held_valid && !result_tvalid) fail("result_tvalid fell before the transfer");
            if (held_valid && result_tvalid &&
                {result_tdata, result_tlast, result_tuser} !== held_beat)
                fail("result beat changed before the transfer");
        end
        if (core_low_edge() >= 5 && result_tvalid === 1'b1)
            fail($sformatf("result_tvalid high at edge %0d of rst_n low", core_low_edge()));
        if (result_tvalid && result_tready && core_reset_acted) begin
            if (result_closed())
                fail($sformatf("result transfer at edge %0d of rst_n low, %0d after it rose",
                               core_low_edge(), core_high_edge()));
            check_result(result_tdata, result_tlast, result_tuser);
        end
        held_valid <= result_tvalid && !result_tready;
        held_beat <= {result_tdata, result_tlast, result_tuser};
        result_tready <= !consumer_paused &&
                         ((ready_percent >= 100) || (($urandom % 100) < ready_percent));
    end

    // CORE MONITOR

    bit mbist_allowed = 1'b0;
    bit status_reported = 1'b0;
    bit error_held_low = 1'b0;   // status_error must be low from the release of rst_n on

    always @(posedge clk) begin
        cycle++;
        if (core_low_edge() == 3) begin
            core_reset_acted <= 1'b1;
            error_armed = 1'b0;
            error_deadline = 0;
        end
        core_low_edges <= core_low_edge();
        core_high_edges <= (core_high_edge() < 1000) ? core_high_edge() : 1000;
        if (core_reset_acted && !core_settling() && !status_reported) begin
            if (status_error && !error_armed) begin
                fail("status_error set with no cause");
                status_reported = 1'b1;
            end
            if (!status_error && error_armed && cycle > error_deadline) begin
                fail("status_error did not rise after an offending beat");
                status_reported = 1'b1;
            end
        end
        if (error_held_low && rst_n && status_error !== 1'b0 && !status_reported) begin
            fail("status_error set after the core reset that met an aborting packet");
            status_reported = 1'b1;
        end
        if (core_reset_acted && !core_settling()) begin
            if (!mbist_allowed && (mbist_done || mbist_fail != 0))
                fail($sformatf("memory test outputs done %0d fail %02h without a test",
                               mbist_done, mbist_fail));
            if (mbist_done && mbist_fail != 0)
                fail($sformatf("memory test reports fail %02h", mbist_fail));
        end
        if (core_reset_acted && !inputs_must_stay_closed &&
            cycle - last_progress > STALL_LIMIT) begin
            fail($sformatf("no transfer for %0d cycles (deadlock)", STALL_LIMIT));
            last_progress = cycle;
        end
    end

    // PIXEL PASS-THROUGH

    logic [257:0] pix_history [3];
    bit pix_locked = 1'b0;

    initial begin
        for (int i = 0; i < 3; i++) pix_history[i] = '0;
    end

    always @(posedge pix_clk) begin
        pix_history[2] <= pix_history[1];
        pix_history[1] <= pix_history[0];
        pix_history[0] <= pix_in;
        pix_in <= {next_random(), next_random(), next_random(), next_random(), 2'(next_random())};
        if (!pix_rst_n) begin
            pix_low_edges++;
            pix_high_edges = 0;
            if (pix_low_edges == 3) pix_reset_acted = 1'b1;
        end else begin
            pix_low_edges = 0;
            if (pix_high_edges < 1000) pix_high_edges++;
        end
    end

    // pix_out is judged half a cycle after each edge, against the pix_in that the edge
    // two before took. Near a pixel reset it may be zero while the pipeline refills.
    always @(negedge pix_clk) begin
        if (pix_reset_acted) begin
            if (pix_low_edges >= 3) begin
                if (pix_out !== '0) fail("pix_out not zero during the pixel reset");
                pix_locked = 1'b0;
            end else if (pix_low_edges > 0) begin
                if (pix_out !== '0 && pix_out !== pix_history[2])
                    fail("pix_out neither zero nor the delayed pix_in as the pixel reset falls");
                pix_locked = 1'b0;
            end else if (pix_high_edges <= 7 && !pix_locked) begin
                if (pix_out !== '0 && pix_out !== pix_history[2])
                    fail("pix_out neither zero nor the delayed pix_in after the pixel reset");
                if (pix_out === pix_history[2]) pix_locked = 1'b1;
            end else begin
                if (pix_out !== pix_history[2])
                    fail($sformatf("pix_out %065h, expected pix_in of three cycles before %065h",
                                   pix_out, pix_history[2]));
                pix_locked = 1'b1;
            end
        end
    end

    // RESET SEQUENCES

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic start_engine();
        rst_n = 1'b0;
        pix_rst_n = 1'b0;
        wait_cycles(12);
        #(0.3 * pix_period);
        pix_rst_n = 1'b1;
        wait_cycles(4);
        #(0.4 * clk_period);
        rst_n = 1'b1;
    endtask

    // Drops rst_n for length rising edges of clk, at a fraction of a cycle after an edge.
    // Frame cut (if any) loses its remaining results once the reset has acted, and the
    // test phase advances then, so that beats held for it are offered from that edge on.
    task automatic core_reset(int length, real fraction, int cut);
        #(fraction * clk_period);
        rst_n = 1'b0;
        wait (core_low_edges >= 3);
        if (cut >= 0) cut_frame(cut);
        phase++;
        wait (core_low_edges >= length);
        #(fraction * clk_period);
        first_query_edge = -1;
        first_kv_edge = -1;
        rst_n = 1'b1;
    endtask

    task automatic pixel_reset(int length, real fraction);
        @(posedge pix_clk);
        #(fraction * pix_period);
        pix_rst_n = 1'b0;
        repeat (length) @(posedge pix_clk);
        #(fraction * pix_period);
        pix_rst_n = 1'b1;
    endtask

    bit pixel_reset_request = 1'b0;
    int pixel_reset_length = 4;
    real pixel_reset_fraction = 0.0;
    real pixel_reset_delay = 0.0;

    initial begin
        forever begin
            wait (pixel_reset_request);
            #(pixel_reset_delay);
            pixel_reset(pixel_reset_length, pixel_reset_fraction);
            pixel_reset_request = 1'b0;
        end
    end

    task automatic wait_for_key_transfer();
        do @(posedge clk); while (!(key_tvalid && key_tready));
    endtask

    task automatic wait_for_query_transfer();
        do @(posedge clk); while (!(query_tvalid && query_tready));
    endtask

    // Inputs must open within a few cycles of the tail's end for a source that is waiting.
    task automatic check_reopen(string label);
        wait_cycles(30);
        $display("BENCH NOTE %s: first query and key transfers at edges %0d and %0d after rst_n rose",
                 label, first_query_edge, first_kv_edge);
        if (first_query_edge < 0 || first_query_edge > 16)
            fail($sformatf("%s: query input did not reopen", label));
        if (first_kv_edge < 0 || first_kv_edge > 16)
            fail($sformatf("%s: key input did not reopen", label));
    endtask

    task automatic wait_frames_done();
        skip_silent_frames();
        while (!(frame_index >= frames.size() && query_next >= query_beats.size() &&
                 key_next >= key_beats.size() && value_next >= value_beats.size())) begin
            @(posedge clk);
            skip_silent_frames();
        end
    endtask

    // FRAME PLANS

    // Every run first lists its frames, and one loop builds them all, so that the frame
    // builder is compiled once and not once for every run.
    typedef struct {
        bit lone_packet;
        int width;
        int height;
        int score_scale;
        int out_scale;
        int style;
        int amplitude;
        int data_rows;      // rows of data built, 0 for all
        int query_pause;    // cycles the query source idles before each beat
        bit holdback;       // query rows wait for their leading key and value row
        int stub_queries;   // queries of a frame aborted before any result, -1 for a whole frame
        bit stub_all_kv;    // the aborted frame keeps all its keys and values
        int stray_after;    // queries before an illegal packet in the frame, -1 for none
        int stray_width;
        int stray_height;
    } plan_t;

    plan_t plans[$];

    function automatic void plan_frame(int width, int height, int score_scale, int out_scale,
                                       int style, int amplitude);
        plan_t plan;
        plan.lone_packet = 1'b0;
        plan.width = width;
        plan.height = height;
        plan.score_scale = score_scale;
        plan.out_scale = out_scale;
        plan.style = style;
        plan.amplitude = amplitude;
        plan.data_rows = 0;
        plan.query_pause = 0;
        plan.holdback = 1'b0;
        plan.stub_queries = -1;
        plan.stub_all_kv = 1'b0;
        plan.stray_after = -1;
        plans.push_back(plan);
    endfunction

    function automatic void plan_stub(int queries, bit all_kv);
        plan_frame(160, 7, 30, 128, STYLE_RANDOM, 20);
        plans[plans.size() - 1].stub_queries = queries;
        plans[plans.size() - 1].stub_all_kv = all_kv;
    endfunction

    // An illegal packet goes out among the last planned frame's queries, after the given
    // number of them.
    function automatic void plan_stray_packet(int queries, int width, int height);
        plans[plans.size() - 1].stray_after = queries;
        plans[plans.size() - 1].stray_width = width;
        plans[plans.size() - 1].stray_height = height;
    endfunction

    function automatic void plan_packet(int width, int height);
        plan_frame(width, height, 30, 128, STYLE_RANDOM, 0);
        plans[plans.size() - 1].lone_packet = 1'b1;
    endfunction

    int packet_at [$];   // query beat of each lone packet

    function automatic void build_frames();
        int f;
        foreach (plans[i]) begin
            if (plans[i].lone_packet) begin
                packet_at.push_back(query_beats.size());
                push_packet(plans[i].width, plans[i].height, plans[i].score_scale,
                            plans[i].out_scale, 1'b0);
            end else begin
                hold_queries = plans[i].holdback;
                f = add_frame(plans[i].width, plans[i].height, plans[i].score_scale,
                              plans[i].out_scale, plans[i].style, plans[i].amplitude,
                              plans[i].data_rows, plans[i].query_pause);
                if (plans[i].stub_queries >= 0)
                    make_stub(f, plans[i].stub_queries, plans[i].stub_all_kv);
                if (plans[i].stray_after >= 0)
                    add_stray_packet(f, plans[i].stray_after, plans[i].stray_width,
                                     plans[i].stray_height);
            end
        end
    endfunction

    // Holds the first beats of frame f on all three inputs until test phase p.
    function automatic void hold_frame(int f, int p);
        query_beats[frames[f].first_query].wait_phase = p;
        key_beats[frames[f].first_kv].wait_phase = p;
        value_beats[frames[f].first_kv].wait_phase = p;
    endfunction

    // The source idles for the given number of cycles before it offers the beat.
    function automatic void stall_query(int beat, int cycles);
        query_beats[beat].pause = cycles;
    endfunction

    function automatic void stall_kv(int beat, int cycles);
        key_beats[beat].pause = cycles;
        value_beats[beat].pause = cycles;
    endfunction

    function automatic void plan_run();
        pix_running = test_name == "workload" || test_name == "passthru";
        case (test_name)
            "workload": plan_frame(160, 16, 24, 140, STYLE_RANDOM, 24);
            "limits": begin
                plan_frame(320, 9, 10, 230, STYLE_EXTREME, 40);
                plan_frame(160, TALL_HEIGHT, 5, 97, STYLE_RANDOM, 30);
                plans[1].data_rows = TALL_ROWS;
            end
            "backpressure": plan_frame(160, 9, 30, 160, STYLE_SATURATED, 0);
            "query_holdback": begin
                plan_frame(160, 9, 36, 128, STYLE_RANDOM, 20);
                plans[0].holdback = 1'b1;
                plan_frame(160, 7, 44, 121, STYLE_RANDOM, 24);
                plans[1].query_pause = SLOW_QUERY_PAUSE;
                plan_frame(160, 7, 100, 181, STYLE_LATE_MAX, 0);
            end
            "frames": begin
                plan_frame(320, 7, 24, 150, STYLE_RANDOM, 24);
                plan_frame(160, 7, 50, 200, STYLE_RANDOM, 16);
                plan_frame(320, 9, 30, 90, STYLE_RANDOM, 40);
                plan_frame(160, 7, 16, 255, STYLE_RANDOM, 24);
            end
            "malformed": begin
                plan_frame(160, 7, 30, 128, STYLE_RANDOM, 20);
                plan_frame(160, 7, 12, 100, STYLE_RANDOM, 30);
                plan_packet(100, 600);
                plan_frame(160, 7, 25, 128, STYLE_RANDOM, 20);
                plan_stray_packet(40, 320, 2048);
                plan_packet(160, 3);
                plan_packet(2720, 20);
                plan_frame(160, 7, 70, 128, STYLE_RANDOM, 12);
            end
            "resets": begin
                plan_frame(160, 9, 30, 128, STYLE_RANDOM, 20);
                plan_frame(160, 10, 20, 170, STYLE_RANDOM, 20);
                plan_frame(160, 7, 40, 128, STYLE_RANDOM, 16);
                plan_frame(160, 9, 10, 200, STYLE_RANDOM, 40);
                plan_frame(160, 7, 33, 128, STYLE_RANDOM, 20);
                plan_frame(160, 9, 50, 111, STYLE_RANDOM, 20);
                plan_frame(160, 7, 25, 140, STYLE_RANDOM, 30);
            end
            "realign": begin
                plan_frame(160, 7, 30, 128, STYLE_RANDOM, 20);
                plan_frame(160, 7, 40, 150, STYLE_RANDOM, 24);
                plan_frame(160, 7, 28, 128, STYLE_RANDOM, 20);
                plan_frame(160, 7, 45, 110, STYLE_RANDOM, 16);
                plan_frame(160, 7, 35, 128, STYLE_RANDOM, 24);
                plan_frame(160, 7, 20, 170, STYLE_RANDOM, 20);
            end
            "abort": begin
                plan_frame(160, 10, 30, 128, STYLE_RANDOM, 20);
                plan_stub(0, 1'b0);
                plan_frame(160, 7, 42, 120, STYLE_RANDOM, 24);
                for (int k = 0; k < ABORT_ROUNDS; k++) begin
                    plan_stub(ABORT_ROUNDS - 1 - k, 1'b0);
                    plan_frame(160, 7, 25 + 5 * k, 128 + 9 * k, STYLE_RANDOM, 20);
                end
                plan_stub(0, 1'b1);
                plan_frame(160, 7, 38, 140, STYLE_RANDOM, 20);
            end
            "abort_reset": begin
                for (int r = 0; r < RESET_ABORT_ROUNDS; r++) begin
                    plan_frame(160, 7, 30 + 4 * r, 128 + 5 * r, STYLE_RANDOM, 20);
                    plan_frame(160, 7, 44 - 3 * r, 110 + 9 * r, STYLE_RANDOM, 24);
                    plan_frame(160, 7, 26 + 6 * r, 140 - 7 * r, STYLE_RANDOM, 16);
                end
            end
            "passthru": begin
                plan_frame(160, 7, 30, 128, STYLE_RANDOM, 20);
                for (int r = 0; r < EXIT_ROUNDS; r++) plan_frame(160, 7, 30, 128, STYLE_RANDOM, 20);
            end
            "mbist": plan_frame(160, 7, 30, 128, STYLE_RANDOM, 20);
            default: fail($sformatf("unknown run '%s'", test_name));
        endcase
    endfunction

    // Ends a run whose last frame need not finish: a core reset cuts it, and the bench
    // then waits out the tail so that no result may follow.
    task automatic end_with_reset(int f);
        core_reset(8, 0.5, f);
        wait_cycles(20);
    endtask

    // RUNS

    task automatic run_workload();
        longint span;
        measured_frame = 0;
        start_engine();
        wait_frames_done();
        if (row_start.size() < 13) begin
            fail("workload: throughput window not reached");
        end else begin
            span = row_start[12] - row_start[4];
            $display("FIGURE cycles_per_16px %0d", (span * 16 + 640) / 1280);
            $display("FIGURE steady_start_ns %0d", longint'(row_start_time[4]));
            $display("FIGURE steady_end_ns %0d", longint'(row_start_time[12]));
        end
    endtask

    // The second frame is 1,027 rows tall, and a core reset cuts it once four of its rows
    // are out and right.
    task automatic run_limits();
        source_gap = 15;
        start_engine();
        while (results_of(1) < TALL_RESULTS) @(posedge clk);
        note_reset("core reset in the tall frame", 1);
        end_with_reset(1);
    endtask

    // The data are extreme, and both sources also stall for long stretches in mid-row:
    // keys and values in the last row that output row 0 needs and in the row that waits
    // for a free slot, queries in rows 3 and 6.
    task automatic run_backpressure();
        stall_kv(kv_index(0, 6, 100), 1500);
        stall_query(query_index(0, 0, 3, 90), 3000);
        stall_kv(kv_index(0, 8, 70), 3000);
        stall_query(query_index(0, 0, 6, 30), 2500);
        ready_percent = 0;
        start_engine();
        wait (result_tvalid === 1'b1 && core_reset_acted);
        wait_cycles(3000);
        ready_percent = 35;
        wait (results_received >= 600);
        ready_percent = 0;
        wait_cycles(1500);
        ready_percent = 60;
        wait_frames_done();
    endtask

    task automatic run_query_holdback();
        start_engine();
        wait_frames_done();
    endtask

    // Each frame follows the one before at once, and the width changes at every step.
    // Frame 2 is aborted: its queries stop after two band rows and a half, and the packet
    // of frame 3 follows once 170 of its results are out, which include the right edge
    // of band 0 with its halo from band 1.
    task automatic run_frames();
        source_gap = 10;
        for (int i = query_index(2, 0, 2, 80); i < frames[3].first_query; i++)
            query_beats[i].skipped = 1'b1;
        frames[2].cut_at_tuser = 1'b1;
        abort_with(3, 1);
        query_beats[frames[3].first_query].wait_results = frames[2].first_result + 170;
        start_engine();
        wait_frames_done();
        if (status_error !== 1'b1) fail("status_error not set after the abort");
    endtask

    // Waits until the flagged beat has had its time to raise status_error.
    task automatic check_flag(string label);
        while (!error_armed || cycle <= error_deadline) @(posedge clk);
        wait_cycles(1);
        if (status_error !== 1'b1) fail($sformatf("status_error not set by %s", label));
    endtask

    // ILLEGAL PACKET IN MID-FRAME
    // The packet goes out once the inputs have been idle for STRAY_IDLE cycles, together with
    // the next key and value beats, and the next query follows it at once. No source leaves a
    // valid gap, since a refusal only shows at the ports while a beat waits. Edges count from
    // the first at which the packet is offered (edge 1). With nothing ahead and every credit
    // free, the key and value inputs may take a beat at edge 1 and refuse from edge 2, the
    // query input takes the packet at edge 4, and status_error rises and all three inputs
    // take their next beats at edge 6.
    localparam int STRAY_IDLE = 100;
    localparam int STRAY_TAKEN = 4;
    localparam int STRAY_REOPEN = 6;
    localparam int STRAY_WATCH = 32;     // edges over which the first transfers are reported

    bit stray_checked = 1'b0;
    string stream_names [3] = '{"query", "key", "value"};

    task automatic check_stray_packet();
        int rise;
        int reopen [3];
        logic [2:0] offered;
        logic [2:0] transfer;
        bit edge1_taken;
        rise = -1;
        reopen = '{-1, -1, -1};
        edge1_taken = 1'b0;
        do @(posedge clk); while (!(query_tvalid && query_offered == stray_beat));
        $display("BENCH NOTE illegal packet in mid-frame offered at cycle %0d after %0d %s",
                 cycle, query_next - frames[stray_frame].first_query - 1,
                 $sformatf("queries and %0d key and %0d value beats of frame %0d",
                           key_next - frames[stray_frame].first_kv,
                           value_next - frames[stray_frame].first_kv, stray_frame));
        if (status_error !== 1'b0) fail("status_error not low before the illegal packet");

        // Each edge sees the port values from before it.
        for (int e = 1; e <= STRAY_WATCH; e++) begin
            if (e > 1) @(posedge clk);
            offered = {value_tvalid, key_tvalid, query_tvalid};
            transfer = offered & {value_tready, key_tready, query_tready};
            if (rise < 0 && status_error === 1'b1) rise = e - 1;
            if (e >= 2 && e <= STRAY_REOPEN + 1 && status_error !== (e == STRAY_REOPEN + 1))
                fail($sformatf("status_error %b after edge %0d of an illegal packet, %s %0d",
                               status_error, e - 1, "which must set it at edge", STRAY_REOPEN));
            if (e <= STRAY_TAKEN && query_offered != stray_beat)
                fail($sformatf("illegal packet left the query port before edge %0d", e));
            if (e == 1 && (transfer[1] || transfer[2])) edge1_taken = 1'b1;
            for (int i = 0; i < 3; i++) begin
                if (e <= STRAY_REOPEN && !offered[i])
                    fail($sformatf("%s source idle at edge %0d of the illegal packet",
                                   stream_names[i], e));
                if (transfer[i] && e < STRAY_REOPEN && (i > 0 ? e >= 2 : e != STRAY_TAKEN))
                    fail($sformatf("%s transfer at edge %0d of an illegal packet in mid-frame",
                                   stream_names[i], e));
                if (!transfer[i] && (e == STRAY_REOPEN || (i == 0 && e == STRAY_TAKEN)))
                    fail($sformatf("%s input refused its beat at edge %0d of an illegal packet",
                                   stream_names[i], e));
                if (e >= STRAY_REOPEN && transfer[i] && reopen[i] < 0) reopen[i] = e;
            end
        end
        $display("BENCH NOTE illegal packet: status_error rose at edge %0d, %s %0d, %0d and %0d, %s",
                 rise, "first query, key and value transfers after it at edges", reopen[0],
                 reopen[1], reopen[2], $sformatf("key or value beat taken at edge 1 %0d",
                                                 edge1_taken));
        steady_offer = 1'b0;
        stray_checked = 1'b1;
    endtask

    // The first three parts end with a core reset once status_error has risen, each for
    // one kind of offence, the third for an illegal packet with no frame in flight. The
    // fourth runs two whole frames. The first of them takes an illegal packet after 40 of
    // its queries, while its key and value source waits at beat 60, and then breaks every
    // counting rule, so that the results show that the engine went by its own count.
    task automatic run_malformed();
        string offences [3];
        int stray_kv;
        offences = '{"key_tuser and value_tuser that differ", "a misplaced query tlast",
                     "an illegal packet"};
        stray_kv = kv_index(2, 0, 60);
        source_gap = 10;
        key_beats[kv_index(0, 0, 30)].user = 1'b1;
        key_beats[kv_index(0, 0, 30)].flagged = 1'b1;
        value_beats[kv_index(0, 0, 30)].flagged = 1'b1;
        query_beats[query_index(1, 0, 0, 40)].last = 1'b1;
        query_beats[query_index(1, 0, 0, 40)].flagged = 1'b1;
        query_beats[query_index(2, 0, 2, 40)].last = 1'b1;
        query_beats[query_index(2, 0, 3, 159)].last = 1'b0;
        key_beats[kv_index(2, 1, 159)].last = 1'b0;
        value_beats[kv_index(2, 3, 50)].last = 1'b1;
        value_beats[kv_index(2, 4, 70)].user = 1'b1;
        key_beats[kv_index(2, 5, 100)].user = 1'b1;
        query_beats[packet_at[0]].flagged = 1'b1;
        query_beats[packet_at[0]].wait_phase = 2;
        query_beats[packet_at[1]].wait_kv = frames[3].first_kv;
        hold_frame(1, 1);
        hold_frame(2, 3);
        query_beats[stray_beat].wait_phase = 4;
        key_beats[stray_kv].wait_phase = 4;
        value_beats[stray_kv].wait_phase = 4;

        start_engine();

        // One call of core_reset serves all three parts. Verilator gives each call a trigger
        // of its own, and a 513th trigger made every run of the bench about 2% slower.
        for (int part = 0; part < 3; part++) begin
            check_flag(offences[part]);

            // The key and value source must have reached frame 1 before the reset, or its
            // first marked beat would open the next frame after realignment.
            if (part == 1) while (kv_accepted() <= frames[1].first_kv) @(posedge clk);
            core_reset(8, 0.5, (part < 2) ? part : -1);
        end

        // illegal packet in mid-frame, once the inputs have been idle
        while (query_next < stray_beat || kv_accepted() < stray_kv) @(posedge clk);
        wait_cycles(STRAY_IDLE);
        steady_offer = 1'b1;
        next_phase();
        check_stray_packet();
        check_flag("an illegal packet in mid-frame");
        while (results_of(3) < 320) @(posedge clk);
        end_with_reset(3);
    endtask

    // Lets the pixel clock run on for a few cycles after a pixel reset, then stops it.
    task automatic stop_pixel_clock();
        wait (!pixel_reset_request);
        repeat (12) @(posedge pix_clk);
        pix_running = 1'b0;
    endtask

    // Waits until the frames before f are out and frame f has every input of its output
    // row 0, so that the stripes compute it, and then for the given number of cycles.
    task automatic wait_computing(int f, int cycles);
        while (frame_index < f ||
               kv_accepted() < frames[f].first_kv + 7 * kv_row_beats(frames[f].width, 0) ||
               query_next <= query_index(f, 0, 0, 159)) @(posedge clk);
        wait_cycles(cycles);
    endtask

    function automatic void note_reset(string label, int f);
        $display("BENCH NOTE %s at cycle %0d: frame %0d has %0d results out, %0d %s",
                 label, cycle, f, results_of(f), kv_accepted() - frames[f].first_kv,
                 $sformatf("key and %0d query beats in", query_next - frames[f].first_query));
    endfunction

    // Each reset falls a different number of cycles after an input transfer, so that it
    // meets every beat of the ingress's transfer of one pixel into the stripes. Three
    // core resets land while the stripes compute, each at another point of the frame,
    // and the frame after each must come out complete.
    task automatic run_resets();
        hold_frame(5, 4);
        start_engine();

        // core reset alone, shortest, during key and value traffic
        while (key_next < frames[0].first_kv + 500) @(posedge clk);
        wait_for_key_transfer();
        note_reset("core reset during input traffic", 0);
        core_reset(8, 0.3, 0);
        check_reopen("core reset during input traffic");

        // core reset alone, long, while results flow and the stripes compute the second row
        while (results_of(1) < 30) @(posedge clk);
        wait_for_query_transfer();
        wait_cycles(1);
        note_reset("long core reset during result traffic", 1);
        core_reset(40, 0.6, 1);
        check_reopen("long core reset during result traffic");

        // pixel reset alone, shortest and long, while the core computes a whole frame
        while (results_of(2) < 50) @(posedge clk);
        pix_running = 1'b1;
        pixel_reset(4, 0.45);
        while (results_of(2) < 600) @(posedge clk);
        pixel_reset(25, 0.9);
        stop_pixel_clock();

        // both resets, shortest, pixel reset inside the core reset, about 120 cycles into
        // the computation of the first row, while keys and values still arrive
        wait_computing(3, 120);
        pix_running = 1'b1;
        wait_for_key_transfer();
        wait_cycles(2);
        pixel_reset_length = 4;
        pixel_reset_fraction = 0.1;
        pixel_reset_delay = 1.3;
        pixel_reset_request = 1'b1;
        note_reset("both resets, shortest", 3);
        core_reset(8, 0.85, 3);
        stop_pixel_clock();
        check_reopen("both resets, shortest");

        // core reset between frames, with the next frame waiting at the inputs
        while (frame_index <= 4 || key_next < frames[5].first_kv) @(posedge clk);
        wait_cycles(20);
        note_reset("core reset between frames", 5);
        core_reset(8, 0.5, -1);
        check_reopen("core reset between frames");

        // both resets, core reset inside a longer pixel reset, once the first two rows
        // of that frame are out and right
        while (results_of(5) < 320) @(posedge clk);
        pix_running = 1'b1;
        wait_for_query_transfer();
        pixel_reset_length = 20;
        pixel_reset_fraction = 0.7;
        pixel_reset_delay = 0.0;
        pixel_reset_request = 1'b1;
        wait_cycles(3);
        note_reset("core reset inside a pixel reset", 5);
        core_reset(8, 0.1, 5);
        stop_pixel_clock();
        check_reopen("core reset inside a pixel reset");

        // the last frame must come out complete
        wait_frames_done();
    endtask

    // The key and value streams meet three core resets out of step with each other and with
    // the packets: values held back while keys run on, a packet offered at the reset's first
    // edge with its pair 30 cycles after the release, and a packet waiting with five queries
    // behind it. Every frame must come out from its own keys and values, with status_error low.
    task automatic run_realign();
        longint offered;
        value_beats[kv_index(0, 1, 40)].wait_phase = 1;
        query_beats[frames[2].first_query].wait_phase = 2;
        key_beats[frames[2].first_kv].wait_phase = 4;
        value_beats[frames[2].first_kv].wait_phase = 4;
        query_beats[frames[3].first_query].pause = 300;
        frames[3].packet_first = 1'b1;
        query_beats[frames[4].first_query + 6].wait_phase = 5;
        key_beats[frames[4].first_kv].wait_phase = 6;
        value_beats[frames[4].first_kv].wait_phase = 6;
        start_engine();

        // keys ahead of values, values held from beat 200
        while (value_next < kv_index(0, 1, 40)) @(posedge clk);
        repeat (50) if (key_next < kv_index(0, 1, 42)) @(posedge clk);
        note_reset("core reset with the keys ahead of the values", 0);
        $display("BENCH NOTE %0d key and %0d value beats of frame 0 taken", key_next,
                 value_next);
        core_reset(8, 0.5, 0);
        while (frame_index <= 1) @(posedge clk);

        // packet offered at the reset's first edge
        @(posedge clk);
        next_phase();
        @(posedge clk);
        note_reset("core reset as a packet is offered", 2);
        core_reset(8, 0.5, -1);
        wait_cycles(30);
        phase++;

        // packet and five queries offered without their pair, while frame 3 computes
        while (frame_index <= 2 || (!(query_tvalid && query_offered == frames[4].first_query) &&
                                    query_taken_edge(frames[4].first_query) < 0)) @(posedge clk);
        offered = cycle;
        wait_cycles(50 + $urandom % 201);
        note_reset("core reset behind a waiting packet", 4);
        $display("BENCH NOTE packet of frame 4 offered %0d cycles before the reset", cycle - offered);
        core_reset(8, 0.5, 3);
        wait_cycles(30);
        phase++;
        while (results_of(5) < 20) @(posedge clk);
        end_with_reset(5);
    endtask

    // Raises the test phase between edges, so that every source sees it at the same edge.
    task automatic next_phase();
        #(0.25 * clk_period);
        phase++;
    endtask

    // Frame f's first key and value pair is offered from the given number of edges after
    // the transfer of a query beat.
    function automatic void pair_after(int f, int query_beat, int edges);
        key_beats[frames[f].first_kv].after_packet = query_beat;
        key_beats[frames[f].first_kv].packet_delay = edges;
        value_beats[frames[f].first_kv].after_packet = query_beat;
        value_beats[frames[f].first_kv].packet_delay = edges;
    endfunction

    // Frame f's packet aborts the frame in flight. The new frame's first key and value pair
    // is offered from the given number of edges after the packet is first offered, and never
    // at that first edge, where the victim's count is still open.
    function automatic void abort_with(int f, int edges);
        query_beats[frames[f].first_query].aborts = 1'b1;
        key_beats[frames[f].first_kv].after_offer = frames[f].first_query;
        key_beats[frames[f].first_kv].offer_delay = edges;
        value_beats[frames[f].first_kv].after_offer = frames[f].first_query;
        value_beats[frames[f].first_kv].offer_delay = edges;
    endfunction

    task automatic expect_start(int f, int limit);
        longint offered;
        while (query_offered_edge(frames[f].first_query) < 0) @(posedge clk);
        offered = cycle;
        while (results_of(f) == 0 && cycle < offered + limit) @(posedge clk);
        if (results_of(f) == 0)
            fail($sformatf("frame %0d: no result within %0d cycles of its packet", f, limit));
        else
            $display("BENCH NOTE frame %0d: first result %0d cycles after its packet was offered",
                     f, cycle - offered);
    endtask

    // Three kinds of abort. A packet with only its first pair follows the last query of a
    // 160 x 10 frame at once, and a second packet aborts it: the whole frame before must come
    // out. Then four aborts of a frame with 3 to 0 queries, where the new frame's first pair
    // is offered 1 to 4 edges after its packet first is. Last, after a core reset, a packet
    // aborts one whose keys and values start 100 cycles later.
    task automatic run_abort();
        int last;
        last = 3 + 2 * ABORT_ROUNDS;
        pair_after(1, frames[1].first_query - 1, 1);
        abort_with(2, 8);
        for (int k = 0; k < ABORT_ROUNDS; k++) begin
            hold_frame(3 + 2 * k, k + 1);
            abort_with(4 + 2 * k, k + 1);
        end
        query_beats[frames[last].first_query].wait_phase = ABORT_ROUNDS + 2;
        key_beats[frames[last].first_kv].wait_phase = ABORT_ROUNDS + 3;
        value_beats[frames[last].first_kv].wait_phase = ABORT_ROUNDS + 3;
        abort_with(last + 1, 1);
        start_engine();
        while (frame_index <= 2) @(posedge clk);

        for (int k = 0; k < ABORT_ROUNDS; k++) begin
            next_phase();
            expect_start(4 + 2 * k, START_LIMIT);
            while (frame_index <= 4 + 2 * k) @(posedge clk);
        end

        // The reset clears status_error, so that the last abort shows its rise.
        core_reset(8, 0.5, -1);
        wait_cycles(20);
        next_phase();
        wait_cycles(100);
        next_phase();
        while (results_of(last + 1) < 160) @(posedge clk);
        end_with_reset(last + 1);
    endtask

    // ABORTING PACKET MET BY A CORE RESET
    // Each round has three 160 x 7 frames, n, y and z. Packet y is offered after some of n's
    // queries, once every frame before n is out, and aborts n. rst_n falls a set number of
    // edges after the first edge at which y is offered, before or after the abort takes
    // effect. The sources are not reset and go on from where each stood, so packet y is still
    // on the port after the reset and must open its frame with its own first pair. Frames y
    // and z must be complete and right, and status_error low from the release of rst_n on.
    task automatic run_abort_reset();
        int n;
        int y;
        int queries;
        int kv_stop;
        for (int r = 0; r < RESET_ABORT_ROUNDS; r++) begin
            n = 3 * r;
            y = n + 1;
            for (int i = frames[n].first_query + 1 + reset_abort_queries[r];
                 i < frames[y].first_query; i++)
                query_beats[i].skipped = 1'b1;
            abort_with(y, 1);
            query_beats[frames[y].first_query].wait_phase = 2 * r + 1;
            if (reset_abort_kv_stop[r] >= 0) begin
                key_beats[frames[n].first_kv + reset_abort_kv_stop[r]].wait_phase = 2 * r + 1;
                value_beats[frames[n].first_kv + reset_abort_kv_stop[r]].wait_phase = 2 * r + 1;
            end
        end
        start_engine();

        for (int r = 0; r < RESET_ABORT_ROUNDS; r++) begin
            n = 3 * r;
            y = n + 1;
            queries = frames[n].first_query + 1 + reset_abort_queries[r];
            kv_stop = (reset_abort_kv_stop[r] >= 0) ? frames[n].first_kv + reset_abort_kv_stop[r]
                                                    : frames[y].first_kv;
            while (frame_index < n || query_next < queries || kv_accepted() < kv_stop)
                @(posedge clk);
            error_held_low = 1'b0;
            next_phase();
            while (query_offered_edge(frames[y].first_query) < 0) @(posedge clk);
            repeat (reset_abort_offset[r]) @(posedge clk);
            $display("BENCH NOTE round %0d: rst_n falls %0d edges after packet %0d is first %s",
                     r, reset_abort_offset[r], y,
                     $sformatf("offered, with %0d queries and %0d key beats of frame %0d taken",
                               reset_abort_queries[r], key_next - frames[n].first_kv, n));
            core_reset(8, 0.5, n);
            error_held_low = 1'b1;
            while (frame_index <= n + 2) @(posedge clk);
        end
    endtask

    task automatic run_passthru();
        for (int r = 0; r < EXIT_ROUNDS; r++) hold_frame(r + 1, r + 2);
        scan_running = 1'b1;
        rst_n = 1'b0;
        pix_rst_n = 1'b0;
        wait_cycles(8);
        #(0.2 * pix_period);
        pix_rst_n = 1'b1;

        // core held in reset
        wait_cycles(1000);
        pixel_reset(4, 0.3);
        wait_cycles(200);
        #(0.55 * clk_period);
        rst_n = 1'b1;

        // core busy
        wait (results_received >= 10);
        pixel_reset(4, 0.8);
        wait (results_received >= 60);
        pixel_reset(30, 0.05);
        wait_cycles(200);
        end_with_reset(0);
        run_capture_cycles();

        // test mode while results flow
        for (int r = 0; r < EXIT_ROUNDS; r++) test_mode_round(r + 1, r);
    endtask

    // TEST MODE
    // With the core held in reset and the core and pixel clocks stopped, test_mode rises
    // while the reference is stopped, as the tester does. In capture mode the pass-through
    // takes the group 0 shift clock, which must rise on reference pulses 1, 5, 9 and so on
    // from the start state, so from the ninth pulse on pix_out must be the pix_in of eight
    // pulses before the latest rise. Seven capture cycles stay short of the nine edges after
    // which the core's reset tail, which test mode releases, would open the inputs.
    localparam int CAPTURE_PULSES = 28;

    task automatic run_capture_cycles();
        logic [257:0] offered [CAPTURE_PULSES + 1];
        int group_pulse;

        #(0.5 * clk_period);
        rst_n = 1'b0;
        wait_cycles(10);
        clk_running = 1'b0;
        pix_running = 1'b0;
        scan_running = 1'b0;
        #4.0;
        if (clk !== 1'b0 || pix_clk !== 1'b0 || scan_clk !== 1'b0) fail("clocks did not stop low");
        test_mode = 1'b1;
        #2.0;

        for (int p = 1; p <= CAPTURE_PULSES; p++) begin
            offered[p] = {next_random(), next_random(), next_random(), next_random(), 2'(p)};
            pix_in = offered[p];
            #0.5 scan_clk = 1'b1;
            #0.5 scan_clk = 1'b0;
            group_pulse = p - (p - 1) % 4;
            if (p >= 9 && pix_out !== offered[group_pulse - 8])
                fail($sformatf("test mode: pix_out after reference pulse %0d is not the pix_in of pulse %0d",
                               p, group_pulse - 8));
        end

        #2.0;
        test_mode = 1'b0;
        #2.0;
        clk_running = 1'b1;
        wait_cycles(10);
        #(0.5 * clk_period);
        rst_n = 1'b1;
        wait_cycles(20);
    endtask

    // Outputs after a test-mode exit. The first edge after the exit already resets the
    // engine, so no input may be taken and no result offered from that edge on, and the
    // outputs must be quiet after it and every later edge of the reset and its tail.
    int exit_edges = -1;         // rising clk edges since the exit, -1 outside the check
    bit consumer_paused = 1'b0;  // result_tready held low

    always @(posedge clk) begin
        if (exit_edges >= 0 && exit_edges <= EXIT_CHECK_EDGES) begin
            if (exit_edges < EXIT_CHECK_EDGES &&
                ((query_tvalid && query_tready) || (key_tvalid && key_tready) ||
                 (value_tvalid && value_tready)))
                fail($sformatf("input transfer at edge %0d after the test-mode exit",
                               exit_edges + 1));
            if (exit_edges < EXIT_CHECK_EDGES && result_tvalid !== 1'b0)
                fail($sformatf("result_tvalid %b at edge %0d after the test-mode exit",
                               result_tvalid, exit_edges + 1));
            exit_edges <= exit_edges + 1;
        end
    end

    always @(negedge clk) begin
        if (exit_edges > 0 && exit_edges <= EXIT_CHECK_EDGES &&
            {result_tvalid, query_tready, key_tready, value_tready, status_error, mbist_done} !== '0)
            fail({$sformatf("after edge %0d of the test-mode exit: result_tvalid %b, ", exit_edges,
                            result_tvalid),
                  $sformatf("tready %b%b%b, status_error %b, mbist_done %b", query_tready,
                            key_tready, value_tready, status_error, mbist_done)});
    end

    task automatic reference_pulses(int count);
        repeat (count) begin
            #0.5 scan_clk = 1'b1;
            #0.5 scan_clk = 1'b0;
        end
    endtask

    // The source gives up the rest of frame f, apart from the beat that each port holds.
    function automatic void abandon_frame(int f);
        int query_end;
        int kv_end;
        query_end = (f + 1 < frames.size()) ? frames[f + 1].first_query : query_beats.size();
        kv_end = (f + 1 < frames.size()) ? frames[f + 1].first_kv : key_beats.size();
        for (int i = query_next + 1; i < query_end; i++) query_beats[i].skipped = 1'b1;
        for (int i = key_next + 1; i < kv_end; i++) key_beats[i].skipped = 1'b1;
        for (int i = value_next + 1; i < kv_end; i++) value_beats[i].skipped = 1'b1;
    endfunction

    // Frame f computes until some of its results are out. Then the tester enters test mode
    // by steps 1 to 4 of the plan, shifts 4 to 44 cycles of random scan data, with a capture
    // cycle in passes 1 and 2, and leaves by steps 5 to 7 with rst_n low. In RTL the chains
    // are not stitched, so in test mode the flops run on the shift clocks, and the egress
    // leaves test mode in a state that differs from pass to pass. result_tready is held
    // through test mode, high in even passes and low in odd ones, and is low from the exit.
    task automatic test_mode_round(int f, int round);
        int results;
        int shifts;
        int capture_at;
        bit drain;
        results = 1 + random_below(200);
        shifts = 4 + random_below(41);
        capture_at = (round == 1 || round == 2) ? random_below(shifts) : -1;
        drain = round % 2 == 0;
        phase++;
        while (results_of(f) < results) @(posedge clk);
        $display("BENCH NOTE test mode at cycle %0d: %0d results of frame %0d out, %0d shift %s",
                 cycle, results_of(f), f, shifts,
                 $sformatf("cycles, capture before %0d, result_tready %0d", capture_at, drain));

        // entry
        reference_pulses(2);
        consumer_paused = 1'b1;
        clk_rest = 1'b1;
        clk_running = 1'b0;
        #(2.0 * clk_period);
        cut_frame(f);
        abandon_frame(f);
        result_tready = drain;
        #10.0;
        rst_n = 1'b0;
        pix_rst_n = 1'b0;
        test_mode = 1'b1;
        #10.0;
        scan_en = 1'b1;
        clk_rest = 1'b0;
        #10.0;

        // shift and capture
        for (int s = 0; s < shifts; s++) begin
            if (s == capture_at) begin
                scan_en = 1'b0;
                #2.0;
                reference_pulses(4);
                scan_en = 1'b1;
                #2.0;
            end
            scan_in = {next_random(), next_random(), 16'(next_random())};
            reference_pulses(4);
        end

        // exit
        scan_en = 1'b0;
        result_tready = 1'b0;
        #10.0;
        test_mode = 1'b0;
        #10.0;
        exit_edges = 0;
        clk_running = 1'b1;
        wait_cycles(8);
        #(0.5 * clk_period);
        rst_n = 1'b1;
        wait_cycles(EXIT_CHECK_EDGES - 8);
        consumer_paused = 1'b0;
    endtask

    task automatic run_mbist();
        longint started;
        mbist_start = 1'b1;
        mbist_allowed = 1'b1;
        inputs_must_stay_closed = 1'b1;
        start_engine();
        started = cycle;
        wait_cycles(40);
        mbist_start = 1'b0;
        repeat (40000) begin
            if (mbist_done === 1'b1) break;
            @(posedge clk);
        end
        if (mbist_done !== 1'b1) begin
            fail("memory test did not finish");
        end else begin
            $display("BENCH NOTE memory test done after %0d cycles, fail %02h",
                     cycle - started, mbist_fail);
        end
        wait_cycles(500);
        if (mbist_done !== 1'b1) fail("mbist_done did not hold");
        if (query_next != 0 || key_next != 0 || value_next != 0)
            fail("inputs opened after the memory test");

        // a core reset without the request ends the test mode
        core_reset(8, 0.4, -1);
        wait (core_high_edges >= 8);
        inputs_must_stay_closed = 1'b0;
        mbist_allowed = 1'b0;
        last_progress = cycle;

        // a request outside the reset tail is ignored
        wait (results_received >= 100);
        mbist_start = 1'b1;
        wait_cycles(300);
        mbist_start = 1'b0;
        wait (results_received >= 400);
        end_with_reset(0);
    endtask

    // MODEL CHECKS

    int model_cases = 7;
    int exponent_input [9] = '{0, 1, 4, 15, 16, 17, 100, 255, 256};
    int exponent_output [9] = '{32768, 31465, 27554, 17159, 16384, 15732, 430, 0, 0};

    // Case k of the model checks, with its inputs and the result worked out by hand.
    function automatic void model_case(int k, output pixel_t query, output window_t keys,
                                       output window_t values, output int score_scale,
                                       output int out_scale, output pixel_t want);
        query = {32{8'd127}};
        score_scale = 1;
        out_scale = 128;
        for (int j = 0; j < NEIGHBORS; j++) begin
            keys[j] = '0;
            values[j] = random_pixel(128);
        end
        keys[17] = {32{8'd127}};
        case (k)
            0: begin
                // all zero
                query = '0;
                for (int j = 0; j < NEIGHBORS; j++) values[j] = '0;
                score_scale = 50;
                want = '0;
            end
            1: begin
                // uniform scores, 4900/49 rounds to 100
                query = {32{8'd9}};
                keys[17] = '0;
                for (int j = 0; j < NEIGHBORS; j++) values[j] = {32{8'd100}};
                score_scale = 80;
                want = {32{8'd100}};
            end
            2: begin
                // uniform scores, 73/49 rounds to 1
                query = '0;
                for (int j = 0; j < NEIGHBORS; j++) values[j] = {32{(j < 24) ? 8'd2 : 8'd1}};
                want = {32{8'd1}};
            end
            3: begin
                // one dominant neighbor, value times 200/128
                values[17] = {{8{8'd77}}, {8{-8'sd77}}, {8{8'd1}}, {8{-8'sd1}}};
                out_scale = 200;
                want = {{8{8'd120}}, {8{-8'sd120}}, {8{8'd2}}, {8{-8'sd2}}};
            end
            4: begin
                // one dominant neighbor, halves round up
                values[17] = {{8{8'd77}}, {8{-8'sd77}}, {8{8'd1}}, {8{-8'sd1}}};
                out_scale = 64;
                want = {{8{8'd39}}, {8{-8'sd38}}, {8{8'd1}}, {8{8'd0}}};
            end
            5: begin
                // saturation at both ends
                values[17] = {{16{8'd127}}, {16{8'h80}}};
                out_scale = 255;
                want = {{16{8'd127}}, {16{8'h80}}};
            end
            default: begin
                // two equal maxima, 10.5 rounds to 11
                keys[30] = {32{8'd127}};
                values[17] = {32{8'd10}};
                values[30] = {32{8'd11}};
                want = {32{8'd11}};
            end
        endcase
    endfunction

    function automatic void check_model();
        window_t keys;
        window_t values;
        pixel_t query;
        pixel_t want;
        pixel_t got;
        int score_scale;
        int out_scale;

        // exponent, reciprocal and window spot values
        for (int i = 0; i < 9; i++) begin
            if (reference::exponent_weight(exponent_input[i]) != exponent_output[i])
                fail($sformatf("model check: exponent of %0d", exponent_input[i]));
        end
        if (reference::reciprocal(1605632) != 668 || reference::reciprocal(32768) != 32768)
            fail("model check: reciprocal");
        if (reference::window_start(0, 160) != 0 || reference::window_start(4, 160) != 1 ||
            reference::window_start(157, 160) != 153 || reference::window_start(8, 7) != 0)
            fail("model check: window start");

        for (int k = 0; k < model_cases; k++) begin
            model_case(k, query, keys, values, score_scale, out_scale, want);
            got = reference::pixel_result(query, keys, values, score_scale, out_scale);
            if (got !== want)
                fail($sformatf("model check %0d: got %064h, expected %064h", k, got, want));
        end
    endfunction

    // MAIN

    task automatic finish_run();
        skip_silent_frames();
        if (stray_beat >= 0 && !stray_checked)
            fail("the illegal packet in mid-frame went unchecked");
        if (frame_index < frames.size())
            fail($sformatf("%0d frames missing results", frames.size() - frame_index));
        $display("BENCH NOTE run %s: %0d cycles, %0d results, %0d mismatches, status_error %0d",
                 test_name, cycle, results_received, mismatches, status_error);
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0) $display("BENCH PASS");
        else begin
            $display("BENCH FAIL (%0d errors)", errors);
            $error("bench checks failed");
        end
        $finish;
    endtask

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ 64'(seed);
        if (!$value$plusargs("test=%s", test_name)) test_name = "";
        check_model();
        plan_run();
        build_frames();
        case (test_name)
            "workload": run_workload();
            "limits": run_limits();
            "backpressure": run_backpressure();
            "query_holdback": run_query_holdback();
            "frames": run_frames();
            "malformed": run_malformed();
            "resets": run_resets();
            "realign": run_realign();
            "abort": run_abort();
            "abort_reset": run_abort_reset();
            "passthru": run_passthru();
            "mbist": run_mbist();
            default: ;
        endcase
        wait_cycles(3000);
        finish_run();
    end

    // An error ends the run soon after, so that the first mismatch stays on screen.
    initial begin
        wait (errors > 0);
        wait_cycles(200);
        finish_run();
    end

    initial begin
        wait_cycles(400000);
        fail("run did not finish in 400000 cycles");
        finish_run();
    end

endmodule
