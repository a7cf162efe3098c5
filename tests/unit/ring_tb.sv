// Register ring unit testbench

`timescale 1ns / 100fs

module ring_tb;

    // operations and status codes
    localparam logic [1:0] STATUS = 2'd0;
    localparam logic [1:0] WRITE = 2'd1;
    localparam logic [1:0] READ = 2'd2;
    localparam logic [1:0] FETCH = 2'd3;
    localparam logic [7:0] ACCEPTED = 8'h01;
    localparam logic [7:0] BUSY = 8'h02;
    localparam logic [7:0] IN_RESET = 8'h03;
    localparam logic [7:0] BAD_TARGET = 8'h04;
    localparam logic [7:0] OPEN = 8'h10;
    localparam logic [7:0] DONE = 8'h11;
    localparam logic [7:0] DROPPED = 8'h12;
    localparam logic [7:0] IDLE = 8'h13;

    // the stand-in core refuses this target and address
    localparam logic [3:0] REFUSED_TARGET = 4'd8;
    localparam logic [15:0] REFUSED_ADDRESS = 16'd255;

    logic ring_clk = 1'b0;
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic ring_in_valid = 1'b0;
    logic [7:0] ring_in_data = 8'd0;

    wire reset;
    wire ring_reset;
    wire ring_out_valid;
    wire [7:0] ring_out_data;
    wire ring_post;
    wire ring_post_write;
    wire [3:0] ring_post_target;
    wire [15:0] ring_post_address;
    wire [127:0] ring_post_data;
    wire ring_busy;
    wire ring_core_reset;
    wire ring_finish;
    wire ring_finish_done;
    wire [127:0] ring_read_data;
    wire core_request;
    wire core_write;
    wire [3:0] core_target;
    wire [15:0] core_address;
    wire [127:0] core_data;
    wire core_ring_reset;
    logic core_acknowledge = 1'b0;
    logic [127:0] core_read_data = 128'd0;
    logic core_outcome = 1'b0;

    int seed = 1;
    int errors = 0;

    // clocks, the core clock at a seed-dependent phase
    always #5.0 ring_clk = !ring_clk;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        #((seed * 37 % 100) * 0.01);
        forever #0.5555 clk = !clk;
    end

    // design
    ive_reset_sync u_core_reset (
        .clk(clk),
        .reset_n(rst_n),
        .hold(1'b0),
        .reset(reset)
    );

    ive_reset_sync u_ring_reset (
        .clk(ring_clk),
        .reset_n(ring_rst_n),
        .hold(1'b0),
        .reset(ring_reset)
    );

    ive_ring_node u_ring (
        .ring_clk(ring_clk),
        .ring_reset(ring_reset),
        .test_enable(1'b0),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .ring_post(ring_post),
        .ring_post_write(ring_post_write),
        .ring_post_target(ring_post_target),
        .ring_post_address(ring_post_address),
        .ring_post_data(ring_post_data),
        .ring_busy(ring_busy),
        .ring_core_reset(ring_core_reset),
        .ring_finish(ring_finish),
        .ring_finish_done(ring_finish_done),
        .ring_read_data(ring_read_data)
    );

    ive_ring_handshake u_handshake (
        .ring_clk(ring_clk),
        .ring_reset(ring_reset),
        .test_enable(1'b0),
        .ring_post(ring_post),
        .ring_post_write(ring_post_write),
        .ring_post_target(ring_post_target),
        .ring_post_address(ring_post_address),
        .ring_post_data(ring_post_data),
        .ring_busy(ring_busy),
        .ring_core_reset(ring_core_reset),
        .ring_finish(ring_finish),
        .ring_finish_done(ring_finish_done),
        .ring_read_data(ring_read_data),
        .clk(clk),
        .reset(reset),
        .core_request(core_request),
        .core_write(core_write),
        .core_target(core_target),
        .core_address(core_address),
        .core_data(core_data),
        .core_acknowledge(core_acknowledge),
        .core_read_data(core_read_data),
        .core_outcome(core_outcome),
        .core_ring_reset(core_ring_reset)
    );

    task automatic fail(input string message);
        errors++;
        $display("ERROR at %0.1f ns: %s", $realtime, message);
    endtask

    // stand-in core: holds each access for a set number of cycles, then performs and acknowledges it
    int latency = 8;
    int countdown = 0;
    bit holding = 0;
    bit held_write;
    logic [3:0] held_target;
    logic [15:0] held_address;
    logic [127:0] held_data;
    logic [127:0] memory [int];
    logic [127:0] requested [$];
    logic [127:0] performed [$];
    int request_count = 0;

    function automatic bit listed(input logic [127:0] list [$], input logic [127:0] value);
        foreach (list[i]) begin
            if (list[i] == value) begin
                return 1;
            end
        end
        return 0;
    endfunction

    always @(posedge clk) begin
        core_acknowledge <= 1'b0;
        if (reset) begin
            holding = 0;
        end else if (core_request) begin
            if (holding) begin
                fail("request while the core holds one");
            end
            if (core_write && listed(requested, core_data)) begin
                fail($sformatf("write %h requested twice", core_data));
            end
            requested.push_back(core_data);
            request_count++;
            holding = 1;
            countdown = latency;
            held_write = core_write;
            held_target = core_target;
            held_address = core_address;
            held_data = core_data;
        end else if (holding) begin
            if (core_write != held_write || core_target != held_target || core_address != held_address || core_data != held_data) begin
                fail("request changed before its acknowledge");
            end
            if (countdown > 0) begin
                countdown--;
            end else begin
                holding = 0;
                core_acknowledge <= 1'b1;
                core_outcome <= 1'b1;
                if (held_target == REFUSED_TARGET && held_address == REFUSED_ADDRESS) begin
                    core_outcome <= 1'b0;
                    core_read_data <= ~held_data;
                end else if (held_write) begin
                    memory[{held_target, held_address}] = held_data;
                    performed.push_back(held_data);
                    core_read_data <= ~held_data;
                end else if (memory.exists({held_target, held_address})) begin
                    core_read_data <= memory[{held_target, held_address}];
                end else begin
                    core_read_data <= 128'd0;
                end
            end
        end
    end

    // count ring cycles and posted accesses
    int ring_cycle = 0;
    int post_count = 0;
    event posted;

    always @(posedge ring_clk) begin
        ring_cycle++;
        if (ring_post) begin
            post_count++;
            ->posted;
        end
    end

    // collect forwarded frames
    logic [7:0] seen [0:31];
    logic [7:0] building [0:31];
    int seen_length = 0;
    int seen_frames = 0;
    int seen_cycle = 0;
    int building_length = 0;
    int building_cycle = 0;
    int out_bytes = 0;

    always @(negedge ring_clk) begin
        if (ring_out_valid) begin
            if (building_length == 0) begin
                building_cycle = ring_cycle;
            end
            if (building_length < 32) begin
                building[building_length] = ring_out_data;
            end
            building_length++;
            out_bytes++;
        end else if (building_length > 0) begin
            seen = building;
            seen_length = building_length;
            seen_cycle = building_cycle;
            seen_frames++;
            building_length = 0;
        end
    end

    // frame to send
    logic [7:0] frame [0:31];
    int sent_cycle = 0;

    function automatic void build(input logic [7:0] hop, input logic [1:0] operation, input logic [3:0] target,
                                  input logic [15:0] address, input logic [127:0] data);
        frame[0] = hop;
        frame[1] = {operation, 2'b00, target};
        frame[2] = address[15:8];
        frame[3] = address[7:0];
        for (int i = 0; i < 16; i++) begin
            frame[4 + i] = data[127 - 8 * i -: 8];
        end
        frame[20] = 8'd0;
    endfunction

    // drive bytes at the falling edge, then leave the input idle until the frame has come out
    task automatic send(input int length);
        int frames_before;
        frames_before = seen_frames;
        for (int i = 0; i < length; i++) begin
            @(negedge ring_clk);
            if (i == 0) begin
                sent_cycle = ring_cycle;
            end
            ring_in_valid = 1'b1;
            ring_in_data = frame[i];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
        repeat (2) @(negedge ring_clk);
        if (seen_frames != frames_before + 1) begin
            fail("no frame came out");
        end else if (seen_cycle != sent_cycle + 1) begin
            fail($sformatf("frame came out %0d cycles after it went in", seen_cycle - sent_cycle));
        end
    endtask

    // compare the forwarded frame with the one sent
    task automatic check_forwarded(input int length, input bit fetched, input bit filled);
        logic [7:0] hop;
        hop = frame[0] - 8'd1;
        if (seen_length != length) begin
            fail($sformatf("%0d bytes forwarded, %0d sent", seen_length, length));
        end
        if (seen[0] != hop) begin
            fail($sformatf("hop %h forwarded as %h", frame[0], seen[0]));
        end
        for (int i = 1; i < length; i++) begin
            if (!(fetched && i >= 4 && i <= 19) && !(filled && i == 20) && seen[i] != frame[i]) begin
                fail($sformatf("byte %0d changed from %h to %h", i, frame[i], seen[i]));
            end
        end
    endtask

    // one addressed frame, returning its status byte
    task automatic access(input logic [1:0] operation, input logic [3:0] target, input logic [15:0] address,
                          input logic [127:0] data, output logic [7:0] status);
        build(8'd0, operation, target, address, data);
        send(21);
        check_forwarded(21, operation == FETCH, 1);
        status = seen[20];
    endtask

    task automatic expect_access(input logic [1:0] operation, input logic [3:0] target, input logic [15:0] address,
                                 input logic [127:0] data, input logic [7:0] expected);
        logic [7:0] status;
        access(operation, target, address, data, status);
        if (status != expected) begin
            fail($sformatf("operation %0d target %0d address %0d: status %h, expected %h", operation, target, address,
                           status, expected));
        end
    endtask

    // poll with status frames until the last access is no longer open
    task automatic wait_outcome(output logic [7:0] status);
        int tries;
        tries = 0;
        status = OPEN;
        while (status == OPEN && tries < 400) begin
            access(STATUS, 4'd0, 16'd0, 128'd0, status);
            tries++;
        end
        if (status == OPEN) begin
            fail("access never finished");
        end
    endtask

    task automatic expect_outcome(input logic [7:0] expected);
        logic [7:0] status;
        wait_outcome(status);
        if (status != expected) begin
            fail($sformatf("outcome %h, expected %h", status, expected));
        end
    endtask

    // pulse a reset pin for the minimum of three ring periods
    task automatic pulse_core_reset();
        rst_n = 1'b0;
        #30.0;
        rst_n = 1'b1;
    endtask

    task automatic pulse_ring_reset();
        ring_rst_n = 1'b0;
        #30.0;
        ring_rst_n = 1'b1;
    endtask

    task automatic settle();
        repeat (8) @(negedge ring_clk);
    endtask

    function automatic logic [127:0] pattern(input int number);
        return {32'hA5A5_0000 + number, 32'h1234_5678 ^ number, 32'h0F0F_F0F0 + number * 3, 32'h0000_0100 + number};
    endfunction

    logic [127:0] dropped_writes [$];

    // watchdog
    initial begin
        #2_000_000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

    initial begin
        logic [7:0] status;
        logic [127:0] value;
        int number;
        int done_count;
        int dropped_count;
        int in_reset_count;
        int requests_before;
        int bytes_before;
        int frames_before;

        number = 0;

        // power-up with a frame already running
        $display("test: power-up, input valid through the reset release");
        ring_in_valid = 1'b1;
        ring_in_data = 8'h55;
        #100.0;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (10) @(negedge ring_clk);
        if (out_bytes != 0) begin
            fail("bytes forwarded before the input went idle");
        end
        ring_in_valid = 1'b0;
        settle();
        expect_access(STATUS, 4'd0, 16'd0, 128'd0, IDLE);

        // forwarding past this node
        $display("test: forwarding, hop count");
        requests_before = request_count;
        build(8'd3, WRITE, 4'd1, 16'd7, pattern(number++));
        frame[20] = 8'h5A;
        send(21);
        check_forwarded(21, 0, 0);
        build(8'd0, STATUS, 4'd0, 16'd0, 128'd0);
        frame[0] = 8'd200;
        send(21);
        check_forwarded(21, 0, 0);
        settle();
        if (request_count != requests_before) begin
            fail("a frame for another node was posted");
        end

        // write, read and fetch
        $display("test: write, status, read, fetch");
        value = pattern(number++);
        expect_access(WRITE, 4'd1, 16'd5, value, ACCEPTED);
        expect_outcome(DONE);
        if (!memory.exists({4'd1, 16'd5}) || memory[{4'd1, 16'd5}] != value) begin
            fail("write not performed");
        end
        expect_access(READ, 4'd1, 16'd5, 128'd0, ACCEPTED);
        expect_outcome(DONE);
        expect_access(FETCH, 4'd0, 16'd0, 128'd0, DONE);
        for (int i = 0; i < 16; i++) begin
            if (seen[4 + i] != value[127 - 8 * i -: 8]) begin
                fail($sformatf("fetch byte %0d is %h", 4 + i, seen[4 + i]));
            end
        end
        expect_access(WRITE, 4'd0, 16'd1023, pattern(number++), ACCEPTED);
        expect_outcome(DONE);
        expect_access(FETCH, 4'd0, 16'd0, 128'd0, DONE);
        for (int i = 0; i < 16; i++) begin
            if (seen[4 + i] != value[127 - 8 * i -: 8]) begin
                fail("a write changed the read buffer");
            end
        end

        // targets and addresses
        $display("test: bad targets");
        expect_access(WRITE, 4'd6, 16'd0, pattern(number++), BAD_TARGET);
        expect_access(WRITE, 4'd9, 16'd5, pattern(number++), BAD_TARGET);
        expect_access(READ, 4'd0, 16'd1024, 128'd0, BAD_TARGET);
        expect_access(READ, 4'd1, 16'd256, 128'd0, BAD_TARGET);
        expect_access(READ, 4'd8, 16'h8000, 128'd0, BAD_TARGET);
        expect_access(READ, 4'd10, 16'd0, 128'd0, BAD_TARGET);
        expect_access(WRITE, 4'd15, 16'd0, pattern(number++), BAD_TARGET);
        expect_access(READ, 4'd6, 16'd255, 128'd0, ACCEPTED);
        expect_outcome(DONE);
        expect_access(WRITE, 4'd9, 16'd4, pattern(number++), ACCEPTED);
        expect_outcome(DONE);
        expect_access(STATUS, 4'd15, 16'hFFFF, 128'd0, DONE);

        // refused by the core
        $display("test: refused by the core");
        value = pattern(number++);
        expect_access(WRITE, REFUSED_TARGET, REFUSED_ADDRESS, value, ACCEPTED);
        expect_outcome(DROPPED);
        dropped_writes.push_back(value);

        // busy and open
        $display("test: busy, open");
        latency = 2000;
        value = pattern(number++);
        expect_access(WRITE, 4'd2, 16'd9, value, ACCEPTED);
        expect_access(WRITE, 4'd2, 16'd10, pattern(number++), BUSY);
        expect_access(READ, 4'd2, 16'd9, 128'd0, BUSY);
        expect_access(STATUS, 4'd0, 16'd0, 128'd0, OPEN);
        expect_access(FETCH, 4'd0, 16'd0, 128'd0, OPEN);
        expect_outcome(DONE);
        if (!listed(performed, value)) begin
            fail("busy test write not performed");
        end
        latency = 8;

        // truncated frames
        $display("test: truncated frames");
        requests_before = request_count;
        build(8'd0, WRITE, 4'd1, 16'd11, pattern(number++));
        send(12);
        check_forwarded(12, 0, 0);
        build(8'd0, WRITE, 4'd1, 16'd12, pattern(number++));
        send(20);
        check_forwarded(20, 0, 0);
        settle();
        if (request_count != requests_before) begin
            fail("a truncated frame was posted");
        end
        expect_access(STATUS, 4'd0, 16'd0, 128'd0, DONE);
        expect_access(WRITE, 4'd1, 16'd13, pattern(number++), ACCEPTED);
        expect_outcome(DONE);

        // core reset in each cycle of a transfer
        $display("test: core reset alone, at each core cycle after the post");
        done_count = 0;
        dropped_count = 0;
        for (int offset = 0; offset < 48; offset++) begin
            value = pattern(number++);
            fork
                expect_access(WRITE, 4'd3, 16'(offset), value, ACCEPTED);
                begin
                    @posted;
                    repeat (offset) @(posedge clk);
                    #0.2;
                    pulse_core_reset();
                end
            join
            wait_outcome(status);
            if (status == DONE) begin
                done_count++;
                if (!listed(performed, value)) begin
                    fail($sformatf("offset %0d: reported done, not performed", offset));
                end
            end else if (status == DROPPED) begin
                dropped_count++;
                dropped_writes.push_back(value);
                if (listed(performed, value)) begin
                    fail($sformatf("offset %0d: reported dropped, but performed", offset));
                end
            end else begin
                fail($sformatf("offset %0d: outcome %h", offset, status));
            end
        end
        $display("  %0d done, %0d dropped", done_count, dropped_count);
        if (done_count == 0 || dropped_count == 0) begin
            fail("the sweep did not reach both outcomes");
        end

        // in reset, and the first access after a core reset
        $display("test: in reset, first access after a core reset");
        expect_access(WRITE, 4'd4, 16'd0, pattern(number++), ACCEPTED);
        expect_outcome(DONE);
        rst_n = 1'b0;
        #100.0;
        expect_access(WRITE, 4'd4, 16'd1, pattern(number++), IN_RESET);
        expect_access(READ, 4'd4, 16'd1, 128'd0, IN_RESET);
        expect_access(WRITE, 4'd12, 16'd0, pattern(number++), IN_RESET);
        expect_access(STATUS, 4'd0, 16'd0, 128'd0, DONE);
        in_reset_count = 0;
        for (int release_cycle = 12; release_cycle <= 22; release_cycle++) begin
            rst_n = 1'b0;
            settle();
            value = pattern(number++);
            fork
                access(WRITE, 4'd4, 16'(release_cycle), value, status);
                begin
                    repeat (release_cycle) @(negedge ring_clk);
                    #1.3;
                    rst_n = 1'b1;
                end
            join
            if (status == IN_RESET) begin
                in_reset_count++;
                settle();
                if (listed(requested, value)) begin
                    fail("a write refused in reset reached the core");
                end
            end else if (status == ACCEPTED) begin
                expect_outcome(DONE);
                if (!listed(performed, value)) begin
                    fail("first write after a core reset not performed");
                end
            end else begin
                fail($sformatf("release at cycle %0d: status %h", release_cycle, status));
            end
        end
        $display("  %0d of 11 refused in reset, the rest accepted", in_reset_count);
        if (in_reset_count == 0 || in_reset_count == 11) begin
            fail("the release sweep did not reach both answers");
        end

        // a read cut by a core reset
        $display("test: read dropped by a core reset");
        latency = 2000;
        expect_access(READ, 4'd1, 16'd5, 128'd0, ACCEPTED);
        pulse_core_reset();
        expect_outcome(DROPPED);
        expect_access(FETCH, 4'd0, 16'd0, 128'd0, DROPPED);
        latency = 8;

        // ring reset in each cycle of a transfer
        $display("test: ring reset alone, at each core cycle after the post");
        for (int offset = 0; offset < 48; offset++) begin
            value = pattern(number++);
            fork
                expect_access(WRITE, 4'd5, 16'(offset), value, ACCEPTED);
                begin
                    @posted;
                    repeat (offset) @(posedge clk);
                    #0.2;
                    pulse_ring_reset();
                end
            join
            settle();
            expect_access(STATUS, 4'd0, 16'd0, 128'd0, IDLE);
            if (request_count > post_count) begin
                fail("the core saw more requests than were posted");
            end
            value = pattern(number++);
            expect_access(WRITE, 4'd5, 16'(offset + 100), value, ACCEPTED);
            expect_outcome(DONE);
            if (!listed(performed, value)) begin
                fail("first write after a ring reset not performed");
            end
        end

        // ring reset while the core holds an access
        $display("test: ring reset while the core holds an access");
        latency = 3000;
        value = pattern(number++);
        expect_access(WRITE, 4'd7, 16'd1, value, ACCEPTED);
        repeat (20) @(posedge clk);
        pulse_ring_reset();
        settle();
        expect_access(STATUS, 4'd0, 16'd0, 128'd0, IDLE);
        expect_access(WRITE, 4'd7, 16'd2, pattern(number++), BUSY);
        wait (!holding);
        latency = 8;
        settle();
        value = pattern(number++);
        expect_access(WRITE, 4'd7, 16'd2, value, ACCEPTED);
        expect_outcome(DONE);
        if (performed[performed.size() - 1] != value) begin
            fail("write after the held access not performed last");
        end

        // resets in mid-frame
        $display("test: ring reset and core reset in mid-frame");
        requests_before = request_count;
        frames_before = seen_frames;
        build(8'd0, WRITE, 4'd1, 16'd20, pattern(number++));
        fork
            begin
                for (int i = 0; i < 21; i++) begin
                    @(negedge ring_clk);
                    ring_in_valid = 1'b1;
                    ring_in_data = frame[i];
                end
                @(negedge ring_clk);
                ring_in_valid = 1'b0;
            end
            begin
                repeat (8) @(negedge ring_clk);
                #2.0;
                pulse_ring_reset();
            end
        join
        settle();
        if (seen_frames != frames_before + 1 || seen_length >= 12) begin
            fail($sformatf("cut frame: %0d frames, %0d bytes forwarded", seen_frames - frames_before, seen_length));
        end
        if (request_count != requests_before) begin
            fail("a cut frame was posted");
        end
        expect_access(STATUS, 4'd0, 16'd0, 128'd0, IDLE);
        bytes_before = out_bytes;
        fork
            expect_access(WRITE, 4'd1, 16'd21, pattern(number++), ACCEPTED);
            begin
                repeat (4) @(negedge ring_clk);
                pulse_core_reset();
            end
        join
        expect_outcome(DONE);

        // both resets together in each cycle of a transfer
        $display("test: both resets together, at each core cycle after the post");
        for (int offset = 0; offset < 48; offset += 3) begin
            value = pattern(number++);
            fork
                expect_access(WRITE, 4'd1, 16'(offset + 30), value, ACCEPTED);
                begin
                    @posted;
                    repeat (offset) @(posedge clk);
                    #0.2;
                    fork
                        pulse_core_reset();
                        pulse_ring_reset();
                    join
                end
            join
            settle();
            expect_access(STATUS, 4'd0, 16'd0, 128'd0, IDLE);
            value = pattern(number++);
            expect_access(WRITE, 4'd1, 16'(offset + 31), value, ACCEPTED);
            expect_outcome(DONE);
        end

        // dropped writes stay unperformed
        settle();
        foreach (dropped_writes[i]) begin
            if (listed(performed, dropped_writes[i])) begin
                fail($sformatf("dropped write %h performed later", dropped_writes[i]));
            end
        end
        $display("  %0d requests, %0d posts, %0d writes performed", request_count, post_count, performed.size());

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
