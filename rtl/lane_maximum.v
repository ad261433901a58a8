// Running maximum of a head's scores, and what the value pass needs of it
module lane_maximum (
    input  wire               clk,
    input  wire               rst,
    input  wire               score_valid,
    input  wire               score_first,
    input  wire               score_last,
    input  wire signed [19:0] score,
    output wire        [10:0] entry,          // {far, score[9:0]} for the score buffer
    input  wire               value_valid,
    input  wire               value_first,
    input  wire               value_last,
    output wire        [9:0]  maximum_low,    // final maximum of the head in the value pass
    output wire               value_far       // the value item lies before the near start
);

    // RUNNING MAXIMUM
    reg signed [19:0] running;
    reg        [5:0]  score_index;

    wire        [20:0] drop      = {running[19], running} - {score[19], score};
    wire               larger    = drop[20];
    wire signed [19:0] candidate = (score_first || larger) ? score : running;
    wire        [5:0]  index     = score_first ? 6'd0 : score_index;

    // A score 256 or more below the running maximum has weight 0 whatever follows.
    wire far = !score_first && !drop[20] && (|drop[19:8]);

    assign entry = {far, score[9:0]};

    always @(posedge clk) begin
        if (score_valid) begin
            running <= candidate;
            score_index <= index + 6'd1;
        end
    end

    // NEAR START
    // Levels are the maximum in units of 256. Scores before the first neighbour whose
    // running maximum reaches the final level less one lie more than 256 below the final
    // maximum. From that neighbour on the running maximum is within 512 of it, so a
    // distance below 768 and its ten low bits are all that the value pass needs.
    reg               valid_5;
    reg               first_5;
    reg               last_5;
    reg        [5:0]  index_5;
    reg signed [11:0] level_5;
    reg        [9:0]  low_5;

    always @(posedge clk) begin
        first_5 <= score_first;
        last_5 <= score_last;
        index_5 <= index;
        level_5 <= candidate[19:8];
        low_5 <= candidate[9:0];
    end

    always @(posedge clk) begin
        if (rst)
            valid_5 <= 1'b0;
        else
            valid_5 <= score_valid;
    end

    reg signed [11:0] level;
    reg        [5:0]  level_start;     // first neighbour at the current level
    reg        [5:0]  near_start;      // first neighbour at the current level less one

    wire [11:0] rise     = level_5 - level;
    wire        rise_one = rise == 12'd1;
    wire        rise_far = rise != 12'd0 && !rise_one;

    wire [5:0] near_next = (first_5 || rise_far) ? index_5 : rise_one ? level_start : near_start;

    always @(posedge clk) begin
        if (valid_5) begin
            level <= level_5;
            near_start <= near_next;
            if (first_5 || rise_one || rise_far)
                level_start <= index_5;
        end
    end

    // QUEUE OF FINISHED HEADS
    reg [15:0] head_0;
    reg [15:0] head_1;
    reg        write_select;
    reg        read_select;

    wire head_write = valid_5 && last_5;

    always @(posedge clk) begin
        if (head_write && !write_select)
            head_0 <= {low_5, near_next};
        if (head_write && write_select)
            head_1 <= {low_5, near_next};
    end

    always @(posedge clk) begin
        if (rst) begin
            write_select <= 1'b0;
            read_select <= 1'b0;
        end else begin
            if (head_write)
                write_select <= !write_select;
            if (value_valid && value_last)
                read_select <= !read_select;
        end
    end

    wire [15:0] head = read_select ? head_1 : head_0;

    // VALUE ITEM INDEX
    reg  [5:0] value_index;
    wire [5:0] value_position = value_first ? 6'd0 : value_index;

    always @(posedge clk) begin
        if (rst)
            value_index <= 6'd0;
        else if (value_valid)
            value_index <= value_position + 6'd1;
    end

    assign maximum_low = head[15:6];
    assign value_far = value_position < head[5:0];

endmodule
