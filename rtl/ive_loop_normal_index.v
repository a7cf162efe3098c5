// Normal table index

module ive_loop_normal_index (
    input  [25:0] magnitude,
    output [7:0]  index,
    output [14:0] fraction,
    output        far
);

    // Intervals are 1/64 wide below 2 and 1/32 wide from 2 to 6
    wire fine = (magnitude[21:20] == 2'd0);

    assign far = (magnitude[25:22] != 4'd0) | (magnitude[21] & magnitude[20]);
    assign index = fine ? {1'b0, magnitude[19:13]} : {1'b1, magnitude[21], magnitude[19:14]};
    assign fraction = fine ? {magnitude[12:0], 2'd0} : {magnitude[13:0], 1'b0};

endmodule
