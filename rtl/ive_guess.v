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

    // quote from the intake, stage 11
    input      [27:0]  intake_numerator,

    // quote from the intake, stage 12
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

    // stage 9: RCPI data, fraction digits
    reg [31:0] value_s10;
    reg [31:0] slope_s10;

    always @(posedge clk) begin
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
        .ADDENDS(1),
        .EARLY_DIGITS(1)
    ) u_inverse_product (
        .clk(clk),
        .multiplicand(slope_s10),
        .multiplier({1'b0, fraction_s9}),
        .addend({2'd0, value_s10, 15'd0}),
        .sum(inverse_sum_s11),
        .carry(inverse_carry_s11)
    );

    // stage 11: reciprocal of the denominator, or of the update's forward
    reg signed [33:0] inverse_s12;

    // Add in three blocks, the upper two for both carries in
    wire [15:0] inverse_low = {1'b0, inverse_sum_s11[14:0]} + {1'b0, inverse_carry_s11[14:0]};
    wire [17:0] inverse_middle = {1'b0, inverse_sum_s11[31:15]} + {1'b0, inverse_carry_s11[31:15]};
    wire [18:0] inverse_middle_next = {1'b0, inverse_sum_s11[31:15], 1'b1} + {1'b0, inverse_carry_s11[31:15], 1'b1};
    wire [16:0] inverse_high = inverse_sum_s11[48:32] + inverse_carry_s11[48:32];
    wire [17:0] inverse_high_next = {inverse_sum_s11[48:32], 1'b1} + {inverse_carry_s11[48:32], 1'b1};

    // Pick each block by the carry into it
    wire [17:0] inverse_middle_chosen = inverse_low[15] ? inverse_middle_next[18:1] : inverse_middle;
    wire [16:0] inverse_high_chosen = inverse_middle_chosen[17] ? inverse_high_next[17:1] : inverse_high;

    always @(posedge clk) begin
        inverse_s12 <= {inverse_high_chosen, inverse_middle_chosen[16:0]};
    end

    // Give the forward update its reciprocal from the register, since the intake's FWD port is far away
    assign rcpi_inverse = inverse_s12[31:7];

    // stage 12: numerator times reciprocal, bracket ends, as carry-save products
    reg [1:0]   position_s13;
    wire [61:0] quotient_sum_s13;
    wire [61:0] quotient_carry_s13;
    wire [37:0] low_sum_s13;
    wire [37:0] low_carry_s13;
    wire [37:0] high_sum_s13;
    wire [37:0] high_carry_s13;

    // The numerator comes a stage early for its digits
    ive_intake_multiplier #(
        .MULTIPLICAND_WIDTH(34),
        .MULTIPLIER_WIDTH(28),
        .PRODUCT_WIDTH(62),
        .EARLY_DIGITS(1)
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

    // stage 13: lower halves for their carries, upper halves for both carries in
    reg         valid_s14;
    reg [99:0]  fields_s14;
    reg         bounds_s14;
    reg [1:0]   position_s14;
    reg         quotient_carry_in_s14;
    reg [30:0]  quotient_top_s14;
    reg [30:0]  quotient_top_next_s14;
    reg         low_carry_in_s14;
    reg [9:0]   low_bottom_s14;
    reg [17:0]  low_top_s14;
    reg [17:0]  low_top_next_s14;
    reg         high_carry_in_s14;
    reg [9:0]   high_bottom_s14;
    reg [17:0]  high_top_s14;
    reg [17:0]  high_top_next_s14;

    // Split the quotient at bit 31 and the bracket ends at bit 18
    wire [31:0] quotient_bottom = {1'b0, quotient_sum_s13[30:0]} + {1'b0, quotient_carry_s13[30:0]};
    wire [30:0] quotient_top = quotient_sum_s13[61:31] + quotient_carry_s13[61:31];
    wire [31:0] quotient_top_next = {quotient_sum_s13[61:31], 1'b1} + {quotient_carry_s13[61:31], 1'b1};
    wire [18:0] low_bottom = {1'b0, low_sum_s13[17:0]} + {1'b0, low_carry_s13[17:0]};
    wire [17:0] low_top = low_sum_s13[35:18] + low_carry_s13[35:18];
    wire [18:0] low_top_next = {low_sum_s13[35:18], 1'b1} + {low_carry_s13[35:18], 1'b1};
    wire [18:0] high_bottom = {1'b0, high_sum_s13[17:0]} + {1'b0, high_carry_s13[17:0]};
    wire [17:0] high_top = high_sum_s13[35:18] + high_carry_s13[35:18];
    wire [18:0] high_top_next = {high_sum_s13[35:18], 1'b1} + {high_carry_s13[35:18], 1'b1};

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
        quotient_carry_in_s14 <= quotient_bottom[31];
        quotient_top_s14 <= quotient_top;
        quotient_top_next_s14 <= quotient_top_next[31:1];
        low_carry_in_s14 <= low_bottom[18];
        low_bottom_s14 <= low_bottom[17:8];
        low_top_s14 <= low_top;
        low_top_next_s14 <= low_top_next[18:1];
        high_carry_in_s14 <= high_bottom[18];
        high_bottom_s14 <= high_bottom[17:8];
        high_top_s14 <= high_top;
        high_top_next_s14 <= high_top_next[18:1];
    end

    // stage 14: quotient, bracket saturation
    reg               valid_s15;
    reg [99:0]        fields_s15;
    reg               bounds_s15;
    reg signed [30:0] quotient_s15;
    reg [23:0]        low_s15;
    reg [23:0]        high_s15;

    // Pick the upper halves by their carries in
    wire [30:0] quotient_chosen = quotient_carry_in_s14 ? quotient_top_next_s14 : quotient_top_s14;
    wire [27:0] low_chosen = {low_carry_in_s14 ? low_top_next_s14 : low_top_s14, low_bottom_s14};
    wire [27:0] high_chosen = {high_carry_in_s14 ? high_top_next_s14 : high_top_s14, high_bottom_s14};

    // Saturate the bracket ends to 1 and 0 below, 2^24 - 1 above
    wire [23:0] low_saturated = low_chosen[27:24] != 4'd0 ? 24'hFFFFFF : low_chosen[23:0] == 24'd0 ? 24'd1 : low_chosen[23:0];
    wire [23:0] high_saturated = high_chosen[27:24] != 4'd0 ? 24'hFFFFFF : high_chosen[23:0];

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
            2'd0: quotient_s15 <= quotient_chosen;
            2'd1: quotient_s15 <= {quotient_chosen[30], quotient_chosen[30:1]};
            default: quotient_s15 <= {{2{quotient_chosen[30]}}, quotient_chosen[30:2]};
        endcase
    end

    // stage 15: quotient times sqrt(2 pi) as a carry-save product, bracket low end plus one
    reg         valid_s16;
    reg [99:0]  fields_s16;
    reg         bounds_s16;
    reg [23:0]  low_s16;
    reg [23:0]  high_s16;
    reg [24:0]  low_more_s16;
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
        low_more_s16 <= {1'b0, low_s15} + 25'd1;
    end

    // stage 16: volatility for both carries in, narrow bracket
    reg         valid_s17;
    reg [99:0]  fields_s17;
    reg         bounds_s17;
    reg [23:0]  low_s17;
    reg [23:0]  high_s17;
    reg         root_carry_in_s17;
    reg [30:0]  root_high_s17;
    reg [30:0]  root_high_next_s17;

    // Keep only the carry out of the low 24 bits
    wire [24:0] root_low = {1'b0, root_sum_s16[23:0]} + {1'b0, root_carry_s16[23:0]};
    wire [30:0] root_high = root_sum_s16[54:24] + root_carry_s16[54:24];
    wire [31:0] root_high_next = {root_sum_s16[54:24], 1'b1} + {root_carry_s16[54:24], 1'b1};

    always @(posedge clk) begin
        if (reset)
            valid_s17 <= 1'b0;
        else
            valid_s17 <= valid_s16;
    end

    always @(posedge clk) begin
        fields_s17 <= fields_s16;
        bounds_s17 <= bounds_s16 || {1'b0, high_s16} <= low_more_s16;
        low_s17 <= low_s16;
        high_s17 <= high_s16;
        root_carry_in_s17 <= root_low[24];
        root_high_s17 <= root_high;
        root_high_next_s17 <= root_high_next[31:1];
    end

    // stage 17: volatility against the bracket
    reg         valid_s18;
    reg [99:0]  fields_s18;
    reg         bounds_s18;
    reg [23:0]  low_s18;
    reg [23:0]  high_s18;
    reg [23:0]  volatility_s18;
    reg         under_s18;
    reg         over_s18;

    // Compare both sums with the bracket, then pick by the carry in. v stays below 2^30 in
    // magnitude, so the sum with the carry never wraps.
    wire signed [30:0] root = root_high_s17;
    wire signed [30:0] root_next = root_high_next_s17;
    wire signed [30:0] low_wide = {7'd0, low_s17};
    wire signed [30:0] high_wide = {7'd0, high_s17};
    wire under = root_carry_in_s17 ? root_next <= low_wide : root <= low_wide;
    wire over = root_carry_in_s17 ? root_next >= high_wide : root >= high_wide;

    always @(posedge clk) begin
        if (reset)
            valid_s18 <= 1'b0;
        else
            valid_s18 <= valid_s17;
    end

    always @(posedge clk) begin
        fields_s18 <= fields_s17;
        bounds_s18 <= bounds_s17;
        low_s18 <= low_s17;
        high_s18 <= high_s17;
        volatility_s18 <= root_carry_in_s17 ? root_high_next_s17[23:0] : root_high_s17[23:0];
        under_s18 <= under;
        over_s18 <= over;
    end

    // stage 18: volatility inside the bracket, new token
    reg  [23:0] volatility;
    wire [23:0] low_more = low_s18 + 24'd1;
    wire [23:0] high_less = high_s18 - 24'd1;
    wire [23:0] volatility_start = bounds_s18 ? 24'd2 : volatility;
    wire [23:0] low_start = bounds_s18 ? 24'd1 : low_s18;
    wire [23:0] high_start = bounds_s18 ? 24'd3 : high_s18;

    // Keep v strictly inside the bracket
    always @* begin
        if (under_s18)
            volatility = low_more;
        else if (over_s18)
            volatility = high_less;
        else
            volatility = volatility_s18;
    end

    always @(posedge clk) begin
        if (reset)
            new_valid <= 1'b0;
        else
            new_valid <= valid_s18;
    end

    // Assemble v, lo, hi, k, r, cstar, slot, pass 0 and bounds
    always @(posedge clk) begin
        new_token <= {bounds_s18, 5'd0, fields_s18[99:94], fields_s18[93:70], fields_s18[69:46], fields_s18[45:22], high_start, low_start, volatility_start};
        new_rsqrt_t <= fields_s18[21:0];
    end

endmodule
