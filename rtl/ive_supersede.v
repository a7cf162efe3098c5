// Superseded flags

module ive_supersede #(
    parameter SLOTS = 48
) (
    input  wire                clk,
    input  wire                reset,

    input  wire                alloc_write,
    input  wire [5:0]          alloc_slot,
    input  wire [10:0]         alloc_context,
    input  wire                alloc_side,
    input  wire [12*SLOTS-1:0] slot_keys,

    input  wire                free_push,
    input  wire [5:0]          free_push_slot,

    input  wire                exit_early_valid,
    input  wire [SLOTS-1:0]    early_decoded,
    output reg                 exit_superseded
);

    wire [11:0]      arriving_key;
    wire [SLOTS-1:0] flags;

    assign arriving_key = {alloc_context, alloc_side};

    // Slots
    genvar index;
    generate
        for (index = 0; index < SLOTS; index = index + 1) begin : slot
            localparam [5:0] NUMBER = index;

            wire allocated;
            wire freed;
            wire match;
            reg  occupied;
            reg  flag;

            assign allocated = alloc_write && alloc_slot == NUMBER;
            assign freed = free_push && free_push_slot == NUMBER;

            // Compare the arriving quote with this slot. The arriving quote's own slot is still
            // unoccupied in this cycle, so it never matches itself.
            assign match = alloc_write && occupied && slot_keys[12*index +: 12] == arriving_key;

            // Track occupancy from allocation to the free push
            always @(posedge clk) begin
                if (reset)
                    occupied <= 1'b0;
                else if (allocated)
                    occupied <= 1'b1;
                else if (freed)
                    occupied <= 1'b0;
            end

            // Set the flag on a match, clear it when the slot changes hands
            always @(posedge clk) begin
                if (reset || allocated || freed)
                    flag <= 1'b0;
                else if (match)
                    flag <= 1'b1;
            end

            assign flags[index] = flag;
        end
    endgenerate

    // Pick the exiting token's flag a cycle ahead, so that the head choice reads one register
    always @(posedge clk) begin
        if (reset)
            exit_superseded <= 1'b0;
        else
            exit_superseded <= exit_early_valid && (|(flags & early_decoded));
    end

endmodule
