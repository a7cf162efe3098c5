// Slot number queue

module ive_slot_queue #(
    parameter SLOTS = 48,
    parameter FILLED = 0
) (
    input  wire       clk,
    input  wire       reset,
    input  wire       push,
    input  wire [5:0] push_slot,
    input  wire       pop,
    output reg        available,
    output wire [5:0] head_slot
);

    localparam [6:0] DEPTH = SLOTS;
    localparam [5:0] LAST = SLOTS - 1;

    reg  [5:0] read_pointer;
    reg  [5:0] write_pointer;
    reg  [6:0] count;
    wire [6:0] count_next;
    wire [6*SLOTS-1:0] entries;

    // Entries
    genvar index;
    generate
        for (index = 0; index < SLOTS; index = index + 1) begin : entry
            localparam [5:0] NUMBER = index;
            reg [5:0] slot;

            // Fill the free list 0 to SLOTS-1 at reset
            if (FILLED != 0) begin : filled
                always @(posedge clk) begin
                    if (reset)
                        slot <= NUMBER;
                    else if (push && write_pointer == NUMBER)
                        slot <= push_slot;
                end
            end else begin : empty
                always @(posedge clk) begin
                    if (push && write_pointer == NUMBER)
                        slot <= push_slot;
                end
            end

            assign entries[6*index +: 6] = slot;
        end
    endgenerate

    // Head
    assign head_slot = entries[6*read_pointer +: 6];

    // Pointers and count
    assign count_next = count + {6'd0, push} - {6'd0, pop};

    always @(posedge clk) begin
        if (reset) begin
            read_pointer <= 6'd0;
            write_pointer <= 6'd0;
            count <= (FILLED != 0) ? DEPTH : 7'd0;
            available <= (FILLED != 0);
        end else begin
            if (push)
                write_pointer <= (write_pointer == LAST) ? 6'd0 : write_pointer + 6'd1;
            if (pop)
                read_pointer <= (read_pointer == LAST) ? 6'd0 : read_pointer + 6'd1;
            count <= count_next;
            available <= (count_next != 7'd0);
        end
    end

endmodule
