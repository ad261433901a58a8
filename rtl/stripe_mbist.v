// March C- memory test over the eight line-buffer macros of a stripe
module stripe_mbist (
    input  wire         clk,
    input  wire         rst,
    input  wire         start,
    output wire         done,
    output wire         fail,
    output wire         bist_active,
    output wire         bist_ce,
    output wire         bist_we,
    output wire [7:0]   bist_addr,
    output wire [63:0]  bist_wdata,
    input  wire [511:0] bist_rdata
);

    // MARCH ELEMENTS
    // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 down r0
    localparam [2:0] LAST_ELEMENT = 3'd5;

    reg        running;
    reg        finished;
    reg  [2:0] element;
    reg  [7:0] address;
    reg        write_phase;       // second operation of a read-write element
    reg  [2:0] check_pipe;
    reg  [2:0] expect_pipe;
    reg  [7:0] mismatch;
    reg        mismatch_valid;
    reg        fail_reg;
    reg        done_reg;

    wire descending    = element >= 3'd3;
    wire has_read      = element != 3'd0;
    wire has_write     = element != LAST_ELEMENT;
    wire read_value    = element == 3'd2 || element == 3'd4;
    wire write_value   = element == 3'd1 || element == 3'd3;
    wire issue_read    = running && has_read && !write_phase;
    wire issue_write   = running && has_write && (write_phase || !has_read);
    wire address_done  = issue_write || (issue_read && !has_write);
    wire end_address   = descending ? (address == 8'd0) : (address == 8'd255);
    wire element_done  = address_done && end_address;

    // SEQUENCER
    always @(posedge clk) begin
        if (rst) begin
            running     <= 1'b0;
            element     <= 3'd0;
            address     <= 8'd0;
            write_phase <= 1'b0;
        end else if (!running) begin
            if (start && !finished)
                running <= 1'b1;
        end else begin
            write_phase <= issue_read && has_write;
            if (element_done) begin
                element <= element + 3'd1;
                address <= (element >= 3'd2) ? 8'd255 : 8'd0;
                if (element == LAST_ELEMENT)
                    running <= 1'b0;
            end else if (address_done) begin
                address <= descending ? address - 8'd1 : address + 8'd1;
            end
        end
    end

    // MACRO PORT
    reg       ce_reg;
    reg       we_reg;
    reg [7:0] addr_reg;
    reg       wdata_reg;

    always @(posedge clk) begin
        if (rst) begin
            ce_reg    <= 1'b0;
            we_reg    <= 1'b0;
            addr_reg  <= 8'd0;
            wdata_reg <= 1'b0;
        end else begin
            ce_reg    <= issue_read || issue_write;
            we_reg    <= issue_write;
            addr_reg  <= address;
            wdata_reg <= write_value;
        end
    end

    assign bist_ce    = ce_reg;
    assign bist_we    = we_reg;
    assign bist_addr  = addr_reg;
    assign bist_wdata = {64{wdata_reg}};

    // COMPARE PIPELINE
    // A read leaves the port register one cycle after issue and its data arrives one
    // cycle later, so the expected value travels two stages behind the port register.
    wire pipe_busy = |check_pipe || mismatch_valid;

    always @(posedge clk) begin
        if (rst) begin
            check_pipe  <= 3'd0;
            expect_pipe <= 3'd0;
        end else begin
            check_pipe  <= {check_pipe[1:0], issue_read};
            expect_pipe <= {expect_pipe[1:0], read_value};
        end
    end

    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : g_macro
            always @(posedge clk) begin
                mismatch[m] <= bist_rdata[64*m +: 64] != {64{expect_pipe[2]}};
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            mismatch_valid <= 1'b0;
            fail_reg       <= 1'b0;
            finished       <= 1'b0;
        end else begin
            mismatch_valid <= check_pipe[2];
            if (mismatch_valid && |mismatch)
                fail_reg <= 1'b1;
            if (running && element_done && element == LAST_ELEMENT)
                finished <= 1'b1;
        end
    end

    // STATUS
    always @(posedge clk) begin
        if (rst)
            done_reg <= 1'b0;
        else if (finished && !pipe_busy)
            done_reg <= 1'b1;
    end

    assign done        = done_reg;
    assign fail        = fail_reg;
    assign bist_active = running || (finished && !done_reg);

endmodule
