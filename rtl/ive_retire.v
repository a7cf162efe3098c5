// Retire step

module ive_retire (
    input  wire        clk,
    input  wire        reset,

    input  wire        exit_valid,
    input  wire        exit_done,
    input  wire [23:0] exit_value,
    input  wire [5:0]  exit_slot,
    input  wire [4:0]  exit_passes,
    input  wire [2:0]  exit_status,
`ifdef IVE_SUPERSEDE
    input  wire        exit_superseded,
`endif
    input  wire [35:0] retire_rsqrt_digits,

    output reg         retire_valid,
    output reg  [5:0]  retire_slot,
    output reg  [31:0] retire_sigma,
    output reg  [2:0]  retire_status,
    output reg  [4:0]  retire_passes
);

    localparam [2:0] STATUS_BOUNDS = 3'd2;
    localparam [2:0] STATUS_SUPERSEDED = 3'd3;

    reg         capture_valid;
    reg  [23:0] capture_value;
    reg  [5:0]  capture_slot;
    reg  [4:0]  capture_passes;
    reg  [2:0]  capture_status;

    reg         product_valid;
    reg  [5:0]  product_slot;
    reg  [4:0]  product_passes;
    reg  [2:0]  product_status;
    reg         product_zero;

    wire [47:0] product_sum;
    wire [47:0] product_carry;
    wire [47:0] product;

    // Capture the finished token
    always @(posedge clk) begin
        if (reset)
            capture_valid <= 1'b0;
        else
`ifdef IVE_SUPERSEDE
            capture_valid <= exit_valid && (exit_done || exit_superseded);
`else
            capture_valid <= exit_valid && exit_done;
`endif
    end

    always @(posedge clk) begin
        capture_value <= exit_value;
        capture_slot <= exit_slot;
        capture_passes <= exit_passes;
`ifdef IVE_SUPERSEDE
        capture_status <= exit_superseded ? STATUS_SUPERSEDED : exit_status;
`else
        capture_status <= exit_status;
`endif
    end

    // Form v times 1/sqrt T in carry-save form. Slot control reads 1/sqrt T a cycle
    // ahead and hands it over as Booth digits.
    ive_loop_multiplier #(
        .MULTIPLICAND_WIDTH (25),
        .MULTIPLIER_WIDTH   (24),
        .PRODUCT_WIDTH      (48),
        .ADDEND             (0)
    ) u_product (
        .clk          (clk),
        .multiplicand ({1'b0, capture_value}),
        .digits       (retire_rsqrt_digits),
        .addend       (48'd0),
        .sum          (product_sum),
        .carry        (product_carry)
    );

    always @(posedge clk) begin
        if (reset)
            product_valid <= 1'b0;
        else
            product_valid <= capture_valid;
    end

    always @(posedge clk) begin
        product_slot <= capture_slot;
        product_passes <= capture_passes;
        product_status <= capture_status;
        product_zero <= (capture_status == STATUS_BOUNDS) || (capture_status == STATUS_SUPERSEDED);
    end

    // Add up the product and keep Q8.24. The Q8.38 product fits in 46 bits, so after the
    // shift it always fits the 32-bit field and saturation can never act.
    assign product = product_sum + product_carry;

    always @(posedge clk) begin
        if (reset)
            retire_valid <= 1'b0;
        else
            retire_valid <= product_valid;
    end

    always @(posedge clk) begin
        retire_slot <= product_slot;
        retire_passes <= product_passes;
        retire_status <= product_status;
        retire_sigma <= product_zero ? 32'd0 : product[45:14];
    end

endmodule
