// Register ring handshake

module ive_ring_handshake (
    // ring side
    input              ring_clk,
    input              ring_reset,
    input              test_enable,
    input              ring_post,
    input              ring_capture,
    input              ring_post_write,
    input      [3:0]   ring_post_target,
    input      [15:0]  ring_post_address,
    input      [127:0] ring_post_data,
    output             ring_busy,
    output             ring_core_reset,
    output             ring_finish,
    output             ring_finish_done,
    output reg [127:0] ring_read_data,

    // core side
    input              clk,
    input              reset,
    input              reset_pin_n,
    output reg         core_request,
    output             core_write,
    output     [3:0]   core_target,
    output     [15:0]  core_address,
    output     [127:0] core_data,
    input              core_acknowledge,
    input      [127:0] core_read_data,
    input              core_outcome,
    output             core_ring_reset
);

    reg         ring_request_toggle;
    reg         ring_request_write;
    reg [3:0]   ring_request_target;
    reg [15:0]  ring_request_address;
    reg [127:0] ring_request_data;
    reg         ring_open;
    wire        ring_acknowledge_toggle;

    reg         core_acknowledge_toggle;
    reg         core_pending;
    reg         core_stale;
    reg         core_outcome_held;
    reg [127:0] core_read_held;
    wire        core_request_toggle;

    // cross toggles and resets
    ive_sync u_request_sync (
        .clk(clk),
        .data_in(ring_request_toggle),
        .data_out(core_request_toggle)
    );

    ive_sync u_acknowledge_sync (
        .clk(ring_clk),
        .data_in(core_acknowledge_toggle),
        .data_out(ring_acknowledge_toggle)
    );

    ive_sync u_ring_reset_sync (
        .clk(clk),
        .data_in(ring_reset),
        .data_out(core_ring_reset)
    );

    ive_sync u_core_reset_sync (
        .clk(ring_clk),
        .data_in(reset),
        .data_out(ring_core_reset)
    );

    // ring side status
    assign ring_busy = ring_open || ring_request_toggle != ring_acknowledge_toggle;
    assign ring_finish = ring_open && ring_request_toggle == ring_acknowledge_toggle;
    assign ring_finish_done = core_outcome_held;

    // toggle the request
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_request_toggle <= 1'b0;
        end else if (ring_post) begin
            ring_request_toggle <= !ring_request_toggle;
        end
    end

    // Hold the request until the ring side sees the acknowledge. The core reads these registers directly
    // (core_write to core_data), so their paths into the clk domain are bounded by set_max_delay. They load
    // on the accepted access whatever the ring reset pin does, so that a toggle never goes out without its
    // words; the ring side is idle then, so the core reads none of them.
    wire request_clk;

    ive_clock_gate u_request_gate (
        .clk(ring_clk),
        .enable(ring_capture),
        .test_enable(test_enable),
        .gated_clk(request_clk)
    );

    always @(posedge request_clk) begin
        ring_request_write <= ring_post_write;
        ring_request_target <= ring_post_target;
        ring_request_address <= ring_post_address;
        ring_request_data <= ring_post_data;
    end

    // mark the access open
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_open <= 1'b0;
        end else if (ring_post) begin
            ring_open <= 1'b1;
        end else if (ring_finish) begin
            ring_open <= 1'b0;
        end
    end

    // take read data
    wire read_taken = ring_finish && !ring_request_write;
    wire read_clk;

    ive_clock_gate u_read_gate (
        .clk(ring_clk),
        .enable(read_taken),
        .test_enable(test_enable),
        .gated_clk(read_clk)
    );

    always @(posedge read_clk) begin
        ring_read_data <= core_read_held;
    end

    // present the request to the core
    assign core_write = ring_request_write;
    assign core_target = ring_request_target;
    assign core_address = ring_request_address;
    assign core_data = ring_request_data;

    wire core_new_request = core_request_toggle != core_acknowledge_toggle;
    wire core_result = core_pending && core_acknowledge && !core_stale;

    // Hold the result until the ring side has taken it. A core reset does not clear it, because an acknowledge
    // made just before the reset may still be crossing. An acknowledge in the first cycle of a core reset is
    // kept, since its access has been performed.
    always @(posedge clk) begin
        if (core_result) begin
            core_outcome_held <= core_outcome;
        end else if (reset && core_new_request) begin
            core_outcome_held <= 1'b0;
        end
    end

    wire result_clk;

    ive_clock_gate u_result_gate (
        .clk(clk),
        .enable(core_result),
        .test_enable(test_enable),
        .gated_clk(result_clk)
    );

    always @(posedge result_clk) begin
        core_read_held <= core_read_data;
    end

    // Follow the request toggle while either side is in reset, so that both toggles restart equal. An access
    // open at a core reset is thereby acknowledged as dropped. No new access is taken once the reset pin is
    // low, ahead of the synchronized reset. An access that the core holds at a ring reset
    // is marked stale, and the acknowledge toggle is kept unequal until the core finishes it, so that the ring
    // side stays busy and cannot change the held request.
    always @(posedge clk) begin
        if (reset) begin
            core_acknowledge_toggle <= core_request_toggle;
            core_pending <= 1'b0;
            core_stale <= 1'b0;
            core_request <= 1'b0;
        end else if (core_pending) begin
            core_request <= 1'b0;
            if (core_acknowledge) begin
                core_acknowledge_toggle <= core_request_toggle;
                core_pending <= 1'b0;
                core_stale <= 1'b0;
            end else if (core_ring_reset) begin
                core_acknowledge_toggle <= !core_request_toggle;
                core_stale <= 1'b1;
            end
        end else if (core_ring_reset) begin
            core_acknowledge_toggle <= core_request_toggle;
        end else if (core_new_request && reset_pin_n) begin
            core_request <= 1'b1;
            core_pending <= 1'b1;
        end
    end

endmodule
