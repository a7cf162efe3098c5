// Slot number queue

module ive_slot_queue #(
    parameter SLOTS = 48,
    parameter FILLED = 0,
    parameter LATE_COUNT = 0
) (
    input  wire       clk,
    input  wire       reset,
    input  wire       push,
    input  wire [5:0] push_slot,
    input  wire       pop,
    output wire       available,
    output wire       spare,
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

    // Pointers
    always @(posedge clk) begin
        if (reset) begin
            read_pointer <= 6'd0;
            write_pointer <= 6'd0;
        end else begin
            if (push)
                write_pointer <= (write_pointer == LAST) ? 6'd0 : write_pointer + 6'd1;
            if (pop)
                read_pointer <= (read_pointer == LAST) ? 6'd0 : read_pointer + 6'd1;
        end
    end

    // Count entries and flag one or two of them
    generate
        if (LATE_COUNT != 0) begin : late

            // Count each pop a cycle late, so that a pop decided late in the cycle only enables the
            // read pointer. The flags then give the next cycle's entries before this cycle's pop.
            reg pop_before;

            always @(posedge clk) begin
                if (reset)
                    pop_before <= 1'b0;
                else
                    pop_before <= pop;
            end

            assign count_next = count + {6'd0, push} - {6'd0, pop_before};
            assign available = (count_next != 7'd0);
            assign spare = (count_next > 7'd1);
        end else begin : exact
            reg        available_register;
            wire [6:0] count_up = count + 7'd1;
            wire [6:0] count_down = count - 7'd1;
            wire       several = (count > 7'd1);
            wire       single = (count == 7'd1);

            // Prepare both neighbours of the count, so that the late push and pop only select
            assign count_next = (push && !pop) ? count_up : ((pop && !push) ? count_down : count);
            assign available = available_register;
            assign spare = 1'b0;

            always @(posedge clk) begin
                if (reset)
                    available_register <= (FILLED != 0);
                else
                    available_register <= push || several || (single && !pop);
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset)
            count <= (FILLED != 0) ? DEPTH : 7'd0;
        else
            count <= count_next;
    end

endmodule
