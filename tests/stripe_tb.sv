`timescale 1ps/1ps

module stripe_tb;

    // CLOCK AND DUT
    localparam int HALF_PERIOD = 339;
    localparam int MAX_FRAMES  = 4;
    localparam int MAX_HEIGHT  = 32;
    localparam int MAX_WIDTH   = 320;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic [2:0]   stripe_id = 3'd0;
    logic         in_valid = 1'b0;
    logic [1:0]   in_kind = 2'd0;
    logic [127:0] in_data = '0;
    wire          in_query_credit;
    wire          in_kv_credit;
    wire          out_row_ready;
    logic         out_take = 1'b0;
    logic         mbist_start = 1'b0;
    wire          out_valid;
    wire          out_last;
    wire  [127:0] out_data;
    wire  [15:0]  scan_out;
    wire          mbist_done;
    wire          mbist_fail;

    always #HALF_PERIOD clk = !clk;

    nae_stripe dut (
        .clk             (clk),
        .rst             (rst),
        .stripe_id       (stripe_id),
        .in_valid        (in_valid),
        .in_kind         (in_kind),
        .in_data         (in_data),
        .in_query_credit (in_query_credit),
        .in_kv_credit    (in_kv_credit),
        .out_row_ready   (out_row_ready),
        .out_take        (out_take),
        .out_valid       (out_valid),
        .out_last        (out_last),
        .out_data        (out_data),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (16'd0),
        .scan_out        (scan_out),
        .mbist_start     (mbist_start),
        .mbist_done      (mbist_done),
        .mbist_fail      (mbist_fail)
    );

    // FRAMES
    int frame_count;
    int frame_width [MAX_FRAMES];
    int frame_height [MAX_FRAMES];
    int frame_score [MAX_FRAMES];
    int frame_out [MAX_FRAMES];
    int frame_range [MAX_FRAMES];
    byte tensor [3][MAX_FRAMES][MAX_HEIGHT][MAX_WIDTH][32];   // query, key, value

    // REFERENCE MODEL
    // Loop bounds are variables set at run time, which keeps the simulator from unrolling the loops.
    int heads;
    int channels;
    int neighbors;
    int pixel_bytes;
    int base_table [4]  = '{32768, 27554, 23170, 19484};
    int slope_table [4] = '{1303, 1096, 922, 775};

    function automatic byte saturate(longint x);
        if (x > 127)
            return 8'sd127;
        if (x < -128)
            return -8'sd128;
        return byte'(x);
    endfunction

    function automatic logic [255:0] expected_pixel(int f, int x, int y);
        logic [255:0] pixel;
        int  wx;
        int  wy;
        int  t [49];
        int  e [49];
        int  m;
        longint s;
        longint a;
        longint sum;
        longint r;
        int  j;
        int  d;
        int  i;
        int  seg;
        int  rr;
        int  ka;
        int  kb;
        wx = x - 3;
        if (wx < 0)
            wx = 0;
        if (wx > frame_width[f] - 7)
            wx = frame_width[f] - 7;
        wy = y - 3;
        if (wy < 0)
            wy = 0;
        if (wy > frame_height[f] - 7)
            wy = frame_height[f] - 7;
        for (int h = 0; h < heads; h++) begin
            for (j = 0; j < neighbors; j++) begin
                ka = wy + j / 7;
                kb = wx + j % 7;
                s = 0;
                for (int c = 0; c < channels; c++)
                    s += longint'(tensor[0][f][y][x][8*h+c]) * longint'(tensor[1][f][ka][kb][8*h+c]);
                t[j] = int'((s * frame_score[f]) >>> 6);
            end
            m = t[0];
            for (j = 1; j < neighbors; j++)
                if (t[j] > m)
                    m = t[j];
            sum = 0;
            for (j = 0; j < neighbors; j++) begin
                d = m - t[j];
                i = d >> 4;
                seg = (d & 15) >> 2;
                rr = d & 3;
                e[j] = (i < 16) ? ((base_table[seg] - slope_table[seg] * rr) >> i) : 0;
                sum += e[j];
            end
            r = (longint'(1) << 30) / sum;
            for (int c = 0; c < channels; c++) begin
                a = 0;
                for (j = 0; j < neighbors; j++) begin
                    ka = wy + j / 7;
                    kb = wx + j % 7;
                    a += longint'(e[j]) * longint'(tensor[2][f][ka][kb][8*h+c]);
                end
                pixel[64*h + 8*c +: 8] = saturate((a * r * frame_out[f] + (longint'(1) << 36)) >>> 37);
            end
        end
        return pixel;
    endfunction

    // STIMULUS
    typedef struct packed {
        logic [1:0]   kind;
        logic         last;
        logic [1:0]   frame;
        logic [127:0] data;
    } beat_t;

    beat_t        query_beats [$];
    beat_t        kv_beats [$];
    logic [255:0] expected [$];
    int           expected_frame [$];
    int           expected_row [$];
    int           expected_column [$];
    int           query_sent;
    int           kv_sent;
    int           configs_sent;
    int           query_credit;
    int           kv_credit;
    bit           prefer_kv;
    bit           throttle;
    bit           corrupt;
    int           print_limit;
    int           stripe;

    function automatic byte random_byte(int range);
        return byte'($urandom_range(2 * range - 1) - range);
    endfunction

    task automatic add_frame(int width, int height, int score_scale, int out_scale, int range);
        int f;
        f = frame_count;
        frame_count++;
        frame_width[f]  = width;
        frame_height[f] = height;
        frame_score[f]  = score_scale;
        frame_out[f]    = out_scale;
        frame_range[f]  = range;
        for (int y = 0; y < height; y++)
            for (int x = 0; x < width; x++)
                for (int c = 0; c < pixel_bytes; c++) begin
                    tensor[0][f][y][x][c] = random_byte(range);
                    tensor[1][f][y][x][c] = random_byte(range);
                    tensor[2][f][y][x][c] = random_byte(128);
                end
    endtask

    function automatic logic [255:0] pixel_bits(int which, int f, int y, int x);
        logic [255:0] bits;
        for (int c = 0; c < pixel_bytes; c++)
            bits[8*c +: 8] = tensor[which][f][y][x][c];
        return bits;
    endfunction

    task automatic build_streams();
        logic [255:0] q;
        logic [255:0] k;
        logic [255:0] v;
        int first;
        int last;
        query_beats.delete();
        kv_beats.delete();
        expected.delete();
        expected_frame.delete();
        expected_row.delete();
        expected_column.delete();
        for (int f = 0; f < frame_count; f++) begin
            query_beats.push_back('{2'd2, 1'b1, 2'(f),
                {80'd0, 8'(frame_out[f]), 8'(frame_score[f]), 16'(frame_height[f]), 16'(frame_width[f])}});
            for (int b = 0; b < frame_width[f] / 160; b++) begin
                for (int y = 0; y < frame_height[f]; y++) begin
                    for (int i = 0; i < 20; i++) begin
                        q = pixel_bits(0, f, y, 160 * b + 20 * stripe + i);
                        query_beats.push_back('{2'd0, 1'b0, 2'(f), q[127:0]});
                        query_beats.push_back('{2'd0, 1'b1, 2'(f), q[255:128]});
                        expected.push_back(expected_pixel(f, 160 * b + 20 * stripe + i, y));
                        expected_frame.push_back(f);
                        expected_row.push_back(y);
                        expected_column.push_back(160 * b + 20 * stripe + i);
                    end
                    first = 160 * b + 20 * stripe - 3;
                    last  = 160 * b + 20 * stripe + 22;
                    if (first < 0)
                        first = 0;
                    if (last > frame_width[f] - 1)
                        last = frame_width[f] - 1;
                    for (int x = first; x <= last; x++) begin
                        k = pixel_bits(1, f, y, x);
                        v = pixel_bits(2, f, y, x);
                        kv_beats.push_back('{2'd1, 1'b0, 2'(f), k[127:0]});
                        kv_beats.push_back('{2'd1, 1'b0, 2'(f), k[255:128]});
                        kv_beats.push_back('{2'd1, 1'b0, 2'(f), v[127:0]});
                        kv_beats.push_back('{2'd1, 1'b1, 2'(f), v[255:128]});
                    end
                end
            end
        end
        if (corrupt)
            expected[expected.size() / 2][3] = !expected[expected.size() / 2][3];
    endtask

    // INGRESS
    // One beat per cycle on the bus, sent only against a credit. Keys and values of a frame follow its packet.
    bit running;
    int errors;
    longint cycle;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge clk) begin
        bit can_query;
        bit can_kv;
        bit send_kv;
        beat_t beat;
        in_valid <= 1'b0;
        if (rst) begin
            query_credit = 4;
            kv_credit    = 8;
            query_sent   = 0;
            kv_sent      = 0;
            configs_sent = 0;
        end else begin
            if (in_query_credit)
                query_credit++;
            if (in_kv_credit)
                kv_credit++;
            if (query_credit > 4 || kv_credit > 8) begin
                $display("ERROR credit overflow query %0d kv %0d at cycle %0d", query_credit, kv_credit, cycle);
                errors++;
            end
            if (running && !(throttle && $urandom_range(99) < 35)) begin
                can_query = query_sent < query_beats.size() && query_credit > 0;
                can_kv    = kv_sent < kv_beats.size() && kv_credit > 0 && int'(kv_beats[kv_sent].frame) < configs_sent;
                if (throttle && $urandom_range(99) < 50)
                    can_query = 1'b0;
                send_kv = can_kv && (!can_query || prefer_kv);
                if (can_query || can_kv) begin
                    prefer_kv = !prefer_kv;
                    if (send_kv) begin
                        beat = kv_beats[kv_sent];
                        kv_sent++;
                        kv_credit--;
                    end else begin
                        beat = query_beats[query_sent];
                        query_sent++;
                        query_credit--;
                        if (beat.kind == 2'd2)
                            configs_sent++;
                    end
                    in_valid <= 1'b1;
                    in_kind  <= beat.kind;
                    in_data  <= beat.data;
                end
            end
        end
    end

    // EGRESS
    // Takes the 20 pixels of a finished row, with at most two requests unanswered.
    int           taken;
    int           answered;
    int           outstanding;
    bit           in_row;
    bit           second;
    logic [127:0] low_beat;
    int           result_count;
    longint       row_finish [$];
    bit           ready_seen;

    always @(posedge clk) begin
        out_take <= 1'b0;
        if (rst) begin
            in_row      = 1'b0;
            taken       = 0;
            answered    = 0;
            outstanding = 0;
            second      = 1'b0;
            ready_seen  = 1'b0;
        end else begin
            if (out_row_ready && !ready_seen)
                row_finish.push_back(cycle);
            ready_seen = out_row_ready;
            if (out_valid) begin
                if (^out_data === 1'bx) begin
                    $display("ERROR unknown result data at cycle %0d", cycle);
                    errors++;
                end
                if (!in_row) begin
                    $display("ERROR result beat outside a row at cycle %0d", cycle);
                    errors++;
                end
                if (!second) begin
                    low_beat = out_data;
                    second   = 1'b1;
                    if (out_last) begin
                        $display("ERROR out_last on a first beat at cycle %0d", cycle);
                        errors++;
                    end
                end else begin
                    second = 1'b0;
                    outstanding--;
                    check_pixel({out_data, low_beat}, answered);
                    answered++;
                    if (out_last != (answered == 20)) begin
                        $display("ERROR out_last %0d on pixel %0d at cycle %0d", out_last, answered - 1, cycle);
                        errors++;
                    end
                    if (answered == 20) begin
                        in_row   = 1'b0;
                        taken    = 0;
                        answered = 0;
                    end
                end
            end
            if (!in_row && out_row_ready && answered == 0 && outstanding == 0)
                in_row = 1'b1;
            if (in_row && taken < 20 && outstanding < 2 && !(throttle && $urandom_range(99) < 40)) begin
                out_take <= 1'b1;
                taken++;
                outstanding++;
            end
        end
    end

    task automatic check_pixel(logic [255:0] pixel, int index);
        if (result_count >= expected.size()) begin
            $display("ERROR extra result pixel at cycle %0d", cycle);
            errors++;
        end else if (pixel !== expected[result_count]) begin
            if (errors < print_limit)
                $display("ERROR frame %0d row %0d column %0d: got %h expected %h", expected_frame[result_count],
                         expected_row[result_count], expected_column[result_count], pixel, expected[result_count]);
            errors++;
        end
        result_count++;
    endtask

    // CASES
    int case_errors;
    int failed_cases;
    longint start_cycle;

    task automatic run_case(int id, int tall);
        int seed_rows;
        int first_row;
        int last_row;
        longint longest;
        real per_row;
        stripe = id;
        frame_count = 0;
        add_frame(160, 7, 24, 128, 12);
        add_frame(160, 12, 3, 200, 64);
        if (tall > 0)
            add_frame(160, tall, 9, 96, 24);
        add_frame(320, 9, 5, 160, 40);
        build_streams();
        rst       = 1'b1;
        running   = 1'b0;
        stripe_id = 3'(id);
        errors    = 0;
        result_count = 0;
        row_finish.delete();
        repeat (12) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);
        running     = 1'b1;
        start_cycle = cycle;
        while (result_count < expected.size() && cycle - start_cycle < 400000)
            @(posedge clk);
        repeat (200) @(posedge clk);
        if (result_count != expected.size()) begin
            $display("ERROR stripe %0d: %0d of %0d result pixels after %0d cycles", id, result_count, expected.size(),
                     cycle - start_cycle);
            errors++;
        end
        // Steady state is taken over the rows that still store a new key and value row, from row 6 to row tall - 5.
        if (tall >= 12 && !throttle && row_finish.size() == 7 + 12 + tall + 18) begin
            first_row = 7 + 12 + 6;
            last_row  = 7 + 12 + tall - 5;
            longest   = 0;
            for (int r = first_row + 1; r <= last_row; r++)
                if (row_finish[r] - row_finish[r - 1] > longest)
                    longest = row_finish[r] - row_finish[r - 1];
            per_row = real'(row_finish[last_row] - row_finish[first_row]) / real'(last_row - first_row);
            $display("MEASURE stripe %0d cycles per band row %0.1f mean, %0d longest (frame 160x%0d, rows 6 to %0d)", id,
                     per_row, longest, tall, tall - 5);
        end else if (tall >= 12 && !throttle) begin
            $display("ERROR stripe %0d: %0d finished rows seen, %0d expected", id, row_finish.size(), 7 + 12 + tall + 18);
            errors++;
        end
        $display("CASE stripe %0d frames 160x7 160x12%s 320x9: %0d pixels, %0d errors, %0d cycles: %s", id,
                 tall > 0 ? $sformatf(" 160x%0d", tall) : "", result_count, errors, cycle - start_cycle,
                 errors == 0 ? "PASS" : "FAIL");
        if (errors != 0)
            failed_cases++;
        running = 1'b0;
    endtask

    // The memory test runs after a reset with mbist_start high and must pass on fault-free macros.
    task automatic run_mbist();
        longint begin_cycle;
        rst         = 1'b1;
        running     = 1'b0;
        mbist_start = 1'b1;
        repeat (12) @(posedge clk);
        rst <= 1'b0;
        begin_cycle = cycle;
        while (!mbist_done && cycle - begin_cycle < 20000)
            @(posedge clk);
        $display("CASE memory test: done %0d fail %0d after %0d cycles: %s", mbist_done, mbist_fail, cycle - begin_cycle,
                 (mbist_done && !mbist_fail) ? "PASS" : "FAIL");
        if (!mbist_done || mbist_fail)
            failed_cases++;
        mbist_start = 1'b0;
    endtask

    initial begin
        int seed;
        int tall;
        heads       = 4;
        channels    = 8;
        neighbors   = 49;
        pixel_bytes = 32;
        seed = 1;
        tall = 24;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("tall=%d", tall));
        print_limit = 10;
        void'($value$plusargs("print_limit=%d", print_limit));
        throttle = $test$plusargs("throttle");
        corrupt  = $test$plusargs("corrupt");
        void'($urandom(seed));
        failed_cases = 0;
        run_case(0, tall);
        run_case(3, tall);
        run_case(7, tall);
        run_mbist();
        if (failed_cases != 0) begin
            $display("BENCH FAIL (%0d of 4 cases)", failed_cases);
            $fatal(1, "stripe bench: %0d of 4 cases failed", failed_cases);
        end
        $display("stripe bench: all 4 cases passed");
        $display("BENCH PASS");
        $finish;
    end

endmodule
