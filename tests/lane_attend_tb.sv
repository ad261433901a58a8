module lane_attend_tb;

    localparam int HEADS    = 2560;      // two segments, split by a reset
    localparam int SEGMENT  = 160;
    localparam int LAG      = 61;
    localparam int LATENCY  = 40;

    // DUT
    logic        clk = 1'b0;
    logic        rst;
    logic        sp_valid;
    logic [63:0] sp_key;
    logic [63:0] sp_query;
    logic [7:0]  sp_scale;
    logic        sp_first;
    logic        sp_last;
    logic        vp_valid;
    logic [63:0] vp_value;
    logic [7:0]  vp_scale;
    logic        vp_first;
    logic        vp_last;
    wire         res_valid;
    wire  [63:0] res_data;

    always #5 clk = ~clk;

    lane_attend dut (
        .clk       (clk),
        .rst       (rst),
        .sp_valid  (sp_valid),
        .sp_key    (sp_key),
        .sp_query  (sp_query),
        .sp_scale  (sp_scale),
        .sp_first  (sp_first),
        .sp_last   (sp_last),
        .vp_valid  (vp_valid),
        .vp_value  (vp_value),
        .vp_scale  (vp_scale),
        .vp_first  (vp_first),
        .vp_last   (vp_last),
        .res_valid (res_valid),
        .res_data  (res_data)
    );

    // RANDOM NUMBERS
    // A bench-owned xorshift keeps the stimulus identical in every simulator.
    longint unsigned random_state = 64'h9e3779b97f4a7c15;

    function automatic logic [31:0] random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[63:32];
    endfunction

    function automatic int random_below(input int limit);
        return int'(random32() % limit);
    endfunction

    function automatic bit chance(input int percent);
        return random_below(100) < percent;
    endfunction

    function automatic logic [63:0] random64();
        return {random32(), random32()};
    endfunction

    function automatic logic [7:0] random_small(input int span);
        int number;
        number = random_below(2 * span + 1) - span;
        return number[7:0];
    endfunction

    function automatic logic [7:0] random8();
        logic [31:0] bits;
        bits = random32();
        return bits[7:0];
    endfunction

    function automatic bit random_bit();
        logic [31:0] bits;
        bits = random32();
        return bits[0];
    endfunction

    // HEADS
    logic [63:0] query       [HEADS];
    logic [63:0] key         [HEADS][49];
    logic [63:0] value       [HEADS][49];
    logic [7:0]  score_scale [HEADS];
    logic [7:0]  out_scale   [HEADS];
    logic [63:0] expected    [HEADS];
    int          content     [HEADS];

    function automatic logic [63:0] aligned_key(input logic [63:0] q);
        logic [63:0] k;
        for (int c = 0; c < 8; c++)
            k[8*c+:8] = q[8*c+7] ? 8'h80 : 8'h7f;
        return k;
    endfunction

    function automatic logic [7:0] pick_score_scale();
        case (random_below(8))
            0: return 8'd0;
            1: return 8'd1;
            2: return 8'd255;
            3: return 8'd2;
            4: return 8'd64;
            default: return random8();
        endcase
    endfunction

    function automatic logic [7:0] pick_out_scale();
        case (random_below(7))
            0: return 8'd0;
            1: return 8'd128;
            2: return 8'd255;
            3: return 8'd1;
            default: return random8();
        endcase
    endfunction

    task automatic make_head(input int h, input logic [7:0] pixel_scale);
        int kind;
        int dominant;
        int level;
        int stride;
        logic [63:0] word;
        kind = random_below(17);
        if (kind > 14)
            kind = 0;
        content[h] = kind;
        score_scale[h] = pixel_scale;
        out_scale[h] = pick_out_scale();
        query[h] = random64();
        dominant = random_below(49);
        word = random64();
        if (kind == 1 || kind == 2)
            query[h] = {8{8'h80}};
        if (kind == 3)
            for (int c = 0; c < 8; c++)
                query[h][8*c+:8] = (query[h][8*c] ? 8'h80 : 8'h7f);
        if (kind == 12 || kind == 13)
            query[h] = 64'h7f;
        if (kind == 14)
            query[h] = 64'(1 + random_below(8));
        level = random_below(256) - 128;
        stride = 1 + random_below(5);
        for (int j = 0; j < 49; j++) begin
            key[h][j] = random64();
            value[h][j] = random64();
            case (kind)
                1: key[h][j] = {8{8'h80}};
                2: key[h][j] = {8{8'h7f}};
                3: begin
                    for (int c = 0; c < 8; c++)
                        key[h][j][8*c+:8] = (key[h][j][8*c] ? 8'h80 : 8'h7f);
                end
                4: begin
                    if (j == 48)
                        key[h][j] = aligned_key(query[h]);
                end
                5: begin
                    for (int c = 0; c < 8; c++)
                        key[h][j][8*c+:8] = random_small(3);
                end
                6: begin
                    if (j == dominant)
                        key[h][j] = aligned_key(query[h]);
                    else
                        for (int c = 0; c < 8; c++)
                            key[h][j][8*c+:8] = random_small(8);
                end
                7: value[h][j] = {8{8'h7f}};
                8: value[h][j] = {8{8'h80}};
                9: begin
                    for (int c = 0; c < 8; c++)
                        value[h][j][8*c+:8] = (value[h][j][8*c] ? 8'h80 : 8'h7f);
                end
                10: key[h][j] = word;
                11: begin
                    if (j == 0)
                        key[h][j] = aligned_key(query[h]);
                end
                12: begin
                    level = -128 + j * stride;
                    if (level > 127)
                        level = 127;
                    key[h][j][7:0] = level[7:0];
                end
                14: begin
                    if (j == dominant)
                        key[h][j][7:0] = 8'd127;
                    else if (j % 7 == 3)
                        key[h][j][7:0] = 8'(127 - random_below(4));
                    else
                        key[h][j][7:0] = 8'h80;
                    for (int c = 0; c < 8; c++)
                        value[h][j][8*c+:8] = (value[h][j][8*c] ? 8'h80 : 8'h7f);
                end
                13: begin
                    level = level + int'($signed(random_small(6)));
                    if (level > 127)
                        level = 127;
                    if (level < -128)
                        level = -128;
                    key[h][j][7:0] = level[7:0];
                end
                default: ;
            endcase
        end
        if ((kind == 7 || kind == 8 || kind == 14) && chance(60))
            out_scale[h] = 8'd255;
    endtask

    // MODEL
    function automatic longint segment_base(input int segment);
        case (segment)
            0: return 32768;
            1: return 27554;
            2: return 23170;
            default: return 19484;
        endcase
    endfunction

    function automatic longint segment_slope(input int segment);
        case (segment)
            0: return 1303;
            1: return 1096;
            2: return 922;
            default: return 775;
        endcase
    endfunction

    longint model_sum [HEADS];
    int     model_top [HEADS];      // index of the first neighbour at the maximum

    function automatic logic [63:0] model_result(input int h);
        longint scaled_score [49];
        longint maximum;
        longint weight;
        longint total;
        longint channel_total [8];
        longint reciprocal;
        longint rounded;
        longint distance;
        int     octave;
        longint fraction;
        int     segment;
        logic [63:0] result;
        maximum = 0;
        for (int j = 0; j < 49; j++) begin
            longint dot;
            dot = 0;
            for (int c = 0; c < 8; c++)
                dot += longint'($signed(query[h][8*c+:8])) * longint'($signed(key[h][j][8*c+:8]));
            scaled_score[j] = (dot * longint'(score_scale[h])) >>> 6;
            if (j == 0 || scaled_score[j] > maximum) begin
                maximum = scaled_score[j];
                model_top[h] = j;
            end
        end
        total = 0;
        for (int c = 0; c < 8; c++)
            channel_total[c] = 0;
        for (int j = 0; j < 49; j++) begin
            distance = maximum - scaled_score[j];
            octave = int'(distance >> 4);
            fraction = distance & 64'd15;
            segment = int'(fraction >> 2);
            if (octave < 16)
                weight = (segment_base(segment) - segment_slope(segment) * (fraction & 64'd3)) >> octave;
            else
                weight = 0;
            total += weight;
            for (int c = 0; c < 8; c++)
                channel_total[c] += weight * longint'($signed(value[h][j][8*c+:8]));
        end
        model_sum[h] = total;
        reciprocal = (longint'(1) << 30) / total;
        for (int c = 0; c < 8; c++) begin
            rounded = (channel_total[c] * reciprocal * longint'(out_scale[h]) + (longint'(1) << 36)) >>> 37;
            if (rounded > 127)
                rounded = 127;
            if (rounded < -128)
                rounded = -128;
            result[8*c+:8] = rounded[7:0];
        end
        return result;
    endfunction

    // CHECKER
    int cycle_count = 0;
    int result_index = 0;
    int value_done_count = 0;
    int last_value_cycle [HEADS];
    int errors = 0;
    int worst_latency = 0;
    int saturated_high = 0;
    int saturated_low = 0;
    int checked = 0;
    int lag_limit_hits = 0;
    int tight_value_starts = 0;
    int back_to_back_heads = 0;
    bit in_reset;

    always @(posedge clk) begin
        cycle_count <= cycle_count + 1;
        if (res_valid && !in_reset) begin
            if (result_index >= value_done_count) begin
                errors++;
                $display("LANE FAIL: result at cycle %0d with no value pass pending", cycle_count + 1);
                $error("unexpected res_valid");
            end else begin
                if (cycle_count + 1 - last_value_cycle[result_index] > LATENCY) begin
                    errors++;
                    $display("LANE FAIL: head %0d result %0d cycles after vp_last", result_index,
                             cycle_count + 1 - last_value_cycle[result_index]);
                    $error("result latency");
                end
                if (cycle_count + 1 - last_value_cycle[result_index] > worst_latency)
                    worst_latency = cycle_count + 1 - last_value_cycle[result_index];
                if (res_data !== expected[result_index]) begin
                    errors++;
                    $display("LANE FAIL: head %0d kind %0d scale %0d out_scale %0d S %0d got %h expected %h",
                             result_index, content[result_index], score_scale[result_index],
                             out_scale[result_index], model_sum[result_index], res_data,
                             expected[result_index]);
                    $error("result mismatch");
                end
                for (int c = 0; c < 8; c++) begin
                    if (expected[result_index][8*c+:8] == 8'h7f && out_scale[result_index] == 8'd255)
                        saturated_high++;
                    if (expected[result_index][8*c+:8] == 8'h80 && out_scale[result_index] == 8'd255)
                        saturated_low++;
                end
                checked++;
                result_index++;
            end
        end
    end

    // DRIVER
    int value_gap = 8;
    int score_rate;
    int value_rate;
    int extra_gap_limit;
    int mode_cycles = 0;

    task automatic drive_idle();
        sp_valid = 1'b0;
        sp_key = random64();
        sp_query = random64();
        sp_scale = random8();
        sp_first = random_bit();
        sp_last = random_bit();
        vp_valid = 1'b0;
        vp_value = random64();
        vp_scale = random8();
        vp_first = random_bit();
        vp_last = random_bit();
    endtask

    task automatic choose_mode();
        mode_cycles = 20 + random_below(300);
        case (random_below(8))
            0: begin score_rate = 100; value_rate = 100; extra_gap_limit = 1; end
            1: begin score_rate = 100; value_rate = 100; extra_gap_limit = 5; end
            2: begin score_rate = 60;  value_rate = 60;  extra_gap_limit = 3; end
            3: begin score_rate = 100; value_rate = 25;  extra_gap_limit = 1; end
            4: begin score_rate = 25;  value_rate = 100; extra_gap_limit = 1; end
            5: begin score_rate = 90;  value_rate = 90;  extra_gap_limit = 20; end
            6: begin score_rate = 100; value_rate = 85;  extra_gap_limit = 1; end
            default: begin score_rate = 8; value_rate = 8; extra_gap_limit = 4; end
        endcase
    endtask

    // Runs heads first to last, and stops after abort_after cycles when that is positive.
    task automatic run_segment(input int first, input int last, input int abort_after);
        int score_head;
        int score_item;
        int value_head;
        int value_item;
        int score_issued;
        int value_issued;
        int last_score_cycle [HEADS];
        int extra_gap;
        int last_score_issue;
        int now;
        int elapsed;
        bit do_score;
        bit do_value;
        bit can_value;
        score_head = first;
        score_item = 0;
        value_head = first;
        value_item = 0;
        score_issued = 0;
        value_issued = 0;
        extra_gap = 0;
        last_score_issue = -10;
        elapsed = 0;
        while (value_head <= last) begin
            @(negedge clk);
            drive_idle();
            now = cycle_count + 1;
            elapsed++;
            if (abort_after > 0 && elapsed > abort_after)
                break;
            if (mode_cycles == 0)
                choose_mode();
            mode_cycles--;

            can_value = value_head < score_head &&
                        (value_item > 0 || now >= last_score_cycle[value_head] + value_gap + extra_gap);
            do_value = can_value && chance(value_rate);
            do_score = score_head <= last && score_issued - (value_issued + int'(do_value)) <= LAG &&
                       chance(score_rate);

            if (do_value) begin
                if (value_item == 0 && now == last_score_cycle[value_head] + value_gap)
                    tight_value_starts++;
                vp_valid = 1'b1;
                vp_value = value[value_head][value_item];
                vp_scale = out_scale[value_head];
                vp_first = value_item == 0;
                vp_last = value_item == 48;
                value_issued++;
                if (value_item == 48) begin
                    last_value_cycle[value_head] = now;
                    value_done_count = value_head + 1;
                    value_head++;
                    value_item = 0;
                    extra_gap = random_below(extra_gap_limit);
                end else begin
                    value_item++;
                end
            end

            if (do_score) begin
                if (score_issued - (value_issued + int'(do_value)) == LAG)
                    lag_limit_hits++;
                if (score_item == 0 && last_score_issue == now - 1 && score_head > first)
                    back_to_back_heads++;
                last_score_issue = now;
                sp_valid = 1'b1;
                sp_key = key[score_head][score_item];
                sp_query = query[score_head];
                sp_scale = score_scale[score_head];
                sp_first = score_item == 0;
                sp_last = score_item == 48;
                score_issued++;
                if (score_item == 48) begin
                    last_score_cycle[score_head] = now;
                    score_head++;
                    score_item = 0;
                end else begin
                    score_item++;
                end
            end
        end
    endtask

    task automatic reset_lane(input int cycles);
        @(negedge clk);
        in_reset = 1'b1;
        rst = 1'b1;
        repeat (cycles) begin
            drive_idle();
            @(negedge clk);
        end
        rst = 1'b0;
        in_reset = 1'b0;
    endtask

    task automatic drain();
        int waited;
        waited = 0;
        while (result_index < value_done_count && waited < 200) begin
            @(negedge clk);
            drive_idle();
            waited++;
        end
    endtask

    initial begin
        int seed;
        int abort_point;
        logic [7:0] pixel_scale;
        if ($value$plusargs("seed=%d", seed))
            random_state ^= longint'(seed) * 64'h2545f4914f6cdd1d;
        if ($value$plusargs("value_gap=%d", value_gap))
            $display("lane bench: vp_first %0d cycles after sp_last", value_gap);
        for (int h = 0; h < HEADS; h++) begin
            if (h % 4 == 0)
                pixel_scale = pick_score_scale();
            make_head(h, pixel_scale);
            expected[h] = model_result(h);
        end

        rst = 1'b1;
        in_reset = 1'b1;
        drive_idle();
        repeat (6) @(negedge clk);
        rst = 1'b0;
        in_reset = 1'b0;

        // SEGMENT CUT SHORT BY A RESET
        abort_point = 400 + random_below(2000);
        run_segment(0, SEGMENT - 1, abort_point);
        reset_lane(8);
        result_index = SEGMENT;
        value_done_count = SEGMENT;

        // FULL RUN
        run_segment(SEGMENT, HEADS - 1, 0);
        drain();
        repeat (60) begin
            @(negedge clk);
            drive_idle();
        end

        if (checked < HEADS - SEGMENT) begin
            errors++;
            $display("LANE FAIL: %0d results checked", checked);
            $error("missing results");
        end
        if (saturated_high == 0 || saturated_low == 0) begin
            errors++;
            $display("LANE FAIL: saturation not reached (%0d high, %0d low)", saturated_high, saturated_low);
            $error("saturation not covered");
        end
        if (lag_limit_hits == 0 || tight_value_starts == 0 || back_to_back_heads == 0) begin
            errors++;
            $display("LANE FAIL: schedule corners not reached (%0d, %0d, %0d)", lag_limit_hits,
                     tight_value_starts, back_to_back_heads);
            $error("schedule not covered");
        end
        $display("lane bench: %0d heads checked, worst latency %0d cycles, %0d and %0d saturated channels",
                 checked, worst_latency, saturated_high, saturated_low);
        $display("lane bench: %0d score items at the lag limit, %0d value passes at the earliest cycle, %0d back-to-back heads",
                 lag_limit_hits, tight_value_starts, back_to_back_heads);
        if (errors == 0)
            $display("BENCH PASS");
        else begin
            $display("BENCH FAIL (%0d errors)", errors);
            $error("lane bench failed");
        end
        $finish;
    end

endmodule
