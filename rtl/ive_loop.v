// Newton loop pass

module ive_loop (
    input              clk,
    input              reset,

    // loop head
    input              head_valid,
    input      [155:0] head_token,
    input              head_bubble,

    // limits
    input      [23:0]  limit_step_tol,
    input      [4:0]   limit_pass_limit,

    // ring access in a bubble
    input              ring_loop_write,
    input      [3:0]   ring_loop_target,
    input      [7:0]   ring_loop_address,
    input      [63:0]  ring_loop_data,
    output reg [63:0]  ring_loop_read_data,
    output             ring_loop_done,

    // loop exit
    output             exit_valid,
    output reg [155:0] exit_token,
    output reg         exit_done,
    output reg [2:0]   exit_status,
    output             exit_early_valid,
    output     [5:0]   exit_early_slot
);

    // token fields
    localparam TOKEN_WIDTH = 156;
    localparam V = 0;
    localparam LOW = 24;
    localparam HIGH = 48;
    localparam K = 72;
    localparam RATIO = 96;
    localparam CSTAR = 120;
    localparam SLOT = 144;
    localparam PASS = 150;
    localparam BOUNDS = 155;

    // ring targets
    localparam TARGET_RCPV = 4'd4;
    localparam TARGET_CDF = 4'd5;
    localparam TARGET_CDFB = 4'd6;
    localparam TARGET_DENS = 4'd7;
    localparam TARGET_RCPG = 4'd8;

    // Shift valid, bubble and token down the stages
    reg  [23:1]                 valid_stage;
    reg  [17:1]                 bubble_stage;
    reg  [22*TOKEN_WIDTH-1:0]   token_stage;

    wire [TOKEN_WIDTH-1:0]      token_4 = token_stage[3*TOKEN_WIDTH +: TOKEN_WIDTH];
    wire [TOKEN_WIDTH-1:0]      token_7 = token_stage[6*TOKEN_WIDTH +: TOKEN_WIDTH];
    wire [TOKEN_WIDTH-1:0]      token_8 = token_stage[7*TOKEN_WIDTH +: TOKEN_WIDTH];
    wire [TOKEN_WIDTH-1:0]      token_13 = token_stage[12*TOKEN_WIDTH +: TOKEN_WIDTH];
    wire [TOKEN_WIDTH-1:0]      token_14 = token_stage[13*TOKEN_WIDTH +: TOKEN_WIDTH];
    wire [TOKEN_WIDTH-1:0]      token_16 = token_stage[15*TOKEN_WIDTH +: TOKEN_WIDTH];
    wire [TOKEN_WIDTH-1:0]      token_17 = token_stage[16*TOKEN_WIDTH +: TOKEN_WIDTH];
    wire [TOKEN_WIDTH-1:0]      token_21 = token_stage[20*TOKEN_WIDTH +: TOKEN_WIDTH];
    wire [TOKEN_WIDTH-1:0]      token_22 = token_stage[21*TOKEN_WIDTH +: TOKEN_WIDTH];

    // Decode ring accesses at each table's own stage
    wire ring_rcpv = head_bubble & (ring_loop_target == TARGET_RCPV);
    wire ring_cdf = bubble_stage[8] & (ring_loop_target == TARGET_CDF);
    wire ring_cdfb = bubble_stage[8] & (ring_loop_target == TARGET_CDFB);
    wire ring_dens = bubble_stage[8] & (ring_loop_target == TARGET_DENS);
    wire ring_rcpg = bubble_stage[13] & (ring_loop_target == TARGET_RCPG);
    wire ring_write_next = ring_loop_write & (ring_rcpv | ring_cdf | ring_dens | ring_rcpg);
    reg  ring_write_done;

    always @(posedge clk) begin
        if (reset) begin
            valid_stage <= 23'd0;
            bubble_stage <= 17'd0;
        end else begin
            valid_stage <= {valid_stage[22:1], head_valid};
            bubble_stage <= ring_write_next ? 17'd0 : {bubble_stage[16:1], head_bubble};
        end
    end

    always @(posedge clk) begin
        token_stage <= {token_stage[21*TOKEN_WIDTH-1:0], head_token};
    end

    // table ports
    reg         rcpv_enable;
    reg         rcpv_write;
    reg  [7:0]  rcpv_address;
    wire [63:0] rcpv_read_data;
    reg         cdfa_enable;
    reg         cdfa_write;
    reg  [7:0]  cdfa_address;
    wire [63:0] cdfa_read_data;
    reg         cdfb_enable;
    reg         cdfb_write;
    reg  [7:0]  cdfb_address;
    wire [63:0] cdfb_read_data;
    reg         dens_enable;
    reg         dens_write;
    reg  [7:0]  dens_address;
    wire [63:0] dens_read_data;
    reg         rcpg_enable;
    reg         rcpg_write;
    reg  [7:0]  rcpg_address;
    wire [63:0] rcpg_read_data;

    // Normalise v and address RCPV (stage 1)
    wire [4:0]  zeros_v;
    wire [23:0] mantissa_v;
    reg  [14:0] fraction_v_1;
    reg  [4:0]  shift_v_1;

    ive_loop_normalize u_normalize_v (
        .value(head_token[V +: 24]),
        .zeros(zeros_v),
        .mantissa(mantissa_v)
    );

    always @(posedge clk) begin
        rcpv_address <= ring_rcpv ? ring_loop_address : mantissa_v[22:15];
        fraction_v_1 <= mantissa_v[14:0];
        shift_v_1 <= 5'd24 - zeros_v;
    end

    // Encode the 1/v fraction during the RCPV access (stage 2)
    wire [23:0] fraction_v_digits;
    reg  [23:0] fraction_v_digits_2;
    reg  [4:0]  shift_v_2;

    ive_loop_booth_encode #(
        .WIDTH(16)
    ) u_fraction_v_digits (
        .multiplier({1'b0, fraction_v_1}),
        .digits(fraction_v_digits)
    );

    always @(posedge clk) begin
        fraction_v_digits_2 <= fraction_v_digits;
        shift_v_2 <= shift_v_1;
    end

    // Register RCPV read data (stage 3)
    reg  [63:0] rcpv_word;
    reg  [23:0] fraction_v_digits_3;
    reg  [4:0]  shift_v_3;

    always @(posedge clk) begin
        rcpv_word <= rcpv_read_data;
        fraction_v_digits_3 <= fraction_v_digits_2;
        shift_v_3 <= shift_v_2;
    end

    // Form the 1/v interpolation partial products (stage 4)
    wire [45:0] reciprocal_v_sum;
    wire [45:0] reciprocal_v_carry;
    reg  [4:0]  shift_v_4;

    ive_loop_multiplier #(
        .MULTIPLICAND_WIDTH(26),
        .MULTIPLIER_WIDTH(16),
        .PRODUCT_WIDTH(46),
        .ADDEND(1)
    ) u_reciprocal_v (
        .clk(clk),
        .multiplicand(rcpv_word[25:0]),
        .digits(fraction_v_digits_3),
        .addend({rcpv_word[62:32], 15'd0}),
        .sum(reciprocal_v_sum),
        .carry(reciprocal_v_carry)
    );

    always @(posedge clk) begin
        shift_v_4 <= shift_v_3;
    end

    // Add up 1/v as Q1.31 and encode k (stage 5)
    wire [45:0] reciprocal_v_total = reciprocal_v_sum + reciprocal_v_carry;
    wire [35:0] k_digits;
    reg  [30:0] inverse_v;
    reg  [35:0] k_digits_5;
    reg  [4:0]  shift_v_5;

    ive_loop_booth_encode #(
        .WIDTH(24)
    ) u_k_digits (
        .multiplier(token_4[K +: 24]),
        .digits(k_digits)
    );

    always @(posedge clk) begin
        inverse_v <= reciprocal_v_total[45:15];
        k_digits_5 <= k_digits;
        shift_v_5 <= shift_v_4;
    end

    // Form the k times 1/v partial products (stage 6)
    wire [54:0] k_product_sum;
    wire [54:0] k_product_carry;
    reg  [4:0]  shift_v_6;

    ive_loop_multiplier #(
        .MULTIPLICAND_WIDTH(32),
        .MULTIPLIER_WIDTH(24),
        .PRODUCT_WIDTH(55),
        .ADDEND(0)
    ) u_k_product (
        .clk(clk),
        .multiplicand({1'b0, inverse_v}),
        .digits(k_digits_5),
        .addend(55'd0),
        .sum(k_product_sum),
        .carry(k_product_carry)
    );

    always @(posedge clk) begin
        shift_v_6 <= shift_v_5;
    end

    // Add up k times 1/v (stage 7)
    reg  [54:0] k_product;
    reg  [4:0]  shift_v_7;

    always @(posedge clk) begin
        k_product <= k_product_sum + k_product_carry;
        shift_v_7 <= shift_v_6;
    end

    // Shift k/v to Q4.19 and clamp it to 26 bits (stage 8)
    wire [45:0] k_over_v_wide = $signed(k_product[54:9]) >>> shift_v_7;
    wire        k_over_v_fits = (k_over_v_wide[45:25] == {21{k_over_v_wide[25]}});
    reg  [25:0] k_over_v;
    reg  [21:0] half_minus_v;

    always @(posedge clk) begin
        if (k_over_v_fits)
            k_over_v <= k_over_v_wide[25:0];
        else
            k_over_v <= {k_over_v_wide[45], {25{~k_over_v_wide[45]}}};
        half_minus_v <= {2'd0, token_7[V+4 +: 20]} - {1'd0, token_7[V+3 +: 21]};
    end

    // Form d1, d2, their magnitudes and table addresses (stage 9). A d that the
    // model saturates lies beyond 6 either way, so only its sign matters.
    wire [26:0] half_v = {7'd0, token_8[V+4 +: 20]};
    wire [26:0] k_over_v_long = {k_over_v[25], k_over_v};
    wire [26:0] half_minus_v_long = {{5{half_minus_v[21]}}, half_minus_v};
    wire [26:0] d1 = half_v - k_over_v_long;
    wire [26:0] d1_negated = k_over_v_long - half_v;
    wire [26:0] d2 = half_minus_v_long - k_over_v_long;
    wire [26:0] d2_negated = k_over_v_long - half_minus_v_long;
    wire [25:0] d1_magnitude = d1[26] ? d1_negated[25:0] : d1[25:0];
    wire [25:0] d2_magnitude = d2[26] ? d2_negated[25:0] : d2[25:0];
    wire [7:0]  d1_index;
    wire [14:0] d1_fraction;
    wire        d1_far;
    wire [7:0]  d2_index;
    wire [14:0] d2_fraction;
    wire        d2_far;
    reg  [14:0] d1_fraction_9;
    reg  [14:0] d2_fraction_9;
    reg  [1:0]  far_9;
    reg  [1:0]  negative_9;

    ive_loop_normal_index u_d1_index (
        .magnitude(d1_magnitude),
        .index(d1_index),
        .fraction(d1_fraction),
        .far(d1_far)
    );

    ive_loop_normal_index u_d2_index (
        .magnitude(d2_magnitude),
        .index(d2_index),
        .fraction(d2_fraction),
        .far(d2_far)
    );

    always @(posedge clk) begin
        cdfa_address <= bubble_stage[8] ? ring_loop_address : d1_index;
        cdfb_address <= bubble_stage[8] ? ring_loop_address : d2_index;
        dens_address <= bubble_stage[8] ? ring_loop_address : d1_index;
        d1_fraction_9 <= d1_fraction;
        d2_fraction_9 <= d2_fraction;
        far_9 <= {d2_far, d1_far};
        negative_9 <= {d2[26], d1[26]};
    end

    // Encode the normal fractions during the table access (stage 10)
    wire [23:0] d1_digits;
    wire [23:0] d2_digits;
    reg  [23:0] d1_digits_10;
    reg  [23:0] d2_digits_10;
    reg  [1:0]  far_10;
    reg  [1:0]  negative_10;

    ive_loop_booth_encode #(
        .WIDTH(16)
    ) u_d1_digits (
        .multiplier({1'b0, d1_fraction_9}),
        .digits(d1_digits)
    );

    ive_loop_booth_encode #(
        .WIDTH(16)
    ) u_d2_digits (
        .multiplier({1'b0, d2_fraction_9}),
        .digits(d2_digits)
    );

    always @(posedge clk) begin
        d1_digits_10 <= d1_digits;
        d2_digits_10 <= d2_digits;
        far_10 <= far_9;
        negative_10 <= negative_9;
    end

    // Register normal table read data (stage 11)
    reg  [63:0] cdfa_word;
    reg  [63:0] cdfb_word;
    reg  [63:0] dens_word;
    reg  [23:0] d1_digits_11;
    reg  [23:0] d2_digits_11;
    reg  [1:0]  far_11;
    reg  [1:0]  negative_11;

    always @(posedge clk) begin
        cdfa_word <= cdfa_read_data;
        cdfb_word <= cdfb_read_data;
        dens_word <= dens_read_data;
        d1_digits_11 <= d1_digits_10;
        d2_digits_11 <= d2_digits_10;
        far_11 <= far_10;
        negative_11 <= negative_10;
    end

    // Form the normal interpolation partial products (stage 12)
    wire [48:0] cdfa_sum;
    wire [48:0] cdfa_carry;
    wire [48:0] cdfb_sum;
    wire [48:0] cdfb_carry;
    wire [48:0] dens_sum;
    wire [48:0] dens_carry;
    reg  [1:0]  far_12;
    reg  [1:0]  negative_12;

    ive_loop_multiplier #(
        .MULTIPLICAND_WIDTH(26),
        .MULTIPLIER_WIDTH(16),
        .PRODUCT_WIDTH(49),
        .ADDEND(1)
    ) u_cdfa_interpolation (
        .clk(clk),
        .multiplicand(cdfa_word[25:0]),
        .digits(d1_digits_11),
        .addend({2'd0, cdfa_word[63:32], 15'd0}),
        .sum(cdfa_sum),
        .carry(cdfa_carry)
    );

    ive_loop_multiplier #(
        .MULTIPLICAND_WIDTH(26),
        .MULTIPLIER_WIDTH(16),
        .PRODUCT_WIDTH(49),
        .ADDEND(1)
    ) u_cdfb_interpolation (
        .clk(clk),
        .multiplicand(cdfb_word[25:0]),
        .digits(d2_digits_11),
        .addend({2'd0, cdfb_word[63:32], 15'd0}),
        .sum(cdfb_sum),
        .carry(cdfb_carry)
    );

    ive_loop_multiplier #(
        .MULTIPLICAND_WIDTH(26),
        .MULTIPLIER_WIDTH(16),
        .PRODUCT_WIDTH(49),
        .ADDEND(1)
    ) u_dens_interpolation (
        .clk(clk),
        .multiplicand(dens_word[25:0]),
        .digits(d1_digits_11),
        .addend({2'd0, dens_word[63:32], 15'd0}),
        .sum(dens_sum),
        .carry(dens_carry)
    );

    always @(posedge clk) begin
        far_12 <= far_11;
        negative_12 <= negative_11;
    end

    // Add up tails and density as Q0.24, zero below 0 and beyond 6 (stage 13)
    wire [48:0] cdfa_total = cdfa_sum + cdfa_carry;
    wire [48:0] cdfb_total = cdfb_sum + cdfb_carry;
    wire [48:0] dens_total = dens_sum + dens_carry;
    reg  [24:0] tail_1;
    reg  [24:0] tail_2;
    reg  [24:0] vega;
    reg  [1:0]  negative_13;

    always @(posedge clk) begin
        tail_1 <= (far_12[0] | cdfa_total[48]) ? 25'd0 : cdfa_total[47:23];
        tail_2 <= (far_12[1] | cdfb_total[48]) ? 25'd0 : cdfb_total[47:23];
        vega <= (far_12[0] | dens_total[48]) ? 25'd0 : dens_total[47:23];
        negative_13 <= negative_12;
    end

    // Normalise vega, address RCPG, form N(d1) - c*, encode the d2 tail (stage 14)
    wire [4:0]  zeros_n;
    wire [23:0] mantissa_n;
    wire [38:0] tail_2_digits;
    wire [26:0] tail_1_long = {2'd0, tail_1};
    wire [26:0] cstar_long = {3'd0, token_13[CSTAR +: 24]};
    wire [26:0] lower_normal_gap = tail_1_long - cstar_long;
    wire [26:0] upper_normal_gap = 27'h1000000 - tail_1_long - cstar_long;
    reg  [14:0] fraction_n_14;
    reg  [4:0]  shift_n_14;
    reg         newton_14;
    reg  [38:0] tail_2_digits_14;
    reg  [26:0] normal_gap_14;
    reg         negative_2_14;

    ive_loop_normalize u_normalize_n (
        .value(vega[23:0]),
        .zeros(zeros_n),
        .mantissa(mantissa_n)
    );

    ive_loop_booth_encode #(
        .WIDTH(26)
    ) u_tail_2_digits (
        .multiplier({1'b0, tail_2}),
        .digits(tail_2_digits)
    );

    always @(posedge clk) begin
        rcpg_address <= bubble_stage[13] ? ring_loop_address : mantissa_n[22:15];
        fraction_n_14 <= mantissa_n[14:0];
        shift_n_14 <= 5'd24 - zeros_n;
        newton_14 <= (vega != 25'd0);
        tail_2_digits_14 <= tail_2_digits;
        normal_gap_14 <= negative_13[0] ? lower_normal_gap : upper_normal_gap;
        negative_2_14 <= negative_13[1];
    end

    // Form e^k times the d2 tail during the RCPG access (stage 15). For d2 >= 0
    // the price needs the ceiling of that product, so add 2^22 - 1 to it.
    wire [50:0] strike_sum;
    wire [50:0] strike_carry;
    wire [23:0] fraction_n_digits;
    wire [27:0] normal_gap_long = {normal_gap_14[26], normal_gap_14};
    wire [27:0] ratio_four = {2'd0, token_14[RATIO +: 24], 2'd0};
    reg  [27:0] price_base_15;
    reg  [23:0] fraction_n_digits_15;
    reg  [4:0]  shift_n_15;
    reg         newton_15;
    reg         negative_2_15;

    ive_loop_multiplier #(
        .MULTIPLICAND_WIDTH(25),
        .MULTIPLIER_WIDTH(26),
        .PRODUCT_WIDTH(51),
        .ADDEND(1)
    ) u_strike_term (
        .clk(clk),
        .multiplicand({1'b0, token_14[RATIO +: 24]}),
        .digits(tail_2_digits_14),
        .addend(negative_2_14 ? 51'd0 : 51'h3FFFFF),
        .sum(strike_sum),
        .carry(strike_carry)
    );

    ive_loop_booth_encode #(
        .WIDTH(16)
    ) u_fraction_n_digits (
        .multiplier({1'b0, fraction_n_14}),
        .digits(fraction_n_digits)
    );

    // Take e^k N(d2) as 4 e^k less e^k times the tail when d2 >= 0
    always @(posedge clk) begin
        price_base_15 <= negative_2_14 ? normal_gap_long : normal_gap_long - ratio_four;
        fraction_n_digits_15 <= fraction_n_digits;
        shift_n_15 <= shift_n_14;
        newton_15 <= newton_14;
        negative_2_15 <= negative_2_14;
    end

    // Register RCPG read data, add up e^k times the d2 tail (stage 16)
    wire [50:0] strike_total = strike_sum + strike_carry;
    reg  [63:0] rcpg_word;
    reg  [27:0] strike_term;
    reg  [27:0] price_base_16;
    reg  [23:0] fraction_n_digits_16;
    reg  [4:0]  shift_n_16;
    reg         newton_16;
    reg         negative_2_16;

    always @(posedge clk) begin
        rcpg_word <= rcpg_read_data;
        strike_term <= strike_total[49:22];
        price_base_16 <= price_base_15;
        fraction_n_digits_16 <= fraction_n_digits_15;
        shift_n_16 <= shift_n_15;
        newton_16 <= newton_15;
        negative_2_16 <= negative_2_15;
    end

    // Form the 1/vega partial products, c(v) - c* and the bracket sums (stage 17)
    wire [45:0] reciprocal_n_sum;
    wire [45:0] reciprocal_n_carry;
    wire [27:0] difference = negative_2_16 ? price_base_16 - strike_term : price_base_16 + strike_term;
    wire [23:0] v_16 = token_16[V +: 24];
    wire [23:0] low_16 = token_16[LOW +: 24];
    wire [23:0] high_16 = token_16[HIGH +: 24];
    reg  [27:0] difference_17;
    reg  [24:0] low_sum_17;
    reg  [24:0] high_sum_17;
    reg  [24:0] low_limit_17;
    reg  [24:0] high_limit_17;
    reg  [4:0]  shift_n_17;
    reg         newton_17;

    ive_loop_multiplier #(
        .MULTIPLICAND_WIDTH(26),
        .MULTIPLIER_WIDTH(16),
        .PRODUCT_WIDTH(46),
        .ADDEND(1)
    ) u_reciprocal_n (
        .clk(clk),
        .multiplicand(rcpg_word[25:0]),
        .digits(fraction_n_digits_16),
        .addend({rcpg_word[62:32], 15'd0}),
        .sum(reciprocal_n_sum),
        .carry(reciprocal_n_carry)
    );

    always @(posedge clk) begin
        difference_17 <= difference;
        low_sum_17 <= {1'b0, low_16} + {1'b0, v_16};
        high_sum_17 <= {1'b0, v_16} + {1'b0, high_16};
        low_limit_17 <= {1'b0, v_16} - {1'b0, low_16};
        high_limit_17 <= {1'b0, v_16} - {1'b0, high_16};
        shift_n_17 <= shift_n_16;
        newton_17 <= newton_16;
    end

    // Add up 1/vega, encode the difference, update the bracket (stage 18). The
    // midpoint moves v by floor(-limit / 2), which is within the tolerance
    // exactly when -2 tol - 1 <= limit <= 2 tol.
    wire [45:0] reciprocal_n_total = reciprocal_n_sum + reciprocal_n_carry;
    wire [41:0] difference_digits;
    wire        difference_positive = ~difference_17[27] & (difference_17 != 28'd0);
    wire [23:0] v_17 = token_17[V +: 24];
    wire [23:0] low_17 = token_17[LOW +: 24];
    wire [23:0] high_17 = token_17[HIGH +: 24];
    wire [26:0] double_tolerance = {2'd0, limit_step_tol, 1'b0};
    wire [26:0] low_limit_long = {{2{low_limit_17[24]}}, low_limit_17};
    wire [26:0] high_limit_long = {{2{high_limit_17[24]}}, high_limit_17};
    wire        low_close = ($signed(low_limit_long) <= $signed(double_tolerance)) & ($signed(low_limit_long) >= -$signed(double_tolerance) - 27'sd1);
    wire        high_close = ($signed(high_limit_long) <= $signed(double_tolerance)) & ($signed(high_limit_long) >= -$signed(double_tolerance) - 27'sd1);
    reg  [30:0] inverse_n;
    reg  [41:0] difference_digits_18;
    reg         positive_18;
    reg  [23:0] low_18;
    reg  [23:0] high_18;
    reg  [23:0] midpoint_18;
    reg  [24:0] limit_18;
    reg         midpoint_close_18;
    reg  [4:0]  shift_n_18;
    reg         newton_18;

    ive_loop_booth_encode #(
        .WIDTH(28)
    ) u_difference_digits (
        .multiplier(difference_17),
        .digits(difference_digits)
    );

    always @(posedge clk) begin
        inverse_n <= reciprocal_n_total[45:15];
        difference_digits_18 <= difference_digits;
        positive_18 <= difference_positive;
        low_18 <= difference_positive ? low_17 : v_17;
        high_18 <= difference_positive ? v_17 : high_17;
        midpoint_18 <= difference_positive ? low_sum_17[24:1] : high_sum_17[24:1];
        limit_18 <= difference_positive ? low_limit_17 : high_limit_17;
        midpoint_close_18 <= difference_positive ? low_close : high_close;
        shift_n_18 <= shift_n_17;
        newton_18 <= newton_17;
    end

    // Form the step partial products (stage 19)
    wire [58:0] step_sum;
    wire [58:0] step_carry;
    reg         positive_19;
    reg  [23:0] low_19;
    reg  [23:0] high_19;
    reg  [23:0] midpoint_19;
    reg  [24:0] limit_19;
    reg         midpoint_close_19;
    reg  [4:0]  shift_n_19;
    reg         newton_19;

    ive_loop_multiplier #(
        .MULTIPLICAND_WIDTH(32),
        .MULTIPLIER_WIDTH(28),
        .PRODUCT_WIDTH(59),
        .ADDEND(0)
    ) u_step (
        .clk(clk),
        .multiplicand({1'b0, inverse_n}),
        .digits(difference_digits_18),
        .addend(59'd0),
        .sum(step_sum),
        .carry(step_carry)
    );

    always @(posedge clk) begin
        positive_19 <= positive_18;
        low_19 <= low_18;
        high_19 <= high_18;
        midpoint_19 <= midpoint_18;
        limit_19 <= limit_18;
        midpoint_close_19 <= midpoint_close_18;
        shift_n_19 <= shift_n_18;
        newton_19 <= newton_18;
    end

    // Add up the step product (stage 20)
    reg  [58:0] step_product;
    reg         positive_20;
    reg  [23:0] low_20;
    reg  [23:0] high_20;
    reg  [23:0] midpoint_20;
    reg  [24:0] limit_20;
    reg         midpoint_close_20;
    reg  [4:0]  shift_n_20;
    reg         newton_20;

    always @(posedge clk) begin
        step_product <= step_sum + step_carry;
        positive_20 <= positive_19;
        low_20 <= low_19;
        high_20 <= high_19;
        midpoint_20 <= midpoint_19;
        limit_20 <= limit_19;
        midpoint_close_20 <= midpoint_close_19;
        shift_n_20 <= shift_n_19;
        newton_20 <= newton_19;
    end

    // Shift the step to Q2.22 (stage 21). A step of 2^24 or more in size never
    // lands inside the bracket, so 25 bits and a flag will do.
    wire [50:0] step_wide = $signed(step_product[58:8]) >>> shift_n_20;
    reg  [24:0] step_21;
    reg         step_fits_21;
    reg         positive_21;
    reg  [23:0] low_21;
    reg  [23:0] high_21;
    reg  [23:0] midpoint_21;
    reg  [24:0] limit_21;
    reg         midpoint_close_21;
    reg         newton_21;

    always @(posedge clk) begin
        step_21 <= step_wide[24:0];
        step_fits_21 <= (step_wide[50:24] == {27{step_wide[24]}});
        positive_21 <= positive_20;
        low_21 <= low_20;
        high_21 <= high_20;
        midpoint_21 <= midpoint_20;
        limit_21 <= limit_20;
        midpoint_close_21 <= midpoint_close_20;
        newton_21 <= newton_20;
    end

    // Compare the step, form the Newton candidate, count the pass (stage 22)
    wire [25:0] step_long = {step_21[24], step_21};
    wire [25:0] limit_long = {limit_21[24], limit_21};
    wire [25:0] tolerance_long = {2'd0, limit_step_tol};
    wire [5:0]  passes = {1'b0, token_21[PASS +: 5]} + 6'd1;
    reg         step_fits_22;
    reg         step_zero_22;
    reg         step_negative_22;
    reg         below_limit_22;
    reg         above_limit_22;
    reg         step_close_22;
    reg  [23:0] candidate_22;
    reg  [5:0]  passes_22;
    reg         pass_reached_22;
    reg         midpoint_close_22;
    reg         positive_22;
    reg  [23:0] low_22;
    reg  [23:0] high_22;
    reg  [23:0] midpoint_22;
    reg         newton_22;

    always @(posedge clk) begin
        step_fits_22 <= step_fits_21;
        step_zero_22 <= (step_21 == 25'd0);
        step_negative_22 <= step_21[24];
        below_limit_22 <= $signed(step_long) < $signed(limit_long);
        above_limit_22 <= $signed(step_long) > $signed(limit_long);
        step_close_22 <= ($signed(step_long) <= $signed(tolerance_long)) & ($signed(step_long) >= -$signed(tolerance_long));
        candidate_22 <= token_21[V +: 24] - step_21[23:0];
        passes_22 <= passes;
        pass_reached_22 <= (passes >= {1'b0, limit_pass_limit});
        midpoint_close_22 <= midpoint_close_21;
        positive_22 <= positive_21;
        low_22 <= low_21;
        high_22 <= high_21;
        midpoint_22 <= midpoint_21;
        newton_22 <= newton_21;
    end

    // Decide and exit (stage 23)
    wire [23:0] v_next;
    wire        done;
    wire [2:0]  status;

    ive_loop_decision u_decision (
        .newton(newton_22),
        .bounds(token_22[BOUNDS]),
        .pass_reached(pass_reached_22),
        .difference_positive(positive_22),
        .step_fits(step_fits_22),
        .step_zero(step_zero_22),
        .step_negative(step_negative_22),
        .below_limit(below_limit_22),
        .above_limit(above_limit_22),
        .step_close(step_close_22),
        .midpoint_close(midpoint_close_22),
        .candidate(candidate_22),
        .midpoint(midpoint_22),
        .v_next(v_next),
        .done(done),
        .status(status)
    );

    always @(posedge clk) begin
        if (reset)
            exit_done <= 1'b0;
        else
            exit_done <= valid_stage[22] & done;
    end

    always @(posedge clk) begin
        exit_token <= {token_22[BOUNDS], passes_22[4:0], token_22[SLOT +: 6], token_22[CSTAR +: 24], token_22[RATIO +: 24], token_22[K +: 24], high_22, low_22, v_next};
        exit_status <= status;
    end

    assign exit_valid = valid_stage[23];
    assign exit_early_valid = valid_stage[22];
    assign exit_early_slot = token_22[SLOT +: 6];

    // Enable a table only for a token or a matching bubble
    always @(posedge clk) begin
        if (reset) begin
            rcpv_enable <= 1'b0;
            rcpv_write <= 1'b0;
            cdfa_enable <= 1'b0;
            cdfa_write <= 1'b0;
            cdfb_enable <= 1'b0;
            cdfb_write <= 1'b0;
            dens_enable <= 1'b0;
            dens_write <= 1'b0;
            rcpg_enable <= 1'b0;
            rcpg_write <= 1'b0;
        end else begin
            rcpv_enable <= head_valid | ring_rcpv;
            rcpv_write <= ring_rcpv & ring_loop_write;
            cdfa_enable <= valid_stage[8] | ring_cdf;
            cdfa_write <= ring_cdf & ring_loop_write;
            cdfb_enable <= valid_stage[8] | ring_cdf | ring_cdfb;
            cdfb_write <= ring_cdf & ring_loop_write;
            dens_enable <= valid_stage[8] | ring_dens;
            dens_write <= ring_dens & ring_loop_write;
            rcpg_enable <= valid_stage[13] | ring_rcpg;
            rcpg_write <= ring_rcpg & ring_loop_write;
        end
    end

    // Decode the ring target into registers for the read data select. The ring core holds the
    // target from before the bubble request, and the first word register fills three cycles
    // after the bubble, so the decode is settled long before it is used.
    reg  [4:0]  read_target;

    always @(posedge clk) begin
        read_target <= {ring_loop_target == TARGET_RCPG, ring_loop_target == TARGET_DENS,
                        ring_loop_target == TARGET_CDFB, ring_loop_target == TARGET_CDF,
                        ring_loop_target == TARGET_RCPV};
    end

    // Return ring read data from the word registers
    always @(posedge clk) begin
        if (bubble_stage[3] & read_target[0])
            ring_loop_read_data <= rcpv_word;
        else if (bubble_stage[11] & read_target[1])
            ring_loop_read_data <= cdfa_word;
        else if (bubble_stage[11] & read_target[2])
            ring_loop_read_data <= cdfb_word;
        else if (bubble_stage[11] & read_target[3])
            ring_loop_read_data <= dens_word;
        else if (bubble_stage[16] & read_target[4])
            ring_loop_read_data <= rcpg_word;
    end

    // Report a write done in the cycle its table takes the word, and retire the bubble then, so a
    // core reset after the write cannot report it dropped and the bubble cannot serve the next access
    always @(posedge clk) begin
        if (reset)
            ring_write_done <= 1'b0;
        else
            ring_write_done <= ring_write_next;
    end

    assign ring_loop_done = ring_write_done | bubble_stage[17] & !ring_loop_write;

    // Tables. Write data comes straight from the ring core, which holds it from
    // the bubble until ring_loop_done.
    ive_sram_256x64 u_rcpv (
        .clk(clk),
        .enable(rcpv_enable),
        .write(rcpv_write),
        .address(rcpv_address),
        .write_data(ring_loop_data),
        .read_data(rcpv_read_data)
    );

    ive_sram_256x64 u_cdfa (
        .clk(clk),
        .enable(cdfa_enable),
        .write(cdfa_write),
        .address(cdfa_address),
        .write_data(ring_loop_data),
        .read_data(cdfa_read_data)
    );

    ive_sram_256x64 u_cdfb (
        .clk(clk),
        .enable(cdfb_enable),
        .write(cdfb_write),
        .address(cdfb_address),
        .write_data(ring_loop_data),
        .read_data(cdfb_read_data)
    );

    ive_sram_256x64 u_dens (
        .clk(clk),
        .enable(dens_enable),
        .write(dens_write),
        .address(dens_address),
        .write_data(ring_loop_data),
        .read_data(dens_read_data)
    );

    ive_sram_256x64 u_rcpg (
        .clk(clk),
        .enable(rcpg_enable),
        .write(rcpg_write),
        .address(rcpg_address),
        .write_data(ring_loop_data),
        .read_data(rcpg_read_data)
    );

endmodule
