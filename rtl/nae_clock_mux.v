// Select between a functional and a test clock, built from kit cells
module nae_clock_mux (
    input  wire func_clk,
    input  wire test_clk,
    input  wire select,       // 1 takes test_clk
    output wire clk_out
);

    wire select_n;

    INVx1_ASAP7_75t_R u_select_inv (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (func_clk),
        .A2 (select_n),
        .B1 (test_clk),
        .B2 (select),
        .Y  (clk_out)
    );

endmodule
