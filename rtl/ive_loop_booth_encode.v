// Booth digit encoder

module ive_loop_booth_encode #(
    parameter WIDTH = 8
) (
    input  [WIDTH-1:0]         multiplier,
    output [3*(WIDTH/2)-1:0]   digits
);

    localparam DIGITS = WIDTH / 2;

    wire [WIDTH:0] recoded = {multiplier, 1'b0};

    // Encode each radix-4 digit as negative, twice and once
    genvar digit;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : booth
            wire [2:0] group = recoded[2*digit +: 3];

            assign digits[3*digit] = group[1] ^ group[0];
            assign digits[3*digit+1] = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
            assign digits[3*digit+2] = group[2];
        end
    endgenerate

endmodule
