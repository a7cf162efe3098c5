// Carry-save adder tree

module ive_intake_compressor #(
    parameter WIDTH = 32,
    parameter ROWS = 3
) (
    input  [WIDTH*ROWS-1:0] rows,
    output [WIDTH-1:0]      sum,
    output [WIDTH-1:0]      carry
);

    // Each level adds rows in threes and passes the rest on, until two rows are left
    generate
        if (ROWS == 1) begin : single
            assign sum = rows;
            assign carry = {WIDTH{1'b0}};
        end else if (ROWS == 2) begin : pair
            assign sum = rows[WIDTH-1:0];
            assign carry = rows[2*WIDTH-1:WIDTH];
        end else begin : level
            localparam GROUPS = ROWS / 3;
            localparam LEFT = ROWS - 3 * GROUPS;
            localparam NEXT = 2 * GROUPS + LEFT;

            wire [WIDTH*NEXT-1:0] next_rows;

            genvar group;
            for (group = 0; group < GROUPS; group = group + 1) begin : adder
                wire [WIDTH-1:0] first = rows[WIDTH*(3*group) +: WIDTH];
                wire [WIDTH-1:0] second = rows[WIDTH*(3*group+1) +: WIDTH];
                wire [WIDTH-1:0] third = rows[WIDTH*(3*group+2) +: WIDTH];
                wire [WIDTH-1:0] majority = first & second | first & third | second & third;

                assign next_rows[WIDTH*(2*group) +: WIDTH] = first ^ second ^ third;
                assign next_rows[WIDTH*(2*group+1) +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
            end

            if (LEFT != 0) begin : passed
                assign next_rows[WIDTH*(2*GROUPS) +: WIDTH*LEFT] = rows[WIDTH*(3*GROUPS) +: WIDTH*LEFT];
            end

            ive_intake_compressor #(
                .WIDTH(WIDTH),
                .ROWS(NEXT)
            ) u_next (
                .rows(next_rows),
                .sum(sum),
                .carry(carry)
            );
        end
    endgenerate

endmodule
