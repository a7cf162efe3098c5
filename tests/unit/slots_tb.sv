// Slot control unit bench

`timescale 1ns/1ps

module slots_tb;

    localparam int SLOTS = 48;
    localparam int INTAKE_DEPTH = 6;
    localparam int LOOP_DEPTH = 8;
    localparam int HOLD_CYCLES = 8;

    logic clk = 1'b0;
    logic reset = 1'b1;
    logic test_enable = 1'b0;
    always #0.5555 clk = !clk;

    // Links
    logic         q_valid = 1'b0;
    logic [95:0]  q_data = '0;
    logic         q_ready;
    logic         r_ready = 1'b0;
    logic         r_valid;
    logic [95:0]  r_data;

    // Handshake side of the ring core
    logic         core_ring_reset = 1'b0;
    logic         core_request = 1'b0;
    logic         core_write = 1'b0;
    logic [3:0]   core_target = '0;
    logic [15:0]  core_address = '0;
    logic [127:0] core_data = '0;
    logic         core_acknowledge;
    logic [127:0] core_read_data;
    logic         core_outcome;

    // Internal interfaces
    wire         free_available;
    wire         free_spare;
    wire [5:0]   free_slot;
    wire         alloc;
    wire         alloc_write;
    wire [5:0]   alloc_slot;
    wire [31:0]  alloc_sequence;
    wire [10:0]  alloc_context;
    wire         alloc_side;
    wire         ring_intake_request;
    wire         ring_intake_grant;
    wire         ring_write;
    wire [3:0]   ring_target;
    wire [9:0]   ring_address;
    wire [127:0] ring_data;
    logic        intake_hold;
    wire         msg_valid;
    wire [1:0]   msg_kind;
    wire [5:0]   msg_slot;
    wire [31:0]  msg_value;
    wire [10:0]  msg_context;
    wire         msg_side;
    wire [7:0]   msg_forward;
    wire         msg_write;
    wire [3:0]   msg_target;
    wire [9:0]   msg_address;
    wire [127:0] msg_data;
    logic        intake_ring_done;
    logic [127:0] intake_ring_read_data;
    wire         bubble_request;
    wire         bubble_grant;
    wire         ring_loop_write;
    wire [3:0]   ring_loop_target;
    wire [7:0]   ring_loop_address;
    wire [63:0]  ring_loop_data;
    logic        ring_loop_done;
    logic [63:0] ring_loop_read_data;
    wire [23:0]  limit_step_tol;
    wire [4:0]   limit_pass_limit;
    wire [23:0]  limit_sigma_min;
    wire [23:0]  limit_sigma_max;
    wire [23:0]  limit_k_limit;
    logic        new_valid;
    logic [155:0] new_token;
    logic [21:0] new_rsqrt_t;
    wire         head_valid;
    wire [155:0] head_token;
    wire         head_bubble;
    logic        exit_valid;
    logic [155:0] exit_token;
    logic        exit_done;
    logic [2:0]  exit_status;
    logic        exit_early_valid;
    logic [5:0]  exit_early_slot;
    wire [35:0]  retire_rsqrt_digits;
    wire         retire_valid;
    wire [5:0]   retire_slot;
    wire [31:0]  retire_sigma;
    wire [2:0]   retire_status;
    wire [4:0]   retire_passes;
    wire         done_available;
    wire [5:0]   done_slot;
    wire         done_pop;
    wire [31:0]  read_sequence;
    wire [10:0]  read_context;
    wire         read_side;
    wire [31:0]  read_sigma;
    wire [2:0]   read_status;
    wire [4:0]   read_passes;
    wire         free_push;
    wire [5:0]   free_push_slot;

    ive_ring_core u_ring_core (.*);
    ive_quote_link u_link (.*);
    ive_slot_control #(.SLOTS(SLOTS)) u_slots (.*);
    ive_result_link u_result (.*);

    ive_retire u_retire (
        .clk                 (clk),
        .reset               (reset),
        .exit_valid          (exit_valid),
        .exit_done           (exit_done),
        .exit_value          (exit_token[23:0]),
        .exit_slot           (exit_token[149:144]),
        .exit_passes         (exit_token[154:150]),
        .exit_status         (exit_status),
        .retire_rsqrt_digits (retire_rsqrt_digits),
        .retire_valid        (retire_valid),
        .retire_slot         (retire_slot),
        .retire_sigma        (retire_sigma),
        .retire_status       (retire_status),
        .retire_passes       (retire_passes)
    );

    int errors = 0;
    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string text);
        $display("BENCH FAIL cycle %0d: %s", cycle, text);
        errors++;
    endtask

    // Quote fields: price bits 4:0 give the passes, bit 5 the bounds flag
    function automatic logic [95:0] quote(input logic [31:0] number, input int passes, input logic bounds);
        logic [31:0] price;
        logic [10:0] strike;
        price = {$urandom} & 32'hFFFF_FFC0;
        price[4:0] = passes[4:0];
        price[5] = bounds;
        strike = number[10:0] ^ 11'h2A5;
        return {2'd0, number, strike, number[3], 10'd0, 8'd0, price};
    endfunction

    function automatic logic [21:0] rsqrt_of(input logic [10:0] strike);
        return {strike, ~strike};
    endfunction

    // Fake intake: quotes become tokens after a fixed delay
    logic [INTAKE_DEPTH-1:0] line_valid;
    logic [155:0] line_token [INTAKE_DEPTH];
    logic [21:0]  line_rsqrt [INTAKE_DEPTH];
    int hold_left;
    int ring_left;
    int forwards_seen = 0;
    int ring_entries = 0;
    logic [127:0] context_memory [1024];

    function automatic logic [155:0] entry_token(input logic [5:0] slot, input logic [31:0] value, input logic [10:0] strike, input logic side);
        logic [155:0] token;
        token = '0;
        token[23:0] = value[29:6];
        token[95:72] = {value[31:20], strike, side};
        token[119:96] = ~value[31:8];
        token[143:120] = {18'd0, value[5:0]};
        token[149:144] = slot;
        token[155] = value[5];
        return token;
    endfunction

    always @(posedge clk) begin
        if (reset) begin
            line_valid <= '0;
            hold_left <= 0;
            ring_left <= 0;
            intake_ring_done <= 1'b0;
        end else begin
            line_valid <= {line_valid[INTAKE_DEPTH-2:0], msg_valid && msg_kind == 2'd0};
            line_token[0] <= entry_token(msg_slot, msg_value, msg_context, msg_side);
            line_rsqrt[0] <= rsqrt_of(msg_context);
            for (int i = 1; i < INTAKE_DEPTH; i++) begin
                line_token[i] <= line_token[i-1];
                line_rsqrt[i] <= line_rsqrt[i-1];
            end
            intake_ring_done <= 1'b0;
            if (msg_valid && msg_kind == 2'd1) begin
                forwards_seen++;
                hold_left <= HOLD_CYCLES;
            end else if (hold_left > 0) begin
                hold_left <= hold_left - 1;
            end
            if (msg_valid && msg_kind == 2'd2) begin
                ring_entries++;
                ring_left <= 3;
                if (msg_write)
                    context_memory[msg_address] <= msg_data;
                intake_ring_read_data <= context_memory[msg_address];
            end else if (ring_left > 0) begin
                ring_left <= ring_left - 1;
                intake_ring_done <= ring_left == 1;
            end
        end
    end

    assign intake_hold = hold_left > 0;
    assign new_valid = line_valid[INTAKE_DEPTH-1];
    assign new_token = line_token[INTAKE_DEPTH-1];
    assign new_rsqrt_t = line_rsqrt[INTAKE_DEPTH-1];

    // Fake loop of fixed depth: v, lo and hi step by 1, 1 and 2 a pass
    logic [LOOP_DEPTH-1:0] stage_valid;
    logic [LOOP_DEPTH-1:0] stage_bubble;
    logic [155:0] stage_token [LOOP_DEPTH];
    logic [155:0] expected_token [SLOTS];
    logic [63:0]  table_memory [256];
    logic [4:0]   passes;
    int head_count = 0;
    int bubbles_seen = 0;
    int parked_count = 0;

    always @(posedge clk) begin
        if (reset) begin
            stage_valid <= '0;
            stage_bubble <= '0;
            ring_loop_done <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[LOOP_DEPTH-2:0], head_valid};
            stage_bubble <= {stage_bubble[LOOP_DEPTH-2:0], head_bubble};
            stage_token[0] <= head_token;
            for (int i = 1; i < LOOP_DEPTH; i++)
                stage_token[i] <= stage_token[i-1];
            ring_loop_done <= stage_bubble[LOOP_DEPTH-2];
            if (stage_bubble[LOOP_DEPTH-2]) begin
                ring_loop_read_data <= table_memory[ring_loop_address];
                if (ring_loop_write)
                    table_memory[ring_loop_address] <= ring_loop_data;
            end
            if (head_bubble)
                bubbles_seen++;
            if (head_valid) begin
                head_count++;
                if (head_token != expected_token[head_token[149:144]])
                    fail($sformatf("slot %0d enters the loop with a wrong token", head_token[149:144]));
            end
        end
    end

    always_comb begin
        exit_valid = stage_valid[LOOP_DEPTH-1];
        exit_token = stage_token[LOOP_DEPTH-1];
        passes = exit_token[154:150] + 5'd1;
        exit_token[154:150] = passes;
        exit_token[23:0] = stage_token[LOOP_DEPTH-1][23:0] + 24'd1;
        exit_token[47:24] = stage_token[LOOP_DEPTH-1][47:24] + 24'd1;
        exit_token[71:48] = stage_token[LOOP_DEPTH-1][71:48] + 24'd2;
        exit_done = passes >= exit_token[124:120] || exit_token[155];
        exit_status = exit_token[155] ? 3'd2 : 3'd0;
        exit_early_valid = stage_valid[LOOP_DEPTH-2];
        exit_early_slot = stage_token[LOOP_DEPTH-2][149:144];
    end

    // Track the token each slot must bring to the head
    always @(posedge clk) begin
        if (new_valid)
            expected_token[new_token[149:144]] <= new_token;
        if (exit_valid && !exit_done)
            expected_token[exit_token[149:144]] <= exit_token;
        if (exit_valid && !exit_done && bubble_grant)
            parked_count++;
    end

    // Check that waiting tokens enter oldest first
    int waiting_since [int];
    always @(posedge clk) begin
        if (reset) begin
            waiting_since.delete();
        end else begin
            if (head_valid && waiting_since.exists(int'(head_token[149:144]))) begin
                foreach (waiting_since[slot])
                    if (waiting_since[slot] < waiting_since[int'(head_token[149:144])])
                        fail($sformatf("slot %0d entered ahead of older slot %0d", head_token[149:144], slot));
                waiting_since.delete(int'(head_token[149:144]));
            end
            if (new_valid)
                waiting_since[int'(new_token[149:144])] = cycle;
            if (exit_valid && !exit_done && bubble_grant)
                waiting_since[int'(exit_token[149:144])] = cycle;
        end
    end

    // Bound the wait from bubble request to bubble
    int bubble_wait = 0;
    int longest_bubble_wait = 0;
    always @(posedge clk) begin
        if (reset || !bubble_request) begin
            bubble_wait <= 0;
        end else begin
            bubble_wait <= bubble_wait + 1;
            if (bubble_wait + 1 > longest_bubble_wait)
                longest_bubble_wait <= bubble_wait + 1;
            if (bubble_wait + 1 > SLOTS + 2)
                fail("bubble request waited past SLOTS + 2 cycles");
        end
    end

    // Scoreboard of expected results by sequence number
    logic [95:0] expected [logic [31:0]];
    int slot_of [logic [31:0]];
    bit slot_busy [SLOTS];
    int accepted = 0;
    int received = 0;
    int out_of_order = 0;
    logic [31:0] last_sequence;

    function automatic logic [95:0] result_of(input logic [95:0] word);
        logic [31:0] price;
        logic [10:0] strike;
        logic [23:0] v;
        logic [45:0] product;
        int count;
        price = word[31:0];
        strike = word[61:51];
        count = price[5] ? 1 : (price[4:0] == 0 ? 1 : price[4:0]);
        v = price[29:6] + 24'(count);
        product = 46'(v) * 46'(rsqrt_of(strike));
        return {word[93:62], price[5] ? 32'd0 : product[45:14], price[5] ? 3'd2 : 3'd0, 5'(count), strike, word[50], 12'd0};
    endfunction

    int words_taken = 0;

    always @(posedge clk) begin
        if (!reset && q_valid && q_ready)
            words_taken++;
        if (!reset && q_valid && q_ready && q_data[95:94] == 2'd0) begin
            expected[q_data[93:62]] = result_of(q_data);
            accepted++;
        end
        if (!reset && msg_valid && msg_kind == 2'd0) begin
            if (slot_busy[msg_slot])
                fail($sformatf("slot %0d given out twice", msg_slot));
            slot_busy[msg_slot] = 1'b1;
            slot_of[alloc_sequence] = msg_slot;
        end
        if (!reset && r_valid && r_ready) begin
            logic [31:0] number;
            number = r_data[95:64];
            if (!expected.exists(number)) begin
                fail($sformatf("unexpected result for sequence %0d", number));
            end else begin
                if (r_data != expected[number])
                    fail($sformatf("sequence %0d gave %h, expected %h", number, r_data, expected[number]));
                expected.delete(number);
                slot_busy[slot_of[number]] = 1'b0;
            end
            if (received > 0 && number < last_sequence)
                out_of_order++;
            last_sequence = number;
            received++;
        end
    end

    // Check that a held result stays put
    logic        held_valid = 1'b0;
    logic        reset_before = 1'b1;
    logic [95:0] held_data;
    always @(posedge clk) begin
        if (!reset && held_valid && (!r_valid || r_data != held_data))
            fail("result changed while r_ready was low");
        held_valid <= !reset && r_valid && !r_ready;
        held_data <= r_data;
        reset_before <= reset;
        if (reset && reset_before && (q_ready || r_valid))
            fail("q_ready or r_valid high in reset");
        if (ring_intake_grant && q_valid && q_ready)
            fail("quote taken in the ring entry cycle");
    end

    // Result consumer
    int ready_percent = 100;
    always @(negedge clk)
        r_ready <= ($urandom % 100) < ready_percent;

    // Quote driver
    logic [31:0] next_sequence = 32'd1000;

    task automatic send(input logic [95:0] word);
        int taken;
        taken = words_taken;
        q_valid <= 1'b1;
        q_data <= word;
        do @(negedge clk); while (words_taken == taken);
        q_valid <= 1'b0;
    endtask

    task automatic send_quotes(input int count, input int passes);
        for (int i = 0; i < count; i++) begin
            int chosen;
            chosen = passes > 0 ? passes : 1 + ($urandom % 6);
            send(quote(next_sequence, chosen, ($urandom % 8) == 0 && passes == 0));
            next_sequence++;
        end
    endtask

    task automatic wait_drained(input int limit);
        int waited;
        waited = 0;
        while (expected.size() != 0 && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (expected.size() != 0)
            fail($sformatf("%0d quotes never returned", expected.size()));
    endtask

    task automatic apply_reset(input int cycles);
        @(negedge clk);
        reset <= 1'b1;
        repeat (cycles) @(negedge clk);
        expected.delete();
        slot_of.delete();
        foreach (slot_busy[i]) slot_busy[i] = 1'b0;
        received = 0;
        reset <= 1'b0;
    endtask

    // Take the ring core's acknowledge, which lasts one cycle
    int acknowledges = 0;
    logic acknowledged_outcome;
    logic [127:0] acknowledged_data;
    always @(posedge clk) begin
        if (core_acknowledge) begin
            acknowledges++;
            acknowledged_outcome = core_outcome;
            acknowledged_data = core_read_data;
        end
    end

    task automatic ring_access(input logic write, input logic [3:0] target, input logic [15:0] address,
                               input logic [127:0] data, output logic outcome, output logic [127:0] read_data);
        int taken;
        taken = acknowledges;
        @(negedge clk);
        core_write <= write;
        core_target <= target;
        core_address <= address;
        core_data <= data;
        core_request <= 1'b1;
        @(negedge clk);
        core_request <= 1'b0;
        while (acknowledges == taken) @(negedge clk);
        outcome = acknowledged_outcome;
        read_data = acknowledged_data;
    endtask

    initial begin
        logic outcome;
        logic [127:0] read_data;
        int start;
        int waited;
        int mark;

        // Reset and first allocations
        $display("slots_tb: reset");
        repeat (4) @(negedge clk);
        reset <= 1'b0;
        fork
            send_quotes(10, 2);
            begin
                for (int i = 0; i < 10; i++) begin
                    do @(negedge clk); while (!(msg_valid && msg_kind == 2'd0));
                    if (msg_slot != 6'(i))
                        fail($sformatf("quote %0d got slot %0d, expected %0d", i, msg_slot, i));
                end
            end
        join
        wait_drained(500);
        $display("slots_tb: allocation in order, %0d results", received);

        // Mixed passes, results out of order
        send_quotes(120, 0);
        wait_drained(2000);
        if (out_of_order == 0)
            fail("no result left out of order");
        $display("slots_tb: out-of-order retire, %0d results, %0d out of order", received, out_of_order);

        // Every slot taken while the result link is held off
        ready_percent = 0;
        mark = accepted;
        fork
            send_quotes(SLOTS + 4, 0);
        join_none
        repeat (400) @(posedge clk);
        if (accepted - mark != SLOTS)
            fail($sformatf("%0d quotes taken with the result link held, expected %0d", accepted - mark, SLOTS));
        if (q_ready)
            fail("q_ready high with every slot taken");
        ready_percent = 30;
        wait fork;
        wait_drained(4000);
        ready_percent = 100;
        $display("slots_tb: full slots and back-pressure, %0d taken while held", SLOTS);

        // Held results leave one a cycle once the link is released
        ready_percent = 0;
        mark = received;
        send_quotes(SLOTS, 1);
        repeat (100) @(posedge clk);
        start = cycle;
        ready_percent = 100;
        wait_drained(500);
        if (cycle - start > SLOTS + 4)
            fail($sformatf("%0d held results took %0d cycles to leave", received - mark, cycle - start));
        $display("slots_tb: %0d held results left in %0d cycles", received - mark, cycle - start);

        // Forward update and reserved type take no slot
        mark = forwards_seen;
        send({2'd1, 54'd0, 8'd7, 32'h0001_0000});
        if (q_ready)
            fail("q_ready high in the forward update's entry cycle");
        send({2'd3, 94'd0});
        send_quotes(4, 1);
        wait_drained(500);
        if (forwards_seen != mark + 1)
            fail("forward update not entered exactly once");
        $display("slots_tb: forward update and reserved type");

        // Ring accesses to limits, intake and a refused target
        ring_access(1'b0, 4'd9, 16'd1, '0, outcome, read_data);
        if (!outcome || read_data != 128'd12)
            fail("pass_limit does not read its reset value");
        ring_access(1'b1, 4'd9, 16'd1, 128'd0, outcome, read_data);
        ring_access(1'b0, 4'd9, 16'd1, '0, outcome, read_data);
        if (!outcome || read_data != 128'd1 || limit_pass_limit != 5'd1)
            fail("pass_limit of 0 does not read as 1");
        mark = ring_entries;
        ring_access(1'b1, 4'd0, 16'd77, {4{32'h1234_5678}}, outcome, read_data);
        ring_access(1'b0, 4'd0, 16'd77, '0, outcome, read_data);
        if (!outcome || read_data != {4{32'h1234_5678}} || ring_entries != mark + 2)
            fail("context write and read back failed");
        ring_access(1'b1, 4'd6, 16'd3, '0, outcome, read_data);
        if (outcome)
            fail("write to CDFB not refused");
        ring_access(1'b0, 4'd0, 16'd1024, '0, outcome, read_data);
        if (outcome)
            fail("context address 1024 not refused");
        $display("slots_tb: limits and intake accesses");

        // Ring reset while an intake access waits behind a forward update
        mark = ring_entries;
        send({2'd1, 54'd0, 8'd9, 32'h0002_0000});
        fork
            ring_access(1'b1, 4'd0, 16'd5, 128'd1, outcome, read_data);
            begin
                do @(negedge clk); while (!(ring_intake_request && intake_hold));
                core_ring_reset <= 1'b1;
                repeat (2) @(negedge clk);
                core_ring_reset <= 1'b0;
            end
        join
        repeat (20) @(posedge clk);
        if (outcome || ring_entries != mark)
            fail("access open at a ring reset was performed or reported done");
        $display("slots_tb: access abandoned at ring reset");

        // Bubble with the loop full of returning tokens and new tokens arriving (R10)
        mark = bubbles_seen;
        fork
            send_quotes(40, 31);
        join_none
        repeat (25) @(negedge clk);
        if (stage_valid != '1 || !new_valid)
            fail("loop not full or no new token at the bubble request");
        start = cycle;
        ring_access(1'b1, 4'd4, 16'd9, 128'hABCD, outcome, read_data);
        if (!outcome || bubbles_seen != mark + 1 || table_memory[9] != 64'hABCD)
            fail("loop table write with a full loop failed");
        if (parked_count == 0)
            fail("no returning token parked for the bubble");
        if (longest_bubble_wait < 3)
            fail("bubble never held back by a new token");
        waited = cycle - start;
        ring_access(1'b0, 4'd4, 16'd9, '0, outcome, read_data);
        if (!outcome || read_data != 128'hABCD)
            fail("loop table read back failed");
        wait fork;
        wait_drained(6000);
        $display("slots_tb: bubble with a full loop, write done in %0d cycles, %0d parked, longest bubble wait %0d",
                 waited, parked_count, longest_bubble_wait);

        // Reset in mid-traffic, then a quote in the first cycle after it
        ready_percent = 50;
        fork
            send_quotes(60, 0);
        join_none
        repeat (150) @(posedge clk);
        disable fork;
        q_valid <= 1'b0;
        apply_reset(3);
        ready_percent = 100;
        mark = words_taken;
        q_valid <= 1'b1;
        q_data <= quote(next_sequence, 1, 1'b0);
        @(negedge clk);
        if (words_taken != mark)
            fail("quote taken in the first cycle after reset, before q_ready has left its reset value");
        @(negedge clk);
        if (words_taken != mark + 1)
            fail("quote offered in the first cycle after reset not taken in the second");
        q_valid <= 1'b0;
        next_sequence++;
        send_quotes(100, 0);
        wait_drained(3000);
        $display("slots_tb: reset in mid-traffic, %0d results after it", received);

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    // Watchdog
    initial begin
        #100000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
