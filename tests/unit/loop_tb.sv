// Loop unit testbench

`timescale 1ns/100fs

module loop_tb;

    localparam LATENCY = 23;
    localparam RING_LATENCY = 17;
    localparam RCPV_WRITE_LATENCY = 1;
    localparam NORMAL_WRITE_LATENCY = 9;
    localparam RCPG_WRITE_LATENCY = 14;
    localparam TARGET_RCPV = 4'd4;
    localparam TARGET_RCPG = 4'd8;
    localparam EVENTS = 262144;
    localparam EXITS = 262144;
    localparam RINGS = 8192;
    localparam REPORTS = 20;

    reg          clk = 1'b0;
    reg          reset = 1'b1;
    reg          head_valid = 1'b0;
    reg  [155:0] head_token = 156'd0;
    reg          head_bubble = 1'b0;
    reg  [23:0]  limit_step_tol = 24'd8;
    reg  [4:0]   limit_pass_limit = 5'd12;
    reg          ring_loop_write = 1'b0;
    reg  [3:0]   ring_loop_target = 4'd0;
    reg  [7:0]   ring_loop_address = 8'd0;
    reg  [63:0]  ring_loop_data = 64'd0;
    wire [63:0]  ring_loop_read_data;
    wire         ring_loop_done;
    wire         exit_valid;
    wire [155:0] exit_token;
    wire         exit_done;
    wire [2:0]   exit_status;
    wire         exit_early_valid;
    wire [5:0]   exit_early_slot;

    reg  [271:0] events [0:EVENTS-1];
    reg  [159:0] exits [0:EXITS-1];
    reg  [67:0]  rings [0:RINGS-1];
    integer      head_cycles [0:EXITS-1];
    integer      bubble_cycles [0:RINGS-1];
    integer      bubble_latency [0:RINGS-1];

    integer      cycle = 0;
    integer      start = -1;
    integer      event_index = 0;
    integer      heads = 0;
    integer      bubbles = 0;
    integer      exit_index = 0;
    integer      ring_index = 0;
    integer      errors = 0;
    integer      passed = 0;
    integer      latency_low = 1000;
    integer      latency_high = 0;
    reg          finished = 1'b0;
    reg          early_valid_before = 1'b0;
    reg  [5:0]   early_slot_before = 6'd0;
    string       folder;

    ive_loop dut (
        .clk(clk),
        .reset(reset),
        .head_valid(head_valid),
        .head_token(head_token),
        .head_bubble(head_bubble),
        .limit_step_tol(limit_step_tol),
        .limit_pass_limit(limit_pass_limit),
        .ring_loop_write(ring_loop_write),
        .ring_loop_target(ring_loop_target),
        .ring_loop_address(ring_loop_address),
        .ring_loop_data(ring_loop_data),
        .ring_loop_read_data(ring_loop_read_data),
        .ring_loop_done(ring_loop_done),
        .exit_valid(exit_valid),
        .exit_token(exit_token),
        .exit_done(exit_done),
        .exit_status(exit_status),
        .exit_early_valid(exit_early_valid),
        .exit_early_slot(exit_early_slot)
    );

    always #0.5555 clk = ~clk;

    // Report one failure, up to a limit
    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= REPORTS)
            $display("loop bench: cycle %0d: %s", cycle, message);
    endtask

    // Read the vectors
    initial begin
        if (!$value$plusargs("vectors=%s", folder))
            folder = "build/unit-loop/vectors";
        $readmemh({folder, "/loop_events.hex"}, events);
        $readmemh({folder, "/loop_exits.hex"}, exits);
        $readmemh({folder, "/loop_rings.hex"}, rings);
        $display("loop bench: vectors from %s", folder);
    end

    // Apply one event a cycle after reset
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle == 8)
            reset <= 1'b0;
        if (cycle == 10)
            start <= cycle + 1;
        if (start >= 0 && cycle >= start && !finished) begin
            if (events[event_index][271]) begin
                finished <= 1'b1;
                head_valid <= 1'b0;
                head_bubble <= 1'b0;
            end else begin
                head_valid <= events[event_index][156];
                head_token <= events[event_index][155:0];
                head_bubble <= events[event_index][157];
                limit_step_tol <= events[event_index][258:235];
                limit_pass_limit <= events[event_index][263:259];
                if (events[event_index][156]) begin
                    head_cycles[heads] <= cycle;
                    heads <= heads + 1;
                end
                if (events[event_index][157]) begin
                    if (bubbles > 0 && cycle - bubble_cycles[bubbles-1] <= RING_LATENCY)
                        fail("bubble while a ring access is open");
                    ring_loop_write <= events[event_index][158];
                    ring_loop_target <= events[event_index][162:159];
                    ring_loop_address <= events[event_index][170:163];
                    ring_loop_data <= events[event_index][234:171];
                    bubble_cycles[bubbles] <= cycle;
                    bubble_latency[bubbles] <= done_latency(events[event_index][158], events[event_index][162:159]);
                    bubbles <= bubbles + 1;
                end
            end
            event_index <= event_index + 1;
            if (event_index % 20000 == 0)
                $display("loop bench: cycle %0d, %0d exits checked, %0d errors", cycle, exit_index, errors);
        end
    end

    // Check every exit against the model
    always @(posedge clk) begin
        if (!reset) begin
            if (exit_valid != early_valid_before)
                fail($sformatf("exit_valid %0d, exit_early_valid a cycle before %0d", exit_valid, early_valid_before));
            if (exit_valid && exit_token[149:144] != early_slot_before)
                fail($sformatf("exit slot %0d, early slot %0d", exit_token[149:144], early_slot_before));
            if (exit_valid) begin
                if (exits[exit_index] === {160{1'b1}} || exit_index >= heads) begin
                    fail("exit without a token");
                end else begin
                    if ((cycle - 1 - head_cycles[exit_index]) < latency_low)
                        latency_low = cycle - 1 - head_cycles[exit_index];
                    if ((cycle - 1 - head_cycles[exit_index]) > latency_high)
                        latency_high = cycle - 1 - head_cycles[exit_index];
                    if (exit_token === exits[exit_index][155:0]
                            && exit_done === exits[exit_index][156]
                            && (!exit_done || exit_status === exits[exit_index][159:157]))
                        passed = passed + 1;
                    else if (errors >= REPORTS)
                        errors = errors + 1;
                    else
                        fail($sformatf("token %0d in %h, out %h done %0d status %0d, model %h done %0d status %0d",
                                       exit_index, head_token_of(exit_index), exit_token, exit_done, exit_status,
                                       exits[exit_index][155:0], exits[exit_index][156], exits[exit_index][159:157]));
                end
                exit_index = exit_index + 1;
            end
            if (ring_loop_done) begin
                if (rings[ring_index] === {68{1'b1}} || ring_index >= bubbles) begin
                    fail("ring done without a bubble");
                end else begin
                    if (cycle - 1 - bubble_cycles[ring_index] != bubble_latency[ring_index])
                        fail($sformatf("ring done %0d cycles after the bubble, expected %0d",
                                       cycle - 1 - bubble_cycles[ring_index], bubble_latency[ring_index]));
                    if (rings[ring_index][64] && ring_loop_read_data !== rings[ring_index][63:0])
                        fail($sformatf("ring read %0d gave %h, model %h", ring_index, ring_loop_read_data,
                                       rings[ring_index][63:0]));
                    else
                        passed = passed + 1;
                end
                ring_index = ring_index + 1;
            end
        end
        early_valid_before <= exit_early_valid;
        early_slot_before <= exit_early_slot;
    end

    // Cycles from the bubble to done. A write is done in the cycle its table takes the word,
    // a read once the bubble has passed every table stage.
    function automatic integer done_latency(input write, input [3:0] target);
        if (!write)
            done_latency = RING_LATENCY;
        else if (target == TARGET_RCPV)
            done_latency = RCPV_WRITE_LATENCY;
        else if (target == TARGET_RCPG)
            done_latency = RCPG_WRITE_LATENCY;
        else
            done_latency = NORMAL_WRITE_LATENCY;
    endfunction

    // Input token of an exit, for the report
    function automatic [155:0] head_token_of(input integer index);
        integer position;
        integer count;
        begin
            head_token_of = 156'd0;
            count = 0;
            for (position = 0; position < EVENTS; position = position + 1) begin
                if (events[position][271])
                    break;
                if (events[position][156]) begin
                    if (count == index) begin
                        head_token_of = events[position][155:0];
                        break;
                    end
                    count = count + 1;
                end
            end
        end
    endfunction

    // Finish after the last exit, with a watchdog
    initial begin
        wait (finished);
        repeat (LATENCY + RING_LATENCY + 8) @(posedge clk);
        if (exits[exit_index] !== {160{1'b1}})
            fail($sformatf("%0d exits seen, the model expects more", exit_index));
        if (rings[ring_index] !== {68{1'b1}})
            fail($sformatf("%0d ring accesses done, the model expects more", ring_index));
        $display("loop bench: %0d cycles, %0d tokens, %0d ring accesses, latency %0d to %0d cycles",
                 cycle, exit_index, ring_index, latency_low, latency_high);
        $display("%0d passed, %0d failed", passed, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #(1.111 * (EVENTS + 4000));
        $display("loop bench: watchdog after %0d cycles", cycle);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
