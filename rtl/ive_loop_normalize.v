// Leading-zero count and shift

module ive_loop_normalize (
    input  [23:0] value,
    output [4:0]  zeros,
    output [23:0] mantissa
);

    wire        shift_16 = (value[23:8] == 16'd0);
    wire [23:0] after_16 = shift_16 ? {value[7:0], 16'd0} : value;
    wire        shift_8 = (after_16[23:16] == 8'd0);
    wire [23:0] after_8 = shift_8 ? {after_16[15:0], 8'd0} : after_16;
    wire        shift_4 = (after_8[23:20] == 4'd0);
    wire [23:0] after_4 = shift_4 ? {after_8[19:0], 4'd0} : after_8;
    wire        shift_2 = (after_4[23:22] == 2'd0);
    wire [23:0] after_2 = shift_2 ? {after_4[21:0], 2'd0} : after_4;
    wire        shift_1 = ~after_2[23];

    // Count 24 for zero, where the shifts above add up to 31
    assign zeros = (value == 24'd0) ? 5'd24 : {shift_16, shift_8, shift_4, shift_2, shift_1};
    assign mantissa = shift_1 ? {after_2[22:0], 1'b0} : after_2;

endmodule
