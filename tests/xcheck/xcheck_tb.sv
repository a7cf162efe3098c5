// Four-state reset testbench

`timescale 1ns/1ps

// SRAM arrays, loaded through the hierarchy after the first reset
`ifdef GATE
`define CTX0 dut.\u_intake.u_ctx0.u_ram .memory
`define CTX1 dut.\u_intake.u_ctx1.u_ram .memory
`define CTX2 dut.\u_intake.u_ctx2.u_ram .memory
`define CTX3 dut.\u_intake.u_ctx3.u_ram .memory
`define FWD dut.\u_intake.u_fwd.u_ram .memory
`define LOG dut.\u_intake.u_log.u_ram .memory
`define RCPI dut.\u_guess.u_rcpi.u_ram .memory
`define RCPV dut.\u_loop.u_rcpv.u_ram .memory
`define CDFA dut.\u_loop.u_cdfa.u_ram .memory
`define CDFB dut.\u_loop.u_cdfb.u_ram .memory
`define DENS dut.\u_loop.u_dens.u_ram .memory
`define RCPG dut.\u_loop.u_rcpg.u_ram .memory
`else
`define CTX0 dut.u_intake.u_ctx0.u_ram.memory
`define CTX1 dut.u_intake.u_ctx1.u_ram.memory
`define CTX2 dut.u_intake.u_ctx2.u_ram.memory
`define CTX3 dut.u_intake.u_ctx3.u_ram.memory
`define FWD dut.u_intake.u_fwd.u_ram.memory
`define LOG dut.u_intake.u_log.u_ram.memory
`define RCPI dut.u_guess.u_rcpi.u_ram.memory
`define RCPV dut.u_loop.u_rcpv.u_ram.memory
`define CDFA dut.u_loop.u_cdfa.u_ram.memory
`define CDFB dut.u_loop.u_cdfb.u_ram.memory
`define DENS dut.u_loop.u_dens.u_ram.memory
`define RCPG dut.u_loop.u_rcpg.u_ram.memory
`endif

