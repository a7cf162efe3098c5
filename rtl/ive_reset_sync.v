// Reset synchronizer

module ive_reset_sync (
    input  clk,
    input  reset_n,
    input  hold,
    output reset
);

    reg first_stage;
    reg second_stage;

    // sample the reset pin twice
    always @(posedge clk) begin
        first_stage <= reset_n;
        second_stage <= first_stage;
    end

    // The hold input is ORed in after the synchronizer, so it must come from a flop of this clock.
    assign reset = !second_stage || hold;

endmodule
