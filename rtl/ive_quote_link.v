// Quote link

module ive_quote_link (
    input  wire         clk,
    input  wire         reset,
    input  wire         reset_pin_n,

    input  wire         q_valid,
    input  wire [95:0]  q_data,
    output wire         q_ready,

    input  wire         free_available,
    input  wire         free_spare,
    input  wire [5:0]   free_slot,
    output wire         alloc,
    output reg          alloc_write,
    output wire [5:0]   alloc_slot,
    output reg  [31:0]  alloc_sequence,
    output wire [10:0]  alloc_context,
    output wire         alloc_side,

    input  wire         ring_intake_request,
    output wire         ring_intake_grant,
    input  wire         ring_write,
    input  wire [3:0]   ring_target,
    input  wire [9:0]   ring_address,
    input  wire [127:0] ring_data,

    input  wire         intake_hold,
    output reg          msg_valid,
    output reg  [1:0]   msg_kind,
    output reg  [5:0]   msg_slot,
    output reg  [31:0]  msg_value,
    output reg  [10:0]  msg_context,
    output reg          msg_side,
    output reg  [7:0]   msg_forward,
    output wire         msg_write,
    output wire [3:0]   msg_target,
    output wire [9:0]   msg_address,
    output wire [127:0] msg_data
);

    localparam [1:0] KIND_QUOTE = 2'd0;
    localparam [1:0] KIND_FORWARD = 2'd1;
    localparam [1:0] KIND_RING = 2'd2;

    wire       blocked;
    wire       accept;
    wire [1:0] word_type;
    wire       slot_next;
    wire       open;
    reg        ready;

    // Hold the link behind a forward update. The intake raises intake_hold from the cycle
    // after the update enters, so the entry cycle itself is covered here.
    assign blocked = intake_hold || (msg_valid && msg_kind == KIND_FORWARD);

    // Give the entry cycle to a ring access first
    assign ring_intake_grant = ring_intake_request && !blocked;

    // Drive q_ready from registers, so that q_valid never reaches the pin. The register covers
    // reset, free slots and a forward update taken in the cycle before, which the intake does not
    // yet hold.
    assign open = ready && !intake_hold && !ring_intake_request;

    // Close the link on the reset pin's level, because the synchronized reset comes two edges
    // after the pin falls. The pin's fall is timed to clk as a reset path.
    assign q_ready = open && reset_pin_n;

    // Take the word and pop a slot for a quote
    assign accept = q_valid && q_ready;
    assign word_type = q_data[95:94];
    assign alloc = accept && word_type == KIND_QUOTE;

    // Keep a slot free for the next cycle. The free list counts its pops a cycle late, so
    // free_available and free_spare already include every earlier pop and leave out this one.
    assign slot_next = free_spare || (free_available && !alloc);

    always @(posedge clk) begin
        if (reset)
            ready <= 1'b0;
        else
            ready <= slot_next && !(accept && word_type == KIND_FORWARD);
    end

    // Enter one message a cycle, dropping reserved types
    always @(posedge clk) begin
        if (reset)
            msg_valid <= 1'b0;
        else
            msg_valid <= ring_intake_grant || (accept && !word_type[1]);
    end

    // Capture the word whenever the link is open, so that q_valid, which arrives late in the
    // cycle, reaches only the valid, allocation and ready flops. msg_valid qualifies the rest.
    always @(posedge clk) begin
        if (ring_intake_grant)
            msg_kind <= KIND_RING;
        else if (open)
            msg_kind <= word_type;
    end

    always @(posedge clk) begin
        if (open) begin
            msg_slot <= free_slot;
            msg_value <= q_data[31:0];
            msg_context <= q_data[61:51];
            msg_side <= q_data[50];
            msg_forward <= q_data[39:32];
            alloc_sequence <= q_data[93:62];
        end
    end

    // Write the quote's identity into its slot
    always @(posedge clk) begin
        if (reset)
            alloc_write <= 1'b0;
        else
            alloc_write <= alloc;
    end

    assign alloc_slot = msg_slot;
    assign alloc_context = msg_context;
    assign alloc_side = msg_side;

    // Pass the ring access, which its core side holds until done
    assign msg_write = ring_write;
    assign msg_target = ring_target;
    assign msg_address = ring_address;
    assign msg_data = ring_data;

endmodule
