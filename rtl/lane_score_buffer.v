// Queue of 64 score entries that shifts toward its head as the value pass reads it
module lane_score_buffer (
    input  wire        clk,
    input  wire        rst,
    input  wire        write_valid,
    input  wire [10:0] write_entry,
    input  wire        read_advance,
    output wire [10:0] read_entry      // oldest entry not yet read
);

    reg [10:0] entry [0:63];
    reg [6:0]  count;

    // OCCUPANCY
    always @(posedge clk) begin
        if (rst)
            count <= 7'd0;
        else if (write_valid && !read_advance)
            count <= count + 7'd1;
        else if (read_advance && !write_valid)
            count <= count - 7'd1;
    end

    // ENTRIES
    // A read moves every entry one place toward the head, so the free place that an
    // entry lands in is one lower in a cycle that also reads.
    wire [6:0] landing = read_advance ? count - 7'd1 : count;

    genvar i;
    generate
        for (i = 0; i < 64; i = i + 1) begin : slot
            wire load = write_valid && landing == i;

            if (i < 63) begin : shifting
                always @(posedge clk) begin
                    if (load)
                        entry[i] <= write_entry;
                    else if (read_advance)
                        entry[i] <= entry[i+1];
                end
            end else begin : last
                always @(posedge clk) begin
                    if (load)
                        entry[i] <= write_entry;
                end
            end
        end
    endgenerate

    assign read_entry = entry[0];

endmodule
