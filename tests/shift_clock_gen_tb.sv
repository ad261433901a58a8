// Unit test of the shift clock generator's start state and stagger
module shift_clock_gen_tb;

    logic       scan_clk = 1'b0;
    logic       test_mode = 1'b0;
    logic [3:0] shift_clk;
    int         errors = 0;

    nae_shift_clock_gen dut (
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .shift_clk (shift_clk)
    );

    // One reference pulse, 1 ns period.
    task automatic pulse();
        #0.5 scan_clk = 1'b1;
        #0.5 scan_clk = 1'b0;
    endtask

    // Checks that pulse number 1 to 4 raises exactly the clock of group (pulse - 1).
    task automatic check_test_pulses(input int round);
        logic [3:0] previous;
        for (int number = 1; number <= 8; number++) begin
            previous = shift_clk;
            pulse();
            for (int group = 0; group < 4; group++) begin
                if ((!previous[group] && shift_clk[group]) != (group == (number - 1) % 4)) begin
                    errors++;
                    $error("round %0d pulse %0d: group %0d rose %0b, expected %0b", round, number, group,
                           !previous[group] && shift_clk[group], group == (number - 1) % 4);
                end
            end
        end
    endtask

    initial begin
        // The counter powers up in any state; each round leaves it in a different one.
        for (int round = 0; round < 4; round++) begin
            test_mode = 1'b1;
            repeat (round) pulse();
            test_mode = 1'b0;
            pulse();
            pulse();
            if (shift_clk !== 4'b1100) begin
                errors++;
                $error("round %0d: start state gives clocks %b, expected 1100", round, shift_clk);
            end
            test_mode = 1'b1;
            check_test_pulses(round);
        end
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
