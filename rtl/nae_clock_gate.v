// Clock gate around the kit's integrated clock-gating cell
module nae_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire reset,
    input  wire scan_en,
    output wire gated_clk
);

    // The synchronized reset opens the gate, so that no gated register misses it.
    wire open = enable | reset;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (open),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
