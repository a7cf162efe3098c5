// Intake and initial guess unit bench

`timescale 1ns/1ps

module intake_tb;

    localparam MESSAGE_LIMIT = 262144;
    localparam TOKEN_LIMIT = 262144;
    localparam WRITE_LIMIT = 65536;
    localparam RING_LIMIT = 65536;
    localparam CYCLE_LIMIT = 4000000;

    // record codes
    localparam CODE_QUOTE = 4'd0;
    localparam CODE_UPDATE = 4'd1;
    localparam CODE_RING = 4'd2;
    localparam CODE_RESERVED = 4'd3;
    localparam CODE_LIMITS = 4'd8;
    localparam CODE_END = 4'd15;

    reg clk = 1'b0;
    reg reset = 1'b1;

    // entry
    reg         msg_valid = 1'b0;
    reg [1:0]   msg_kind = 2'd0;
    reg [5:0]   msg_slot = 6'd0;
    reg [31:0]  msg_value = 32'd0;
    reg [10:0]  msg_context = 11'd0;
    reg         msg_side = 1'b0;
    reg [7:0]   msg_forward = 8'd0;
    reg         msg_write = 1'b0;
    reg [3:0]   msg_target = 4'd0;
    reg [9:0]   msg_address = 10'd0;
    reg [127:0] msg_data = 128'd0;
    reg [23:0]  limit_sigma_min = 24'h0051EC;
    reg [23:0]  limit_sigma_max = 24'h500000;
    reg [23:0]  limit_k_limit = 24'h100000;

    wire         intake_hold;
    wire         intake_ring_done;
    wire [127:0] intake_ring_read_data;
    wire         new_valid;
    wire [155:0] new_token;
    wire [21:0]  new_rsqrt_t;

    // between intake and guess
    wire         rcpi_enable;
    wire         rcpi_write;
    wire [7:0]   rcpi_address;
    wire [63:0]  rcpi_write_data;
    wire [14:0]  rcpi_fraction;
    wire [63:0]  rcpi_read_data;
    wire [24:0]  rcpi_inverse;
    wire [27:0]  intake_numerator;
    wire [11:0]  intake_sqrt_t;
    wire [1:0]   intake_position;
    wire         intake_valid;
    wire [5:0]   intake_slot;
    wire [23:0]  intake_k;
    wire [23:0]  intake_ratio;
    wire [23:0]  intake_cstar;
    wire         intake_bounds;
    wire [21:0]  intake_rsqrt_t;

    ive_intake u_intake (
        .clk(clk),
        .reset(reset),
        .msg_valid(msg_valid),
        .msg_kind(msg_kind),
        .msg_slot(msg_slot),
        .msg_value(msg_value),
        .msg_context(msg_context),
        .msg_side(msg_side),
        .msg_forward(msg_forward),
        .msg_write(msg_write),
        .msg_target(msg_target),
        .msg_address(msg_address),
        .msg_data(msg_data),
        .intake_hold(intake_hold),
        .intake_ring_done(intake_ring_done),
        .intake_ring_read_data(intake_ring_read_data),
        .limit_k_limit(limit_k_limit),
        .rcpi_enable(rcpi_enable),
        .rcpi_write(rcpi_write),
        .rcpi_address(rcpi_address),
        .rcpi_write_data(rcpi_write_data),
        .rcpi_fraction(rcpi_fraction),
        .rcpi_read_data(rcpi_read_data),
        .rcpi_inverse(rcpi_inverse),
        .intake_numerator(intake_numerator),
        .intake_sqrt_t(intake_sqrt_t),
        .intake_position(intake_position),
        .intake_valid(intake_valid),
        .intake_slot(intake_slot),
        .intake_k(intake_k),
        .intake_ratio(intake_ratio),
        .intake_cstar(intake_cstar),
        .intake_bounds(intake_bounds),
        .intake_rsqrt_t(intake_rsqrt_t)
    );

    ive_guess u_guess (
        .clk(clk),
        .reset(reset),
        .rcpi_enable(rcpi_enable),
        .rcpi_write(rcpi_write),
        .rcpi_address(rcpi_address),
        .rcpi_write_data(rcpi_write_data),
        .rcpi_fraction(rcpi_fraction),
        .rcpi_read_data(rcpi_read_data),
        .rcpi_inverse(rcpi_inverse),
        .intake_numerator(intake_numerator),
        .intake_sqrt_t(intake_sqrt_t),
        .intake_position(intake_position),
        .intake_valid(intake_valid),
        .intake_slot(intake_slot),
        .intake_k(intake_k),
        .intake_ratio(intake_ratio),
        .intake_cstar(intake_cstar),
        .intake_bounds(intake_bounds),
        .intake_rsqrt_t(intake_rsqrt_t),
        .limit_sigma_min(limit_sigma_min),
        .limit_sigma_max(limit_sigma_max),
        .new_valid(new_valid),
        .new_token(new_token),
        .new_rsqrt_t(new_rsqrt_t)
    );

    // vectors
    reg [255:0] messages [0:MESSAGE_LIMIT-1];
    reg [191:0] tokens [0:TOKEN_LIMIT-1];
    reg [71:0]  forward_writes [0:WRITE_LIMIT-1];
    reg [128:0] ring_results [0:RING_LIMIT-1];
    reg [31:0]  counts [0:3];
    string      folder;

    integer cycle = 0;
    integer errors = 0;
    integer token_index = 0;
    integer write_index = 0;
    integer ring_index = 0;
    integer entry_cycle [0:TOKEN_LIMIT-1];
    integer quote_index = 0;
    integer latency = -1;
    integer hold_length = 0;
    integer hold_run = 0;
    integer hold_runs = 0;
    reg     update_written = 1'b0;
    reg     ring_open = 1'b0;

    // Run the clock at 1.111 ns
    always #0.5555 clk = !clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > CYCLE_LIMIT) begin
            $display("BENCH FAIL: watchdog at cycle %0d", cycle);
            $finish;
        end
    end

    task automatic report_error(input string text);
        errors = errors + 1;
        if (errors <= 12)
            $display("error at cycle %0d: %s", cycle, text);
    endtask

    // Check each new token against the model
    always @(negedge clk) begin
        if (!reset && new_valid) begin
            if (token_index >= counts[1]) begin
                report_error("token beyond the expected count");
            end else begin
                if ({new_rsqrt_t, new_token} !== tokens[token_index][177:0]) begin
                    report_error($sformatf("token %0d: got rsqrt %h token %h, expected rsqrt %h token %h", token_index,
                        new_rsqrt_t, new_token, tokens[token_index][177:156], tokens[token_index][155:0]));
                end
                if (latency < 0)
                    latency = cycle - entry_cycle[token_index];
                else if (cycle - entry_cycle[token_index] != latency)
                    report_error($sformatf("token %0d latency %0d, not %0d", token_index, cycle - entry_cycle[token_index], latency));
            end
            token_index = token_index + 1;
        end
    end

    // Check each FWD write against the model
    always @(negedge clk) begin
        if (!reset && u_intake.forward_enable && u_intake.forward_write) begin
            if (write_index >= counts[2]) begin
                report_error("FWD write beyond the expected count");
            end else if ({u_intake.forward_address, u_intake.forward_write_data} !== forward_writes[write_index]) begin
                report_error($sformatf("FWD write %0d: got %h at %h, expected %h at %h", write_index,
                    u_intake.forward_write_data, u_intake.forward_address, forward_writes[write_index][63:0],
                    forward_writes[write_index][71:64]));
            end
            write_index = write_index + 1;
        end
    end

    // Check ring results
    always @(negedge clk) begin
        if (!reset && intake_ring_done) begin
            if (ring_index >= counts[3]) begin
                report_error("ring done beyond the expected count");
            end else if (ring_results[ring_index][128] && intake_ring_read_data !== ring_results[ring_index][127:0]) begin
                report_error($sformatf("ring read %0d: got %h, expected %h", ring_index, intake_ring_read_data,
                    ring_results[ring_index][127:0]));
            end
            ring_index = ring_index + 1;
            ring_open = 1'b0;
        end
    end

    // Check that the hold ends right after the update's FWD write
    always @(negedge clk) begin
        if (!reset) begin
            if (intake_hold) begin
                hold_run = hold_run + 1;
                if (update_written)
                    report_error("hold still high after the update's FWD write");
                if (u_intake.forward_enable && u_intake.forward_write)
                    update_written = 1'b1;
            end else if (hold_run != 0) begin
                if (!update_written)
                    report_error("hold ended before the update's FWD write");
                if (hold_length == 0)
                    hold_length = hold_run;
                else if (hold_run != hold_length)
                    report_error($sformatf("hold of %0d cycles, not %0d", hold_run, hold_length));
                hold_runs = hold_runs + 1;
                hold_run = 0;
                update_written = 1'b0;
            end
        end
    end

    task automatic idle_cycle;
        @(negedge clk);
        msg_valid = 1'b0;
    endtask

    // Drive one message in the next free entry cycle, one ring access at a time as the ring core does
    task automatic drive(input [255:0] record);
        reg [3:0] code;
        code = record[255:252];
        @(negedge clk);
        while (intake_hold || code == CODE_RING && ring_open) begin
            msg_valid = 1'b0;
            @(negedge clk);
        end
        msg_valid = 1'b1;
        msg_kind = code[1:0];
        msg_slot = record[243:238];
        msg_side = record[237];
        msg_context = record[236:226];
        msg_forward = record[225:218];
        msg_write = record[217];
        msg_target = record[216:213];
        msg_address = record[212:203];
        msg_value = record[202:171];
        msg_data = record[127:0];
        if (code == CODE_RING)
            ring_open = 1'b1;
        if (code == CODE_QUOTE) begin
            entry_cycle[quote_index] = cycle;
            quote_index = quote_index + 1;
        end
    endtask

    integer index;
    integer gap;
    reg [255:0] record;

    initial begin
        if (!$value$plusargs("vectors=%s", folder))
            folder = "build/unit-intake/vectors";
        $readmemh({folder, "/counts.hex"}, counts);
        $readmemh({folder, "/messages.hex"}, messages, 0, counts[0] - 1);
        if (counts[1] != 0)
            $readmemh({folder, "/tokens.hex"}, tokens, 0, counts[1] - 1);
        if (counts[2] != 0)
            $readmemh({folder, "/forwards.hex"}, forward_writes, 0, counts[2] - 1);
        if (counts[3] != 0)
            $readmemh({folder, "/ring.hex"}, ring_results, 0, counts[3] - 1);
        $display("vectors: %0d messages, %0d tokens, %0d FWD writes, %0d ring accesses", counts[0], counts[1],
            counts[2], counts[3]);

        // Hold reset, then drive every record
        repeat (4) @(negedge clk);
        reset = 1'b0;
        for (index = 0; index < counts[0]; index = index + 1) begin
            record = messages[index];
            if (record[255:252] == CODE_END) begin
                break;
            end else if (record[255:252] == CODE_LIMITS) begin
                repeat (40) idle_cycle();
                limit_sigma_min = record[71:48];
                limit_sigma_max = record[47:24];
                limit_k_limit = record[23:0];
                repeat (2) idle_cycle();
            end else begin
                for (gap = 0; gap < record[251:244]; gap = gap + 1)
                    idle_cycle();
                drive(record);
            end
            if (index % 10000 == 0)
                $display("message %0d of %0d at cycle %0d, %0d errors", index, counts[0], cycle, errors);
        end
        repeat (60) idle_cycle();

        // Count what came out
        if (token_index != counts[1])
            report_error($sformatf("%0d tokens, expected %0d", token_index, counts[1]));
        if (write_index != counts[2])
            report_error($sformatf("%0d FWD writes, expected %0d", write_index, counts[2]));
        if (ring_index != counts[3])
            report_error($sformatf("%0d ring results, expected %0d", ring_index, counts[3]));
        if (hold_runs == 0)
            report_error("no forward hold seen");
        $display("FIGURE intake_latency_cycles %0d", latency);
        $display("FIGURE forward_hold_cycles %0d", hold_length);
        $display("checked %0d tokens, %0d FWD writes, %0d ring results, %0d holds in %0d cycles", token_index,
            write_index, ring_index, hold_runs, cycle);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
