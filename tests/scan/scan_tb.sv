`timescale 1ns/1ps

module scan_tb;

    parameter int CHAINS = 16;

    localparam int EXTRA_CYCLES = 16;      // pattern bits seen at the longest chain's output in the first shift
    localparam int WINDOW_CYCLES = 64;     // steady alternating window for shift power
    localparam int RESET_PULSES = 2;
    localparam realtime STEP_TIME = 10.0;  // each step of test entry and exit holds this long
    localparam int WATCHED_CYCLES = 4;     // shift cycles at the start of each shift whose clock edges are checked

    typedef enum {IDLE, ENTRY, SHIFT, CAPTURE, EXIT} phase_t;

    // DESIGN
    logic              scan_clk = 1'b0;
    logic              stripe_clk = 1'b0;    // the stripe alone takes group 0's clock from the bench
    logic              func_clk = 1'b1;      // core and pixel clocks, stopped high for entry
    logic              reset_n = 1'b1;       // rst_n and pix_rst_n
    logic              scan_en = 1'b0;
    logic              test_mode = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    scan_dut dut (
        .scan_clk   (scan_clk),
        .stripe_clk (stripe_clk),
        .func_clk   (func_clk),
        .reset_n    (reset_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // CHAIN TABLE
    string level;
    int    flop_count;
    int    gate_count;
    int    chain_length [CHAINS];
    int    chain_parity [CHAINS];
    int    chain_group [CHAINS];
    int    chain_flops [CHAINS][$];
    int    flop_chain [];
    int    flop_position [];
    int    flop_group [];
    int    flop_out_parity [];
    int    flop_gate [];
    string flop_name [];
    int    gate_group [];
    string gate_name [];
    int    longest;
    int    top_flops;                       // the top's own flops and gates come first in the table,
    int    top_gates;                       // then each stripe's in turn
    int    stripe_flops;
    int    stripe_gates;

    task automatic read_table(input string path);
        int    file;
        string line;
        string word;
        int    index, length, parity, group, position, out_parity, gate, chain;
        string name;
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "chain table %s cannot be read", path);
        longest = 0;
        while ($fgets(line, file)) begin
            if (line.len() == 0 || line[0] == "#")
                continue;
            void'($sscanf(line, "%s", word));
            if (word == "level") begin
                if ($sscanf(line, "level %s %d %d %d", level, index, flop_count, gate_count) != 4)
                    $fatal(1, "bad table line: %s", line);
                if (index != CHAINS)
                    $fatal(1, "table has %0d chains, the bench %0d", index, CHAINS);
                flop_chain = new[flop_count];
                flop_position = new[flop_count];
                flop_group = new[flop_count];
                flop_out_parity = new[flop_count];
                flop_gate = new[flop_count];
                flop_name = new[flop_count];
                gate_group = new[gate_count];
                gate_name = new[gate_count];
                index = 0;
            end else if (word == "blocks") begin
                if ($sscanf(line, "blocks %d %d %d %d", top_flops, top_gates, stripe_flops, stripe_gates) != 4)
                    $fatal(1, "bad table line: %s", line);
            end else if (word == "chain") begin
                if ($sscanf(line, "chain %d %d %d %d", chain, length, parity, group) != 4)
                    $fatal(1, "bad table line: %s", line);
                chain_length[chain] = length;
                chain_parity[chain] = parity;
                chain_group[chain] = group;
                if (length > longest)
                    longest = length;
            end else if (word == "gate") begin
                if ($sscanf(line, "gate %d %d %s", gate, group, name) != 3)
                    $fatal(1, "bad table line: %s", line);
                gate_group[gate] = group;
                gate_name[gate] = name;
            end else if (word == "flop") begin
                if ($sscanf(line, "flop %d %d %d %d %d %s", chain, position, group, out_parity, gate, name) != 6)
                    $fatal(1, "bad table line: %s", line);
                flop_chain[index] = chain;
                flop_position[index] = position;
                flop_group[index] = group;
                flop_out_parity[index] = out_parity;
                flop_gate[index] = gate;
                flop_name[index] = name;
                if (position != chain_flops[chain].size() + 1)
                    $fatal(1, "table lists %s out of order", name);
                chain_flops[chain].push_back(index);
                index++;
            end
        end
        $fclose(file);
        for (int c = 0; c < CHAINS; c++) begin
            if (chain_flops[c].size() != chain_length[c] || chain_group[c] < 0)
                $fatal(1, "table chain %0d lists %0d of %0d flops", c, chain_flops[c].size(), chain_length[c]);
        end
    endtask

    // PROBES
    // Written with the chain table from the same netlist, they sample each flop's clock, D, SE
    // and QN nets and each clock gate's clock and enables. The top's own probes sit here. The
    // stripe's are bound into the stripe module and find their place in the table from their path.
    event take_snapshot;
    logic snapshot_qn [];

    scan_probes probes ();

    task automatic probe_base(input string path, output int flop_base, output int gate_base);
        int stripe = -1;
        if (level == "nae_stripe") begin
            flop_base = 0;
            gate_base = 0;
            return;
        end
        for (int i = 0; i + 8 < path.len(); i++) begin
            if (path.substr(i, i + 7) == "u_stripe")
                stripe = path[i + 8] - "0";
        end
        if (stripe < 0 || stripe > 7)
            $fatal(1, "probe %s is in no stripe", path);
        flop_base = top_flops + stripe * stripe_flops;
        gate_base = top_gates + stripe * stripe_gates;
    endtask

    // CLOCK RECORDS
    // The bench sets the reference pulse's slot (0 to 3 in each group of four) before raising it,
    // so each flop's edge is stamped with the slot that caused it. Edges are recorded in capture
    // and in the first cycles of each shift, while watching is set.
    phase_t phase = IDLE;
    logic   watching = 1'b0;
    int     slot = 0;
    int     shift_edges [];
    int     slot_errors [];
    int     capture_edges [];
    int     capture_slot [];
    logic   capture_d [];
    logic   capture_se [];
    int     gate_edges [];
    int     gate_slot [];
    logic   gate_open [];
    int     entry_edges [4] = '{0, 0, 0, 0};
    int     exit_edges [4] = '{0, 0, 0, 0};

    function automatic void flop_clocked(input int flop, input logic d, input logic se);
        if (phase == SHIFT) begin
            shift_edges[flop]++;
            if (slot != flop_group[flop])
                slot_errors[flop]++;
        end else if (phase == ENTRY) begin
            entry_edges[flop_group[flop]]++;
        end else if (phase == EXIT) begin
            exit_edges[flop_group[flop]]++;
        end else if (phase == CAPTURE) begin
            capture_edges[flop]++;
            capture_slot[flop] = slot;
            capture_d[flop] = d;
            capture_se[flop] = se;
        end
    endfunction

    function automatic void gate_clocked(input int gate, input logic open);
        if (phase != CAPTURE)
            return;
        gate_edges[gate]++;
        gate_slot[gate] = slot;
        gate_open[gate] = open;
    endfunction

    // REFERENCE AND PROCEDURE
    // One reference pulse a nanosecond. The stripe alone gets group 0's clock from the bench, high
    // from the first pulse of each four to the third.
    int test_pulses = 0;

    task automatic reference_pulse(input int number);
        slot = number % 4;
        #0.25;
        if (test_mode && slot == 0)
            stripe_clk = 1'b1;
        if (test_mode && slot == 2)
            stripe_clk = 1'b0;
        scan_clk = 1'b1;
        #0.5;
        scan_clk = 1'b0;
        #0.25;
        if (test_mode)
            test_pulses++;
    endtask

    task automatic set_scan_enable(input logic value);
        if (test_pulses % 4 != 0)
            $fatal(1, "scan_en changes %0d pulses into a group of four", test_pulses % 4);
        #1;
        scan_en = value;
        #1;
    endtask

    // PATTERNS
    logic first_pattern [CHAINS][];
    int   first_cycles;
    int   second_cycles;
    int   shift_checked = 0;
    int   shift_lost = 0;
    int   load_lost = 0;
    int   capture_lost = 0;
    int   unload_checked = 0;
    int   unload_lost = 0;
    int   clock_errors = 0;
    int   gated_held = 0;
    int   capture_changed = 0;
    logic expected_state [];

    function automatic logic second_pattern(input int cycle);
        return cycle[0];
    endfunction

    task automatic report_miss(inout int count, input string what);
        if (count < 20)
            $error("%s", what);
        count++;
    endtask

    task automatic check_shift_edges(input string name);
        for (int f = 0; f < flop_count; f++) begin
            if (shift_edges[f] != WATCHED_CYCLES || slot_errors[f] != 0) begin
                if (clock_errors < 20)
                    $error("%s: %s took %0d edges in %0d cycles, %0d outside group %0d's slot", name,
                           flop_name[f], shift_edges[f], WATCHED_CYCLES, slot_errors[f], flop_group[f]);
                clock_errors++;
            end
            shift_edges[f] = 0;
            slot_errors[f] = 0;
        end
    endtask

    // SHIFT
    // Bit k of a chain's pattern enters in cycle k + 1 and leaves after cycle k + length, with the
    // chain's polarity.
    task automatic first_shift();
        logic expected;
        phase = SHIFT;
        watching = 1'b1;
        for (int cycle = 1; cycle <= first_cycles; cycle++) begin
            for (int c = 0; c < CHAINS; c++)
                scan_in[c] = first_pattern[c][cycle - 1];
            for (int pulse = 0; pulse < 4; pulse++)
                reference_pulse(pulse);
            if (cycle == WATCHED_CYCLES) begin
                watching = 1'b0;
                check_shift_edges("first shift");
            end
            for (int c = 0; c < CHAINS; c++) begin
                if (cycle < chain_length[c])
                    continue;
                expected = first_pattern[c][cycle - chain_length[c]] ^ chain_parity[c][0];
                shift_checked++;
                if (scan_out[c] !== expected)
                    report_miss(shift_lost, $sformatf("shift cycle %0d: scan_out[%0d] is %b, expected %b", cycle, c,
                                                      scan_out[c], expected));
            end
        end
        phase = IDLE;
    endtask

    // Each flop's QN after the first shift must show the bit that the table's order puts there.
    task automatic check_load();
        logic state;
        logic expected_qn;
        ->take_snapshot;
        #0.1;
        for (int f = 0; f < flop_count; f++) begin
            state = first_pattern[flop_chain[f]][first_cycles - flop_position[f]]
                    ^ chain_parity[flop_chain[f]][0] ^ flop_out_parity[f][0] ^ 1'b1;
            expected_qn = ~state;
            if (snapshot_qn[f] !== expected_qn)
                report_miss(load_lost, $sformatf("after the first shift %s (chain %0d flop %0d) holds QN %b, expected %b",
                                                 flop_name[f], flop_chain[f], flop_position[f], snapshot_qn[f], expected_qn));
            expected_state[f] = ~snapshot_qn[f];
        end
    endtask

    // CAPTURE
    // Four reference pulses with scan_en low. Each flop must take exactly one edge, in its group's
    // slot, unless its clock gate was closed, and then hold its loaded bit. The captured bit must be
    // the D value that the flop saw at that edge, sampled by its probe.
    task automatic capture();
        int   gate;
        int   wanted;
        logic expected_qn;
        set_scan_enable(1'b0);
        phase = CAPTURE;
        watching = 1'b1;
        for (int pulse = 0; pulse < 4; pulse++)
            reference_pulse(pulse);
        watching = 1'b0;
        phase = IDLE;
        ->take_snapshot;
        #0.1;
        for (int g = 0; g < gate_count; g++) begin
            if (gate_edges[g] != 1 || gate_slot[g] != gate_group[g] || $isunknown(gate_open[g])) begin
                report_miss(capture_lost, $sformatf("clock gate %s took %0d edges in capture, last in slot %0d, enable %b",
                                                    gate_name[g], gate_edges[g], gate_slot[g], gate_open[g]));
                clock_errors++;
            end
        end
        for (int f = 0; f < flop_count; f++) begin
            gate = flop_gate[f];
            wanted = gate < 0 ? 1 : (gate_open[gate] === 1'b1);
            if (capture_edges[f] != wanted || (wanted == 1 && capture_slot[f] != flop_group[f])) begin
                report_miss(capture_lost, $sformatf("%s took %0d capture edges (expected %0d), last in slot %0d, group %0d",
                                                    flop_name[f], capture_edges[f], wanted, capture_slot[f], flop_group[f]));
                clock_errors++;
                continue;
            end
            if (wanted == 0) begin
                gated_held++;
            end else if ($isunknown(capture_d[f]) || capture_se[f] !== 1'b0) begin
                report_miss(capture_lost, $sformatf("%s captured D %b with SE %b", flop_name[f], capture_d[f], capture_se[f]));
                continue;
            end else begin
                if (capture_d[f] !== expected_state[f])
                    capture_changed++;
                expected_state[f] = capture_d[f];
            end
            expected_qn = ~expected_state[f];
            if (snapshot_qn[f] !== expected_qn)
                report_miss(capture_lost, $sformatf("%s holds QN %b after capture, expected %b", flop_name[f],
                                                    snapshot_qn[f], expected_qn));
        end
        set_scan_enable(1'b1);
    endtask

    // SHIFT AGAIN
    // The captured bits leave while the alternating pattern enters. Sample 0 is taken before the
    // first shift, and sample u shows flop length - u of each chain.
    string vcd_path;
    realtime window_start;
    realtime window_end;

    task automatic check_unload(input int sample);
        logic expected;
        int   flop;
        for (int c = 0; c < CHAINS; c++) begin
            if (sample < chain_length[c]) begin
                flop = chain_flops[c][chain_length[c] - sample - 1];
                expected = ~expected_state[flop] ^ flop_out_parity[flop][0];
            end else begin
                expected = second_pattern(sample - chain_length[c]) ^ chain_parity[c][0];
            end
            unload_checked++;
            if (scan_out[c] !== expected)
                report_miss(unload_lost, $sformatf("unload sample %0d: scan_out[%0d] is %b, expected %b", sample, c,
                                                   scan_out[c], expected));
        end
    endtask

    task automatic second_shift();
        check_unload(0);
        phase = SHIFT;
        watching = 1'b1;
        for (int cycle = 1; cycle <= second_cycles; cycle++) begin
            if (cycle == longest + 1 && vcd_path != "") begin
                window_start = $realtime;
                $dumpfile(vcd_path);
                dut.dump_design();
            end
            for (int c = 0; c < CHAINS; c++)
                scan_in[c] = second_pattern(cycle - 1);
            for (int pulse = 0; pulse < 4; pulse++)
                reference_pulse(pulse);
            if (cycle == WATCHED_CYCLES) begin
                watching = 1'b0;
                check_shift_edges("second shift");
            end
            check_unload(cycle);
            if (cycle == longest + WINDOW_CYCLES && vcd_path != "") begin
                window_end = $realtime;
                $dumpoff;
                $dumpflush;
            end
        end
        phase = IDLE;
    endtask

    // TEST ENTRY AND EXIT
    // The sequence of the plan's test entry and exit. The core and pixel clocks are stopped high
    // as test_mode rises and low as it falls, so no flop may take an edge in either window.
    task automatic check_quiet(input string name, inout int edges [4]);
        for (int g = 0; g < 4; g++) begin
            if (edges[g] != 0) begin
                $error("%s: %0d flops of group %0d took an edge", name, edges[g], g);
                clock_errors += edges[g];
            end
        end
    endtask

    task automatic test_entry();
        phase = ENTRY;
        watching = 1'b1;
        #(STEP_TIME);
        reset_n = 1'b0;
        test_mode = 1'b1;
        #(STEP_TIME);
        scan_en = 1'b1;
        #(STEP_TIME);
        watching = 1'b0;
        phase = IDLE;
        check_quiet("test entry", entry_edges);
    endtask

    task automatic test_exit();
        if (test_pulses % 4 != 0)
            $fatal(1, "the reference stops %0d pulses into a group of four", test_pulses % 4);
        phase = EXIT;
        watching = 1'b1;
        #(STEP_TIME);
        scan_en = 1'b0;
        func_clk = 1'b0;
        #(STEP_TIME);
        test_mode = 1'b0;
        #(STEP_TIME);
        watching = 1'b0;
        phase = IDLE;
        check_quiet("test exit", exit_edges);
    endtask

    // RUN
    string table_path;
    int    seed = 1;
    int    start_state = -1;
    int    total;
    string start_name = "";

    initial begin
        if (!$value$plusargs("table=%s", table_path))
            $fatal(1, "no +table=FILE");
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("start_state=%d", start_state));
        // A bad case stops the core clock low for entry.
        if ($test$plusargs("core_low_at_entry"))
            func_clk = 1'b0;
        if (!$value$plusargs("vcd=%s", vcd_path))
            vcd_path = "";
        read_table(table_path);
        #1;
        shift_edges = new[flop_count];
        slot_errors = new[flop_count];
        capture_edges = new[flop_count];
        capture_slot = new[flop_count];
        capture_d = new[flop_count];
        capture_se = new[flop_count];
        snapshot_qn = new[flop_count];
        expected_state = new[flop_count];
        gate_edges = new[gate_count];
        gate_slot = new[gate_count];
        gate_open = new[gate_count];
        first_cycles = longest + EXTRA_CYCLES;
        second_cycles = longest + WINDOW_CYCLES;
        void'($urandom(seed));
        for (int c = 0; c < CHAINS; c++) begin
            first_pattern[c] = new[first_cycles];
            for (int k = 0; k < first_cycles; k++)
                first_pattern[c][k] = $urandom_range(1);
        end

        // Reference pulses with test_mode low reset the shift clock generator, and the reference
        // stops before test_mode rises.
        if (start_state >= 0) begin
            dut.set_start_state(start_state);
            start_name = $sformatf(", generator started at ab=%s%s", start_state == 1 || start_state == 2 ? "1" : "0",
                                   start_state >= 2 ? "1" : "0");
            if ($test$plusargs("skip_reset"))
                start_name = {start_name, " without reset pulses"};
        end
        if (!$test$plusargs("skip_reset")) begin
            for (int pulse = 0; pulse < RESET_PULSES; pulse++)
                reference_pulse(pulse);
        end
        test_entry();

        first_shift();
        check_load();
        capture();
        second_shift();

        test_exit();

        total = shift_lost + load_lost + capture_lost + unload_lost;
        $display("SCAN %s: %0d chains, %0d flops, longest %0d, %0d bits lost (shift, capture, shift)%s", level, CHAINS,
                 flop_count, longest, total, start_name);
        $display("SCAN %s: shift %0d of %0d bits, load %0d of %0d flops, capture %0d of %0d flops (%0d changed, %0d held by closed clock gates), shift again %0d of %0d bits, %0d clock faults",
                 level, shift_lost, shift_checked, load_lost, flop_count, capture_lost, flop_count, capture_changed, gated_held,
                 unload_lost, unload_checked, clock_errors);
        $display("SCAN %s: flops clocked in test entry, by group: %0d %0d %0d %0d, and in test exit: %0d %0d %0d %0d", level,
                 entry_edges[0], entry_edges[1], entry_edges[2], entry_edges[3], exit_edges[0], exit_edges[1],
                 exit_edges[2], exit_edges[3]);
        if (vcd_path != "")
            $display("SCAN %s: shift window of %0d cycles from %0.3f ns to %0.3f ns in %s", level, WINDOW_CYCLES,
                     window_start, window_end, vcd_path);
        if (total != 0 || clock_errors != 0)
            $fatal(1, "SCAN %s: FAIL", level);
        $display("SCAN %s: PASS", level);
        $finish;
    end

endmodule
