// Shift clock generation and the per-group selection of core, pixel and shift clocks
module nae_clock_hub (
    input  wire       clk,
    input  wire       pix_clk,
    input  wire       scan_clk,
    input  wire       test_mode,
    output wire [3:0] group_clk,      // stripes g and g+4; group 0 also clocks the top
    output wire       pixel_clk
);

    wire [3:0] shift_clk;

    nae_shift_clock_gen u_shift_clock_gen (
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .shift_clk (shift_clk)
    );

    // GROUP CLOCKS
    nae_clock_mux u_group_clock_mux0 (
        .func_clk (clk),
        .test_clk (shift_clk[0]),
        .select   (test_mode),
        .clk_out  (group_clk[0])
    );

    nae_clock_mux u_group_clock_mux1 (
        .func_clk (clk),
        .test_clk (shift_clk[1]),
        .select   (test_mode),
        .clk_out  (group_clk[1])
    );

    nae_clock_mux u_group_clock_mux2 (
        .func_clk (clk),
        .test_clk (shift_clk[2]),
        .select   (test_mode),
        .clk_out  (group_clk[2])
    );

    nae_clock_mux u_group_clock_mux3 (
        .func_clk (clk),
        .test_clk (shift_clk[3]),
        .select   (test_mode),
        .clk_out  (group_clk[3])
    );

    // PIXEL CLOCK
    nae_clock_mux u_pixel_clock_mux (
        .func_clk (pix_clk),
        .test_clk (shift_clk[0]),
        .select   (test_mode),
        .clk_out  (pixel_clk)
    );

endmodule
