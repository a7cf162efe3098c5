// Carry-save adder tree

module ive_loop_compressor #(
    parameter ROWS = 3,
    parameter WIDTH = 8
) (
    input  [ROWS*WIDTH-1:0] rows,
    output [WIDTH-1:0]      sum,
    output [WIDTH-1:0]      carry
);

    // row count after a number of 3:2 levels
    function integer level_rows;
        input integer count;
        input integer levels;
        integer level;
        begin
            level_rows = count;
            for (level = 0; level < levels; level = level + 1)
                level_rows = (level_rows / 3) * 2 + level_rows % 3;
        end
    endfunction

    // levels needed to reach two rows
    function integer level_count;
        input integer count;
        integer level;
        begin
            level_count = 0;
            for (level = 0; level < 32; level = level + 1)
                if (level_rows(count, level) > 2)
                    level_count = level + 1;
        end
    endfunction

    localparam LEVELS = level_count(ROWS);
    localparam SPAN = ROWS * WIDTH;

    // every level of the tree, padded to ROWS rows
    wire [(LEVELS+1)*SPAN-1:0] tree;

    assign tree[SPAN-1:0] = rows;

    genvar level;
    genvar group;
    genvar row;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : reduce
            localparam COUNT = level_rows(ROWS, level);
            localparam GROUPS = COUNT / 3;
            localparam REST = COUNT % 3;
            localparam NEXT = 2 * GROUPS + REST;
            localparam BASE = level * SPAN;
            localparam NEXT_BASE = (level + 1) * SPAN;

            // add three rows into a sum and a carry row
            for (group = 0; group < GROUPS; group = group + 1) begin : counter
                wire [WIDTH-1:0] first = tree[BASE + (3*group)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] second = tree[BASE + (3*group+1)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] third = tree[BASE + (3*group+2)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] majority = (first & second) | (first & third) | (second & third);

                assign tree[NEXT_BASE + (2*group)*WIDTH +: WIDTH] = first ^ second ^ third;
                assign tree[NEXT_BASE + (2*group+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
            end

            // pass the leftover rows down
            for (row = 0; row < REST; row = row + 1) begin : pass
                assign tree[NEXT_BASE + (2*GROUPS+row)*WIDTH +: WIDTH] = tree[BASE + (3*GROUPS+row)*WIDTH +: WIDTH];
            end

            // tie the unused rows
            for (row = NEXT; row < ROWS; row = row + 1) begin : unused
                assign tree[NEXT_BASE + row*WIDTH +: WIDTH] = {WIDTH{1'b0}};
            end
        end
    endgenerate

    assign sum = tree[LEVELS*SPAN +: WIDTH];
    assign carry = tree[LEVELS*SPAN + WIDTH +: WIDTH];

endmodule
