// Booth carry-save multiplier

module ive_intake_multiplier #(
    parameter MULTIPLICAND_WIDTH = 16,
    parameter MULTIPLIER_WIDTH = 16,
    parameter PRODUCT_WIDTH = 32,
    parameter ADDENDS = 0,
    parameter EARLY_DIGITS = 0
) (
    input                                                 clk,
    input      [MULTIPLICAND_WIDTH-1:0]                   multiplicand,
    input      [MULTIPLIER_WIDTH-1:0]                     multiplier,
    input      [PRODUCT_WIDTH*(ADDENDS == 0 ? 1 : ADDENDS)-1:0] addend,
    output reg [PRODUCT_WIDTH-1:0]                        sum,
    output reg [PRODUCT_WIDTH-1:0]                        carry
);

    // Both operands are two's complement. MULTIPLIER_WIDTH must be even and at most
    // MULTIPLICAND_WIDTH + 1, and PRODUCT_WIDTH at least the two widths less one.
    // Registered sum + carry is the product plus the ADDENDS words of addend, modulo
    // 2^PRODUCT_WIDTH. With no addends, addend is one word and is ignored.
    // With EARLY_DIGITS set, multiplier comes one cycle ahead of the other inputs and its
    // radix-4 digits are registered, which keeps the recoding and its fanout out of the
    // product's own stage.
    localparam DIGITS = MULTIPLIER_WIDTH / 2;
    localparam ROW_WIDTH = MULTIPLICAND_WIDTH + 1;
    localparam ROWS = DIGITS + 1 + ADDENDS;

    // Collect the rows' sign corrections into one constant
    function [PRODUCT_WIDTH-1:0] sign_constant;
        input integer count;
        integer digit;
        begin
            sign_constant = {PRODUCT_WIDTH{1'b0}};
            for (digit = 0; digit < count; digit = digit + 1)
                sign_constant = sign_constant - ({{(PRODUCT_WIDTH-1){1'b0}}, 1'b1} << (MULTIPLICAND_WIDTH + 2 * digit));
        end
    endfunction

    localparam [PRODUCT_WIDTH-1:0] SIGN_CONSTANT = sign_constant(DIGITS);

    wire [MULTIPLIER_WIDTH:0]     window = {multiplier, 1'b0};
    wire [ROW_WIDTH-1:0]          single = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
    wire [ROW_WIDTH-1:0]          double = {multiplicand, 1'b0};
    wire [DIGITS-1:0]             negative;
    wire [PRODUCT_WIDTH*ROWS-1:0] rows;
    wire [PRODUCT_WIDTH-1:0]      tree_sum;
    wire [PRODUCT_WIDTH-1:0]      tree_carry;

    // Recode the multiplier in radix 4, one row for each digit
    genvar digit;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : booth
            wire [2:0]               bits = window[2*digit +: 3];
            wire                     select_single = bits[1] ^ bits[0];
            wire                     select_double = bits[2] & ~bits[1] & ~bits[0] | ~bits[2] & bits[1] & bits[0];
            wire                     take_single;
            wire                     take_double;
            wire [ROW_WIDTH-1:0]     magnitude = {ROW_WIDTH{take_single}} & single | {ROW_WIDTH{take_double}} & double;
            wire [ROW_WIDTH-1:0]     partial = magnitude ^ {ROW_WIDTH{negative[digit]}};
            wire [PRODUCT_WIDTH-1:0] placed = {{(PRODUCT_WIDTH-ROW_WIDTH){1'b0}}, ~partial[ROW_WIDTH-1], partial[ROW_WIDTH-2:0]};

            // Register the digit a cycle ahead, or use it as it comes
            if (EARLY_DIGITS != 0) begin : early
                reg single_held;
                reg double_held;
                reg negative_held;

                always @(posedge clk) begin
                    single_held <= select_single;
                    double_held <= select_double;
                    negative_held <= bits[2];
                end

                assign take_single = single_held;
                assign take_double = double_held;
                assign negative[digit] = negative_held;
            end else begin : direct
                assign take_single = select_single;
                assign take_double = select_double;
                assign negative[digit] = bits[2];
            end

            // Put the one of the previous row's complement in the free bits below this row
            if (digit == 0) begin : first
                assign rows[0 +: PRODUCT_WIDTH] = placed;
            end else begin : later
                assign rows[PRODUCT_WIDTH*digit +: PRODUCT_WIDTH] = placed << (2 * digit) | {{(PRODUCT_WIDTH-1){1'b0}}, negative[digit-1]} << (2 * digit - 2);
            end
        end
    endgenerate

    // Add the last row's one below the constant's lowest bit
    assign rows[PRODUCT_WIDTH*DIGITS +: PRODUCT_WIDTH] = SIGN_CONSTANT | {{(PRODUCT_WIDTH-1){1'b0}}, negative[DIGITS-1]} << (2 * DIGITS - 2);

    generate
        if (ADDENDS != 0) begin : extra
            assign rows[PRODUCT_WIDTH*(DIGITS+1) +: PRODUCT_WIDTH*ADDENDS] = addend;
        end
    endgenerate

    ive_intake_compressor #(
        .WIDTH(PRODUCT_WIDTH),
        .ROWS(ROWS)
    ) u_tree (
        .rows(rows),
        .sum(tree_sum),
        .carry(tree_carry)
    );

    // Register the two rows
    always @(posedge clk) begin
        sum <= tree_sum;
        carry <= tree_carry;
    end

endmodule
