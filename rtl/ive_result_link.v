// Result link

module ive_result_link (
    input  wire        clk,
    input  wire        reset,

    input  wire        done_available,
    input  wire [5:0]  done_slot,
    output wire        done_pop,

    input  wire [31:0] read_sequence,
    input  wire [10:0] read_context,
    input  wire        read_side,
    input  wire [31:0] read_sigma,
    input  wire [2:0]  read_status,
    input  wire [4:0]  read_passes,

    output reg         r_valid,
    output wire [95:0] r_data,
    input  wire        r_ready,

    output reg         free_push,
    output reg  [5:0]  free_push_slot
);

    reg        pick_valid;
    reg  [5:0] result_slot;
    reg  [5:0] output_slot;
    reg [83:0] word;
    wire       load;

    // Pop only into an empty pick stage, so r_ready never reaches the done queue
    assign done_pop = done_available && !pick_valid;
    assign load = pick_valid && (!r_valid || r_ready);

    always @(posedge clk) begin
        if (reset)
            pick_valid <= 1'b0;
        else if (done_pop)
            pick_valid <= 1'b1;
        else if (load)
            pick_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (done_pop)
            result_slot <= done_slot;
    end

    // Offer the word and hold it until taken
    always @(posedge clk) begin
        if (reset)
            r_valid <= 1'b0;
        else if (load)
            r_valid <= 1'b1;
        else if (r_ready)
            r_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (load) begin
            word <= {read_sequence, read_sigma, read_status, read_passes, read_context, read_side};
            output_slot <= result_slot;
        end
    end

    assign r_data = {word, 12'd0};

    // Free the slot the cycle after its word is taken
    always @(posedge clk) begin
        if (reset)
            free_push <= 1'b0;
        else
            free_push <= r_valid && r_ready;
    end

    always @(posedge clk)
        free_push_slot <= output_slot;

endmodule
