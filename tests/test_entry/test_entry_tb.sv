`timescale 1ns/1ps

module test_entry_tb;

    localparam realtime CORE_PERIOD = 0.6779;
    localparam realtime PIXEL_PERIOD = 0.8333;
    localparam realtime REFERENCE_PERIOD = 1.0;
    localparam realtime STEP_TIME = 10.0;        // each step of the sequence holds at least this long
    localparam realtime MIN_PULSE = 0.3;         // narrowest phase allowed at a multiplexer output
    localparam int      GENERATOR_PULSES = 2;
    localparam int      CORE_RESET_CYCLES = 8;
    localparam int      PIXEL_RESET_CYCLES = 4;
    localparam int      SHIFT_CYCLES = 6;
    localparam int      FUNCTIONAL_CYCLES = 24;
    localparam int      REPORTED_FAULTS = 20;

    typedef enum {FUNCTIONAL, ENTRY, TEST, EXIT, RESTART} phase_t;

    // BREACH
    // +breach=NAME breaks one rule of the sequence, and the run must then fail.
    string breach = "";

    // CLOCKS
    // The core and pixel clocks tick on a fixed time base and toggle only while running or while
    // they are off their stop level, so a stop or a start never cuts a phase short.
    logic clk = 1'b0;
    logic pix_clk = 1'b0;
    logic scan_clk = 1'b0;
    logic core_run = 1'b0;
    logic core_level = 1'b0;
    logic pixel_run = 1'b0;
    logic pixel_level = 1'b0;

    always begin
        #(CORE_PERIOD / 2.0);
        if (core_run || clk !== core_level)
            clk = ~clk;
    end

    always begin
        #(PIXEL_PERIOD / 2.0);
        if (pixel_run || pix_clk !== pixel_level)
            pix_clk = ~pix_clk;
    end

    task automatic stop_clocks(input logic core_at, input logic pixel_at);
        core_level = core_at;
        pixel_level = pixel_at;
        core_run = 1'b0;
        pixel_run = 1'b0;
        wait (clk === core_at && pix_clk === pixel_at);
    endtask

    task automatic start_clocks();
        core_run = 1'b1;
        pixel_run = 1'b1;
    endtask

    // DESIGN
    logic       test_mode = 1'b0;
    logic       scan_en = 1'b0;
    logic       rst_n = 1'b0;
    logic       pix_rst_n = 1'b0;
    wire  [3:0] group_clk;
    wire        pixel_clk;
    wire        core_rst;
    wire        pixel_rst;

    nae_clock_hub u_clock_hub (
        .clk       (clk),
        .pix_clk   (pix_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .group_clk (group_clk),
        .pixel_clk (pixel_clk)
    );

    nae_test_ctrl u_test_ctrl (
        .clk                (group_clk[0]),
        .pixel_clk          (pixel_clk),
        .rst_n              (rst_n),
        .pix_rst_n          (pix_rst_n),
        .test_mode          (test_mode),
        .mbist_start        (1'b0),
        .core_rst           (core_rst),
        .pixel_rst          (pixel_rst),
        .clear              (),
        .block_reset        (),
        .inputs_open        (),
        .abort_request      (1'b0),
        .egress_idle        (1'b1),
        .stripe_mbist_start (),
        .stripe_mbist_done  (8'd0),
        .stripe_mbist_fail  (8'd0),
        .mbist_done         (),
        .mbist_fail         ()
    );

    // REFERENCE
    // slot is the pulse's place in its group of four, counted from the first pulse in test mode.
    int test_pulses = 0;
    int slot = 0;

    task automatic reference_pulses(input int count);
        repeat (count) begin
            slot = test_pulses % 4;
            #(REFERENCE_PERIOD / 4.0) scan_clk = 1'b1;
            #(REFERENCE_PERIOD / 2.0) scan_clk = 1'b0;
            #(REFERENCE_PERIOD / 4.0);
            if (test_mode)
                test_pulses++;
        end
    endtask

    // FAULTS
    int faults = 0;
    int fault_count [string];

    function automatic void fault(input string kind, input string text);
        if (faults < REPORTED_FAULTS)
            $error("%s: %s", kind, text);
        faults++;
        if (fault_count.exists(kind))
            fault_count[kind]++;
        else
            fault_count[kind] = 1;
    endfunction

    // MULTIPLEXER OUTPUTS
    // Index 4 is the pixel clock. Every phase must be at least MIN_PULSE wide. No output may rise
    // during entry or exit, and in test mode group g and the pixel clock (with group 0) rise only
    // on the reference pulse of slot g.
    phase_t  phase = FUNCTIONAL;
    string   round_name = "";
    wire     [4:0] mux_clk = {pixel_clk, group_clk};
    int      rises [5];
    int      falls [5];

    function automatic string mux_name(input int index);
        return index == 4 ? "pixel clock" : $sformatf("group %0d clock", index);
    endfunction

    for (genvar index = 0; index < 5; index++) begin : g_watch
        logic    level = 1'bx;
        realtime last_change = -1.0;

        always @(mux_clk[index]) begin
            if ($isunknown(mux_clk[index])) begin
                if (phase != FUNCTIONAL)
                    fault("unknown", $sformatf("%s: %s is unknown in %s", round_name, mux_name(index), phase.name()));
            end else begin
                if (!$isunknown(level) && $realtime - last_change < MIN_PULSE)
                    fault("runt", $sformatf("%s: %s held %b for %0.3f ns only, at %0.3f ns in %s", round_name,
                                            mux_name(index), level, $realtime - last_change, $realtime, phase.name()));
                if (level === 1'b0 && mux_clk[index] === 1'b1) begin
                    rises[index]++;
                    if (phase == ENTRY || phase == EXIT)
                        fault("rise", $sformatf("%s: %s rises at %0.3f ns in %s", round_name, mux_name(index),
                                                $realtime, phase.name()));
                    if (phase == TEST && slot != index % 4)
                        fault("slot", $sformatf("%s: %s rises in slot %0d", round_name, mux_name(index), slot));
                end
                if (level === 1'b1 && mux_clk[index] === 1'b0)
                    falls[index]++;
                last_change = $realtime;
                level = mux_clk[index];
            end
        end
    end

    // RESETS AFTER EXIT
    // Until rst_n and pix_rst_n rise again, every edge of the core and pixel clocks must find its
    // synchronized reset asserted, the first edge after test_mode falls included.
    int core_reset_edges = 0;
    int pixel_reset_edges = 0;

    always @(posedge group_clk[0]) begin
        if (phase == RESTART) begin
            core_reset_edges++;
            if (core_rst !== 1'b1)
                fault("reset", $sformatf("%s: core clock edge %0d after exit without reset (core_rst %b)", round_name,
                                         core_reset_edges, core_rst));
        end
    end

    always @(posedge pixel_clk) begin
        if (phase == RESTART) begin
            pixel_reset_edges++;
            if (pixel_rst !== 1'b1)
                fault("reset", $sformatf("%s: pixel clock edge %0d after exit without reset (pixel_rst %b)",
                                         round_name, pixel_reset_edges, pixel_rst));
        end
    end

    // SEQUENCE
    // The shift clock generator powers up in any state, set here by writing its two flops while
    // test_mode is low and the reference stopped.
    task automatic set_generator(input int state);
        case (state)
            0: {u_clock_hub.u_shift_clock_gen.phase_a_reg, u_clock_hub.u_shift_clock_gen.phase_b_reg} = 2'b00;
            1: {u_clock_hub.u_shift_clock_gen.phase_a_reg, u_clock_hub.u_shift_clock_gen.phase_b_reg} = 2'b10;
            2: {u_clock_hub.u_shift_clock_gen.phase_a_reg, u_clock_hub.u_shift_clock_gen.phase_b_reg} = 2'b11;
            3: {u_clock_hub.u_shift_clock_gen.phase_a_reg, u_clock_hub.u_shift_clock_gen.phase_b_reg} = 2'b01;
            default: $fatal(1, "generator state %0d is not one of the four", state);
        endcase
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic set_scan_enable(input logic value);
        if (test_pulses % 4 != 0)
            $fatal(1, "scan_en changes %0d pulses into a group of four", test_pulses % 4);
        #(STEP_TIME) scan_en = value;
        #(STEP_TIME);
    endtask

    task automatic run_round(input int start_state, input logic pixel_entry_level, input logic clocks_in_test);
        string entry_counts;
        round_name = $sformatf("from ab=%s, pix_clk %s at entry%s", start_state == 0 ? "00" : start_state == 1 ? "10" :
                               start_state == 2 ? "11" : "01", pixel_entry_level ? "high" : "low",
                               clocks_in_test ? ", clocks running in test" : "");

        // Functional operation from a core and pixel reset
        set_generator(start_state);
        start_clocks();
        rst_n = 1'b0;
        pix_rst_n = 1'b0;
        core_cycles(CORE_RESET_CYCLES);
        rst_n = 1'b1;
        pix_rst_n = 1'b1;
        core_cycles(FUNCTIONAL_CYCLES);

        // Generator start state, then the reference stops
        if (breach != "no_generator_reset")
            reference_pulses(GENERATOR_PULSES);

        // Core clock stopped high, pixel clock stopped
        stop_clocks(breach == "core_low_at_entry" ? 1'b0 : 1'b1, pixel_entry_level);
        #(REFERENCE_PERIOD);
        rises = '{default: 0};
        falls = '{default: 0};
        phase = ENTRY;
        #(STEP_TIME - REFERENCE_PERIOD);

        // Resets held, test_mode rises
        if (breach != "late_reset") begin
            rst_n = 1'b0;
            pix_rst_n = 1'b0;
        end
        test_pulses = 0;
        if (breach == "reference_running") begin
            fork
                reference_pulses(4);
            join_none
            #(REFERENCE_PERIOD / 2.0);
        end
        test_mode = 1'b1;
        #(STEP_TIME);
        wait fork;
        test_pulses = 0;

        // Shift enabled
        set_scan_enable(1'b1);
        entry_counts = $sformatf("rises %0d %0d %0d %0d %0d, falls %0d %0d %0d %0d %0d", rises[0], rises[1], rises[2],
                                 rises[3], rises[4], falls[0], falls[1], falls[2], falls[3], falls[4]);
        phase = TEST;

        // Shift, capture and shift, with the core and pixel clocks stopped or running
        if (clocks_in_test)
            start_clocks();
        reference_pulses(4 * SHIFT_CYCLES);
        set_scan_enable(1'b0);
        reference_pulses(4);
        set_scan_enable(1'b1);
        reference_pulses(4 * SHIFT_CYCLES);

        // Reference stopped after whole groups of four, shift disabled, clocks stopped low
        rises = '{default: 0};
        falls = '{default: 0};
        phase = EXIT;
        if (breach == "late_reset") begin
            rst_n = 1'b0;
            pix_rst_n = 1'b0;
        end
        set_scan_enable(1'b0);
        stop_clocks(breach == "core_high_at_exit" ? 1'b1 : 1'b0, breach == "pixel_high_at_exit" ? 1'b1 : 1'b0);
        #(STEP_TIME);

        // test_mode falls
        test_mode = 1'b0;
        #(STEP_TIME);
        $display("ENTRY %s: entry %s; exit rises %0d %0d %0d %0d %0d, falls %0d %0d %0d %0d %0d", round_name,
                 entry_counts, rises[0], rises[1], rises[2], rises[3], rises[4], falls[0], falls[1], falls[2],
                 falls[3], falls[4]);

        // Clocks restart under the held resets, which are then released
        core_reset_edges = 0;
        pixel_reset_edges = 0;
        phase = RESTART;
        start_clocks();
        wait (core_reset_edges >= CORE_RESET_CYCLES && pixel_reset_edges >= PIXEL_RESET_CYCLES);
        rst_n = 1'b1;
        pix_rst_n = 1'b1;
        phase = FUNCTIONAL;
        core_cycles(FUNCTIONAL_CYCLES);
    endtask

    initial begin
        void'($value$plusargs("breach=%s", breach));
        if (breach != "" && breach != "core_low_at_entry" && breach != "core_high_at_exit" &&
            breach != "pixel_high_at_exit" && breach != "reference_running" && breach != "late_reset" &&
            breach != "no_generator_reset")
            $fatal(1, "unknown breach %s", breach);
        #(STEP_TIME);
        for (int state = 0; state < 4; state++) begin
            run_round(state, 1'b1, 1'b0);
            run_round(state, 1'b0, 1'b1);
        end
        if (breach != "")
            $display("ENTRY breach %s", breach);
        foreach (fault_count[kind])
            $display("ENTRY faults of kind %s: %0d", kind, fault_count[kind]);
        if (faults != 0)
            $fatal(1, "ENTRY FAIL: %0d faults in 8 rounds", faults);
        $display("ENTRY PASS: 8 rounds, four generator start states, no rise at entry or exit, no phase under %0.3f ns",
                 MIN_PULSE);
        $finish;
    end

endmodule
