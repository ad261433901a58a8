// Line-buffer macro with its read register and memory-test port
module nae_lb_ram (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output reg  [63:0] rdata,
    input  wire        bist_active,
    input  wire        bist_ce,
    input  wire        bist_we,
    input  wire [7:0]  bist_addr,
    input  wire [63:0] bist_wdata
);

    // PORT SELECT
    wire        macro_ce    = !test_mode && (bist_active ? bist_ce : ce);
    wire        macro_we    = bist_active ? bist_we : we;
    wire [7:0]  macro_addr  = bist_active ? bist_addr : addr;
    wire [63:0] macro_wdata = bist_active ? bist_wdata : wdata;
    wire [63:0] macro_rdata;

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_wdata),
        .rd_out  (macro_rdata)
    );

    // READ REGISTER
    // The macro is off in test mode and its output unknown, so the register loads zero for capture.
    always @(posedge clk) begin
        if (test_mode)
            rdata <= 64'd0;
        else
            rdata <= macro_rdata;
    end

endmodule
