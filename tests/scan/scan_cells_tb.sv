`timescale 1ns/1ps

module scan_cells_tb;

    int errors = 0;

    task automatic expect_bit(input logic seen, input logic wanted, input string what);
        if (seen !== wanted) begin
            errors++;
            $error("%s: %b, expected %b", what, seen, wanted);
        end
    endtask

    // SCAN FLOPS
    logic       clk = 1'b0;
    logic [3:0] d = '0;
    logic [3:0] se = '0;
    logic [3:0] si = '0;
    wire  [3:0] qn;

    SDFHx1_ASAP7_75t_R u_sdfh1 (.QN(qn[0]), .D(d[0]), .SE(se[0]), .SI(si[0]), .CLK(clk));
    SDFHx2_ASAP7_75t_R u_sdfh2 (.QN(qn[1]), .D(d[1]), .SE(se[1]), .SI(si[1]), .CLK(clk));
    SDFHx3_ASAP7_75t_R u_sdfh3 (.QN(qn[2]), .D(d[2]), .SE(se[2]), .SI(si[2]), .CLK(clk));
    SDFHx4_ASAP7_75t_R u_sdfh4 (.QN(qn[3]), .D(d[3]), .SE(se[3]), .SI(si[3]), .CLK(clk));

    logic dff_d = 1'b0;
    wire  dff_qn;

    DFFHQNx1_ASAP7_75t_R u_dffhqn (.QN(dff_qn), .D(dff_d), .CLK(clk));

    // Every input combination from both stored values: a rising edge stores SE ? SI : D and
    // QN shows its complement; the falling edge and input changes between edges change nothing.
    task automatic check_scan_flops();
        logic [3:0] held;
        for (int start = 0; start < 2; start++) begin
            for (int pattern = 0; pattern < 8; pattern++) begin
                d = {4{start[0]}};
                se = '0;
                #0.5 clk = 1'b1;
                #0.5 clk = 1'b0;
                d = {4{pattern[0]}};
                si = {4{pattern[1]}};
                se = {4{pattern[2]}};
                #0.5;
                for (int index = 0; index < 4; index++)
                    expect_bit(qn[index], ~start[0], $sformatf("SDFHx%0d holds before the edge", index + 1));
                clk = 1'b1;
                #0.5;
                for (int index = 0; index < 4; index++)
                    expect_bit(qn[index], pattern[2] ? ~pattern[1] : ~pattern[0],
                               $sformatf("SDFHx%0d after D=%b SI=%b SE=%b", index + 1, pattern[0], pattern[1], pattern[2]));
                held = qn;
                d = ~d;
                si = ~si;
                se = ~se;
                #0.5 clk = 1'b0;
                #0.5;
                for (int index = 0; index < 4; index++)
                    expect_bit(qn[index], held[index], $sformatf("SDFHx%0d holds through the falling edge", index + 1));
            end
        end
        for (int value = 0; value < 2; value++) begin
            dff_d = value[0];
            #0.5 clk = 1'b1;
            #0.5 clk = 1'b0;
            expect_bit(dff_qn, ~value[0], "DFFHQNx1 after an edge");
        end
    endtask

    // CLOCK GATE
    logic gate_clk = 1'b0;
    logic ena = 1'b0;
    logic gate_se = 1'b0;
    wire  gclk;
    int   gclk_rises = 0;

    ICGx1_ASAP7_75t_R u_icg (.GCLK(gclk), .ENA(ena), .SE(gate_se), .CLK(gate_clk));

    always @(posedge gclk)
        gclk_rises++;

    // One clock period with the enables set while the clock is low, and changed again while it
    // is high, which a latch-based gate must ignore until the next low phase.
    task automatic gate_period(input logic enable, input logic test_enable, input logic late, input int rises,
                               input string what);
        int rises_before = gclk_rises;
        ena = enable;
        gate_se = test_enable;
        #0.5 gate_clk = 1'b1;
        #0.1 ena = late;
        gate_se = late;
        #0.4 gate_clk = 1'b0;
        #0.1;
        expect_bit(gclk, 1'b0, {what, ": low with the clock"});
        if (gclk_rises - rises_before != rises) begin
            errors++;
            $error("%s: %0d rising edges, expected %0d", what, gclk_rises - rises_before, rises);
        end
    endtask

    task automatic check_clock_gate();
        gate_period(1'b0, 1'b0, 1'b0, 0, "closed");
        gate_period(1'b1, 1'b0, 1'b0, 1, "ENA");
        gate_period(1'b0, 1'b1, 1'b0, 1, "SE");
        gate_period(1'b1, 1'b1, 1'b0, 1, "ENA and SE");
        gate_period(1'b0, 1'b0, 1'b1, 0, "enables rising in the high phase");
        gate_period(1'b1, 1'b0, 1'b0, 1, "ENA falling in the high phase");
    endtask

    // CLOCK MUX
    // The hub's clock mux: an inverter on the select and an AO22.
    logic func_clk = 1'b0;
    logic test_clk = 1'b0;
    logic select = 1'b0;
    wire  select_n;
    wire  mux_out;

    INVx1_ASAP7_75t_R u_select_inv (.A(select), .Y(select_n));
    AO22x2_ASAP7_75t_R u_mux (.A1(func_clk), .A2(select_n), .B1(test_clk), .B2(select), .Y(mux_out));

    task automatic check_clock_mux();
        for (int pattern = 0; pattern < 8; pattern++) begin
            {select, func_clk, test_clk} = pattern[2:0];
            #0.1;
            expect_bit(mux_out, select ? test_clk : func_clk, $sformatf("clock mux at select %b", select));
        end
        select = 1'b1;
        func_clk = 1'bx;
        test_clk = 1'b1;
        #0.1;
        expect_bit(mux_out, 1'b1, "clock mux with an unknown core clock");
        test_clk = 1'b0;
        #0.1;
        expect_bit(mux_out, 1'b0, "clock mux with an unknown core clock");
    endtask

    initial begin
        check_scan_flops();
        check_clock_gate();
        check_clock_mux();
        if (errors != 0)
            $fatal(1, "CELLS: %0d faults in the kit's models", errors);
        $display("CELLS: SDFHx1 to SDFHx4, DFFHQNx1, ICGx1 and the clock mux behave");
        $finish;
    end

endmodule
