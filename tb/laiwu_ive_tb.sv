// LAIWU-IVE testbench

`timescale 1ns/1ps

module laiwu_ive_tb;

    // program operations
    localparam int OP_END = 32'h00;
    localparam int OP_MESSAGE = 32'h01;
    localparam int OP_SYNC = 32'h02;
    localparam int OP_WAIT = 32'h03;
    localparam int OP_WRITE = 32'h04;
    localparam int OP_READ = 32'h05;
    localparam int OP_CANDIDATE = 32'h06;
    localparam int OP_FRAME = 32'h07;
    localparam int OP_RESET = 32'h08;
    localparam int OP_SWEEP = 32'h09;
    localparam int OP_READY = 32'h0A;
    localparam int OP_FILL = 32'h0B;
    localparam int OP_FIGURES = 32'h0C;
    localparam int OP_SHADOW = 32'h0D;
    localparam int OP_CUT = 32'h0E;
    localparam int OP_PHASE = 32'h0F;
    localparam int OP_COUNT = 32'h10;
    localparam int OP_BUSY = 32'h11;
    localparam int OP_STATUS = 32'h12;
    localparam int OP_VERIFY = 32'h13;
    localparam int OP_CLOCK = 32'h14;
    localparam int OP_HELD = 32'h15;
    localparam int OP_CORE_RESET = 32'h16;
    localparam int OP_AT = 32'h17;
    localparam int OP_HEADER = 32'h20;

    // message flags
    localparam int MESSAGE_MONOTONIC = 32'h01;
    localparam int MESSAGE_SELECT = 32'h02;
    localparam int MESSAGE_MEASURE = 32'h04;
    localparam int MESSAGE_GATED = 32'h08;
    localparam int MESSAGE_FIRST = 32'h10;
    localparam int MESSAGE_STEP = 32'h20;
    localparam int MESSAGE_INFO = 32'h40;

    // write, read and frame flags
    localparam int WRITE_RETRY = 32'h01;
    localparam int WRITE_GATE = 32'h08;
    localparam int WRITE_SHADOW = 32'h10;
    localparam int WRITE_NOW = 32'h20;
    localparam int WRITE_STREAM = 32'h40;
    localparam int READ_COMPARE = 32'h01;
    localparam int READ_SELECT = 32'h02;
    localparam int READ_SHADOW = 32'h04;
    localparam int READ_SET_SHADOW = 32'h08;
    localparam int READ_RETRY = 32'h10;
    localparam int FRAME_ANY = 32'h01;
    localparam int FRAME_REFUSED = 32'h02;
    localparam int SWEEP_FIRST = 32'h10000;
    localparam int SWEEP_UNTIL_DONE = 32'h20000;

    // result link ready modes
    localparam int READY_HIGH = 0;
    localparam int READY_LOW = 1;
    localparam int READY_RANDOM = 2;
    localparam int READY_PULSE = 3;
    localparam int READY_BURST = 4;

    // ring operations, status codes and targets
    localparam int RING_WRITE = 1;
    localparam int RING_READ = 2;
    localparam int RING_FETCH = 3;
    localparam int STATUS_ACCEPTED = 32'h01;
    localparam int STATUS_BUSY = 32'h02;
    localparam int STATUS_IN_RESET = 32'h03;
    localparam int STATUS_BAD_TARGET = 32'h04;
    localparam int STATUS_OPEN = 32'h10;
    localparam int STATUS_DONE = 32'h11;
    localparam int STATUS_DROPPED = 32'h12;
    localparam int STATUS_IDLE = 32'h13;
    localparam int TARGET_CTX = 0;
    localparam int TARGET_LIMITS = 9;

    // quote states
    localparam int QUOTE_NONE = 0;
    localparam int QUOTE_QUEUED = 1;
    localparam int QUOTE_ACCEPTED = 2;
    localparam int QUOTE_DONE = 3;
    localparam int QUOTE_CUT = 4;

    // result status and supersede trial flags
    localparam int RESULT_SUPERSEDED = 3;
    localparam int TRIAL_ALONE = 32'h01;
    localparam int TRIAL_TIMED = 32'h02;
    localparam int TRIAL_PARKED = 32'h04;

    // Exits of a quote alone in the loop, in clk edges from the edge that takes it, and the result word taken
    // at an idle result link after its exit. Under contention these are the earliest edges.
    localparam int FIRST_EXIT = 44;
    localparam int EXIT_STEP = 24;
    localparam int RESULT_AFTER_EXIT = 8;

    // Supersede window of the final revision. An exit at edge e sees a newer quote that the link took at edge a
    // when e >= a + SUPERSEDE_SEEN_AFTER, and its superseded result is taken SUPERSEDED_RESULT_AFTER edges after
    // that exit. model/ive_cases.py places its sweeps around the same numbers.
    localparam int SUPERSEDE_SEEN_AFTER = 2;
    localparam int SUPERSEDED_RESULT_AFTER = 8;

    // ring frame kinds, as the monitor saw them
    localparam int FRAME_CHECKED = 0;
    localparam int FRAME_IGNORED = 1;
    localparam int FRAME_CUT = 2;
    localparam int FRAME_UNCERTAIN = 3;

    // node states of the ring monitor
    localparam int NODE_ACTIVE = 0;
    localparam int NODE_RESET = 1;
    localparam int NODE_WAIT_LOW = 2;

    localparam int PROGRAM_WORDS = 16384;
    localparam int QUOTE_LIMIT = 16384;
    localparam int SHADOW_WORDS = 64;
    localparam int GROUPS = 256;
    localparam int COUNTERS = 24;

    // ports
    logic          clk = 1'b0;
    logic          rst_n = 1'b0;
    logic          q_valid = 1'b0;
    logic [95:0]   q_data = '0;
    wire           q_ready;
    wire           r_valid;
    wire  [95:0]   r_data;
    logic          r_ready = 1'b0;
    logic          ring_clk = 1'b0;
    logic          ring_rst_n = 1'b0;
    logic          ring_in_valid = 1'b0;
    logic [7:0]    ring_in_data = '0;
    wire           ring_out_valid;
    wire  [7:0]    ring_out_data;
    logic          scan_en = 1'b0;
    logic [15:0]   scan_in = '0;
    wire  [15:0]   scan_out;

    laiwu_ive dut (
        .clk(clk),
        .rst_n(rst_n),
        .q_valid(q_valid),
        .q_data(q_data),
        .q_ready(q_ready),
        .r_valid(r_valid),
        .r_data(r_data),
        .r_ready(r_ready),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // run settings
    string       test_name;
    string       case_folder;
    real         period_ns;
    real         ring_ns;
    real         clk_low_ns;
    real         clk_high_ns;
    int          errors = 0;
    int          error_limit = 5;
    bit          verbose = 1'b0;
    bit          log_results = 1'b0;
    bit          finished = 1'b0;
    bit          clock_held = 1'b0;
    string       revision;
    bit          final_revision = 1'b0;

    // program and expected results
    logic [191:0] program_memory [0:PROGRAM_WORDS-1];
    logic [95:0]  expect_memory [0:PROGRAM_WORDS-1];
    int           program_counter = 0;
    int           quote_total = 0;
    int           expect_total = 0;

    // quotes
    logic [7:0]   quote_state [0:QUOTE_LIMIT-1];
    int           quote_first [0:QUOTE_LIMIT-1];
    logic [7:0]   quote_count [0:QUOTE_LIMIT-1];
    logic [7:0]   quote_group [0:QUOTE_LIMIT-1];
    logic [7:0]   quote_flags [0:QUOTE_LIMIT-1];
    logic [31:0]  quote_matches [0:QUOTE_LIMIT-1];
    longint       quote_accepted_at [0:QUOTE_LIMIT-1];
    longint       quote_finished_at [0:QUOTE_LIMIT-1];
    realtime      quote_accepted_time [0:QUOTE_LIMIT-1];
    realtime      quote_finished_time [0:QUOTE_LIMIT-1];
    logic [4:0]   quote_passes [0:QUOTE_LIMIT-1];
    logic [7:0]   quote_trial [0:QUOTE_LIMIT-1];
    logic [11:0]  quote_key [0:QUOTE_LIMIT-1];
    logic [31:0]  quote_sequence [0:QUOTE_LIMIT-1];
    longint       quote_newer_at [0:QUOTE_LIMIT-1];
    int           key_latest [0:4095];
    int           quotes_enqueued = 0;
    int           quotes_in_core = 0;
    int           quotes_done = 0;
    int           quotes_cut = 0;
    int           monotonic_from = 0;
    int           monotonic_position [0:GROUPS-1];
    int           selector [0:GROUPS-1];

    // link queue
    logic [95:0]  link_word [0:PROGRAM_WORDS-1];
    int           link_gap [0:PROGRAM_WORDS-1];
    logic [7:0]   link_flags [0:PROGRAM_WORDS-1];
    int           link_head = 0;
    int           link_tail = 0;
    bit           offering = 1'b0;
    bit           gap_loaded = 1'b0;
    int           gap_left = 0;
    int           gates_opened = 0;
    int           gates_used = 0;

    // core side state
    longint       cycle = 0;
    realtime      cycle_time = 0.0;
    bit           checks_on = 1'b0;
    bit           sampled_q_valid = 1'b0;
    bit           sampled_r_valid = 1'b0;
    int           core_low_edges = 0;
    int           core_high_edges = 0;
    int           last_low_length = 0;
    bit           hold_pending = 1'b0;
    logic [95:0]  held_data = '0;
    int           ready_mode = READY_LOW;
    int           ready_parameter = 0;
    bit           burst_state = 1'b0;
    int           burst_left = 0;
    bit           pulse_done = 1'b0;
    int           stall_edges = 0;
    bit           stall_clear = 1'b0;
    int           slots_counted = 0;
    int           sweep_done_run = 0;

    // ring side state
    logic [7:0]   transmit [0:20];
    int           transmit_length = 21;
    bit           transmit_busy = 1'b0;
    int           transmit_position = -1;
    int           gate_byte = -1;
    int           ring_edges = 0;
    int           last_frame_edge = -1;
    bit           ring_last_valid = 1'b0;
    bit           ring_checks_on = 1'b1;
    int           node_state = NODE_RESET;
    int           ring_low_edges = 0;
    int           ring_high_edges = 0;
    bit           previous_valid = 1'b0;
    int           previous_position = 0;
    int           previous_state = NODE_RESET;
    int           frame_position = 0;
    int           frame_kind = FRAME_CHECKED;
    logic [7:0]   frame_in [0:20];
    logic [7:0]   frame_out [0:20];
    bit           frame_core_in_reset = 1'b0;
    bit           frame_core_running = 1'b0;
    realtime      core_fall_time = 0.0;
    realtime      core_rise_time = 0.0;
    int           frames_seen = 0;
    int           received_kind = FRAME_CHECKED;
    int           received_length = 0;
    longint       frame_end_cycle = 0;
    longint       loop_access_cycle = 0;
    realtime      frame_due = 0.0;
    realtime      ring_edge_time = 0.0;
    logic [7:0]   received_status = '0;
    logic [127:0] received_data = '0;

    // shadows of scratch words, and counters
    logic [127:0] shadow_value [0:SHADOW_WORDS-1];
    logic [31:0]  shadow_header [0:SHADOW_WORDS-1];
    bit           shadow_defined [0:SHADOW_WORDS-1];
    int           counter [0:COUNTERS-1];
    int           parks_delayed = 0;
    int           parks_held = 0;
    int           edge_core_resets = 0;
    int           edge_ring_resets = 0;
    int           edge_withdrawn = 0;

    // report a failure and stop after a few
    task automatic fail(input string text);
        errors = errors + 1;
        $display("BENCH FAIL [%0.3f ns, cycle %0d] %s", $realtime, cycle, text);
        if (errors >= error_limit) begin
            $display("BENCH FAIL: stopping after %0d errors", errors);
            $finish;
        end
    endtask

    function automatic string result_text(input logic [95:0] word);
        return $sformatf("seq %08h sigma %08h status %0d passes %0d context %0d side %0d low %03h",
                         word[95:64], word[63:32], word[31:29], word[28:24], word[23:13], word[12], word[11:0]);
    endfunction

    // clocks
    initial begin
        test_name = "workload";
        case_folder = "tests/cases";
        period_ns = 1.111;
        ring_ns = 10.0;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", case_folder));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("ring_ns=%f", ring_ns));
        void'($value$plusargs("error_limit=%d", error_limit));
        revision = "base";
        void'($value$plusargs("revision=%s", revision));
        final_revision = revision == "final";
        verbose = $test$plusargs("verbose");
        log_results = $test$plusargs("log_results");
        clk_low_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        clk_high_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_low_ns;
        fork

            // The halves differ by a picosecond, so that the period is exact at 1 ps resolution. A held clock
            // stays low.
            forever begin
                #(clk_low_ns);
                clk = !clock_held;
                #(clk_high_ns);
                clk = 1'b0;
            end
            begin
                #(0.3);
                forever begin
                    #(ring_ns / 2.0);
                    ring_clk = ~ring_clk;
                end
            end
        join_none
    end

    // core side of the bench
    always @(posedge clk) begin
        bit result_taken;
        int errors_before;

        cycle = cycle + 1;
        cycle_time = $realtime;
        result_taken = 1'b0;
        sampled_q_valid = q_valid;
        sampled_r_valid = r_valid;

        // count edges in and out of the core reset
        if (!rst_n) begin
            core_low_edges = core_low_edges + 1;
            core_high_edges = 0;
        end else begin
            if (core_low_edges != 0) begin
                last_low_length = core_low_edges;
            end
            core_low_edges = 0;
            core_high_edges = core_high_edges + 1;
        end
        if (core_low_edges == 1) begin
            cut_quotes();
        end

        if (checks_on) begin

            // scan_out stays low in functional mode
            if (scan_out !== 16'd0) begin
                fail($sformatf("scan_out %04h while scan_en is low", scan_out));
            end

            // Close both links at every edge with rst_n low. The simulation has no delays, so a fall anywhere in
            // the cycle acts at the next edge, not only one within the pin's input delay.
            if (!rst_n) begin
                if (q_ready) begin
                    fail($sformatf("q_ready high at clk edge %0d of a core reset", core_low_edges));
                end
                if (r_valid) begin
                    fail($sformatf("r_valid high at clk edge %0d of a core reset", core_low_edges));
                end
            end else if (core_high_edges <= 2 && last_low_length >= 4) begin
                if (q_ready) begin
                    fail($sformatf("q_ready high at clk edge %0d after a core reset", core_high_edges));
                end
                if (r_valid) begin
                    fail($sformatf("r_valid high at clk edge %0d after a core reset", core_high_edges));
                end
            end

            // a held result keeps its word
            if (hold_pending && core_low_edges == 0) begin
                if (!r_valid) begin
                    fail("r_valid fell before the result was taken");
                end else if (r_data !== held_data) begin
                    fail($sformatf("r_data changed while held: %s became %s", result_text(held_data),
                                   result_text(r_data)));
                end
            end
            hold_pending = r_valid && !r_ready;
            held_data = r_data;

            // take a result, unless the word moved in reset
            if (r_valid && r_ready && rst_n) begin
                result_taken = 1'b1;
                errors_before = errors;
                take_result(r_data);

                // log the word for the comparison of the two revisions
                if (log_results) begin
                    $display("RESULT seq %08h word %024h cycle %0d checks %s", r_data[95:64], r_data, cycle,
                             errors == errors_before ? "pass" : "fail");
                end
            end
        end

        // count stalled edges for the slot checks
        if (stall_clear) begin
            stall_edges = 0;
            stall_clear = 1'b0;
        end
        if (q_valid && !q_ready) begin
            stall_edges = stall_edges + 1;
        end else begin
            stall_edges = 0;
        end

        // move the quote link
        if (q_valid && q_ready) begin
            accept_message(link_head);
            link_head = link_head + 1;
            offering = 1'b0;
            gap_loaded = 1'b0;
        end
        if (!offering && link_head < link_tail &&
            ((link_flags[link_head] & MESSAGE_GATED) == 0 || gates_opened > gates_used)) begin
            if (!gap_loaded) begin
                gap_left = link_gap[link_head];
                gap_loaded = 1'b1;
            end else if (gap_left > 0) begin
                gap_left = gap_left - 1;
            end
            if (gap_left == 0) begin
                offering = 1'b1;
                if ((link_flags[link_head] & MESSAGE_GATED) != 0) begin
                    gates_used = gates_used + 1;
                end
            end
        end
        if (offering) begin
            q_valid <= 1'b1;
            q_data <= link_word[link_head];
        end else begin
            q_valid <= 1'b0;
            q_data <= {$urandom, $urandom, $urandom};
        end

        // scan_in means nothing while scan_en is low
        scan_in <= 16'($urandom);

        // drive r_ready
        case (ready_mode)
            READY_HIGH: r_ready <= 1'b1;
            READY_RANDOM: r_ready <= ($urandom & 32'hFFFF) < ready_parameter;
            READY_PULSE: begin
                if (result_taken) begin
                    ready_mode = READY_LOW;
                    pulse_done = 1'b1;
                    r_ready <= 1'b0;
                end else begin
                    r_ready <= 1'b1;
                end
            end
            READY_BURST: begin
                if (burst_left == 0) begin
                    burst_state = !burst_state;
                    burst_left = 1 + ($urandom % ready_parameter);
                end
                burst_left = burst_left - 1;
                r_ready <= burst_state;
            end
            default: r_ready <= 1'b0;
        endcase
    end

    // a core reset cuts every quote taken before its first low edge
    task automatic cut_quotes();
        int index;
        for (index = 0; index < quotes_enqueued; index++) begin
            if (quote_state[index] == QUOTE_ACCEPTED) begin
                quote_state[index] = QUOTE_CUT;
                quotes_cut = quotes_cut + 1;
            end
        end
        quotes_in_core = 0;
    endtask

    task automatic accept_message(input int position);
        logic [95:0] word;
        int index;
        int key;

        word = link_word[position];
        if (word[95:94] != 2'd0) begin
            return;
        end
        index = int'(word[77:62]);
        if (quote_state[index] != QUOTE_QUEUED) begin
            fail($sformatf("quote %0d taken twice", index));
        end

        // note the first newer quote on the last quote's context and side
        key = int'(word[61:50]);
        if (key_latest[key] >= 0 && quote_newer_at[key_latest[key]] < 0) begin
            quote_newer_at[key_latest[key]] = cycle;
        end
        key_latest[key] = index;

        quote_state[index] = QUOTE_ACCEPTED;
        quote_accepted_at[index] = cycle;
        quote_accepted_time[index] = $realtime;

        // a quote taken with rst_n low is an error, and the reset clears it
        if (!rst_n) begin
            fail($sformatf("quote %0d taken at clk edge %0d of a core reset", index, core_low_edges));
            quote_state[index] = QUOTE_CUT;
            quotes_cut = quotes_cut + 1;
            return;
        end
        quotes_in_core = quotes_in_core + 1;
    endtask

    task automatic take_result(input logic [95:0] word);
        int index;
        int alternative;
        logic [31:0] matching;
        bit matched;
        bit superseded;
        logic [7:0] flags;

        index = int'(word[79:64]);
        if (index >= quotes_enqueued) begin
            fail($sformatf("result for no quote: %s", result_text(word)));
            return;
        end
        if (quote_state[index] == QUOTE_CUT) begin
            fail($sformatf("result for a quote cut by a core reset: %s", result_text(word)));
            return;
        end
        if (quote_state[index] == QUOTE_DONE) begin
            fail($sformatf("second result for quote %0d: %s", index, result_text(word)));
            return;
        end
        if (quote_state[index] != QUOTE_ACCEPTED) begin
            fail($sformatf("result for quote %0d before it was taken: %s", index, result_text(word)));
            return;
        end

        // only the final revision supersedes, and a quote alone in the loop has one outcome
        superseded = word[31:29] == 3'(RESULT_SUPERSEDED);
        if (superseded && !final_revision) begin
            fail($sformatf("quote %0d superseded in the base revision: %s", index, result_text(word)));
        end
        if (superseded) begin
            counter[20] = counter[20] + 1;
        end
        if ((quote_trial[index] & TRIAL_PARKED) != 0) begin
            check_parked(index, word, matching);
        end else if ((quote_trial[index] & TRIAL_ALONE) != 0) begin
            check_alone(index, word, matching);
        end else if (superseded) begin
            if (final_revision) begin
                check_superseded(index, word);
            end
            matching = '1;
        end else begin
            // compare with every word the model allows
            matching = '0;
            matched = 1'b0;
            for (alternative = 0; alternative < int'(quote_count[index]); alternative++) begin
                if (expect_memory[quote_first[index] + alternative] === word) begin
                    matched = 1'b1;
                    if (alternative < 32) begin
                        matching[alternative] = 1'b1;
                    end
                end
            end
            flags = quote_flags[index];
            if ((flags & MESSAGE_SELECT) != 0) begin
                if (selector[quote_group[index]] < 0) begin
                    fail($sformatf("quote %0d waits on a read that never chose", index));
                end else begin
                    matching = matching & (32'd1 << selector[quote_group[index]]);
                    matched = matching != 0;
                end
            end
            if (!matched) begin
                fail($sformatf("quote %0d result %s differs from the model", index, result_text(word)));
                for (alternative = 0; alternative < int'(quote_count[index]) && alternative < 6; alternative++) begin
                    $display("    model allows %s", result_text(expect_memory[quote_first[index] + alternative]));
                end
            end
            if (quote_count[index] > 1) begin
                counter[8] = counter[8] + 1;
                if (!matching[0]) begin
                    counter[9] = counter[9] + 1;
                end
            end else if (matched) begin
                counter[19] = counter[19] + 1;
            end
            if (final_revision) begin
                check_kept(index, word);
            end
        end
        quote_matches[index] = matching;
        quote_state[index] = QUOTE_DONE;
        quote_finished_at[index] = cycle;
        quote_finished_time[index] = $realtime;
        quote_passes[index] = word[28:24];
        quotes_in_core = quotes_in_core - 1;
        quotes_done = quotes_done + 1;
    endtask

    // A quote alone in the loop leaves its exits at fixed cycles, so the window gives its exact result: superseded
    // at the first exit that sees the newer quote, else its normal result.
    task automatic check_alone(input int index, input logic [95:0] word, output logic [31:0] matching);
        int passes;
        int exit_number;
        int judged;
        int wanted;
        longint taken;
        longint newer;
        longint exit_cycle;
        longint expected_cycle;
        string offset_text;

        passes = int'(expect_memory[quote_first[index]][28:24]);
        taken = quote_accepted_at[index];
        newer = quote_newer_at[index];
        matching = '0;
        if (int'(quote_count[index]) != passes + 1) begin
            fail($sformatf("program gives %0d results for quote %0d of %0d passes", quote_count[index], index, passes));
            return;
        end

        // find the first exit that sees the newer quote, and count the window edges met
        judged = 0;
        for (exit_number = 1; exit_number <= passes; exit_number++) begin
            exit_cycle = taken + FIRST_EXIT + EXIT_STEP * (exit_number - 1);
            if (newer >= 0) begin
                if (exit_cycle - newer == SUPERSEDE_SEEN_AFTER) begin
                    counter[12] = counter[12] + 1;
                end
                if (exit_cycle - newer == SUPERSEDE_SEEN_AFTER - 1) begin
                    counter[13] = counter[13] + 1;
                end
                if (judged == 0 && exit_cycle - newer >= SUPERSEDE_SEEN_AFTER) begin
                    judged = exit_number;
                end
            end
        end
        counter[18] = counter[18] + 1;
        if (judged != 0) begin
            counter[14] = counter[14] + 1;
        end else if (newer >= 0) begin
            counter[15] = counter[15] + 1;
        end

        // the base revision never supersedes
        wanted = final_revision ? judged : 0;
        if (wanted == 0) begin
            expected_cycle = taken + FIRST_EXIT + EXIT_STEP * (passes - 1) + RESULT_AFTER_EXIT;
        end else begin
            expected_cycle = taken + FIRST_EXIT + EXIT_STEP * (wanted - 1) + SUPERSEDED_RESULT_AFTER;
        end
        offset_text = newer >= 0 ? $sformatf("newer quote taken at +%0d", newer - taken) :
                                   "no newer quote on its context and side";
        if (expect_memory[quote_first[index] + wanted] !== word) begin
            fail($sformatf("quote %0d of %0d passes, %s: result %s", index, passes, offset_text, result_text(word)));
            $display("    expected %s", result_text(expect_memory[quote_first[index] + wanted]));
        end else begin
            matching[wanted] = 1'b1;
            if (wanted == 0) begin
                counter[19] = counter[19] + 1;
            end
        end
        if ((quote_trial[index] & TRIAL_TIMED) != 0 && cycle != expected_cycle) begin
            fail($sformatf("quote %0d of %0d passes, %s: result taken at +%0d, expected +%0d", index,
                           passes, offset_text, cycle - taken, expected_cycle - taken));
        end
        if (verbose) begin
            $display("alone quote %0d of %0d passes, %s: status %0d passes %0d after %0d cycles", index, passes,
                     offset_text, word[31:29], word[28:24], cycle - taken);
        end
    endtask

    // A quote taken with no token waiting for the loop head, whose exits only one ring access to a loop table can
    // move, because a returning token enters the head at once. The access's bubble may park it once, which delays
    // every later exit by one amount and leaves the earlier exits where they were, so the result must fit the
    // window for some park and that delay. The node acts on a frame only once it has all 21 bytes, so no park
    // comes before the loop head entry that follows the access frame's last byte.
    task automatic check_parked(input int index, input logic [95:0] word, output logic [31:0] matching);
        int passes;
        int finished;
        int first_park;
        int last_park;
        int park;
        int exit_number;
        int judged;
        int fits;
        int held;
        longint taken;
        longint newer;
        longint delay;
        longint park_exit;
        longint exit_cycle;
        bit superseded;
        string offset_text;

        passes = int'(expect_memory[quote_first[index]][28:24]);
        taken = quote_accepted_at[index];
        newer = quote_newer_at[index];
        matching = '0;
        offset_text = newer >= 0 ? $sformatf("newer quote taken at +%0d", newer - taken) :
                                   "no newer quote on its context and side";
        if (int'(quote_count[index]) != passes + 1) begin
            fail($sformatf("program gives %0d results for quote %0d of %0d passes", quote_count[index], index, passes));
            return;
        end

        // the word itself, the base's or superseded at one exit
        superseded = word[31:29] == 3'(RESULT_SUPERSEDED);
        finished = superseded ? int'(word[28:24]) : passes;
        if (finished < 1 || finished > passes ||
            expect_memory[quote_first[index] + (superseded ? finished : 0)] !== word) begin
            fail($sformatf("parked quote %0d of %0d passes, %s: result %s", index, passes, offset_text,
                           result_text(word)));
            $display("    base result %s", result_text(expect_memory[quote_first[index]]));
            return;
        end
        matching[superseded ? finished : 0] = 1'b1;
        if (!superseded) begin
            counter[19] = counter[19] + 1;
        end

        // Entry 0 is the first, entry n follows exit n. With no delay only the plain schedule is tried.
        delay = cycle - RESULT_AFTER_EXIT - (taken + FIRST_EXIT + EXIT_STEP * (finished - 1));
        first_park = delay == 0 ? passes : 0;
        last_park = delay == 0 ? passes : finished - 1;
        fits = 0;
        held = 0;
        for (park = first_park; park <= last_park; park++) begin
            park_exit = taken + FIRST_EXIT + EXIT_STEP * (park - 1);
            if (delay > 0 && park_exit + 1 <= loop_access_cycle) begin
                continue;
            end
            judged = 0;
            for (exit_number = 1; exit_number <= passes; exit_number++) begin
                exit_cycle = taken + FIRST_EXIT + EXIT_STEP * (exit_number - 1) + (exit_number > park ? delay : 0);
                if (final_revision && newer >= 0 && judged == 0 && exit_cycle - newer >= SUPERSEDE_SEEN_AFTER) begin
                    judged = exit_number;
                end
            end
            if ((judged != 0) == superseded && (judged != 0 ? judged : passes) == finished) begin
                fits = fits + 1;

                // the newer quote was taken while the token waited in its slot
                if (delay > 0 && park > 0 && newer > park_exit && newer <= park_exit + delay) begin
                    held = held + 1;
                end
            end
        end
        if (delay < 0 || fits == 0) begin
            fail($sformatf("parked quote %0d of %0d passes, %s: result %s taken at +%0d fits no single park %s",
                           index, passes, offset_text, result_text(word), cycle - taken,
                           $sformatf("after the access at +%0d", loop_access_cycle - taken)));
            return;
        end
        if (delay > 0) begin
            counter[21] = counter[21] + 1;
            parks_delayed = parks_delayed + 1;
        end
        if (held > 0 && held == fits) begin
            counter[22] = counter[22] + 1;
            parks_held = parks_held + 1;
        end else if (held > 0) begin
            counter[23] = counter[23] + 1;
        end
        if (verbose) begin
            $display("parked quote %0d of %0d passes, %s, access frame ended at +%0d: status %0d passes %0d %s",
                     index, passes, offset_text, loop_access_cycle - taken, word[31:29], word[28:24],
                     $sformatf("after %0d cycles, delay %0d, %0d parks fit, %0d of them with the newer quote %s",
                               cycle - taken, delay, fits, held, "taken while parked"));
        end
    endtask

    // a superseded result needs a newer quote on its context and side that one of its exits could see
    task automatic check_superseded(input int index, input logic [95:0] word);
        int passes;
        int most;
        int alternative;
        longint taken;
        longint newer;
        longint earliest;

        passes = int'(word[28:24]);
        taken = quote_accepted_at[index];
        newer = quote_newer_at[index];
        most = 0;
        for (alternative = 0; alternative < int'(quote_count[index]); alternative++) begin
            if (int'(expect_memory[quote_first[index] + alternative][28:24]) > most) begin
                most = int'(expect_memory[quote_first[index] + alternative][28:24]);
            end
        end
        counter[16] = counter[16] + 1;
        if (word[95:64] !== quote_sequence[index] || word[63:32] !== 32'd0 || word[23:12] !== quote_key[index] ||
            word[11:0] !== 12'd0 || passes < 1 || passes > most) begin
            fail($sformatf("quote %0d of at most %0d passes superseded with wrong fields: %s", index, most,
                           result_text(word)));
        end
        if (newer < 0) begin
            fail($sformatf("quote %0d superseded with no newer quote on its context and side: %s", index,
                           result_text(word)));
            return;
        end

        // the judging exit came after the window opened, and no earlier exit could have missed the newer quote
        earliest = taken + FIRST_EXIT + EXIT_STEP * (passes - 1);
        if (cycle < newer + SUPERSEDE_SEEN_AFTER + SUPERSEDED_RESULT_AFTER) begin
            fail($sformatf("quote %0d superseded at +%0d, too early for the newer quote taken at +%0d: %s", index,
                           cycle - taken, newer - taken, result_text(word)));
        end
        if (cycle < earliest + SUPERSEDED_RESULT_AFTER) begin
            fail($sformatf("quote %0d superseded at +%0d, too early for pass %0d: %s", index, cycle - taken, passes,
                           result_text(word)));
        end
        if (passes > 1 && earliest - EXIT_STEP >= newer + SUPERSEDE_SEEN_AFTER) begin
            fail($sformatf("quote %0d superseded at exit %0d, but exit %0d saw the newer quote taken at +%0d: %s",
                           index, passes, passes - 1, newer - taken, result_text(word)));
        end
    endtask

    // a result that is not superseded had no newer quote that its last exit must have seen
    task automatic check_kept(input int index, input logic [95:0] word);
        longint last_exit;

        if (quote_newer_at[index] < 0) begin
            return;
        end
        counter[17] = counter[17] + 1;
        last_exit = quote_accepted_at[index] + FIRST_EXIT + EXIT_STEP * (int'(word[28:24]) - 1);
        if (last_exit >= quote_newer_at[index] + SUPERSEDE_SEEN_AFTER) begin
            fail($sformatf("quote %0d kept, although a quote on its context and side was taken at +%0d: %s", index,
                           quote_newer_at[index] - quote_accepted_at[index], result_text(word)));
        end
    endtask

    // note the core reset's edges
    always @(negedge rst_n) begin
        core_fall_time = $realtime;
    end

    always @(posedge rst_n) begin
        core_rise_time = $realtime;
    end

    // ring monitor, one ring_clk cycle behind the input
    always @(posedge ring_clk) begin
        bit in_valid;
        logic [7:0] in_data;
        bit out_valid;
        logic [7:0] out_data;

        in_valid = ring_in_valid;
        in_data = ring_in_data;
        out_valid = ring_out_valid;
        out_data = ring_out_data;

        // check the output for the byte sampled one edge ago, which ring_rst_n low holds back
        if (ring_checks_on) begin
            if (!ring_rst_n) begin
                if (out_valid) begin
                    fail($sformatf("ring_out_valid high at ring_clk edge %0d of a ring reset", ring_low_edges + 1));
                end
            end else if (previous_state != NODE_ACTIVE) begin
                if (out_valid) begin
                    fail("ring_out_valid high while the node must pass nothing");
                end
            end else if (out_valid != previous_valid) begin
                fail($sformatf("ring_out_valid %0d one cycle after ring_in_valid %0d", out_valid, previous_valid));
            end
        end
        if (previous_valid) begin
            frame_out[previous_position] = out_data;
        end

        // A frame that ended at the last edge loses its last byte at the output, but the node may have posted it.
        if (!ring_rst_n && previous_valid && !in_valid && frame_kind == FRAME_CHECKED) begin
            frame_kind = FRAME_UNCERTAIN;
        end
        if (previous_valid && !in_valid) begin
            close_frame(previous_position + 1);
        end

        // follow the ring reset and the core reset as the node sees them
        if (!ring_rst_n) begin
            ring_low_edges = ring_low_edges + 1;
            ring_high_edges = 0;
            node_state = NODE_RESET;

            // no byte taken at a low edge is posted
            if (in_valid) begin
                frame_kind = FRAME_CUT;
            end
        end else begin
            ring_low_edges = 0;
            ring_high_edges = ring_high_edges + 1;
            if (node_state == NODE_RESET) begin
                node_state = NODE_WAIT_LOW;
            end
            if (node_state == NODE_WAIT_LOW && ring_high_edges >= 3 && !in_valid) begin
                node_state = NODE_ACTIVE;
            end
        end

        // follow the frame on the input
        if (in_valid && !previous_valid) begin
            frame_position = 0;
            frame_kind = node_state == NODE_ACTIVE ? FRAME_CHECKED : (node_state == NODE_RESET ? FRAME_CUT :
                                                                      FRAME_IGNORED);
        end else if (in_valid) begin
            frame_position = frame_position + 1;
        end
        if (in_valid && frame_position <= 20) begin
            frame_in[frame_position] = in_data;

            // The ring half sees the core reset through a clk and then a ring_clk synchronizer.
            if (frame_position == 20) begin
                frame_core_in_reset = !rst_n && $realtime - core_fall_time >= 3.0 * period_ns + 3.0 * ring_ns;
                frame_core_running = rst_n && $realtime - core_rise_time >= 6.0 * period_ns + 12.0 * ring_ns;
            end
        end else if (in_valid) begin
            fail("ring frame longer than 21 bytes sent");
        end
        previous_valid = in_valid;
        previous_position = frame_position;
        previous_state = node_state;
        ring_last_valid = in_valid;
        ring_edge_time = $realtime;
        ring_edges = ring_edges + 1;
    end

    // check a finished frame against what the node may change
    task automatic close_frame(input int length);
        int index;
        logic [7:0] hop;
        logic [1:0] operation;

        received_kind = frame_kind;
        received_length = length;
        received_status = frame_out[20];
        received_data = '0;
        if (frame_kind == FRAME_CHECKED && ring_checks_on) begin
            hop = frame_in[0];
            operation = frame_in[1][7:6];
            for (index = 0; index < 16; index++) begin
                received_data[127 - 8 * index -: 8] = frame_out[4 + index];
            end
            if (length == 21 && hop != 8'd0) begin
                if (frame_out[0] !== hop - 8'd1) begin
                    fail($sformatf("passed frame hop %02h left as %02h", hop, frame_out[0]));
                end
                for (index = 1; index < 21; index++) begin
                    if (frame_out[index] !== frame_in[index]) begin
                        fail($sformatf("passed frame byte %0d %02h left as %02h", index, frame_in[index],
                                       frame_out[index]));
                    end
                end
            end else if (length == 21) begin
                for (index = 1; index < 20; index++) begin
                    if ((index < 4 || operation != 2'(RING_FETCH)) && frame_out[index] !== frame_in[index]) begin
                        fail($sformatf("addressed frame byte %0d %02h left as %02h", index, frame_in[index],
                                       frame_out[index]));
                    end
                end
                if (operation == 2'(RING_WRITE) || operation == 2'(RING_READ)) begin
                    if (frame_core_in_reset && received_status != 8'(STATUS_IN_RESET)) begin
                        fail($sformatf("access answered %02h while the core is in reset", received_status));
                    end
                    if (frame_core_running && received_status == 8'(STATUS_IN_RESET)) begin
                        fail("access answered in reset while the core is out of reset");
                    end
                end
            end else begin
                for (index = 1; index < length; index++) begin
                    if (frame_out[index] !== frame_in[index]) begin
                        fail($sformatf("short frame byte %0d %02h left as %02h", index, frame_in[index],
                                       frame_out[index]));
                    end
                end
                if (hop != 8'd0 && frame_out[0] !== hop && frame_out[0] !== hop - 8'd1) begin
                    fail($sformatf("short frame hop %02h left as %02h", hop, frame_out[0]));
                end
            end
        end
        frames_seen = frames_seen + 1;
    endtask

    // ring master

    // wait for the next ring_clk edge after the monitor has taken it
    task automatic ring_step();
        int seen;
        seen = ring_edges;
        wait (ring_edges != seen);
    endtask

    task automatic send_frame(input bit now);
        int index;
        int target_count;

        // start on an edge after which the node has seen ring_in_valid low
        if (!now && ring_edges != last_frame_edge) begin
            ring_step();
        end
        while (!now && ring_last_valid) begin
            ring_step();
        end

        // a frame that is due starts at the first ring edge that puts its last byte at or after that time
        if (frame_due > 0.0) begin
            ring_step();
            while ($realtime + real'(transmit_length - 1) * ring_ns < frame_due) begin
                ring_step();
            end
            frame_due = 0.0;
        end
        target_count = frames_seen + 1;
        transmit_busy = 1'b1;
        for (index = 0; index < transmit_length; index++) begin
            transmit_position = index;
            if (index == gate_byte) begin
                gates_opened = gates_opened + 1;
                gate_byte = -1;
            end
            ring_in_valid <= 1'b1;
            ring_in_data <= transmit[index];
            if (index == transmit_length - 1) begin
                frame_end_cycle = cycle;
            end
            ring_step();
        end
        transmit_position = -1;
        ring_in_valid <= 1'b0;
        ring_in_data <= 8'($urandom);
        wait (frames_seen == target_count);
        last_frame_edge = ring_edges;
        transmit_busy = 1'b0;
    endtask

    task automatic build_frame(input logic [31:0] header, input logic [127:0] data);
        int index;
        transmit[0] = header[31:24];
        transmit[1] = header[23:16];
        transmit[2] = header[15:8];
        transmit[3] = header[7:0];
        for (index = 0; index < 16; index++) begin
            transmit[4 + index] = data[127 - 8 * index -: 8];
        end
        transmit[20] = 8'h00;
        transmit_length = 21;
    endtask

    function automatic logic [127:0] data_mask(input logic [31:0] header);
        int target;
        target = int'(header[19:16]);
        if (target == TARGET_CTX) begin
            return '1;
        end
        if (target == TARGET_LIMITS) begin
            return 128'hFFFF_FFFF;
        end
        return {64'd0, 64'hFFFF_FFFF_FFFF_FFFF};
    endfunction

    // send a frame and give its status byte, or FF when it was not passed whole
    task automatic ring_access(input logic [31:0] header, input logic [127:0] data, input bit now,
                               output logic [7:0] status);
        build_frame(header, data);
        send_frame(now);
        if (received_kind != FRAME_CHECKED) begin
            status = 8'hFF;
        end else begin
            status = received_status;
        end

        // note where an accepted access to a loop table may first take a bubble
        if (status == 8'(STATUS_ACCEPTED) && header[31:24] == 8'd0 && header[19:16] >= 4'd4 &&
            header[19:16] <= 4'd8 && (header[23:22] == 2'(RING_WRITE) || header[23:22] == 2'(RING_READ))) begin
            loop_access_cycle = frame_end_cycle;
        end
    endtask

    task automatic status_frame(output logic [7:0] status);
        ring_access(32'h0000_0000, $urandom, 1'b0, status);
    endtask

    // give a fast ring time for the handshake before the first poll
    task automatic poll_pause();
        int cycles;
        cycles = int'(40.0 / ring_ns) - 21;
        while (cycles > 0) begin
            ring_step();
            cycles = cycles - 1;
        end
    endtask

    // poll status frames while the last access is open
    task automatic poll_outcome(input int limit, input string what, output logic [7:0] outcome);
        int polls;
        polls = 0;
        poll_pause();
        forever begin
            status_frame(outcome);
            if (outcome != 8'(STATUS_OPEN)) begin
                break;
            end
            polls = polls + 1;
            if (polls >= limit) begin
                fail($sformatf("%s still open after %0d status frames", what, polls));
                break;
            end
        end
    endtask

    task automatic ring_write(input logic [31:0] header, input logic [127:0] data, input int flags,
                              input int shadow, input int poll_limit);
        logic [7:0] status;
        logic [7:0] outcome;
        int tries;
        string what;

        what = $sformatf("write of target %0d address %0d", header[19:16], header[15:0]);
        tries = 0;
        forever begin
            if (flags & WRITE_GATE) begin
                gate_byte = shadow;
            end
            ring_access(header, data, (flags & WRITE_NOW) != 0 && tries == 0, status);

            // A streamed load is not polled. The next access answers busy until this one is finished.
            if (status == 8'(STATUS_ACCEPTED) && (flags & WRITE_STREAM)) begin
                break;
            end
            if (status == 8'(STATUS_BUSY) && (flags & WRITE_STREAM) && tries < 2000) begin
                tries = tries + 1;
                continue;
            end
            if (status == 8'(STATUS_ACCEPTED)) begin
                poll_outcome(poll_limit == 0 ? 400 : poll_limit, what, outcome);
                if (outcome == 8'(STATUS_DONE)) begin
                    break;
                end
                fail($sformatf("%s ended with status %02h", what, outcome));
                return;
            end
            if ((status == 8'(STATUS_BUSY) || status == 8'(STATUS_IN_RESET)) && (flags & WRITE_RETRY) &&
                tries < 2000) begin
                tries = tries + 1;
                continue;
            end
            fail($sformatf("%s answered %02h", what, status));
            return;
        end
        if (flags & WRITE_SHADOW) begin
            shadow_value[shadow] = data & data_mask(header);
        end
    endtask

    // post a read and fetch its data
    task automatic ring_read(input logic [31:0] header, input bit retry, output logic [127:0] data,
                             output bit good);
        logic [7:0] status;
        logic [7:0] outcome;
        int tries;
        int polls;
        string what;

        what = $sformatf("read of target %0d address %0d", header[19:16], header[15:0]);
        good = 1'b0;
        data = '0;
        tries = 0;
        forever begin
            ring_access({8'h00, 2'(RING_READ), header[21:0]}, $urandom, 1'b0, status);
            if (status != 8'(STATUS_ACCEPTED)) begin
                if ((status == 8'(STATUS_BUSY) || status == 8'(STATUS_IN_RESET)) && retry && tries < 2000) begin
                    tries = tries + 1;
                    continue;
                end
                fail($sformatf("%s answered %02h", what, status));
                return;
            end
            polls = 0;
            poll_pause();
            forever begin
                ring_access({8'h00, 2'(RING_FETCH), header[21:0]}, {$urandom, $urandom, $urandom, $urandom},
                            1'b0, outcome);
                if (outcome != 8'(STATUS_OPEN) || polls >= 400) begin
                    break;
                end
                polls = polls + 1;
            end
            if (outcome == 8'(STATUS_DONE)) begin
                data = received_data & data_mask(header);
                good = 1'b1;
                return;
            end
            if (outcome == 8'(STATUS_DROPPED) && retry && tries < 2000) begin
                tries = tries + 1;
                continue;
            end
            fail($sformatf("%s fetched with status %02h", what, outcome));
            return;
        end
    endtask

    // program entries
    function automatic logic [7:0] entry_code(input int position);
        return program_memory[position][191:184];
    endfunction

    function automatic int entry_a(input int position);
        return int'(program_memory[position][183:160]);
    endfunction

    function automatic logic [31:0] entry_b(input int position);
        return program_memory[position][159:128];
    endfunction

    function automatic logic [127:0] entry_d(input int position);
        return program_memory[position][127:0];
    endfunction

    task automatic enqueue_message(input int position);
        logic [127:0] d;
        int index;

        d = entry_d(position);
        link_word[link_tail] = d[95:0];
        link_gap[link_tail] = entry_a(position);
        link_flags[link_tail] = d[119:112];
        if (d[95:94] == 2'd0) begin
            index = int'(d[77:62]);
            if (index >= QUOTE_LIMIT || quote_state[index] != QUOTE_NONE) begin
                fail($sformatf("program reuses quote index %0d", index));
            end
            quote_state[index] = QUOTE_QUEUED;
            quote_first[index] = int'(entry_b(position));
            quote_count[index] = d[103:96];
            quote_group[index] = d[111:104];
            quote_flags[index] = d[119:112];
            quote_trial[index] = d[127:120];
            quote_key[index] = d[61:50];
            quote_sequence[index] = d[93:62];
            quote_newer_at[index] = -1;
            if (index + 1 > quotes_enqueued) begin
                quotes_enqueued = index + 1;
            end
        end
        link_tail = link_tail + 1;
    endtask

    // check that quotes of an ordered group never go back to an older word
    task automatic check_monotonic();
        int index;
        int position;
        int group;
        for (index = monotonic_from; index < quotes_enqueued; index++) begin
            if (quote_state[index] == QUOTE_DONE && (quote_flags[index] & MESSAGE_MONOTONIC) != 0) begin
                group = int'(quote_group[index]);
                position = monotonic_position[group];
                while (position < 32 && !quote_matches[index][position]) begin
                    position = position + 1;
                end
                if (position >= 32) begin
                    fail($sformatf("quote %0d saw an older word after a later quote of its link saw a newer one",
                                   index));
                end else begin
                    monotonic_position[group] = position;
                end
            end
        end
        monotonic_from = quotes_enqueued;
    endtask

    task automatic sync(input int what, input int timeout);
        int waited;
        waited = 0;
        while (((what & 1) && (link_head < link_tail || offering)) || ((what & 2) && quotes_in_core > 0)) begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > timeout) begin
                fail($sformatf("sync timed out: %0d messages unsent, %0d quotes in the core", link_tail - link_head,
                               quotes_in_core));
                report_open_quotes();
                return;
            end
        end
        if (what & 2) begin
            check_monotonic();
        end
    endtask

    task automatic report_open_quotes();
        int index;
        int shown;
        shown = 0;
        for (index = 0; index < quotes_enqueued && shown < 5; index++) begin
            if (quote_state[index] == QUOTE_ACCEPTED) begin
                $display("    quote %0d taken at cycle %0d has no result", index, quote_accepted_at[index]);
                shown = shown + 1;
            end
        end
    endtask

    // drive the resets, the core one asynchronous to both clocks
    task automatic apply_reset(input int kind, input bit align, input real low, input real delay,
                               input real ring_skew, input real ring_low);
        real core_start;
        real ring_start;
        if (delay > 0.0) begin
            #(delay);
        end
        if (kind == 1) begin
            rst_n = 1'b0;
            #(low);
            if (align) begin
                ring_step();
                rst_n <= 1'b1;
            end else begin
                rst_n = 1'b1;
            end
            return;
        end
        if (kind == 2) begin
            ring_rst_n = 1'b0;
            #(low);
            ring_rst_n = 1'b1;
        end else begin
            core_start = ring_skew < 0.0 ? -ring_skew : 0.0;
            ring_start = ring_skew > 0.0 ? ring_skew : 0.0;
            fork
                begin
                    #(core_start);
                    rst_n = 1'b0;
                    #(low);
                    rst_n = 1'b1;
                end
                begin
                    #(ring_start);
                    ring_rst_n = 1'b0;
                    #(ring_low);
                    ring_rst_n = 1'b1;
                end
            join
        end

        // let the node see ring_in_valid low before the next frame
        repeat (6) ring_step();
    endtask

    task automatic wait_ring_settled();
        repeat (12) ring_step();
    endtask

    // a write with a reset started at an offset from one of its bytes
    task automatic sweep_point(input int position);
        int kind;
        int index;
        logic [31:0] header;
        logic [127:0] new_value;
        logic [127:0] old_value;
        logic [127:0] mask;
        logic [127:0] data;
        logic [127:0] timing;
        logic [7:0] status;
        logic [7:0] outcome;
        int kind_seen;
        real offset;
        real low;
        int start_byte;
        bit good;
        bit may_be_new;
        string alternative;

        kind = entry_a(position) & 3;
        index = (entry_a(position) >> 8) & 8'hFF;
        header = entry_b(position);
        mask = data_mask(header);

        // skip the rest of a sweep once the write has finished before the reset three times in a row
        if (entry_a(position) & SWEEP_FIRST) begin
            sweep_done_run = 0;
        end
        if ((entry_a(position) & SWEEP_UNTIL_DONE) && sweep_done_run >= 3) begin
            return;
        end
        new_value = entry_d(position) & mask;
        old_value = shadow_value[index];
        timing = entry_d(position + 1);
        offset = real'(timing[31:0]) / 1000.0;
        low = real'(timing[63:32]) / 1000.0;
        start_byte = int'(timing[71:64]);
        build_frame(header, new_value);
        fork
            begin
                send_frame(1'b0);
                status = received_kind == FRAME_CHECKED ? received_status : 8'hFF;
                kind_seen = received_kind;
            end
            begin
                wait (transmit_busy && transmit_position == start_byte);
                #(offset);
                if (kind & 1) begin
                    rst_n = 1'b0;
                end
                if (kind & 2) begin
                    ring_rst_n = 1'b0;
                end
                #(low);
                rst_n = 1'b1;
                ring_rst_n = 1'b1;
            end
        join
        wait_ring_settled();

        // the outcome tells whether the write may have happened
        may_be_new = 1'b0;
        outcome = 8'hFF;
        if (kind == 1) begin
            if (status == 8'(STATUS_ACCEPTED)) begin
                poll_outcome(50, "write cut by a core reset", outcome);
                if (outcome == 8'(STATUS_DONE)) begin
                    counter[0] = counter[0] + 1;
                    old_value = new_value;
                    sweep_done_run = sweep_done_run + 1;
                end else if (outcome == 8'(STATUS_DROPPED)) begin
                    counter[1] = counter[1] + 1;
                    sweep_done_run = 0;
                end else begin
                    fail($sformatf("write accepted before a core reset ended with status %02h", outcome));
                end
            end else if (status == 8'(STATUS_IN_RESET)) begin
                counter[2] = counter[2] + 1;
            end else begin
                fail($sformatf("write beside a core reset answered %02h", status));
            end
        end else begin
            status_frame(outcome);
            if (outcome != 8'(STATUS_IDLE)) begin
                fail($sformatf("status after a ring reset is %02h, not idle", outcome));
            end
            may_be_new = status == 8'(STATUS_ACCEPTED) || kind_seen == FRAME_UNCERTAIN;
            if (status == 8'hFF) begin
                counter[7] = counter[7] + 1;
            end
        end

        // read the word back
        ring_read(header, 1'b1, data, good);
        if (good) begin
            if (data === old_value) begin
                if (kind != 1) begin
                    counter[4] = counter[4] + 1;
                end
            end else if (may_be_new && data === new_value) begin
                counter[5] = counter[5] + 1;
                old_value = new_value;
            end else begin
                alternative = may_be_new ? " or the written word" : "";
                fail($sformatf("sweep kind %0d offset %0.3f ns, answer %02h, outcome %02h: word %032h, expected %032h%s (written %032h)",
                               kind, offset, status, outcome, data, old_value, alternative, new_value));
                old_value = data;
            end
        end
        shadow_value[index] = old_value;
        if (verbose) begin
            $display("sweep kind %0d target %0d offset %0.3f ns: frame %0d answer %02h outcome %02h word %s", kind,
                     header[19:16], offset, kind_seen, status, outcome, data === new_value ? "new" : "old");
        end
    endtask

    // A ring reset while the core holds a write, then clk held low. A write accepted after the reset must be
    // performed, so the node answers busy until the core has finished the held one.
    task automatic held_point(input int position);
        int index;
        logic [31:0] header;
        logic [127:0] first;
        logic [127:0] second;
        logic [127:0] timing;
        logic [127:0] data;
        logic [7:0] status;
        logic [7:0] outcome;
        real offset;
        real low;
        real hold;
        bit good;

        index = (entry_a(position) >> 8) & 8'hFF;
        header = entry_b(position);
        first = entry_d(position) & data_mask(header);
        second = entry_d(position + 1) & data_mask(header);
        timing = entry_d(position + 2);
        offset = real'(timing[31:0]) / 1000.0;
        low = real'(timing[63:32]) / 1000.0;
        hold = real'(timing[95:64]) / 1000.0;

        // start the ring reset at an offset from the status byte, and hold clk once the core has seen it
        build_frame(header, first);
        fork
            send_frame(1'b0);
            begin
                wait (transmit_busy && transmit_position == 20);
                #(offset);
                ring_rst_n = 1'b0;
                fork
                    begin
                        #(hold);
                        clock_held = 1'b1;
                    end
                    begin
                        #(low);
                        ring_rst_n = 1'b1;
                    end
                join
            end
        join
        wait_ring_settled();
        status_frame(outcome);
        if (outcome != 8'(STATUS_IDLE)) begin
            fail($sformatf("status after a ring reset is %02h, not idle", outcome));
        end

        // a second write while clk is held
        ring_access(header, second, 1'b0, status);
        if (status == 8'(STATUS_BUSY)) begin
            counter[10] = counter[10] + 1;
        end else if (status == 8'(STATUS_ACCEPTED)) begin
            counter[11] = counter[11] + 1;
            status_frame(outcome);
            if (outcome != 8'(STATUS_OPEN)) begin
                fail($sformatf("write accepted with clk held reports %02h, not open", outcome));
            end
        end else begin
            fail($sformatf("write after a ring reset with clk held answered %02h", status));
        end
        clock_held = 1'b0;

        // finish the second write and read it back
        if (status == 8'(STATUS_ACCEPTED)) begin
            poll_outcome(400, "write accepted with clk held", outcome);
            if (outcome != 8'(STATUS_DONE)) begin
                fail($sformatf("write accepted with clk held ended with status %02h", outcome));
            end
        end else begin
            ring_write(header, second, WRITE_RETRY, 0, 0);
        end
        ring_read(header, 1'b1, data, good);
        if (good && data !== second) begin
            fail($sformatf("held clock offset %0.3f ns, answer %02h: word %032h, last written %032h (first %032h)",
                           offset, status, data, second, first));
        end
        shadow_value[index] = second;
        if (verbose) begin
            $display("held clock target %0d offset %0.3f ns: second write answered %02h", header[19:16], offset,
                     status);
        end
    endtask

    // a second write right behind the first
    task automatic busy_pair(input int position);
        int index;
        logic [31:0] header;
        logic [127:0] first;
        logic [127:0] second;
        logic [127:0] data;
        logic [7:0] status;
        logic [7:0] outcome;
        bit good;

        index = (entry_a(position) >> 8) & 8'hFF;
        header = entry_b(position);
        first = entry_d(position) & data_mask(header);
        second = entry_d(position + 1) & data_mask(header);
        ring_access(header, first, 1'b0, status);
        if (status != 8'(STATUS_ACCEPTED)) begin
            fail($sformatf("first write of a pair answered %02h", status));
        end
        ring_access(header, second, 1'b0, status);
        if (status == 8'(STATUS_BUSY)) begin
            counter[3] = counter[3] + 1;
            data = first;
        end else if (status == 8'(STATUS_ACCEPTED)) begin
            data = second;
        end else begin
            fail($sformatf("second write of a pair answered %02h", status));
        end
        poll_outcome(400, "write pair", outcome);
        if (outcome != 8'(STATUS_DONE)) begin
            fail($sformatf("write pair ended with status %02h", outcome));
        end
        shadow_value[index] = data;
        ring_read(header, 1'b0, data, good);
        if (good && data !== shadow_value[index]) begin
            fail($sformatf("write pair left %032h, expected %032h", data, shadow_value[index]));
        end
    endtask

    // a ring reset that cuts a frame, or a frame in the first cycle after it
    task automatic cut_frame(input int position);
        int mode;
        int start_byte;

        mode = entry_a(position) & 8'hFF;
        start_byte = (entry_a(position) >> 8) & 8'hFF;
        build_frame(entry_b(position), entry_d(position));
        if (mode == 1) begin
            fork
                send_frame(1'b0);
                begin
                    wait (transmit_busy && transmit_position == start_byte);
                    ring_rst_n <= 1'b0;
                    repeat (3) ring_step();
                    ring_rst_n <= 1'b1;
                end
            join
            if (received_kind == FRAME_CHECKED) begin
                fail("a frame cut by a ring reset was passed whole");
            end
        end else begin
            ring_step();
            while (ring_last_valid) begin
                ring_step();
            end
            ring_rst_n <= 1'b0;
            repeat (3) ring_step();
            ring_rst_n <= 1'b1;
            send_frame(1'b1);
            if (received_kind != FRAME_IGNORED) begin
                fail("a frame started in the first cycle after the ring reset was not ignored");
            end
        end
        repeat (6) ring_step();
    endtask

    // wait for the next clk edge after the core side has taken it
    task automatic core_step();
        longint seen;
        seen = cycle;
        wait (cycle != seen);
    endtask

    // queue a quote on context 0 that gets no result, because r_ready stays low until a reset cuts it
    task automatic queue_quote(input int index);
        link_word[link_tail] = {2'd0, 32'(index), 11'd0, 1'b0, 10'd0, 8'd0, 32'h0001_0000};
        link_gap[link_tail] = 0;
        link_flags[link_tail] = '0;
        quote_state[index] = QUOTE_QUEUED;
        quote_first[index] = 0;
        quote_count[index] = '0;
        quote_group[index] = '0;
        quote_flags[index] = '0;
        quote_trial[index] = '0;
        quote_key[index] = '0;
        quote_sequence[index] = 32'(index);
        quote_newer_at[index] = -1;
        quotes_enqueued = index + 1;
        link_tail = link_tail + 1;
    endtask

    // take back the messages that the link has not sent
    task automatic withdraw_link();
        int position;
        for (position = link_head; position < link_tail; position++) begin
            if (link_word[position][95:94] == 2'd0) begin
                quote_state[int'(link_word[position][77:62])] = QUOTE_NONE;
                edge_withdrawn = edge_withdrawn + 1;
            end
        end
        link_tail = link_head;
        offering = 1'b0;
        gap_loaded = 1'b0;
    endtask

    // rst_n falls a fraction of a period after an edge that takes a quote while a result waits
    task automatic edge_core_trial(input real fraction);
        int first;
        int index;
        int waited;
        realtime fall_time;

        // let one result wait with r_ready low
        ready_mode = READY_LOW;
        first = quotes_enqueued;
        queue_quote(first);
        waited = 0;
        while (!sampled_r_valid && waited < 1000) begin
            core_step();
            waited = waited + 1;
        end
        if (!sampled_r_valid) begin
            fail("no result word offered within 1000 cycles of a quote");
            return;
        end

        // keep q_valid high and wait for an edge that takes a quote
        for (index = 1; index <= 8; index++) begin
            queue_quote(first + index);
        end
        waited = 0;
        while (quote_state[first + 2] == QUOTE_QUEUED && waited < 100) begin
            core_step();
            waited = waited + 1;
        end
        if (quote_state[first + 2] != QUOTE_ACCEPTED || !sampled_r_valid) begin
            fail($sformatf("quote %0d not taken with a result waiting", first + 2));
            return;
        end

        // fall after that edge, and judge the next one with q_valid still high
        #(fraction);
        rst_n = 1'b0;
        fall_time = $realtime;
        $display("[%0.3f ns] rst_n falls %0.3f ns after a clk edge that took quote %0d with a result waiting",
                 $realtime, fraction, first + 2);
        core_step();
        if (!sampled_q_valid) begin
            fail("q_valid low at the first clk edge of the core reset");
        end
        edge_core_resets = edge_core_resets + 1;

        // hold the reset for its minimum length, with the unsent quotes taken back before it ends
        repeat (20) core_step();
        withdraw_link();
        repeat (2) core_step();
        if ($realtime < fall_time + 3.0 * ring_ns) begin
            #(fall_time + 3.0 * ring_ns - $realtime);
        end
        rst_n = 1'b1;
        repeat (40) core_step();
    endtask

    // ring_rst_n falls a fraction of a period after an edge, so that a write frame's status byte comes at its
    // first or second low edge
    task automatic edge_ring_trial(input int status_edge, input int address);
        logic [31:0] header;
        logic [127:0] first_word;
        logic [127:0] second_word;
        logic [127:0] data;
        logic [7:0] outcome;
        bit good;

        header = {8'h00, 2'(RING_WRITE), 2'b00, 4'(TARGET_CTX), 16'(address)};
        first_word = {$urandom, $urandom, $urandom, $urandom};
        second_word = ~first_word;

        // write a known word
        ring_write(header, first_word, WRITE_RETRY, 0, 0);

        // cut the next write before its status byte
        build_frame(header, second_word);
        fork
            send_frame(1'b0);
            begin
                wait (transmit_busy && transmit_position == 21 - status_edge);
                #(0.3 * ring_ns);
                ring_rst_n = 1'b0;
                $display("[%0.3f ns] ring_rst_n falls with the status byte of a write to CTX word %0d due at edge %0d",
                         $realtime, address, status_edge);
                #(3.0 * ring_ns);
                ring_rst_n = 1'b1;
            end
        join
        if (received_kind == FRAME_CHECKED) begin
            fail("a write frame passed whole across a ring reset");
        end
        edge_ring_resets = edge_ring_resets + 1;

        // check that the first word is still there
        wait_ring_settled();
        status_frame(outcome);
        if (outcome != 8'(STATUS_IDLE)) begin
            fail($sformatf("status after a ring reset is %02h, not idle", outcome));
        end
        ring_read(header, 1'b1, data, good);
        if (good && data !== first_word) begin
            fail($sformatf("CTX word %0d is %032h after a ring reset with the status byte at edge %0d, expected %032h (cut write %032h)",
                           address, data, status_edge, first_word, second_word));
        end
    endtask

    // reset pins that fall just after an edge, with traffic on the ports they close
    task automatic reset_edge_test();
        $display("[%0.1f ns] phase core reset after an edge", $realtime);
        edge_core_trial(0.03);
        edge_core_trial(0.7);
        $display("[%0.1f ns] phase ring reset before a status byte", $realtime);
        edge_ring_trial(1, 20);
        edge_ring_trial(2, 21);
        $display("reset edge: %0d core resets judged at their first edge, %0d quotes taken back unsent, %0d write frames %s",
                 edge_core_resets, edge_withdrawn, edge_ring_resets, "cut before their status byte");
    endtask

    task automatic fill_slots(input int mode, input int quiet);
        int waited;
        stall_clear = 1'b1;
        wait (!stall_clear);
        waited = 0;
        while (stall_edges < quiet) begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > 20000) begin
                fail("q_ready never stayed low with every slot taken");
                return;
            end
        end
        if (mode == 0) begin
            slots_counted = quotes_in_core;
            $display("slots: %0d quotes held with r_ready low", slots_counted);
            if (slots_counted < 40 || slots_counted > 64) begin
                fail($sformatf("%0d slots, outside the planned 40 to 64", slots_counted));
            end
        end else if (quotes_in_core != slots_counted) begin
            fail($sformatf("%0d quotes held with every slot taken, %0d before", quotes_in_core, slots_counted));
        end
    endtask

    task automatic print_figures(input int kind);
        int index;
        int count;
        longint first_cycle;
        longint last_cycle;
        realtime first_time;
        realtime last_time;
        longint passes;
        longint latency;
        longint first_latency;
        real step;
        real worst_step;

        count = 0;
        passes = 0;
        first_cycle = -1;
        last_cycle = 0;
        first_time = 0.0;
        last_time = 0.0;
        first_latency = -1;
        worst_step = -1.0;
        for (index = 0; index < quotes_enqueued; index++) begin
            if (quote_state[index] != QUOTE_DONE) begin
                continue;
            end
            latency = quote_finished_at[index] - quote_accepted_at[index];
            if ((quote_flags[index] & MESSAGE_MEASURE) != 0) begin
                count = count + 1;
                passes = passes + longint'(quote_passes[index]);
                if (first_cycle < 0 || quote_accepted_at[index] < first_cycle) begin
                    first_cycle = quote_accepted_at[index];
                    first_time = quote_accepted_time[index];
                end
                if (quote_finished_at[index] > last_cycle) begin
                    last_cycle = quote_finished_at[index];
                    last_time = quote_finished_time[index];
                end
            end
            if ((quote_flags[index] & MESSAGE_FIRST) != 0 && latency > first_latency) begin
                first_latency = latency;
            end
            if ((quote_flags[index] & MESSAGE_INFO) != 0) begin
                $display("latency of a quote converged in one pass under a wide step tolerance: %0d cycles", latency);
            end
        end
        if (kind == 1 || kind == 3) begin
            if (count == 0) begin
                fail("no measured quotes");
                return;
            end
            if (kind == 1) begin
                $display("workload: %0d quotes from cycle %0d to %0d", count, first_cycle, last_cycle);
                $display("FIGURE cycles_per_quote %0.3f", real'(last_cycle - first_cycle) / real'(count));
                $display("FIGURE iterations_per_quote %0.3f", real'(passes) / real'(count));
                $display("FIGURE stream_start_ns %0.1f", first_time);
                $display("FIGURE stream_end_ns %0.1f", last_time);
            end else begin
                $display("throughput after repeated core resets: %0.3f cycles per quote over %0d quotes",
                         real'(last_cycle - first_cycle) / real'(count), count);
            end
            return;
        end

        // latency from quotes sent one at a time
        if (first_latency < 0) begin
            fail("no one-pass quote measured");
            return;
        end
        for (index = 0; index < quotes_enqueued; index++) begin
            if (quote_state[index] == QUOTE_DONE && (quote_flags[index] & MESSAGE_STEP) != 0) begin
                latency = quote_finished_at[index] - quote_accepted_at[index];
                if (quote_passes[index] < 2) begin
                    fail($sformatf("latency quote %0d made %0d passes", index, quote_passes[index]));
                    continue;
                end
                step = real'(latency - first_latency) / real'(quote_passes[index] - 1);
                $display("latency: %0d passes in %0d cycles", quote_passes[index], latency);
                if (step > worst_step) begin
                    worst_step = step;
                end
            end
        end
        $display("latency_first_cycles is from a bounds quote, which makes one pass");
        $display("FIGURE latency_first_cycles %0d", first_latency);
        $display("FIGURE latency_step_cycles %0.2f", worst_step);
    endtask

    task automatic verify_shadows();
        int index;
        logic [127:0] data;
        bit good;
        for (index = 0; index < SHADOW_WORDS; index++) begin
            if (shadow_defined[index]) begin
                ring_read(shadow_header[index], 1'b1, data, good);
                if (good && data !== shadow_value[index]) begin
                    fail($sformatf("word of target %0d address %0d is %032h, last written %032h",
                                   shadow_header[index][19:16], shadow_header[index][15:0], data,
                                   shadow_value[index]));
                end
            end
        end
    endtask

    // run one program entry
    task automatic execute(inout int position);
        logic [7:0] code;
        int a;
        logic [31:0] b;
        logic [127:0] d;
        logic [127:0] data;
        logic [127:0] mask;
        logic [7:0] status;
        int count;
        int index;
        bit good;
        bit matched;

        code = entry_code(position);
        a = entry_a(position);
        b = entry_b(position);
        d = entry_d(position);
        position = position + 1;
        case (int'(code))
            OP_MESSAGE: enqueue_message(position - 1);
            OP_SYNC: sync(a, int'(b));
            OP_WAIT: begin
                if (b == 0) begin
                    repeat (a) @(posedge clk);
                end else if (b == 1) begin
                    repeat (a) @(posedge ring_clk);
                end else begin

                    // The clocks' phase comes back every few cycles, so wait for a clk edge that a ring edge leads
                    // by a ps to a + d ps.
                    count = 0;
                    do begin
                        @(posedge clk);
                        #0;
                        count = count + 1;
                    end while (count < 100 && !($realtime - ring_edge_time >= real'(a) / 1000.0 &&
                                                $realtime - ring_edge_time < real'(a + int'(d[31:0])) / 1000.0));
                    if (count >= 100) begin
                        fail($sformatf("no clk edge %0d to %0d ps after a ring edge", a, a + int'(d[31:0])));
                    end
                end
            end
            OP_WRITE: ring_write(b, d, a & 8'hFF, (a >> 8) & 8'hFF, (a >> 16) & 8'hFF);
            OP_READ: begin
                count = (a >> 16) & 8'hFF;
                index = (a >> 8) & 8'hFF;
                mask = data_mask(b);
                ring_read(b, (a & READ_RETRY) != 0, data, good);
                if (good) begin
                    if (a & READ_COMPARE) begin
                        if (data !== (d & mask)) begin
                            fail($sformatf("read of target %0d address %0d gave %032h, expected %032h", b[19:16],
                                           b[15:0], data, d & mask));
                        end
                    end
                    if (a & READ_SHADOW) begin
                        if (data !== shadow_value[index]) begin
                            fail($sformatf("read of target %0d address %0d gave %032h, last written %032h",
                                           b[19:16], b[15:0], data, shadow_value[index]));
                        end
                    end
                    if (a & (READ_SELECT | READ_SET_SHADOW)) begin
                        matched = data === (d & mask);
                        selector[index] = matched ? 0 : -1;
                        for (int candidate = 0; candidate < count; candidate++) begin
                            if (!matched && data === (entry_d(position + candidate) & mask)) begin
                                matched = 1'b1;
                                selector[index] = candidate + 1;
                            end
                        end
                        if (selector[index] > 0) begin
                            counter[6] = counter[6] + 1;
                        end
                        if (!matched) begin
                            fail($sformatf("read of target %0d address %0d gave %032h, none of the allowed words",
                                           b[19:16], b[15:0], data));
                        end
                        if (a & READ_SET_SHADOW) begin
                            shadow_value[index] = data;
                        end
                    end
                end
                position = position + count;
            end
            OP_FRAME: begin
                build_frame(b, d);
                transmit_length = a & 8'hFF;
                send_frame(1'b0);
                if (received_kind != FRAME_CHECKED) begin
                    fail("frame not passed");
                end else if (transmit_length == 21 && b[31:24] == 8'd0 && (a & (FRAME_REFUSED << 16))) begin

                    // where two refusals apply, the interface does not say which is reported
                    if (received_status != 8'(STATUS_BUSY) && received_status != 8'(STATUS_IN_RESET) &&
                        received_status != 8'(STATUS_BAD_TARGET)) begin
                        fail($sformatf("frame %02h %04h answered %02h, expected a refusal", b[23:16], b[15:0],
                                       received_status));
                    end
                end else if (transmit_length == 21 && b[31:24] == 8'd0 && !(a & (FRAME_ANY << 16))) begin
                    if (received_status != 8'((a >> 8) & 8'hFF)) begin
                        fail($sformatf("frame %02h %04h answered %02h, expected %02h", b[23:16], b[15:0],
                                       received_status, (a >> 8) & 8'hFF));
                    end
                end
            end
            OP_STATUS: begin
                forever begin
                    status_frame(status);
                    if (!(a & 32'h100) || status != 8'(STATUS_OPEN)) begin
                        break;
                    end
                end
                if (status != 8'(a & 8'hFF)) begin
                    fail($sformatf("status frame answered %02h, expected %02h", status, a & 8'hFF));
                end
            end
            OP_RESET: apply_reset(a & 3, (a & 32'h100) != 0, real'(b) / 1000.0, real'(d[31:0]) / 1000.0,
                                  real'($signed(d[63:32])) / 1000.0,
                                  d[95:64] == 0 ? real'(b) / 1000.0 : real'(d[95:64]) / 1000.0);
            OP_SWEEP: begin
                sweep_point(position - 1);
                position = position + 1;
            end
            OP_BUSY: begin
                busy_pair(position - 1);
                position = position + 1;
            end
            OP_CUT: cut_frame(position - 1);
            OP_HELD: begin
                held_point(position - 1);
                position = position + 2;
            end
            OP_CLOCK: begin
                clock_held = a[0];
                if (clock_held) begin
                    wait (!clk);
                end
                $display("[%0.1f ns] clk %s", $realtime, clock_held ? "held low" : "running");
            end
            OP_CORE_RESET: begin
                if (a[0]) begin
                    rst_n = 1'b0;
                end else begin
                    rst_n = 1'b1;
                    repeat (16) ring_step();
                end
            end
            OP_READY: begin
                ready_parameter = int'(b);
                burst_left = 0;
                pulse_done = 1'b0;
                ready_mode = a;
                if (a == READY_PULSE) begin
                    wait (pulse_done);
                end
            end
            OP_FILL: fill_slots(a, int'(b));
            OP_FIGURES: print_figures(a);
            OP_SHADOW: begin
                shadow_value[a & 8'hFF] = d;
                shadow_header[a & 8'hFF] = b;
                shadow_defined[a & 8'hFF] = 1'b1;
            end
            OP_PHASE: $display("[%0.1f ns] phase %s", $realtime, d);
            OP_COUNT: begin
                index = a & 8'hFF;
                $display("counter %0d is %0d", index, counter[index]);
                if ((a & 32'h100) && !final_revision) begin
                    $display("counter %0d is bounded in the final revision only", index);
                end else if (longint'(counter[index]) < longint'(b) ||
                             longint'(counter[index]) > longint'(d[31:0])) begin
                    fail($sformatf("counter %0d is %0d, outside %0d to %0d", index, counter[index], b, d[31:0]));
                end
                if (a & 32'h200) begin
                    counter[index] = 0;
                end
            end
            OP_VERIFY: verify_shadows();
            OP_AT: begin
                wait (quote_state[a] == QUOTE_ACCEPTED || quote_state[a] == QUOTE_DONE);
                frame_due = cycle_time + real'(quote_accepted_at[a] + longint'(b) - cycle) * period_ns + 0.001;
            end
            OP_CANDIDATE: ;
            default: fail($sformatf("unknown program entry %02h at %0d", code, position - 1));
        endcase
    endtask

    // sequencer
    initial begin
        int index;
        int position;

        for (index = 0; index < QUOTE_LIMIT; index++) begin
            quote_state[index] = QUOTE_NONE;
            quote_matches[index] = '0;
            quote_passes[index] = '0;
            quote_trial[index] = '0;
            quote_newer_at[index] = -1;
        end
        for (index = 0; index < 4096; index++) begin
            key_latest[index] = -1;
        end
        for (index = 0; index < GROUPS; index++) begin
            monotonic_position[index] = 0;
            selector[index] = -1;
        end
        for (index = 0; index < SHADOW_WORDS; index++) begin
            shadow_defined[index] = 1'b0;
            shadow_value[index] = '0;
            shadow_header[index] = '0;
        end
        for (index = 0; index < COUNTERS; index++) begin
            counter[index] = 0;
        end
        for (index = 0; index < PROGRAM_WORDS; index++) begin
            program_memory[index] = '0;
        end
        rst_n = 1'b0;
        ring_rst_n = 1'b0;

        // read the program, or make a header for the directed reset test, which has none
        #0;
        if (test_name == "reset_edge") begin
            program_memory[0] = {8'(OP_HEADER), 24'd0, 32'd50, 128'd0};
        end else begin
            $readmemh({case_folder, "/", test_name, "/program.hex"}, program_memory);
            $readmemh({case_folder, "/", test_name, "/expect.hex"}, expect_memory);
        end
        if (entry_code(0) != 8'(OP_HEADER)) begin
            $display("BENCH FAIL: no program for test %s under %s", test_name, case_folder);
            $finish;
        end
        if (revision != "base" && revision != "final") begin
            $display("BENCH FAIL: unknown revision %s", revision);
            $finish;
        end
        quote_total = entry_a(0);
        expect_total = int'(entry_d(0)[31:0]);
        $display("test %s, %s revision: %0d quotes, ring_clk %0.3f ns, clk %0.3f ns", test_name, revision, quote_total,
                 ring_ns, period_ns);
        fork
            begin
                repeat (8) @(posedge clk);
                checks_on = 1'b1;
            end
            begin
                #(real'(entry_b(0)) * 1000.0);
                $display("BENCH FAIL: watchdog after %0d us", entry_b(0));
                $finish;
            end
        join_none

        // hold both resets for the minimum length, at least 30 ns
        #(ring_ns * 3.0 > 30.0 ? ring_ns * 3.0 : 30.0);
        rst_n = 1'b1;
        #(ring_ns * 0.37);
        ring_rst_n = 1'b1;
        ready_mode = READY_HIGH;
        repeat (6) @(posedge ring_clk);

        // run the directed test or the program
        if (test_name == "reset_edge") begin
            reset_edge_test();
        end
        position = 1;
        while (entry_code(position) != 8'(OP_END)) begin
            execute(position);
        end

        // every quote gets exactly one result
        sync(3, 100000);
        repeat (300) @(posedge clk);
        for (index = 0; index < quotes_enqueued; index++) begin
            if (quote_state[index] == QUOTE_QUEUED || quote_state[index] == QUOTE_ACCEPTED) begin
                fail($sformatf("quote %0d has no result", index));
            end
        end
        $display("test %s: %0d quotes, %0d results, %0d cut by core resets, %0d ring frames", test_name,
                 quotes_enqueued, quotes_done, quotes_cut, frames_seen);
        $display("outcomes beside resets: %0d done, %0d dropped, %0d refused, %0d busy, %0d old, %0d new, %0d cut",
                 counter[0], counter[1], counter[2], counter[3], counter[4], counter[5], counter[7]);
        $display("writes after a ring reset with clk held: %0d busy, %0d accepted", counter[10], counter[11]);
        $display("quotes with several allowed results: %0d, %0d of them not on the first; reads that chose a later word: %0d",
                 counter[8], counter[9], counter[6]);
        $display("alone quotes: %0d, %0d in a newer quote's window, %0d with a newer quote too late", counter[18],
                 counter[14], counter[15]);
        $display("window edges met: %0d at the last offset an exit sees, %0d one past it", counter[12], counter[13]);
        $display("other quotes: %0d superseded, %0d kept with a newer quote on their context and side", counter[16],
                 counter[17]);
        $display("parked quotes: %0d delayed by a ring access, %0d with the newer quote taken while parked, %0d %s",
                 parks_delayed, parks_held, counter[23], "where that depends on the park");
        $display("results against the base revision: %0d equal to its only word, %0d %s, %0d superseded",
                 counter[19], counter[8], "among several allowed words", counter[20]);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
