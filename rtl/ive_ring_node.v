// Register ring node

module ive_ring_node (
    input              ring_clk,
    input              ring_reset,
    input              ring_reset_pin_n,
    input              test_enable,

    // ring
    input              ring_in_valid,
    input      [7:0]   ring_in_data,
    output             ring_out_valid,
    output reg [7:0]   ring_out_data,

    // handshake, ring side
    output             ring_post,
    output             ring_capture,
    output             ring_post_write,
    output     [3:0]   ring_post_target,
    output     [15:0]  ring_post_address,
    output     [127:0] ring_post_data,
    input              ring_busy,
    input              ring_core_reset,
    input              ring_finish,
    input              ring_finish_done,
    input      [127:0] ring_read_data
);

    // frame bytes
    localparam HOP_BYTE = 5'd0;
    localparam COMMAND_BYTE = 5'd1;
    localparam FIRST_ADDRESS_BYTE = 5'd2;
    localparam LAST_ADDRESS_BYTE = 5'd3;
    localparam FIRST_DATA_BYTE = 5'd4;
    localparam LAST_DATA_BYTE = 5'd19;
    localparam STATUS_BYTE = 5'd20;
    localparam PAST_FRAME = 5'd21;

    // operations
    localparam OPERATION_WRITE = 2'd1;
    localparam OPERATION_READ = 2'd2;
    localparam OPERATION_FETCH = 2'd3;

    // targets
    localparam TARGET_CONTEXT = 4'd0;
    localparam TARGET_CDFB = 4'd6;
    localparam TARGET_RCPG = 4'd8;
    localparam TARGET_LIMITS = 4'd9;

    // outcomes, the low bits of status codes 0x10 to 0x13
    localparam OUTCOME_OPEN = 2'd0;
    localparam OUTCOME_DONE = 2'd1;
    localparam OUTCOME_DROPPED = 2'd2;
    localparam OUTCOME_IDLE = 2'd3;

    // status codes of a write or read
    localparam STATUS_ACCEPTED = 8'h01;
    localparam STATUS_BUSY = 8'h02;
    localparam STATUS_IN_RESET = 8'h03;
    localparam STATUS_BAD_TARGET = 8'h04;

    reg         armed;
    reg [4:0]   position;
    reg         addressed;
    reg [1:0]   operation;
    reg [3:0]   target;
    reg [15:0]  address;
    reg [127:0] data;
    reg [1:0]   outcome;
    reg [1:0]   reported_outcome;
    reg [7:0]   status;
    reg [7:0]   forward_byte;
    reg         forward_valid;

    // take bytes only once the input has been seen idle
    wire taking = armed && ring_in_valid;

    wire at_data = position >= FIRST_DATA_BYTE && position <= LAST_DATA_BYTE;
    wire at_status = position == STATUS_BYTE;
    wire access = operation == OPERATION_WRITE || operation == OPERATION_READ;
    wire fetch = operation == OPERATION_FETCH;

    // wait for an idle input after reset
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            armed <= 1'b0;
        end else if (!ring_in_valid) begin
            armed <= 1'b1;
        end
    end

    // count bytes of the frame
    always @(posedge ring_clk) begin
        if (ring_reset || !ring_in_valid) begin
            position <= HOP_BYTE;
        end else if (armed && position != PAST_FRAME) begin
            position <= position + 5'd1;
        end
    end

    // decode header
    always @(posedge ring_clk) begin
        if (taking && position == HOP_BYTE) begin
            addressed <= ring_in_data == 8'd0;
        end
        if (taking && position == COMMAND_BYTE) begin
            operation <= ring_in_data[7:6];
            target <= ring_in_data[3:0];
        end
        if (taking && (position == FIRST_ADDRESS_BYTE || position == LAST_ADDRESS_BYTE)) begin
            address <= {address[7:0], ring_in_data};
        end
    end

    // collect data bytes
    wire shifting = taking && at_data;
    wire data_clk;

    ive_clock_gate u_data_gate (
        .clk(ring_clk),
        .enable(shifting),
        .test_enable(test_enable),
        .gated_clk(data_clk)
    );

    always @(posedge data_clk) begin
        data <= {data[119:0], ring_in_data};
    end

    // check target and address
    wire context_target = target == TARGET_CONTEXT;
    wire table_target = target != TARGET_CONTEXT && target <= TARGET_RCPG;
    wire limit_target = target == TARGET_LIMITS;
    wire context_fits = address < 16'd1024;
    wire table_fits = address < 16'd256;
    wire limit_fits = address < 16'd5;
    wire read_only = target == TARGET_CDFB && operation == OPERATION_WRITE;
    wire exists = context_target && context_fits || table_target && table_fits || limit_target && limit_fits;
    wire bad_target = !exists || read_only;

    // answer a write or read
    always @(*) begin
        if (ring_core_reset) begin
            status = STATUS_IN_RESET;
        end else if (bad_target) begin
            status = STATUS_BAD_TARGET;
        end else if (ring_busy) begin
            status = STATUS_BUSY;
        end else begin
            status = STATUS_ACCEPTED;
        end
    end

    // Post an accepted access only while the reset pin is high, because the synchronized ring reset comes
    // two edges after the pin falls. The request words load on the accepted access alone.
    assign ring_capture = taking && at_status && addressed && access && status == STATUS_ACCEPTED;
    assign ring_post = ring_capture && ring_reset_pin_n;
    assign ring_post_write = operation == OPERATION_WRITE;
    assign ring_post_target = target;
    assign ring_post_address = address;
    assign ring_post_data = data;

    // track the last access
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            outcome <= OUTCOME_IDLE;
        end else if (ring_post) begin
            outcome <= OUTCOME_OPEN;
        end else if (ring_finish) begin
            outcome <= ring_finish_done ? OUTCOME_DONE : OUTCOME_DROPPED;
        end
    end

    // Freeze the reported outcome as the first data byte passes. A read that finishes later in the frame then
    // cannot pair its new outcome with data bytes that already left from the old read buffer.
    always @(posedge ring_clk) begin
        if (taking && position == FIRST_DATA_BYTE) begin
            reported_outcome <= outcome;
        end
    end

    // pick the outgoing byte
    wire [4:0] bytes_left = LAST_DATA_BYTE - position;
    wire [7:0] read_byte = ring_read_data[8 * bytes_left +: 8];

    always @(*) begin
        if (position == HOP_BYTE) begin
            forward_byte = ring_in_data - 8'd1;
        end else if (addressed && fetch && at_data) begin
            forward_byte = read_byte;
        end else if (addressed && at_status && access) begin
            forward_byte = status;
        end else if (addressed && at_status) begin
            forward_byte = {6'b000100, reported_outcome};
        end else begin
            forward_byte = ring_in_data;
        end
    end

    // forward one cycle later
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            forward_valid <= 1'b0;
        end else begin
            forward_valid <= taking;
        end
    end

    // pass no byte while the reset pin is low
    assign ring_out_valid = forward_valid && ring_reset_pin_n;

    always @(posedge ring_clk) begin
        if (ring_reset || !taking) begin
            ring_out_data <= 8'd0;
        end else begin
            ring_out_data <= forward_byte;
        end
    end

endmodule
