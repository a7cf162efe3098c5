// Booth multiplier, carry-save stage

module ive_loop_multiplier #(
    parameter MULTIPLICAND_WIDTH = 8,
    parameter MULTIPLIER_WIDTH = 8,
    parameter PRODUCT_WIDTH = 16,
    parameter ADDEND = 0
) (
    input                               clk,
    input      [MULTIPLICAND_WIDTH-1:0] multiplicand,
    input      [3*(MULTIPLIER_WIDTH/2)-1:0] digits,
    input      [PRODUCT_WIDTH-1:0]      addend,
    output reg [PRODUCT_WIDTH-1:0]      sum,
    output reg [PRODUCT_WIDTH-1:0]      carry
);

    // Both operands are two's complement, and the multiplier comes as Booth digits
    // from ive_loop_booth_encode. The multiplier width must be even and at most
    // MULTIPLICAND_WIDTH + 1, and PRODUCT_WIDTH at least the two widths added
    // less one. Sum + carry equals the product plus the addend modulo
    // 2^PRODUCT_WIDTH.
    localparam DIGITS = MULTIPLIER_WIDTH / 2;
    localparam ROW_WIDTH = MULTIPLICAND_WIDTH + 1;
    localparam ROWS = DIGITS + 1 + ADDEND;

    // Fold the sign extension of every digit row into one constant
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

    wire [ROW_WIDTH-1:0]            once_multiple = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
    wire [ROW_WIDTH-1:0]            twice_multiple = {multiplicand, 1'b0};
    wire [DIGITS-1:0]               negative;
    wire [ROWS*PRODUCT_WIDTH-1:0]   rows;
    wire [PRODUCT_WIDTH-1:0]        tree_sum;
    wire [PRODUCT_WIDTH-1:0]        tree_carry;

    genvar digit;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : booth
            wire                    once = digits[3*digit];
            wire                    twice = digits[3*digit+1];
            wire [ROW_WIDTH-1:0]    magnitude = ({ROW_WIDTH{once}} & once_multiple) | ({ROW_WIDTH{twice}} & twice_multiple);
            wire [ROW_WIDTH-1:0]    partial = magnitude ^ {ROW_WIDTH{digits[3*digit+2]}};
            wire [PRODUCT_WIDTH-1:0] placed = {{(PRODUCT_WIDTH-ROW_WIDTH){1'b0}}, ~partial[ROW_WIDTH-1], partial[ROW_WIDTH-2:0]};

            assign negative[digit] = digits[3*digit+2];

            // Put the previous digit's +1 into the two free bits below this row
            if (digit == 0) begin : first
                assign rows[0 +: PRODUCT_WIDTH] = placed;
            end else begin : later
                assign rows[digit*PRODUCT_WIDTH +: PRODUCT_WIDTH] = (placed << (2 * digit)) | ({{(PRODUCT_WIDTH-1){1'b0}}, negative[digit-1]} << (2 * digit - 2));
            end
        end
    endgenerate

    // Sign constant with the last digit's +1, which sits below the constant's lowest bit
    assign rows[DIGITS*PRODUCT_WIDTH +: PRODUCT_WIDTH] = SIGN_CONSTANT | ({{(PRODUCT_WIDTH-1){1'b0}}, negative[DIGITS-1]} << (2 * DIGITS - 2));

    generate
        if (ADDEND != 0) begin : extra
            assign rows[(DIGITS+1)*PRODUCT_WIDTH +: PRODUCT_WIDTH] = addend;
        end
    endgenerate

    ive_loop_compressor #(
        .ROWS(ROWS),
        .WIDTH(PRODUCT_WIDTH)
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
