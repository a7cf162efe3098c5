// Slot file

module ive_slot_file #(
    parameter SLOTS = 48
) (
    input  wire         clk,
    input  wire         test_enable,

    input  wire         identity_write,
    input  wire [5:0]   identity_slot,
    input  wire [31:0]  identity_sequence,
    input  wire [10:0]  identity_context,
    input  wire         identity_side,

    input  wire         rsqrt_write,
    input  wire [5:0]   rsqrt_slot,
    input  wire [21:0]  rsqrt_value,

    input  wire         token_write,
    input  wire [5:0]   token_slot,
    input  wire [149:0] token_value,

    input  wire         result_write,
    input  wire [5:0]   result_slot,
    input  wire [31:0]  result_sigma,
    input  wire [2:0]   result_status,
    input  wire [4:0]   result_passes,

`ifdef IVE_SUPERSEDE
    output wire [12*SLOTS-1:0] identity_keys,
`endif

    input  wire [SLOTS-1:0] token_read_select,
    output wire [149:0]     token_read,

    input  wire [SLOTS-1:0] rsqrt_read_select,
    output wire [21:0]      rsqrt_read,

    input  wire [SLOTS-1:0] result_read_select,
    output wire [31:0]  read_sequence,
    output wire [10:0]  read_context,
    output wire         read_side,
    output wire [31:0]  read_sigma,
    output wire [2:0]   read_status,
    output wire [4:0]   read_passes
);

    wire [44*SLOTS-1:0]  identity_all;
    wire [22*SLOTS-1:0]  rsqrt_all;
    wire [150*SLOTS-1:0] token_all;
    wire [40*SLOTS-1:0]  result_all;

    // Slots
    genvar index;
    generate
        for (index = 0; index < SLOTS; index = index + 1) begin : slot
            localparam [5:0] NUMBER = index;

            wire identity_clock;
            wire rsqrt_clock;
            wire token_clock;
            wire result_clock;
            reg [43:0]  identity;
            reg [21:0]  rsqrt;
            reg [149:0] token;
            reg [39:0]  result;

            // Gate each field group on its own write. The fields have no reset, so their
            // enables leave reset out; a slot's fields are written before they are read.
            ive_clock_gate u_identity_gate (
                .clk         (clk),
                .enable      (identity_write && identity_slot == NUMBER),
                .test_enable (test_enable),
                .gated_clk   (identity_clock)
            );

            ive_clock_gate u_rsqrt_gate (
                .clk         (clk),
                .enable      (rsqrt_write && rsqrt_slot == NUMBER),
                .test_enable (test_enable),
                .gated_clk   (rsqrt_clock)
            );

            ive_clock_gate u_token_gate (
                .clk         (clk),
                .enable      (token_write && token_slot == NUMBER),
                .test_enable (test_enable),
                .gated_clk   (token_clock)
            );

            ive_clock_gate u_result_gate (
                .clk         (clk),
                .enable      (result_write && result_slot == NUMBER),
                .test_enable (test_enable),
                .gated_clk   (result_clock)
            );

            // Capture fields
            always @(posedge identity_clock)
                identity <= {identity_sequence, identity_context, identity_side};

            always @(posedge rsqrt_clock)
                rsqrt <= rsqrt_value;

            always @(posedge token_clock)
                token <= token_value;

            always @(posedge result_clock)
                result <= {result_sigma, result_status, result_passes};

            assign identity_all[44*index +: 44] = identity;
            assign rsqrt_all[22*index +: 22] = rsqrt;
            assign token_all[150*index +: 150] = token;
            assign result_all[40*index +: 40] = result;
`ifdef IVE_SUPERSEDE
            assign identity_keys[12*index +: 12] = identity[11:0];
`endif
        end
    endgenerate

    // Read ports as AND-OR trees on one-hot selects from flops. Each select bit then drives
    // only its own slot's gates, and the tree maps to fewer cells than a mux tree.
    reg [149:0] token_gather;
    reg [21:0]  rsqrt_gather;
    reg [43:0]  identity_gather;
    reg [39:0]  result_gather;
    integer     number;

    always @* begin
        token_gather = 150'd0;
        rsqrt_gather = 22'd0;
        identity_gather = 44'd0;
        result_gather = 40'd0;
        for (number = 0; number < SLOTS; number = number + 1) begin
            token_gather = token_gather | (token_all[150*number +: 150] & {150{token_read_select[number]}});
            rsqrt_gather = rsqrt_gather | (rsqrt_all[22*number +: 22] & {22{rsqrt_read_select[number]}});
            identity_gather = identity_gather | (identity_all[44*number +: 44] & {44{result_read_select[number]}});
            result_gather = result_gather | (result_all[40*number +: 40] & {40{result_read_select[number]}});
        end
    end

    assign token_read = token_gather;
    assign rsqrt_read = rsqrt_gather;
    assign {read_sequence, read_context, read_side} = identity_gather;
    assign {read_sigma, read_status, read_passes} = result_gather;

endmodule
