// Quote intake

module ive_intake (
    input              clk,
    input              reset,

    // intake entry
    input              msg_valid,
    input      [1:0]   msg_kind,
    input      [5:0]   msg_slot,
    input      [31:0]  msg_value,
    input      [10:0]  msg_context,
    input              msg_side,
    input      [7:0]   msg_forward,
    input              msg_write,
    input      [3:0]   msg_target,
    input      [9:0]   msg_address,
    input      [127:0] msg_data,
    output reg         intake_hold,
    output reg         intake_ring_done,
    output reg [127:0] intake_ring_read_data,

    input      [23:0]  limit_k_limit,

    // RCPI access, stage 8
    output reg         rcpi_enable,
    output reg         rcpi_write,
    output reg [7:0]   rcpi_address,
    output     [63:0]  rcpi_write_data,
    output reg [14:0]  rcpi_fraction,
    input      [63:0]  rcpi_read_data,
    input      [24:0]  rcpi_inverse,

    // quote to the initial guess, stage 11
    output reg [27:0]  intake_numerator,

    // quote to the initial guess, stage 12
    output reg [11:0]  intake_sqrt_t,
    output reg [1:0]   intake_position,

    // quote to the initial guess, stage 13
    output reg         intake_valid,
    output reg [5:0]   intake_slot,
    output reg [23:0]  intake_k,
    output reg [23:0]  intake_ratio,
    output reg [23:0]  intake_cstar,
    output reg         intake_bounds,
    output reg [21:0]  intake_rsqrt_t
);

    // message kinds
    localparam KIND_QUOTE = 2'd0;
    localparam KIND_UPDATE = 2'd1;
    localparam KIND_RING = 2'd2;

    // ring targets
    localparam TARGET_CONTEXT = 4'd0;
    localparam TARGET_FORWARD = 4'd1;
    localparam TARGET_LOG = 4'd2;
    localparam TARGET_RCPI = 4'd3;

    // ln 2 as Q32
    localparam signed [36:0] LN2 = 37'sd2977044472;

    // message valid bits, one per stage
    reg [12:1] quote_valid;
    reg [13:1] update_valid;
    reg [2:1]  ring_context_valid;
    reg [2:1]  ring_other_valid;
    reg [4:1]  ring_forward_valid;
    reg [9:1]  ring_log_valid;
    reg [9:1]  ring_rcpi_valid;

    // ring access in flight
    reg         ring_write;
    reg [9:0]   ring_address;
    reg [127:0] ring_data;

    // forward update in flight
    reg [7:0]   update_number;
    reg [31:0]  update_forward;
    reg         update_zero;
    reg [5:0]   update_zeros;
    reg [7:0]   update_index;
    reg [14:0]  update_fraction;
    reg [5:0]   update_shift_high;
    reg [5:0]   update_shift_low;

    // memory ports
    reg [3:0]   context_enable;
    reg         context_write;
    reg [7:0]   context_address;
    reg         forward_enable;
    reg         forward_write;
    reg [7:0]   forward_address;
    reg [63:0]  forward_write_data;
    reg         log_enable;
    reg         log_write;
    reg [7:0]   log_address;
    wire [127:0] context_read0;
    wire [127:0] context_read1;
    wire [127:0] context_read2;
    wire [127:0] context_read3;
    wire [63:0]  forward_read;
    wire [63:0]  log_read;

    // entry decode
    wire enter_quote = msg_valid && msg_kind == KIND_QUOTE;
    wire enter_update = msg_valid && msg_kind == KIND_UPDATE;
    wire enter_ring = msg_valid && msg_kind == KIND_RING;
    wire [1:0] enter_memory = enter_ring ? msg_address[9:8] : msg_context[10:9];

    // Decode the ring target once, so that each valid bit ends at its own memory. A target
    // without an intake memory completes in stage 2 and changes nothing.
    wire enter_ring_context = enter_ring && msg_target == TARGET_CONTEXT;
    wire enter_ring_other = enter_ring && msg_target[3:2] != 2'd0;
    wire enter_ring_forward = enter_ring && msg_target == TARGET_FORWARD;
    wire enter_ring_log = enter_ring && msg_target == TARGET_LOG;
    wire enter_ring_rcpi = enter_ring && msg_target == TARGET_RCPI;
    wire enter_context = enter_quote || enter_ring_context;

    // Advance the valid bits
    always @(posedge clk) begin
        if (reset) begin
            quote_valid <= 12'd0;
            update_valid <= 13'd0;
            ring_context_valid <= 2'd0;
            ring_other_valid <= 2'd0;
            ring_forward_valid <= 4'd0;
            ring_log_valid <= 9'd0;
            ring_rcpi_valid <= 9'd0;
        end else begin
            quote_valid <= {quote_valid[11:1], enter_quote};
            update_valid <= {update_valid[12:1], enter_update};
            ring_context_valid <= {ring_context_valid[1], enter_ring_context};
            ring_other_valid <= {ring_other_valid[1], enter_ring_other};
            ring_forward_valid <= {ring_forward_valid[3:1], enter_ring_forward};
            ring_log_valid <= {ring_log_valid[8:1], enter_ring_log};
            ring_rcpi_valid <= {ring_rcpi_valid[8:1], enter_ring_rcpi};
        end
    end

    // Hold the link until the update has written its forward word
    always @(posedge clk) begin
        if (reset)
            intake_hold <= 1'b0;
        else
            intake_hold <= enter_update || intake_hold && !update_valid[13];
    end

    // The ring core sends its next access only after intake_ring_done, so one set of registers holds the access in flight.
    always @(posedge clk) begin
        if (enter_ring) begin
            ring_write <= msg_write;
            ring_address <= msg_address;
            ring_data <= msg_data;
        end
    end

    // Keep the forward update until its write, which the hold makes the only one in flight
    always @(posedge clk) begin
        if (enter_update) begin
            update_number <= msg_forward;
            update_forward <= msg_value;
        end
    end

    // stage 0: entry, CTX address
    reg [5:0]  slot_s1;
    reg        side_s1;
    reg [31:0] price_s1;
    reg        half_s1;
    reg [1:0]  memory_s1;

    always @(posedge clk) begin
        if (reset)
            context_enable <= 4'd0;
        else
            context_enable <= {4{enter_context}} & (4'd1 << enter_memory);
    end

    always @(posedge clk) begin
        context_write <= enter_ring && msg_write;
        context_address <= enter_ring ? msg_address[7:0] : msg_context[8:1];
        slot_s1 <= msg_slot;
        side_s1 <= msg_side;
        price_s1 <= msg_value;
        half_s1 <= msg_context[0];
        memory_s1 <= enter_memory;
    end

    ive_sram_256x128 u_ctx0 (
        .clk(clk),
        .enable(context_enable[0]),
        .write(context_write),
        .address(context_address),
        .write_data(ring_data),
        .read_data(context_read0)
    );

    ive_sram_256x128 u_ctx1 (
        .clk(clk),
        .enable(context_enable[1]),
        .write(context_write),
        .address(context_address),
        .write_data(ring_data),
        .read_data(context_read1)
    );

    ive_sram_256x128 u_ctx2 (
        .clk(clk),
        .enable(context_enable[2]),
        .write(context_write),
        .address(context_address),
        .write_data(ring_data),
        .read_data(context_read2)
    );

    ive_sram_256x128 u_ctx3 (
        .clk(clk),
        .enable(context_enable[3]),
        .write(context_write),
        .address(context_address),
        .write_data(ring_data),
        .read_data(context_read3)
    );

    // stage 1: CTX access, update leading zeros
    reg [5:0]  slot_s2;
    reg        side_s2;
    reg [31:0] price_s2;
    reg        half_s2;
    reg [1:0]  memory_s2;
    reg [5:0]  forward_zeros;
    integer    bit_index;

    // Count the forward's leading zeros
    always @* begin
        forward_zeros = 6'd0;
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
            if (update_forward[bit_index])
                forward_zeros = 6'd31 - bit_index[5:0];
        end
    end

    always @(posedge clk) begin
        if (update_valid[1]) begin
            update_zero <= update_forward == 32'd0;
            update_zeros <= forward_zeros;
        end
    end

    always @(posedge clk) begin
        slot_s2 <= slot_s1;
        side_s2 <= side_s1;
        price_s2 <= price_s1;
        half_s2 <= half_s1;
        memory_s2 <= memory_s1;
    end

    // stage 2: context word, FWD address, update normalization
    reg [127:0] context_line;
    reg [5:0]   slot_s3;
    reg         side_s3;
    reg [31:0]  price_s3;
    reg [4:0]   strike_exponent_s3;
    reg [16:0]  strike_fraction_s3;
    reg [11:0]  sqrt_t_s3;
    reg [21:0]  rsqrt_t_s3;

    always @* begin
        case (memory_s2)
            2'd0: context_line = context_read0;
            2'd1: context_line = context_read1;
            2'd2: context_line = context_read2;
            default: context_line = context_read3;
        endcase
    end

    wire [63:0] context_word = half_s2 ? context_line[127:64] : context_line[63:0];

    // Shift the forward to a mantissa in [1, 2)
    wire [31:0] forward_normalized = update_forward << update_zeros[4:0];

    always @(posedge clk) begin
        if (update_valid[2]) begin
            update_index <= forward_normalized[30:23];
            update_fraction <= forward_normalized[22:8];
            update_shift_high <= 6'd17 + update_zeros;
            update_shift_low <= 6'd16 + update_zeros;
        end
    end

    always @(posedge clk) begin
        slot_s3 <= slot_s2;
        side_s3 <= side_s2;
        price_s3 <= price_s2;
        strike_exponent_s3 <= context_word[55:51];
        strike_fraction_s3 <= context_word[50:34];
        sqrt_t_s3 <= context_word[33:22];
        rsqrt_t_s3 <= context_word[21:0];
    end

    // Share the FWD port between quotes, ring accesses and the update's write
    reg  [5:0]  update_shift;
    reg  [23:0] update_mantissa;
    wire [63:0] update_word;

    // Choose the reciprocal's mantissa by its top bit. The initial guess gives bits 31:7 from a
    // register in stage 12, so the long wire from RCPI to FWD has the whole stage.
    always @* begin
        if (rcpi_inverse[24]) begin
            update_mantissa = rcpi_inverse[24:1];
            update_shift = update_shift_high;
        end else begin
            update_mantissa = rcpi_inverse[23:0];
            update_shift = update_shift_low;
        end
    end

    assign update_word = update_zero ? 64'd0 : {update_forward, 2'b00, update_shift, update_mantissa};

    always @(posedge clk) begin
        if (reset)
            forward_enable <= 1'b0;
        else
            forward_enable <= quote_valid[2] || ring_forward_valid[2] || update_valid[12];
    end

    always @(posedge clk) begin
        if (update_valid[12]) begin
            forward_write <= 1'b1;
            forward_address <= update_number;
        end else if (ring_forward_valid[2]) begin
            forward_write <= ring_write;
            forward_address <= ring_address[7:0];
        end else begin
            forward_write <= 1'b0;
            forward_address <= context_word[63:56];
        end
    end

    always @(posedge clk) begin
        if (update_valid[12])
            forward_write_data <= update_word;
        else if (ring_forward_valid[2])
            forward_write_data <= ring_data[63:0];
    end

    // stage 3: FWD access
    reg [5:0]  slot_s4;
    reg        side_s4;
    reg [31:0] price_s4;
    reg [4:0]  strike_exponent_s4;
    reg [16:0] strike_fraction_s4;
    reg [11:0] sqrt_t_s4;
    reg [21:0] rsqrt_t_s4;

    ive_sram_256x64 u_fwd (
        .clk(clk),
        .enable(forward_enable),
        .write(forward_write),
        .address(forward_address),
        .write_data(forward_write_data),
        .read_data(forward_read)
    );

    always @(posedge clk) begin
        slot_s4 <= slot_s3;
        side_s4 <= side_s3;
        price_s4 <= price_s3;
        strike_exponent_s4 <= strike_exponent_s3;
        strike_fraction_s4 <= strike_fraction_s3;
        sqrt_t_s4 <= sqrt_t_s3;
        rsqrt_t_s4 <= rsqrt_t_s3;
    end

    // stage 4: forward word, multiplier digits
    reg [5:0]  slot_s5;
    reg        side_s5;
    reg [31:0] price_s5;
    reg [4:0]  strike_exponent_s5;
    reg [11:0] sqrt_t_s5;
    reg [21:0] rsqrt_t_s5;
    reg [23:0] inverse_s5;
    reg [5:0]  shift_s5;

    always @(posedge clk) begin
        slot_s5 <= slot_s4;
        side_s5 <= side_s4;
        price_s5 <= price_s4;
        strike_exponent_s5 <= strike_exponent_s4;
        sqrt_t_s5 <= sqrt_t_s4;
        rsqrt_t_s5 <= rsqrt_t_s4;
        inverse_s5 <= forward_read[23:0];
        shift_s5 <= forward_read[29:24];
    end

    // stage 5: K/F and C/F as carry-save products
    reg [5:0]   slot_s6;
    reg         side_s6;
    reg [11:0]  sqrt_t_s6;
    reg [21:0]  rsqrt_t_s6;
    reg [7:0]   exponent_s6;
    reg [5:0]   call_amount_s6;
    reg         inverse_zero_s6;
    wire [43:0] strike_sum_s6;
    wire [43:0] strike_carry_s6;
    wire [57:0] price_sum_s6;
    wire [57:0] price_carry_s6;

    // Both multipliers take their digits from stage 4
    ive_intake_multiplier #(
        .MULTIPLICAND_WIDTH(25),
        .MULTIPLIER_WIDTH(20),
        .PRODUCT_WIDTH(44),
        .EARLY_DIGITS(1)
    ) u_strike_product (
        .clk(clk),
        .multiplicand({1'b0, inverse_s5}),
        .multiplier({3'b001, strike_fraction_s4}),
        .addend(44'd0),
        .sum(strike_sum_s6),
        .carry(strike_carry_s6)
    );

    ive_intake_multiplier #(
        .MULTIPLICAND_WIDTH(33),
        .MULTIPLIER_WIDTH(26),
        .PRODUCT_WIDTH(58),
        .EARLY_DIGITS(1)
    ) u_price_product (
        .clk(clk),
        .multiplicand({1'b0, price_s5}),
        .multiplier({2'b00, forward_read[23:0]}),
        .addend(58'd0),
        .sum(price_sum_s6),
        .carry(price_carry_s6)
    );

    always @(posedge clk) begin
        slot_s6 <= slot_s5;
        side_s6 <= side_s5;
        sqrt_t_s6 <= sqrt_t_s5;
        rsqrt_t_s6 <= rsqrt_t_s5;
        exponent_s6 <= {3'd0, strike_exponent_s5} + {2'd0, shift_s5} - 8'd48;
        call_amount_s6 <= ~shift_s5;
        inverse_zero_s6 <= inverse_s5 == 24'd0;
    end

    // stage 6: K/F and C/F in blocks for both carries in, ratio exponent choices
    reg [5:0]  slot_s7;
    reg        side_s7;
    reg [11:0] sqrt_t_s7;
    reg [21:0] rsqrt_t_s7;
    reg        strike_carry_in_s7;
    reg [24:0] strike_top_s7;
    reg [24:0] strike_top_next_s7;
    reg [14:0] price_block0_s7;
    reg [14:0] price_block1_s7;
    reg [14:0] price_block1_next_s7;
    reg [14:0] price_block2_s7;
    reg [14:0] price_block2_next_s7;
    reg [13:0] price_block3_s7;
    reg [13:0] price_block3_next_s7;
    reg [5:0]  call_amount_s7;
    reg        inverse_zero_s7;
    reg        inside_low_s7;
    reg        inside_high_s7;
    reg [3:0]  exponent_low_s7;
    reg [3:0]  exponent_high_s7;
    reg [3:0]  amount_low_s7;
    reg [3:0]  amount_high_s7;

    // Split K/F at bit 17, keeping only the carry of the bits below
    wire [17:0] strike_bottom = {1'b0, strike_sum_s6[16:0]} + {1'b0, strike_carry_s6[16:0]};
    wire [24:0] strike_top = strike_sum_s6[41:17] + strike_carry_s6[41:17];
    wire [25:0] strike_top_next = {strike_sum_s6[41:17], 1'b1} + {strike_carry_s6[41:17], 1'b1};

    // Split C/F into 14-bit blocks, each with its carry out
    wire [14:0] price_block0 = {1'b0, price_sum_s6[13:0]} + {1'b0, price_carry_s6[13:0]};
    wire [14:0] price_block1 = {1'b0, price_sum_s6[27:14]} + {1'b0, price_carry_s6[27:14]};
    wire [15:0] price_block1_next = {1'b0, price_sum_s6[27:14], 1'b1} + {1'b0, price_carry_s6[27:14], 1'b1};
    wire [14:0] price_block2 = {1'b0, price_sum_s6[41:28]} + {1'b0, price_carry_s6[41:28]};
    wire [15:0] price_block2_next = {1'b0, price_sum_s6[41:28], 1'b1} + {1'b0, price_carry_s6[41:28], 1'b1};
    wire [13:0] price_block3 = price_sum_s6[55:42] + price_carry_s6[55:42];
    wire [14:0] price_block3_next = {price_sum_s6[55:42], 1'b1} + {price_carry_s6[55:42], 1'b1};

    // Try both exponents, for a product below and at 2^41
    wire signed [7:0] exponent_low = exponent_s6;
    wire signed [7:0] exponent_high = exponent_s6 + 8'sd1;
    wire inside_low = exponent_low >= -8'sd8 && exponent_low <= 8'sd1;
    wire inside_high = exponent_high >= -8'sd8 && exponent_high <= 8'sd1;

    always @(posedge clk) begin
        slot_s7 <= slot_s6;
        side_s7 <= side_s6;
        sqrt_t_s7 <= sqrt_t_s6;
        rsqrt_t_s7 <= rsqrt_t_s6;
        strike_carry_in_s7 <= strike_bottom[17];
        strike_top_s7 <= strike_top;
        strike_top_next_s7 <= strike_top_next[25:1];
        price_block0_s7 <= price_block0;
        price_block1_s7 <= price_block1;
        price_block1_next_s7 <= price_block1_next[15:1];
        price_block2_s7 <= price_block2;
        price_block2_next_s7 <= price_block2_next[15:1];
        price_block3_s7 <= price_block3;
        price_block3_next_s7 <= price_block3_next[14:1];
        call_amount_s7 <= call_amount_s6;
        inverse_zero_s7 <= inverse_zero_s6;
        inside_low_s7 <= inside_low;
        inside_high_s7 <= inside_high;
        exponent_low_s7 <= inside_low ? exponent_low[3:0] : 4'd0;
        exponent_high_s7 <= inside_high ? exponent_high[3:0] : 4'd0;
        amount_low_s7 <= inside_low ? 4'd1 - exponent_low[3:0] : 4'd1;
        amount_high_s7 <= inside_high ? 4'd1 - exponent_high[3:0] : 4'd1;
    end

    // stage 7: ratio, LOG and RCPI addresses, C/F from its blocks
    reg [5:0]  slot_s8;
    reg        side_s8;
    reg [11:0] sqrt_t_s8;
    reg [21:0] rsqrt_t_s8;
    reg [23:0] ratio_s8;
    reg [55:0] price_product_s8;
    reg [5:0]  call_amount_s8;
    reg        bounds_s8;
    reg [3:0]  exponent_s8;
    reg [14:0] log_fraction_s8;
    reg [1:0]  position_s8;
    reg [7:0]  denominator_index;
    reg [14:0] denominator_fraction;
    reg [1:0]  denominator_position;

    // Pick the upper part of K/F by the carry into it
    wire [24:0] strike_product = strike_carry_in_s7 ? strike_top_next_s7 : strike_top_s7;

    // Normalize K/F to a mantissa in [1, 2)
    wire        product_top = strike_product[24];
    wire [23:0] ratio_mantissa = product_top ? strike_product[24:1] : strike_product[23:0];
    wire [3:0]  ratio_amount = product_top ? amount_high_s7 : amount_low_s7;
    wire [23:0] ratio = ratio_mantissa >> ratio_amount;

    // Find the denominator 1 + 4r as a mantissa
    wire [26:0] denominator = {1'b0, ratio, 2'b00} + 27'h1000000;

    always @* begin
        if (denominator[26]) begin
            denominator_index = denominator[25:18];
            denominator_fraction = denominator[17:3];
            denominator_position = 2'd2;
        end else if (denominator[25]) begin
            denominator_index = denominator[24:17];
            denominator_fraction = denominator[16:2];
            denominator_position = 2'd1;
        end else begin
            denominator_index = denominator[23:16];
            denominator_fraction = denominator[15:1];
            denominator_position = 2'd0;
        end
    end

    // Carry from block to block of C/F
    wire        price_carry14 = price_block0_s7[14];
    wire [14:0] price_block1_chosen = price_carry14 ? price_block1_next_s7 : price_block1_s7;
    wire        price_carry28 = price_block1_chosen[14];
    wire [14:0] price_block2_chosen = price_carry28 ? price_block2_next_s7 : price_block2_s7;
    wire        price_carry42 = price_block2_chosen[14];
    wire [13:0] price_block3_chosen = price_carry42 ? price_block3_next_s7 : price_block3_s7;

    always @(posedge clk) begin
        slot_s8 <= slot_s7;
        side_s8 <= side_s7;
        sqrt_t_s8 <= sqrt_t_s7;
        rsqrt_t_s8 <= rsqrt_t_s7;
        ratio_s8 <= ratio;
        price_product_s8 <= {price_block3_chosen, price_block2_chosen[13:0], price_block1_chosen[13:0], price_block0_s7[13:0]};
        call_amount_s8 <= call_amount_s7;
        bounds_s8 <= inverse_zero_s7 || !(product_top ? inside_high_s7 : inside_low_s7);
        exponent_s8 <= product_top ? exponent_high_s7 : exponent_low_s7;
        log_fraction_s8 <= ratio_mantissa[14:0];
        position_s8 <= denominator_position;
    end

    // Address LOG and RCPI
    always @(posedge clk) begin
        if (reset) begin
            log_enable <= 1'b0;
            rcpi_enable <= 1'b0;
        end else begin
            log_enable <= quote_valid[7] || ring_log_valid[7];
            rcpi_enable <= quote_valid[7] || update_valid[7] || ring_rcpi_valid[7];
        end
    end

    always @(posedge clk) begin
        log_write <= ring_log_valid[7] && ring_write;
        log_address <= ring_log_valid[7] ? ring_address[7:0] : ratio_mantissa[22:15];
        rcpi_write <= ring_rcpi_valid[7] && ring_write;
        if (ring_rcpi_valid[7])
            rcpi_address <= ring_address[7:0];
        else if (update_valid[7])
            rcpi_address <= update_index;
        else
            rcpi_address <= denominator_index;
        rcpi_fraction <= update_valid[7] ? update_fraction : denominator_fraction;
    end

    assign rcpi_write_data = ring_data[63:0];

    // stage 8: LOG and RCPI access, C/F scaled, bounds of C/F
    reg [5:0]         slot_s9;
    reg               side_s9;
    reg [11:0]        sqrt_t_s9;
    reg [21:0]        rsqrt_t_s9;
    reg [23:0]        ratio_s9;
    reg [25:0]        call_s9;
    reg               call_large_s9;
    reg [25:0]        call_lower_s9;
    reg               bounds_s9;
    reg signed [36:0] log_offset_s9;
    reg [14:0]        log_fraction_s9;
    reg [1:0]         position_s9;

    ive_sram_256x64 u_log (
        .clk(clk),
        .enable(log_enable),
        .write(log_write),
        .address(log_address),
        .write_data(ring_data[63:0]),
        .read_data(log_read)
    );

    // Scale C/F, keeping only whether it reaches 2^26
    wire [71:0] call_shifted = {price_product_s8, 16'd0} >> call_amount_s8;

    // Form the lower end of the interval that C/F must fall in: max(1 - 4r, 0) for a call and
    // max(4r - 1, 0) for a put. That keeps the put's own price between its bounds.
    wire        four_ratio_reaches_one = ratio_s8[23:22] != 2'd0;
    wire        four_ratio_below_one = ratio_s8[23:22] == 2'd0;
    wire [22:0] ratio_negated = 23'h400000 - {1'b0, ratio_s8[21:0]};
    wire [25:0] one_less_ratio = four_ratio_reaches_one ? 26'd0 : {1'b0, ratio_negated, 2'b00};
    wire [25:0] ratio_less_one = four_ratio_below_one ? 26'd0 : {ratio_s8[23:22] - 2'd1, ratio_s8[21:0], 2'b00};

    always @(posedge clk) begin
        slot_s9 <= slot_s8;
        side_s9 <= side_s8;
        call_lower_s9 <= side_s8 ? ratio_less_one : one_less_ratio;
        sqrt_t_s9 <= sqrt_t_s8;
        rsqrt_t_s9 <= rsqrt_t_s8;
        ratio_s9 <= ratio_s8;
        call_s9 <= call_shifted[25:0];
        call_large_s9 <= call_shifted[71:26] != 46'd0;
        bounds_s9 <= bounds_s8;
        log_offset_s9 <= $signed(exponent_s8) * LN2;
        log_fraction_s9 <= log_fraction_s8;
        position_s9 <= position_s8;
    end

    // stage 9: LOG data, put-call parity, log fraction digits
    reg [5:0]         slot_s10;
    reg [11:0]        sqrt_t_s10;
    reg [21:0]        rsqrt_t_s10;
    reg [23:0]        ratio_s10;
    reg [23:0]        cstar_s10;
    reg               bounds_s10;
    reg               call_inside_s10;
    reg signed [36:0] log_offset_s10;
    reg [1:0]         position_s10;
    reg [31:0]        log_value_s10;
    reg [31:0]        log_slope_s10;

    // Compare C/F with its interval, whose upper end is 4r for a put and 1 for a call
    wire call_above_lower = call_s9 > call_lower_s9;
    wire call_below_upper = side_s9 ? call_s9 < {ratio_s9, 2'b00} : call_s9[25:24] == 2'd0;
    wire call_inside = call_above_lower && call_below_upper && !call_large_s9;

    // Map a put to a call
    wire [23:0] cstar = side_s9 ? call_s9[23:0] - {ratio_s9[21:0], 2'b00} : call_s9[23:0];

    always @(posedge clk) begin
        slot_s10 <= slot_s9;
        sqrt_t_s10 <= sqrt_t_s9;
        rsqrt_t_s10 <= rsqrt_t_s9;
        ratio_s10 <= ratio_s9;
        cstar_s10 <= cstar;
        bounds_s10 <= bounds_s9;
        call_inside_s10 <= call_inside;
        log_offset_s10 <= log_offset_s9;
        position_s10 <= position_s9;
        log_value_s10 <= log_read[63:32];
        log_slope_s10 <= log_read[31:0];
    end

    // Return ring read data from the stage after each access
    always @(posedge clk) begin
        if (ring_context_valid[2])
            intake_ring_read_data <= context_line;
        else if (ring_forward_valid[4])
            intake_ring_read_data <= {64'd0, forward_read};
        else if (ring_log_valid[9])
            intake_ring_read_data <= {64'd0, log_read};
        else if (ring_rcpi_valid[9])
            intake_ring_read_data <= {64'd0, rcpi_read_data};
    end

    // Report a write done in the cycle its memory takes the word, from the condition that sets
    // the write enable. A core reset that cuts the access later then cannot turn a performed write
    // into a dropped one. A read is done once its data is registered.
    wire ring_write_done = enter_ring_context && msg_write
                        || ring_forward_valid[2] && ring_write
                        || ring_log_valid[7] && ring_write
                        || ring_rcpi_valid[7] && ring_write;
    wire ring_read_done = !ring_write && (ring_context_valid[2] || ring_forward_valid[4] || ring_log_valid[9] || ring_rcpi_valid[9]);

    always @(posedge clk) begin
        if (reset)
            intake_ring_done <= 1'b0;
        else
            intake_ring_done <= ring_write_done || ring_read_done || ring_other_valid[2];
    end

    // stage 10: log interpolation as a carry-save product, numerator 2c - 1 + 4r
    reg [5:0]         slot_s11;
    reg [11:0]        sqrt_t_s11;
    reg [21:0]        rsqrt_t_s11;
    reg [23:0]        ratio_s11;
    reg [23:0]        cstar_s11;
    reg               bounds_s11;
    reg [1:0]         position_s11;
    wire [53:0]       log_sum_s11;
    wire [53:0]       log_carry_s11;

    // Add the table value and the exponent term at 2^-15 inside the product
    ive_intake_multiplier #(
        .MULTIPLICAND_WIDTH(32),
        .MULTIPLIER_WIDTH(16),
        .PRODUCT_WIDTH(54),
        .ADDENDS(2),
        .EARLY_DIGITS(1)
    ) u_log_product (
        .clk(clk),
        .multiplicand(log_slope_s10),
        .multiplier({1'b0, log_fraction_s9}),
        .addend({{2{log_offset_s10[36]}}, log_offset_s10, 15'd0, 7'd0, log_value_s10, 15'd0}),
        .sum(log_sum_s11),
        .carry(log_carry_s11)
    );

    // Subtract the 1 from the top bits of 4r, so that one adder remains
    wire [3:0] ratio_top = {2'd0, ratio_s10[23:22]} - 4'd1;

    always @(posedge clk) begin
        slot_s11 <= slot_s10;
        sqrt_t_s11 <= sqrt_t_s10;
        rsqrt_t_s11 <= rsqrt_t_s10;
        ratio_s11 <= ratio_s10;
        cstar_s11 <= cstar_s10;
        bounds_s11 <= bounds_s10 || !call_inside_s10;
        position_s11 <= position_s10;
        intake_numerator <= {3'd0, cstar_s10, 1'b0} + {ratio_top, ratio_s10[21:0], 2'b00};
    end

    // stage 11: log-moneyness for both carries in
    reg [5:0]         slot_s12;
    reg [21:0]        rsqrt_t_s12;
    reg [23:0]        ratio_s12;
    reg [23:0]        cstar_s12;
    reg               bounds_s12;
    reg               k_carry_in_s12;
    reg [25:0]        k_s12;
    reg [25:0]        k_next_s12;

    // Add the carry-save rows of the log sum at 2^-47, split at bit 27
    wire [27:0] k_bottom = {1'b0, log_sum_s11[26:0]} + {1'b0, log_carry_s11[26:0]};
    wire [25:0] k_top = log_sum_s11[52:27] + log_carry_s11[52:27];
    wire [26:0] k_top_next = {log_sum_s11[52:27], 1'b1} + {log_carry_s11[52:27], 1'b1};

    always @(posedge clk) begin
        slot_s12 <= slot_s11;
        rsqrt_t_s12 <= rsqrt_t_s11;
        ratio_s12 <= ratio_s11;
        cstar_s12 <= cstar_s11;
        bounds_s12 <= bounds_s11;
        k_carry_in_s12 <= k_bottom[27];
        k_s12 <= k_top;
        k_next_s12 <= k_top_next[26:1];
        intake_sqrt_t <= sqrt_t_s11;
        intake_position <= position_s11;
    end

    // stage 12: moneyness limit, intake result
    wire signed [25:0] k = k_carry_in_s12 ? k_next_s12 : k_s12;
    wire signed [25:0] k_limit = {2'd0, limit_k_limit};
    wire signed [25:0] k_plus_limit = k + k_limit;
    wire k_outside = k > k_limit || k_plus_limit[25];

    always @(posedge clk) begin
        if (reset)
            intake_valid <= 1'b0;
        else
            intake_valid <= quote_valid[12];
    end

    always @(posedge clk) begin
        intake_slot <= slot_s12;
        intake_k <= k[23:0];
        intake_ratio <= ratio_s12;
        intake_cstar <= cstar_s12;
        intake_bounds <= bounds_s12 || k_outside;
        intake_rsqrt_t <= rsqrt_t_s12;
    end

endmodule
