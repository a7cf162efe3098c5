// Initial guess

module ive_guess (
    input              clk,
    input              reset,

    // RCPI access from the intake, stage 8
    input              rcpi_enable,
    input              rcpi_write,
    input      [7:0]   rcpi_address,
    input      [63:0]  rcpi_write_data,
    input      [14:0]  rcpi_fraction,
    output     [63:0]  rcpi_read_data,
    output     [24:0]  rcpi_inverse,

    // quote from the intake, stage 12
    input      [27:0]  intake_numerator,
    input      [11:0]  intake_sqrt_t,
    input      [1:0]   intake_position,

    // quote from the intake, stage 13
    input              intake_valid,
    input      [5:0]   intake_slot,
    input      [23:0]  intake_k,
    input      [23:0]  intake_ratio,
    input      [23:0]  intake_cstar,
    input              intake_bounds,
    input      [21:0]  intake_rsqrt_t,

    input      [23:0]  limit_sigma_min,
    input      [23:0]  limit_sigma_max,

    // new token to slot control
    output reg         new_valid,
    output reg [155:0] new_token,
    output reg [21:0]  new_rsqrt_t
);

    // sqrt(2 pi) as Q22
    localparam [25:0] ROOT_TWO_PI = 26'd10513561;

    // stage 8: RCPI access
    reg [14:0] fraction_s9;

    ive_sram_256x64 u_rcpi (
        .clk(clk),
        .enable(rcpi_enable),
        .write(rcpi_write),
        .address(rcpi_address),
        .write_data(rcpi_write_data),
        .read_data(rcpi_read_data)
    );

    always @(posedge clk) begin
        fraction_s9 <= rcpi_fraction;
    end

    // stage 9: RCPI data
    reg [14:0] fraction_s10;
    reg [31:0] value_s10;
    reg [31:0] slope_s10;

    always @(posedge clk) begin
        fraction_s10 <= fraction_s9;
        value_s10 <= rcpi_read_data[63:32];
        slope_s10 <= rcpi_read_data[31:0];
    end

    // stage 10: interpolation as a carry-save product, with the value at 2^-15
    wire [48:0] inverse_sum_s11;
    wire [48:0] inverse_carry_s11;

    ive_intake_multiplier #(
        .MULTIPLICAND_WIDTH(32),
        .MULTIPLIER_WIDTH(16),
        .PRODUCT_WIDTH(49),
        .ADDENDS(1)
    ) u_inverse_product (
        .clk(clk),
        .multiplicand(slope_s10),
        .multiplier({1'b0, fraction_s10}),
        .addend({2'd0, value_s10, 15'd0}),
        .sum(inverse_sum_s11),
        .carry(inverse_carry_s11)
    );

    // stage 11: reciprocal of the denominator, or of the update's forward
    reg signed [33:0] inverse_s12;

    wire [48:0] inverse_sum = inverse_sum_s11 + inverse_carry_s11;

    assign rcpi_inverse = inverse_sum[46:22];

    always @(posedge clk) begin
        inverse_s12 <= inverse_sum[48:15];
    end

    // stage 12: numerator times reciprocal, bracket ends, as carry-save products
    reg [1:0]   position_s13;
    wire [61:0] quotient_sum_s13;
    wire [61:0] quotient_carry_s13;
    wire [37:0] low_sum_s13;
    wire [37:0] low_carry_s13;
    wire [37:0] high_sum_s13;
    wire [37:0] high_carry_s13;

    ive_intake_multiplier #(
        .MULTIPLICAND_WIDTH(34),
        .MULTIPLIER_WIDTH(28),
        .PRODUCT_WIDTH(62)
    ) u_quotient_product (
        .clk(clk),
        .multiplicand(inverse_s12),
        .multiplier(intake_numerator),
        .addend(62'd0),
        .sum(quotient_sum_s13),
        .carry(quotient_carry_s13)
    );

    ive_intake_multiplier #(
        .MULTIPLICAND_WIDTH(25),
        .MULTIPLIER_WIDTH(14),
        .PRODUCT_WIDTH(38)
    ) u_low_product (
        .clk(clk),
        .multiplicand({1'b0, limit_sigma_min}),
        .multiplier({2'b00, intake_sqrt_t}),
        .addend(38'd0),
        .sum(low_sum_s13),
        .carry(low_carry_s13)
    );

    ive_intake_multiplier #(
        .MULTIPLICAND_WIDTH(25),
        .MULTIPLIER_WIDTH(14),
        .PRODUCT_WIDTH(38)
    ) u_high_product (
        .clk(clk),
        .multiplicand({1'b0, limit_sigma_max}),
        .multiplier({2'b00, intake_sqrt_t}),
        .addend(38'd0),
        .sum(high_sum_s13),
        .carry(high_carry_s13)
    );

    always @(posedge clk) begin
        position_s13 <= intake_position;
    end

    // stage 13: quotient before its shift, bracket ends before saturation
    reg         valid_s14;
    reg [99:0]  fields_s14;
    reg         bounds_s14;
    reg [1:0]   position_s14;
    reg [30:0]  quotient_top_s14;
    reg [27:0]  low_s14;
    reg [27:0]  high_s14;

    wire [61:0] quotient_product = quotient_sum_s13 + quotient_carry_s13;
    wire [37:0] low_product = low_sum_s13 + low_carry_s13;
    wire [37:0] high_product = high_sum_s13 + high_carry_s13;

    // Zero the intake results of a quote outside the bounds
    wire [23:0] k_kept = intake_bounds ? 24'd0 : intake_k;
    wire [23:0] ratio_kept = intake_bounds ? 24'd0 : intake_ratio;
    wire [23:0] cstar_kept = intake_bounds ? 24'd0 : intake_cstar;

    always @(posedge clk) begin
        if (reset)
            valid_s14 <= 1'b0;
        else
            valid_s14 <= intake_valid;
    end

    always @(posedge clk) begin
        fields_s14 <= {intake_slot, cstar_kept, ratio_kept, k_kept, intake_rsqrt_t};
        bounds_s14 <= intake_bounds;
        position_s14 <= position_s13;
        quotient_top_s14 <= quotient_product[61:31];
        low_s14 <= low_product[35:8];
        high_s14 <= high_product[35:8];
    end

    // stage 14: quotient, bracket saturation
    reg               valid_s15;
    reg [99:0]        fields_s15;
    reg               bounds_s15;
    reg signed [30:0] quotient_s15;
    reg [23:0]        low_s15;
    reg [23:0]        high_s15;

    // Saturate the bracket ends to 1 and 0 below, 2^24 - 1 above
    wire [23:0] low_saturated = low_s14[27:24] != 4'd0 ? 24'hFFFFFF : low_s14[23:0] == 24'd0 ? 24'd1 : low_s14[23:0];
    wire [23:0] high_saturated = high_s14[27:24] != 4'd0 ? 24'hFFFFFF : high_s14[23:0];

    always @(posedge clk) begin
        if (reset)
            valid_s15 <= 1'b0;
        else
            valid_s15 <= valid_s14;
    end

    always @(posedge clk) begin
        fields_s15 <= fields_s14;
        bounds_s15 <= bounds_s14;
        low_s15 <= low_saturated;
        high_s15 <= high_saturated;
        case (position_s14)
            2'd0: quotient_s15 <= quotient_top_s14;
            2'd1: quotient_s15 <= {quotient_top_s14[30], quotient_top_s14[30:1]};
            default: quotient_s15 <= {{2{quotient_top_s14[30]}}, quotient_top_s14[30:2]};
        endcase
    end

    // stage 15: quotient times sqrt(2 pi) as a carry-save product
    reg         valid_s16;
    reg [99:0]  fields_s16;
    reg         bounds_s16;
    reg [23:0]  low_s16;
    reg [23:0]  high_s16;
    wire [55:0] root_sum_s16;
    wire [55:0] root_carry_s16;

    ive_intake_multiplier #(
        .MULTIPLICAND_WIDTH(31),
        .MULTIPLIER_WIDTH(26),
        .PRODUCT_WIDTH(56)
    ) u_root_product (
        .clk(clk),
        .multiplicand(quotient_s15),
        .multiplier(ROOT_TWO_PI),
        .addend(56'd0),
        .sum(root_sum_s16),
        .carry(root_carry_s16)
    );

    always @(posedge clk) begin
        if (reset)
            valid_s16 <= 1'b0;
        else
            valid_s16 <= valid_s15;
    end

    always @(posedge clk) begin
        fields_s16 <= fields_s15;
        bounds_s16 <= bounds_s15;
        low_s16 <= low_s15;
        high_s16 <= high_s15;
    end

    // stage 16: volatility in two halves, narrow bracket
    reg         valid_s17;
    reg [99:0]  fields_s17;
    reg         bounds_s17;
    reg [23:0]  low_s17;
    reg [23:0]  high_s17;
    reg [23:0]  low_more_s17;
    reg [23:0]  high_less_s17;
    reg         root_carry_in_s17;
    reg [30:0]  root_high_s17;

    // Keep only the carry out of the low 24 bits
    wire [24:0] root_low = {1'b0, root_sum_s16[23:0]} + {1'b0, root_carry_s16[23:0]};

    always @(posedge clk) begin
        if (reset)
            valid_s17 <= 1'b0;
        else
            valid_s17 <= valid_s16;
    end

    always @(posedge clk) begin
        fields_s17 <= fields_s16;
        bounds_s17 <= bounds_s16 || {1'b0, high_s16} < {1'b0, low_s16} + 25'd2;
        low_s17 <= low_s16;
        high_s17 <= high_s16;
        low_more_s17 <= low_s16 + 24'd1;
        high_less_s17 <= high_s16 - 24'd1;
        root_carry_in_s17 <= root_low[24];
        root_high_s17 <= root_sum_s16[54:24] + root_carry_s16[54:24];
    end

    // stage 17: volatility inside the bracket, new token
    reg  [23:0] volatility;
    wire [23:0] volatility_start = bounds_s17 ? 24'd2 : volatility;
    wire [23:0] low_start = bounds_s17 ? 24'd1 : low_s17;
    wire [23:0] high_start = bounds_s17 ? 24'd3 : high_s17;

    // Compare the upper half before its carry in, and correct by that carry
    wire signed [30:0] root_high = root_high_s17;
    wire below_low = root_high < $signed({7'd0, low_s17});
    wire at_low = root_high == $signed({7'd0, low_s17});
    wire above_high = root_high >= $signed({7'd0, high_s17});
    wire at_high_less = root_high == $signed({7'd0, high_less_s17});
    wire under_bracket = below_low || !root_carry_in_s17 && at_low;
    wire over_bracket = above_high || root_carry_in_s17 && at_high_less;

    // Add the carry in with a carry for each bit taken from all the bits below it
    wire [23:0] increment_carry;

    assign increment_carry[0] = root_carry_in_s17;

    genvar bit_index;
    generate
        for (bit_index = 1; bit_index < 24; bit_index = bit_index + 1) begin : increment
            assign increment_carry[bit_index] = root_carry_in_s17 && &root_high_s17[bit_index-1:0];
        end
    endgenerate

    // Keep v strictly inside the bracket
    always @* begin
        if (under_bracket)
            volatility = low_more_s17;
        else if (over_bracket)
            volatility = high_less_s17;
        else
            volatility = root_high_s17[23:0] ^ increment_carry;
    end

    always @(posedge clk) begin
        if (reset)
            new_valid <= 1'b0;
        else
            new_valid <= valid_s17;
    end

    // Assemble v, lo, hi, k, r, cstar, slot, pass 0 and bounds
    always @(posedge clk) begin
        new_token <= {bounds_s17, 5'd0, fields_s17[99:94], fields_s17[93:70], fields_s17[69:46], fields_s17[45:22], high_start, low_start, volatility_start};
        new_rsqrt_t <= fields_s17[21:0];
    end

endmodule
