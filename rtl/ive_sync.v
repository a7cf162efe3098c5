// Two-flop synchronizer

module ive_sync (
    input  clk,
    input  data_in,
    output data_out
);

    reg first_stage;
    reg second_stage;

    // sample the foreign signal twice
    always @(posedge clk) begin
        first_stage <= data_in;
        second_stage <= first_stage;
    end

    assign data_out = second_stage;

endmodule
