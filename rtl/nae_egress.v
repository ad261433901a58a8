// Raster-order pull of finished stripe rows onto the result stream
module nae_egress (
    input  wire          clk,
    input  wire          test_mode,
    input  wire          reset_request,     // core reset or abort clear, before its register
    input  wire          abort_request,
    output wire          idle,              // abort seen, earlier frames out, no beat offered

    input  wire          config_valid,
    input  wire [3:0]    config_last_band,
    input  wire [10:0]   config_last_row,

    input  wire [7:0]    out_row_ready,     // stripe s at bit s
    input  wire [7:0]    out_valid,
    input  wire [7:0]    out_last,
    input  wire [1023:0] out_data,          // stripe s at bits 128s+127:128s
    output wire [7:0]    out_take,

    output wire [255:0]  result_tdata,
    output wire          result_tvalid,
    input  wire          result_tready,
    output wire          result_tlast,
    output wire          result_tuser
);

    // RESET AND ABORT
    // The reset register is kept out of the scan chains and held set in test mode, so the
    // first edge after test exit already resets the egress, which would otherwise offer a
    // result from the scan state.
    reg reset_reg;
    reg abort_hold;

    wire reset_now = reset_reg && !test_mode;

    always @(posedge clk) begin
        reset_reg  <= reset_request || test_mode;
        abort_hold <= abort_request;
    end

    // COLUMN STAGES
    wire [7:0]   stage_row_ready;
    wire [3:0]   chain_valid;
    wire [3:0]   chain_last;
    wire [127:0] chain_data [0:3];
    reg  [7:0]   take_reg;

    nae_egress_stage u_egress_stage0 (
        .clk              (clk),
        .rst              (reset_now),
        .top_row_ready    (out_row_ready[0]),
        .top_valid        (out_valid[0]),
        .top_last         (out_last[0]),
        .top_data         (out_data[127:0]),
        .bottom_row_ready (out_row_ready[4]),
        .bottom_valid     (out_valid[4]),
        .bottom_last      (out_last[4]),
        .bottom_data      (out_data[639:512]),
        .top_take         (out_take[0]),
        .bottom_take      (out_take[4]),
        .take             ({take_reg[4], take_reg[0]}),
        .row_ready        ({stage_row_ready[4], stage_row_ready[0]}),
        .chain_in_valid   (chain_valid[1]),
        .chain_in_last    (chain_last[1]),
        .chain_in_data    (chain_data[1]),
        .chain_out_valid  (chain_valid[0]),
        .chain_out_last   (chain_last[0]),
        .chain_out_data   (chain_data[0])
    );

    nae_egress_stage u_egress_stage1 (
        .clk              (clk),
        .rst              (reset_now),
        .top_row_ready    (out_row_ready[1]),
        .top_valid        (out_valid[1]),
        .top_last         (out_last[1]),
        .top_data         (out_data[255:128]),
        .bottom_row_ready (out_row_ready[5]),
        .bottom_valid     (out_valid[5]),
        .bottom_last      (out_last[5]),
        .bottom_data      (out_data[767:640]),
        .top_take         (out_take[1]),
        .bottom_take      (out_take[5]),
        .take             ({take_reg[5], take_reg[1]}),
        .row_ready        ({stage_row_ready[5], stage_row_ready[1]}),
        .chain_in_valid   (chain_valid[2]),
        .chain_in_last    (chain_last[2]),
        .chain_in_data    (chain_data[2]),
        .chain_out_valid  (chain_valid[1]),
        .chain_out_last   (chain_last[1]),
        .chain_out_data   (chain_data[1])
    );

    nae_egress_stage u_egress_stage2 (
        .clk              (clk),
        .rst              (reset_now),
        .top_row_ready    (out_row_ready[2]),
        .top_valid        (out_valid[2]),
        .top_last         (out_last[2]),
        .top_data         (out_data[383:256]),
        .bottom_row_ready (out_row_ready[6]),
        .bottom_valid     (out_valid[6]),
        .bottom_last      (out_last[6]),
        .bottom_data      (out_data[895:768]),
        .top_take         (out_take[2]),
        .bottom_take      (out_take[6]),
        .take             ({take_reg[6], take_reg[2]}),
        .row_ready        ({stage_row_ready[6], stage_row_ready[2]}),
        .chain_in_valid   (chain_valid[3]),
        .chain_in_last    (chain_last[3]),
        .chain_in_data    (chain_data[3]),
        .chain_out_valid  (chain_valid[2]),
        .chain_out_last   (chain_last[2]),
        .chain_out_data   (chain_data[2])
    );

    nae_egress_stage u_egress_stage3 (
        .clk              (clk),
        .rst              (reset_now),
        .top_row_ready    (out_row_ready[3]),
        .top_valid        (out_valid[3]),
        .top_last         (out_last[3]),
        .top_data         (out_data[511:384]),
        .bottom_row_ready (out_row_ready[7]),
        .bottom_valid     (out_valid[7]),
        .bottom_last      (out_last[7]),
        .bottom_data      (out_data[1023:896]),
        .top_take         (out_take[3]),
        .bottom_take      (out_take[7]),
        .take             ({take_reg[7], take_reg[3]}),
        .row_ready        ({stage_row_ready[7], stage_row_ready[3]}),
        .chain_in_valid   (1'b0),
        .chain_in_last    (1'b0),
        .chain_in_data    (128'd0),
        .chain_out_valid  (chain_valid[3]),
        .chain_out_last   (chain_last[3]),
        .chain_out_data   (chain_data[3])
    );

    // FRAME CONFIGURATION
    // A packet is held as pending and applied when the first row of its frame starts,
    // because it arrives while the previous frame still has rows to drain.
    reg        config_valid_reg;
    reg [3:0]  config_last_band_reg;
    reg [10:0] config_last_row_reg;
    reg        pending_valid;
    reg [3:0]  pending_last_band;
    reg [10:0] pending_last_row;
    reg        frame_active;
    reg [3:0]  frame_last_band;
    reg [10:0] frame_last_row;

    // An aborted frame waits as pending behind an earlier one, which still goes out whole.
    wire frame_start = !frame_active && pending_valid && !abort_hold;
    wire stopped     = abort_hold && !pending_valid;

    always @(posedge clk) begin
        if (reset_now)
            config_valid_reg <= 1'b0;
        else
            config_valid_reg <= config_valid;
        config_last_band_reg <= config_last_band;
        config_last_row_reg  <= config_last_row;
    end

    always @(posedge clk) begin
        if (reset_now)
            pending_valid <= 1'b0;
        else if (config_valid_reg)
            pending_valid <= 1'b1;
        else if (frame_start)
            pending_valid <= 1'b0;
        if (config_valid_reg) begin
            pending_last_band <= config_last_band_reg;
            pending_last_row  <= config_last_row_reg;
        end
        if (frame_start) begin
            frame_last_band <= pending_last_band;
            frame_last_row  <= pending_last_row;
        end
    end

    // PULL SEQUENCE
    reg  [7:0]  row_ready_reg;
    reg  [7:0]  stripe;                     // one-hot, stripe being pulled
    reg  [4:0]  requested;                  // pixels asked of this stripe's row
    reg  [1:0]  outstanding;                // requests without their second beat
    reg         second_beat;
    reg  [127:0] first_data;
    reg  [3:0]  band;
    reg  [10:0] row;
    reg         first_pixel;
    reg  [2:0]  write_pointer;              // FIFO pointers with a wrap bit
    reg  [2:0]  read_pointer;

    wire        beat_valid   = chain_valid[0];
    wire        pixel_done   = beat_valid && second_beat;
    wire        stripe_done  = pixel_done && chain_last[0];
    wire        row_done     = stripe_done && stripe[7];
    wire        last_row     = row == frame_last_row;
    wire        last_band    = band == frame_last_band;
    wire        frame_done   = row_done && last_row && last_band;
    wire [2:0]  fifo_count   = write_pointer - read_pointer;
    wire [2:0]  reserved     = fifo_count + {1'b0, outstanding};
    wire        issue        = frame_active && !stopped && (row_ready_reg & stripe) != 8'd0
                               && requested != 5'd20 && outstanding != 2'd2 && reserved != 3'd4;

    always @(posedge clk) begin
        if (reset_now) begin
            row_ready_reg <= 8'd0;
            take_reg      <= 8'd0;
        end else begin
            row_ready_reg <= stage_row_ready;
            take_reg      <= issue ? stripe : 8'd0;
        end
    end

    always @(posedge clk) begin
        if (reset_now) begin
            frame_active <= 1'b0;
            stripe       <= 8'd1;
            requested    <= 5'd0;
            outstanding  <= 2'd0;
            second_beat  <= 1'b0;
            band         <= 4'd0;
            row          <= 11'd0;
            first_pixel  <= 1'b0;
        end else begin
            if (frame_start) begin
                frame_active <= 1'b1;
                first_pixel  <= 1'b1;
            end else if (frame_done) begin
                frame_active <= 1'b0;
            end else if (pixel_done) begin
                first_pixel  <= 1'b0;
            end
            if (beat_valid)
                second_beat <= !second_beat;
            outstanding <= outstanding + {1'b0, issue} - {1'b0, pixel_done};
            if (stripe_done) begin
                stripe    <= {stripe[6:0], stripe[7]};
                requested <= 5'd0;
            end else begin
                requested <= requested + {4'd0, issue};
            end
            if (row_done && last_row) begin
                row  <= 11'd0;
                band <= last_band ? 4'd0 : band + 4'd1;
            end else if (row_done) begin
                row  <= row + 11'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (beat_valid && !second_beat)
            first_data <= chain_data[0];
    end

    // OUTPUT FIFO
    reg  [257:0] fifo_entry [0:3];

    wire [257:0] pixel_entry = {first_pixel, row_done, chain_data[0], first_data};

    always @(posedge clk) begin
        if (pixel_done)
            fifo_entry[write_pointer[1:0]] <= pixel_entry;
    end

    // RESULT PORT
    // Two result registers take turns at the port, so that result_tready moves only the
    // select and the valid flags. Each register loads from the FIFO while it is empty, and
    // with both empty the selected one loads first, so the port keeps the FIFO's order.
    reg          result_valid_a;
    reg          result_valid_b;
    reg          result_select;              // 1 presents register b
    reg  [257:0] result_a;
    reg  [257:0] result_b;

    wire         can_load    = write_pointer != read_pointer && !stopped;
    wire         load_result = can_load && !(result_valid_a && result_valid_b);
    wire         load_b      = !result_valid_b && (result_valid_a || result_select);
    wire         present     = result_select ? result_valid_b : result_valid_a;
    wire         result_pop  = present && result_tready;

    always @(posedge clk) begin
        if (reset_now) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
        end else begin
            if (pixel_done)
                write_pointer <= write_pointer + 3'd1;
            if (load_result)
                read_pointer <= read_pointer + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (reset_now) begin
            result_valid_a <= 1'b0;
            result_valid_b <= 1'b0;
            result_select  <= 1'b0;
        end else begin
            if (load_result && !load_b)
                result_valid_a <= 1'b1;
            else if (result_pop && !result_select)
                result_valid_a <= 1'b0;
            if (load_result && load_b)
                result_valid_b <= 1'b1;
            else if (result_pop && result_select)
                result_valid_b <= 1'b0;
            if (result_pop)
                result_select <= !result_select;
        end
        if (load_result && !load_b)
            result_a[255:0] <= fifo_entry[read_pointer[1:0]][255:0];
        if (load_result && load_b)
            result_b[255:0] <= fifo_entry[read_pointer[1:0]][255:0];
    end

    // result_tlast and result_tuser are known from the reset on, even with no result yet.
    always @(posedge clk) begin
        if (reset_now) begin
            result_a[257:256] <= 2'd0;
            result_b[257:256] <= 2'd0;
        end else begin
            if (load_result && !load_b)
                result_a[257:256] <= fifo_entry[read_pointer[1:0]][257:256];
            if (load_result && load_b)
                result_b[257:256] <= fifo_entry[read_pointer[1:0]][257:256];
        end
    end

    wire [257:0] result_port = result_select ? result_b : result_a;

    // Before the first edge after test exit the result registers still hold the scan state, which the held
    // reset register keeps off the port.
    assign result_tvalid = present && !reset_now;
    assign result_tdata  = result_port[255:0];
    assign result_tlast  = result_port[256];
    assign result_tuser  = result_port[257];

    // ABORT STATUS
    reg idle_reg;

    wire earlier_out = !frame_active && outstanding == 2'd0 && write_pointer == read_pointer;

    always @(posedge clk) begin
        if (reset_now)
            idle_reg <= 1'b0;
        else
            idle_reg <= abort_hold && (!pending_valid || earlier_out) && !result_valid_a && !result_valid_b;
    end

    assign idle = idle_reg;

endmodule
