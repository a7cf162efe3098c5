// Result link

module ive_result_link (
    input  wire        clk,
    input  wire        reset,
    input  wire        reset_pin_n,

    input  wire        done_available,
    input  wire [5:0]  done_slot,
    output wire        done_pop,

    input  wire [31:0] read_sequence,
    input  wire [10:0] read_context,
    input  wire        read_side,
    input  wire [31:0] read_sigma,
    input  wire [2:0]  read_status,
    input  wire [4:0]  read_passes,

    output wire        r_valid,
    output wire [95:0] r_data,
    input  wire        r_ready,

    output reg         free_push,
    output reg  [5:0]  free_push_slot
);

    reg        pick_valid;
    reg  [5:0] pick_slot;
    reg        fetch_valid;
    reg  [5:0] fetch_slot;
    reg [83:0] fetch_word;
    reg        spare_valid;
    reg  [5:0] spare_slot;
    reg [83:0] spare_word;
    reg  [5:0] output_slot;
    reg [83:0] word;
    reg        offer_valid;
    wire       taken;
    wire       fetch_room;
    wire       pick_move;
    wire       output_load;

    // Move words from the done queue to the fetch register on registered state only. The fetch
    // register drains whenever the spare register is empty, so r_ready never reaches this side.
    assign fetch_room = !fetch_valid || !spare_valid;
    assign pick_move = pick_valid && fetch_room;
    assign done_pop = done_available && (!pick_valid || fetch_room);

    // Pick the next done slot
    always @(posedge clk) begin
        if (reset)
            pick_valid <= 1'b0;
        else if (done_pop)
            pick_valid <= 1'b1;
        else if (pick_move)
            pick_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (done_pop)
            pick_slot <= done_slot;
    end

    // Fetch the picked slot's word from the slot file
    always @(posedge clk) begin
        if (reset)
            fetch_valid <= 1'b0;
        else if (pick_move)
            fetch_valid <= 1'b1;
        else if (!spare_valid)
            fetch_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (pick_move) begin
            fetch_word <= {read_sequence, read_sigma, read_status, read_passes, read_context, read_side};
            fetch_slot <= pick_slot;
        end
    end

    // Offer no word while the reset pin is low, because the synchronized reset comes two edges
    // after the pin falls. The pin's fall is timed to clk as a reset path.
    assign r_valid = offer_valid && reset_pin_n;
    assign taken = r_valid && r_ready;

    // Keep a spare copy of the fetched word, which holds it when the output is still taken up.
    // r_ready only selects and enables from here on.
    assign output_load = !offer_valid || taken;

    always @(posedge clk) begin
        if (reset)
            spare_valid <= 1'b0;
        else
            spare_valid <= !output_load && (spare_valid || fetch_valid);
    end

    always @(posedge clk) begin
        if (!spare_valid) begin
            spare_word <= fetch_word;
            spare_slot <= fetch_slot;
        end
    end

    // Offer the word and hold it until taken
    always @(posedge clk) begin
        if (reset)
            offer_valid <= 1'b0;
        else
            offer_valid <= !output_load || spare_valid || fetch_valid;
    end

    always @(posedge clk) begin
        if (output_load) begin
            word <= spare_valid ? spare_word : fetch_word;
            output_slot <= spare_valid ? spare_slot : fetch_slot;
        end
    end

    assign r_data = {word, 12'd0};

    // Free the slot the cycle after its word is taken
    always @(posedge clk) begin
        if (reset)
            free_push <= 1'b0;
        else
            free_push <= taken;
    end

    always @(posedge clk)
        free_push_slot <= output_slot;

endmodule
