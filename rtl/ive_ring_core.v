// Ring access, core side

module ive_ring_core (
    input  wire         clk,
    input  wire         reset,
    input  wire         core_ring_reset,

    input  wire         core_request,
    input  wire         core_write,
    input  wire [3:0]   core_target,
    input  wire [15:0]  core_address,
    input  wire [127:0] core_data,
    output wire         core_acknowledge,
    output wire [127:0] core_read_data,
    output wire         core_outcome,

    output reg          ring_intake_request,
    input  wire         ring_intake_grant,
    output wire         ring_write,
    output wire [3:0]   ring_target,
    output wire [9:0]   ring_address,
    output wire [127:0] ring_data,
    input  wire         intake_ring_done,
    input  wire [127:0] intake_ring_read_data,

    output reg          bubble_request,
    input  wire         bubble_grant,
    output wire         ring_loop_write,
    output wire [3:0]   ring_loop_target,
    output wire [7:0]   ring_loop_address,
    output wire [63:0]  ring_loop_data,
    input  wire         ring_loop_done,
    input  wire [63:0]  ring_loop_read_data,

    output reg  [23:0]  limit_step_tol,
    output reg  [4:0]   limit_pass_limit,
    output reg  [23:0]  limit_sigma_min,
    output reg  [23:0]  limit_sigma_max,
    output reg  [23:0]  limit_k_limit
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] DECODE = 3'd1;
    localparam [2:0] INTAKE_WAIT = 3'd2;
    localparam [2:0] INTAKE_BUSY = 3'd3;
    localparam [2:0] LOOP_WAIT = 3'd4;
    localparam [2:0] LOOP_BUSY = 3'd5;

    localparam [3:0] TARGET_CTX = 4'd0;
    localparam [3:0] TARGET_RCPI = 4'd3;
    localparam [3:0] TARGET_RCPV = 4'd4;
    localparam [3:0] TARGET_CDFB = 4'd6;
    localparam [3:0] TARGET_RCPG = 4'd8;
    localparam [3:0] TARGET_LIMITS = 4'd9;

    reg  [2:0]   state;
    reg          access_write;
    reg  [3:0]   access_target;
    reg  [15:0]  access_address;
    reg  [127:0] access_data;

    wire         intake_target;
    wire         loop_target;
    wire         limits_target;
    wire [31:0]  limit_read;
    wire         abandon;
    wire         finish;

    // Hold the access in the core domain, so a ring reset cannot change it mid-flight
    always @(posedge clk) begin
        if (state == IDLE && core_request) begin
            access_write <= core_write;
            access_target <= core_target;
            access_address <= core_address;
            access_data <= core_data;
        end
    end

    // Decode the target
    assign intake_target = (access_target == TARGET_CTX && access_address[15:10] == 6'd0)
                        || (access_target != TARGET_CTX && access_target <= TARGET_RCPI && access_address[15:8] == 8'd0);
    assign loop_target = access_target >= TARGET_RCPV && access_target <= TARGET_RCPG
                      && access_address[15:8] == 8'd0
                      && !(access_target == TARGET_CDFB && access_write);
    assign limits_target = access_target == TARGET_LIMITS && access_address <= 16'd4;

    // Sequence the access. An access that has not yet entered the intake or the loop is
    // abandoned when the ring reset is seen, so that it is never performed later.
    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (core_request)
                        state <= DECODE;
                end
                DECODE: begin
                    if (core_ring_reset)
                        state <= IDLE;
                    else if (intake_target)
                        state <= INTAKE_WAIT;
                    else if (loop_target)
                        state <= LOOP_WAIT;
                    else
                        state <= IDLE;
                end
                INTAKE_WAIT: begin
                    if (ring_intake_grant)
                        state <= INTAKE_BUSY;
                    else if (core_ring_reset)
                        state <= IDLE;
                end
                INTAKE_BUSY: begin
                    if (intake_ring_done)
                        state <= IDLE;
                end
                LOOP_WAIT: begin
                    if (bubble_grant)
                        state <= LOOP_BUSY;
                    else if (core_ring_reset)
                        state <= IDLE;
                end
                LOOP_BUSY: begin
                    if (ring_loop_done)
                        state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Request the intake entry or a loop bubble
    always @(posedge clk) begin
        if (reset) begin
            ring_intake_request <= 1'b0;
            bubble_request <= 1'b0;
        end else begin
            ring_intake_request <= (state == DECODE && !core_ring_reset && intake_target)
                                || (state == INTAKE_WAIT && !ring_intake_grant && !core_ring_reset);
            bubble_request <= (state == DECODE && !core_ring_reset && !intake_target && loop_target)
                           || (state == LOOP_WAIT && !bubble_grant && !core_ring_reset);
        end
    end

    assign ring_write = access_write;
    assign ring_target = access_target;
    assign ring_address = access_address[9:0];
    assign ring_data = access_data;
    assign ring_loop_write = access_write;
    assign ring_loop_target = access_target;
    assign ring_loop_address = access_address[7:0];
    assign ring_loop_data = access_data[63:0];

    // Limit registers
    always @(posedge clk) begin
        if (reset) begin
            limit_step_tol <= 24'h000008;
            limit_pass_limit <= 5'd12;
            limit_sigma_min <= 24'h0051EC;
            limit_sigma_max <= 24'h500000;
            limit_k_limit <= 24'h100000;
        end else if (state == DECODE && !core_ring_reset && limits_target && access_write) begin
            case (access_address[2:0])
                3'd0: limit_step_tol <= access_data[23:0];
                3'd1: limit_pass_limit <= (access_data[4:0] == 5'd0) ? 5'd1 : access_data[4:0];
                3'd2: limit_sigma_min <= access_data[23:0];
                3'd3: limit_sigma_max <= access_data[23:0];
                default: limit_k_limit <= access_data[23:0];
            endcase
        end
    end

    assign limit_read = (access_address[2:0] == 3'd0) ? {8'd0, limit_step_tol}
                      : (access_address[2:0] == 3'd1) ? {27'd0, limit_pass_limit}
                      : (access_address[2:0] == 3'd2) ? {8'd0, limit_sigma_min}
                      : (access_address[2:0] == 3'd3) ? {8'd0, limit_sigma_max}
                      : {8'd0, limit_k_limit};

    // Acknowledge with outcome and read data in the cycle the target reports done. A write's done
    // comes while the memory takes the word, and the handshake keeps an acknowledge made in the first
    // cycle of a core reset, so a write performed at a reset is never reported as dropped. An abandoned
    // access is acknowledged as dropped, because the handshake holds the ring side busy until then.
    assign abandon = core_ring_reset
                  && (state == DECODE
                      || (state == INTAKE_WAIT && !ring_intake_grant)
                      || (state == LOOP_WAIT && !bubble_grant));
    assign finish = abandon
                 || (state == DECODE && !intake_target && !loop_target)
                 || (state == INTAKE_BUSY && intake_ring_done)
                 || (state == LOOP_BUSY && ring_loop_done);

    assign core_acknowledge = finish;
    assign core_outcome = !abandon && (state != DECODE || limits_target);
    assign core_read_data = (state == DECODE) ? {96'd0, limit_read}
                          : (state == INTAKE_BUSY) ? intake_ring_read_data
                          : {64'd0, ring_loop_read_data};

endmodule