module xcheck_tb;

    // ring status codes
    localparam [7:0] STATUS_ACCEPTED = 8'h01;
    localparam [7:0] STATUS_BUSY = 8'h02;
    localparam [7:0] STATUS_OPEN = 8'h10;
    localparam [7:0] STATUS_DONE = 8'h11;
    localparam [7:0] STATUS_IDLE = 8'h13;

    // quote states
    localparam [1:0] QUOTE_NONE = 2'd0;
    localparam [1:0] QUOTE_TAKEN = 2'd1;
    localparam [1:0] QUOTE_DONE = 2'd2;
    localparam [1:0] QUOTE_CUT = 2'd3;

    // Every reset lasts exactly the specification's minimum, 3 ring_clk periods
    localparam real RESET_NS = 30.0;

    // ports
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        q_valid = 1'b0;
    logic [95:0] q_data = '0;
    wire         q_ready;
    wire         r_valid;
    wire  [95:0] r_data;
    logic        r_ready = 1'b0;
    logic        ring_clk = 1'b0;
    logic        ring_rst_n = 1'b1;
    logic        ring_in_valid = 1'b0;
    logic [7:0]  ring_in_data = '0;
    wire         ring_out_valid;
    wire  [7:0]  ring_out_data;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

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

    // run state
    integer      seed = 1;
    string       phase = "unknown start";
    int          errors = 0;
    int          x_errors = 0;
    longint      core_judged = 0;
    longint      ring_judged = 0;
    int          core_low_edges = 0;
    int          core_high_edges = 0;
    int          ring_low_edges = 0;
    bit          ring_seen_low = 1'b0;
    bit          core_seen_low = 1'b0;
    bit          stop_on_unknown = 1'b0;
    int          core_early = 0;
    int          core_early_unknown = 0;
    int          ring_early = 0;
    int          ring_early_unknown = 0;

    // quotes
    logic [1:0]  quote_state [0:65535];
    int          next_sequence = 0;
    int          taken = 0;
    int          returned = 0;
    int          cut = 0;
    int          phase_taken = 0;
    int          phase_returned = 0;
    bit          offering = 1'b0;
    bit          counting = 1'b0;
    logic        previous_r_valid = 1'b0;
    logic        previous_r_ready = 1'b0;
    logic [95:0] previous_r_data = '0;

    // ring master
    bit          ring_noise = 1'b0;
    bit          noise_wild = 1'b0;
    bit          noise_busy = 1'b0;
    logic [7:0]  out_bytes [0:31];
    int          out_length = 0;
    logic [7:0]  out_status = 8'h00;
    int          frames_out = 0;

    // tables
    logic [63:0] rcp_table [0:255];
    logic [63:0] cdf_table [0:255];
    logic [63:0] dens_table [0:255];
    logic [63:0] log_table [0:255];

    // Strike 100, expiry 0.25 years on forward 0, and forward 100 with 1/F = 0xA3D70A x 2^-30
    localparam [63:0] CONTEXT_HALF = {8'd0, 5'd22, 17'd73728, 12'd512, 22'd131072};
    localparam [63:0] FORWARD_WORD = {32'h0064_0000, 2'd0, 6'd25, 24'hA3D70A};

    // Strike 110 on forward 0, written over the ring
    localparam [63:0] CONTEXT_RING = {8'd0, 5'd22, 17'd94208, 12'd512, 22'd131072};

    // clocks
    always begin
        #0.556 clk = 1'b1;
        #0.555 clk = 1'b0;
    end

    initial begin
        #3.3;
        forever #5.0 ring_clk = !ring_clk;
    end

    function automatic [31:0] random_word();
        random_word = $random(seed);
    endfunction

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors <= 20) begin
            $display("[%0.3f ns] FAIL %s: %s", $realtime, phase, text);
        end
    endtask

    // Count an unknown or floating output, and end the run there when asked to
    task automatic fail_unknown(input string text);
        x_errors = x_errors + 1;
        fail(text);
        if (stop_on_unknown) begin
            finish_run();
        end
    endtask

    // count edges in and out of each reset
    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            core_low_edges <= core_low_edges + 1;
            core_high_edges <= 0;
        end else begin
            core_low_edges <= 0;
            core_high_edges <= core_high_edges + 1;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_rst_n === 1'b0) begin
            ring_low_edges <= ring_low_edges + 1;
        end else begin
            ring_low_edges <= 0;
        end
    end

    // close both links at every clk edge with rst_n low
    always @(posedge clk) begin
        if (rst_n === 1'b0 && (q_ready !== 1'b0 || r_valid !== 1'b0)) begin
            fail($sformatf("q_ready %b and r_valid %b at clk edge %0d of a core reset", q_ready, r_valid,
                           core_low_edges + 1));
        end
    end

    always @(posedge ring_clk) begin
        if (ring_rst_n === 1'b0 && ring_out_valid !== 1'b0) begin
            fail($sformatf("ring_out_valid %b at ring_clk edge %0d of a ring reset", ring_out_valid,
                           ring_low_edges + 1));
        end
    end

    // Judge the core outputs in mid-cycle, once the first reset has been seen
    always @(negedge clk) begin
        if (core_low_edges != 0) begin
            core_seen_low = 1'b1;
        end

        // count unknown outputs before the first reset takes effect
        if (!core_seen_low) begin
            core_early = core_early + 1;
            core_early_unknown = core_early_unknown + ($isunknown({q_ready, r_valid}) ? 1 : 0);
        end
        if (core_seen_low) begin
            core_judged = core_judged + 1;
            if ($isunknown(q_ready)) begin
                fail_unknown($sformatf("q_ready is %b", q_ready));
            end
            if ($isunknown(r_valid)) begin
                fail_unknown($sformatf("r_valid is %b", r_valid));
            end
            if ($isunknown(scan_out)) begin
                fail_unknown($sformatf("scan_out is %b", scan_out));
            end
            if (core_low_edges != 0 && (q_ready !== 1'b0 || r_valid !== 1'b0)) begin
                fail($sformatf("q_ready %b and r_valid %b during a core reset", q_ready, r_valid));
            end
        end
    end

    always @(negedge ring_clk) begin
        if (ring_low_edges != 0) begin
            ring_seen_low = 1'b1;
        end
        if (!ring_seen_low) begin
            ring_early = ring_early + 1;
            ring_early_unknown = ring_early_unknown + ($isunknown(ring_out_valid) ? 1 : 0);
        end
        if (ring_seen_low) begin
            ring_judged = ring_judged + 1;
            if ($isunknown(ring_out_valid)) begin
                fail_unknown($sformatf("ring_out_valid is %b", ring_out_valid));
            end
            if (ring_low_edges != 0 && ring_out_valid !== 1'b0) begin
                fail($sformatf("ring_out_valid %b during a ring reset", ring_out_valid));
            end
        end
    end

    // Make a link word: mostly quotes near the money, some forward updates and reserved words
    function automatic [95:0] make_word();
        logic [31:0] choice;
        logic [31:0] price;
        choice = random_word();
        price = 32'h0003_0000 + {15'd0, choice[16:0]};
        if (choice[31:27] == 5'd0) begin
            make_word = {2'd1, 32'd0, 11'd0, 1'b0, 10'd0, 8'd0, 32'h0064_0000};
        end else if (choice[31:25] == 7'd127) begin
            make_word = {2'd2, random_word(), random_word(), random_word()};
            make_word[95:94] = 2'd2 + {1'b0, choice[0]};
        end else begin
            make_word = {2'd0, 32'(next_sequence), choice[26:16], choice[27], 10'd0, 8'd0, price};
            next_sequence = next_sequence + 1;
        end
    endfunction

    // Offer link words: a new word every cycle before the first reset, and then hold each until taken
    always @(posedge clk) begin
        if (counting && q_valid && q_ready === 1'b1 && q_data[95:94] == 2'd0) begin
            if (quote_state[q_data[77:62]] != QUOTE_NONE) begin
                fail($sformatf("quote %0d taken twice", q_data[93:62]));
            end
            quote_state[q_data[77:62]] = QUOTE_TAKEN;
            taken = taken + 1;
            phase_taken = phase_taken + 1;
        end
        if (!offering) begin
            q_valid <= 1'b0;
        end else if (!counting || !q_valid || q_ready === 1'b1) begin
            q_valid <= 1'b1;
            q_data <= make_word();
        end
    end

    // Take results three cycles in four
    always @(posedge clk) begin
        r_ready <= random_word() % 4 != 0;
    end

    // Check each result against the quotes in flight, and the hold rule of the result link
    always @(posedge clk) begin
        if (counting && r_valid === 1'b1 && r_ready) begin
            if ($isunknown(r_data[95:64])) begin
                fail($sformatf("result with sequence %h", r_data[95:64]));
            end else if (quote_state[r_data[79:64]] != QUOTE_TAKEN || r_data[95:80] != 16'd0) begin
                fail($sformatf("result for quote %0d, which is not in flight", r_data[95:64]));
            end else begin
                quote_state[r_data[79:64]] = QUOTE_DONE;
                returned = returned + 1;
                phase_returned = phase_returned + 1;
            end
        end
        if (counting && rst_n === 1'b1 && previous_r_valid === 1'b1 && !previous_r_ready
            && (r_valid !== 1'b1 || r_data !== previous_r_data)) begin
            fail("r_valid fell or r_data changed before the word was taken");
        end
        if (counting && rst_n === 1'b1 && core_high_edges < 2 && q_ready !== 1'b0) begin
            fail($sformatf("q_ready is %b in cycle %0d after the core reset", q_ready, core_high_edges + 1));
        end
        previous_r_valid = r_valid;
        previous_r_ready = r_ready;
        previous_r_data = r_data;
    end

    // Collect frames as they leave the node
    always @(posedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            if (out_length < 32) begin
                out_bytes[out_length] = ring_out_data;
            end
            out_length = out_length + 1;
        end else if (out_length != 0) begin
            out_status = out_length == 21 ? out_bytes[20] : 8'hFF;
            out_length = 0;
            frames_out = frames_out + 1;
        end
    end

    // Send the first length bytes of a frame and give the status byte that comes back, or FF for none
    task automatic send_frame(input [7:0] hop, input [7:0] command, input [15:0] address, input [127:0] data,
                              input int length, output [7:0] status);
        logic [167:0] frame_bytes;
        int index;
        int frames_before;
        int waited;

        frame_bytes = {hop, command, address, data, 8'h00};
        frames_before = frames_out;
        for (index = 0; index < length; index++) begin
            @(posedge ring_clk);
            ring_in_valid <= 1'b1;
            ring_in_data <= frame_bytes[167 - 8 * index -: 8];
        end
        @(posedge ring_clk);
        ring_in_valid <= 1'b0;
        ring_in_data <= random_word();

        // wait for the frame to leave
        waited = 0;
        while (frames_out == frames_before && waited < 4) begin
            @(posedge ring_clk);
            waited = waited + 1;
        end
        status = frames_out != frames_before ? out_status : 8'hFF;
    endtask

    // Send frames in the background: anything before the first reset, then frames that change no table
    always begin
        wait (ring_noise);
        noise_busy = 1'b1;
        begin : noise_frame
            logic [31:0] choice;
            logic [7:0]  status;
            choice = random_word();
            if (noise_wild) begin
                send_frame({7'd0, choice[0]}, choice[15:8], {8'd0, choice[23:16]},
                           {random_word(), random_word(), random_word(), random_word()},
                           choice[31:29] == 3'd0 ? 1 + choice[28:25] : 21, status);
            end else begin
                send_frame({7'd0, choice[0]}, choice[1] ? 8'h00 : 8'h82, {8'd0, choice[23:16]},
                           {random_word(), random_word(), random_word(), random_word()}, 21, status);
            end
        end
        noise_busy = 1'b0;
        @(posedge ring_clk);
    end

    task automatic take_ring();
        ring_noise = 1'b0;
        wait (!noise_busy);
    endtask

    // Write a context word over the ring, retried while refused as busy
    task automatic ring_write(input [15:0] address, input [127:0] data, output [7:0] status);
        int tries;
        tries = 0;
        do begin
            send_frame(8'd0, 8'h40, address, data, 21, status);
            tries = tries + 1;
        end while (status == STATUS_BUSY && tries < 40);
    endtask

    // Poll status frames while the last access is open
    task automatic ring_outcome(output [7:0] status);
        int polls;
        polls = 0;
        do begin
            send_frame(8'd0, 8'h00, 16'd0, 128'd0, 21, status);
            polls = polls + 1;
        end while (status == STATUS_OPEN && polls < 40);
    endtask

    // Write context 0 and 1 and expect the access to be performed
    task automatic ring_access();
        logic [7:0] status;
        take_ring();
        ring_write(16'd0, {CONTEXT_RING, CONTEXT_RING}, status);
        if (status !== STATUS_ACCEPTED) begin
            fail($sformatf("ring write answered %h, expected accepted", status));
        end
        ring_outcome(status);
        if (status !== STATUS_DONE) begin
            fail($sformatf("ring write ended as %h, expected done", status));
        end
        $display("[%0.3f ns] %s: ring write accepted and done", $realtime, phase);
        ring_noise = 1'b1;
    endtask

    // Load every SRAM word, as the ring would after power-up
    task automatic load_memories();
        int index;
        for (index = 0; index < 256; index++) begin
            `CTX0[index] = {CONTEXT_HALF, CONTEXT_HALF};
            `CTX1[index] = {CONTEXT_HALF, CONTEXT_HALF};
            `CTX2[index] = {CONTEXT_HALF, CONTEXT_HALF};
            `CTX3[index] = {CONTEXT_HALF, CONTEXT_HALF};
            `FWD[index] = FORWARD_WORD;
            `LOG[index] = log_table[index];
            `RCPI[index] = rcp_table[index];
            `RCPV[index] = rcp_table[index];
            `CDFA[index] = cdf_table[index];
            `CDFB[index] = cdf_table[index];
            `DENS[index] = dens_table[index];
            `RCPG[index] = rcp_table[index];
        end
    endtask

    // Mark the quotes in flight as cut by a core reset
    task automatic cut_quotes();
        int index;
        for (index = 0; index < 65536; index++) begin
            if (quote_state[index] == QUOTE_TAKEN) begin
                quote_state[index] = QUOTE_CUT;
                cut = cut + 1;
            end
        end
    endtask

    // Fall 30 ps after the clk edge, within the pin's input delay, and never on an edge
    task automatic pulse_core_reset();
        #0.03;
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        cut_quotes();
    endtask

    task automatic pulse_ring_reset();
        ring_rst_n = 1'b0;
        #(RESET_NS);
        ring_rst_n = 1'b1;
    endtask

    // Stop the link and wait for every quote in flight to return
    task automatic drain();
        int waited;
        offering = 1'b0;
        waited = 0;
        while (taken != returned + cut && waited < 6000) begin
            @(posedge clk);
            waited = waited + 1;
        end
        if (taken != returned + cut) begin
            fail($sformatf("%0d quotes have no result after %0d cycles", taken - returned - cut, waited));
        end
        if (phase_taken == 0 || phase_returned == 0) begin
            fail($sformatf("%0d quotes taken and %0d results, expected some", phase_taken, phase_returned));
        end
        $display("[%0.3f ns] %s: %0d quotes taken, %0d results, %0d cut so far", $realtime, phase,
                 phase_taken, phase_returned, cut);
        phase_taken = 0;
        phase_returned = 0;
        repeat (10) @(posedge clk);
    endtask

    task automatic begin_phase(input string name);
        phase = name;
        $display("[%0.3f ns] phase %s", $realtime, phase);
    endtask

    task automatic finish_run();
        $display("xcheck: before the first reset took effect, q_ready or r_valid was unknown on %0d of %0d clk cycles, ring_out_valid on %0d of %0d ring_clk cycles",
                 core_early_unknown, core_early, ring_early_unknown, ring_early);
        $display("xcheck: judged q_ready, r_valid and scan_out[15:0] on %0d clk cycles, ring_out_valid on %0d ring_clk cycles",
                 core_judged, ring_judged);
        $display("xcheck: %0d quotes taken, %0d results, %0d cut by core resets, %0d unknown or floating values",
                 taken, returned, cut, x_errors);
        if (errors == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL: %0d errors", errors);
        end
        $finish;
    endtask

    // watchdog
    initial begin
        int limit_us;
        if (!$value$plusargs("watchdog_us=%d", limit_us)) begin
            limit_us = 100;
        end
        #(limit_us * 1000.0);
        $display("XCHECK FAIL: watchdog after %0d us in phase %s", limit_us, phase);
        $finish;
    end

    // sequencer
    initial begin
        string       tables;
        string       scenario;
        logic [7:0]  status;
        int          index;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("tables=%s", tables)) begin
            tables = "tests/cases/tables";
        end
        if (!$value$plusargs("scenario=%s", scenario)) begin
            scenario = "power";
        end
        stop_on_unknown = $test$plusargs("stop_on_unknown");
        if (scenario != "power" && scenario != "core" && scenario != "ring") begin
            $display("XCHECK FAIL: unknown scenario %s", scenario);
            $finish;
        end
        for (index = 0; index < 65536; index++) begin
            quote_state[index] = QUOTE_NONE;
        end
        $readmemh({tables, "/rcp.hex"}, rcp_table);
        $readmemh({tables, "/cdf.hex"}, cdf_table);
        $readmemh({tables, "/dens.hex"}, dens_table);
        $readmemh({tables, "/log.hex"}, log_table);
        if ($isunknown(rcp_table[255]) || $isunknown(cdf_table[255]) || $isunknown(dens_table[255])
            || $isunknown(log_table[255])) begin
            $display("XCHECK FAIL: tables not read from %s", tables);
            $finish;
        end
`ifdef GATE
        $display("xcheck: gate netlist, scenario %s, seed %0d", scenario, seed);
`else
        $display("xcheck: RTL, scenario %s, seed %0d", scenario, seed);
`endif

        // Run traffic into the unknown start state, SRAMs included
        begin_phase("unknown start");
        offering = 1'b1;
        noise_wild = 1'b1;
        ring_noise = 1'b1;
        repeat (60) @(posedge clk);

        // Apply both resets at minimum length, the ring one 4.1 ns later, with traffic running
        begin_phase("power-up reset");
        fork
            pulse_core_reset();
            begin
                #4.1;
                pulse_ring_reset();
            end
        join
        noise_wild = 1'b0;
        counting = 1'b1;
        load_memories();
        begin_phase("after power-up reset");

        // Run quotes through to results and one ring access
        if (scenario == "power") begin
            ring_access();
            repeat (50) @(posedge clk);
            drain();
        end

        // Reset the core alone in mid-traffic, with a write frame passing
        if (scenario == "core") begin
            repeat (150) @(posedge clk);
            begin_phase("core reset");
            take_ring();
            fork
                pulse_core_reset();
                begin
                    #8.0;
                    send_frame(8'd0, 8'h40, 16'd1, {CONTEXT_HALF, CONTEXT_HALF}, 21, status);
                    $display("[%0.3f ns] %s: write across the reset answered %h", $realtime, phase, status);
                end
            join
            begin_phase("after core reset");
            ring_access();
            repeat (50) @(posedge clk);
            drain();
        end

        // Reset the ring alone in mid-traffic, in the middle of a write frame
        if (scenario == "ring") begin
            repeat (150) @(posedge clk);
            begin_phase("ring reset");
            take_ring();
            fork
                send_frame(8'd0, 8'h40, 16'd2, {CONTEXT_HALF, CONTEXT_HALF}, 21, status);
                begin
                    #93.0;
                    pulse_ring_reset();
                end
            join
            begin_phase("after ring reset");
            send_frame(8'd0, 8'h00, 16'd0, 128'd0, 21, status);
            if (status !== STATUS_IDLE) begin
                fail($sformatf("status after a ring reset answered %h, expected idle", status));
            end
            ring_access();
            repeat (50) @(posedge clk);
            drain();
        end

        take_ring();
        finish_run();
    end

endmodule
