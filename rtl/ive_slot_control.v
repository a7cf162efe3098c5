// Slot control

module ive_slot_control #(
    parameter SLOTS = 48
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,

    input  wire         alloc,
    output wire         free_available,
    output wire         free_spare,
    output wire [5:0]   free_slot,
    input  wire         alloc_write,
    input  wire [5:0]   alloc_slot,
    input  wire [31:0]  alloc_sequence,
    input  wire [10:0]  alloc_context,
    input  wire         alloc_side,

    input  wire         new_valid,
    input  wire [155:0] new_token,
    input  wire [21:0]  new_rsqrt_t,

    output reg          head_valid,
    output reg  [155:0] head_token,
    output reg          head_bubble,

    input  wire         exit_valid,
    input  wire [155:0] exit_token,
    input  wire         exit_done,
    input  wire         exit_early_valid,
    input  wire [5:0]   exit_early_slot,
`ifdef IVE_SUPERSEDE
    output wire         exit_superseded,
`endif

    input  wire         bubble_request,
    output wire         bubble_grant,

    output reg  [35:0]  retire_rsqrt_digits,
    input  wire         retire_valid,
    input  wire [5:0]   retire_slot,
    input  wire [31:0]  retire_sigma,
    input  wire [2:0]   retire_status,
    input  wire [4:0]   retire_passes,

    output wire         done_available,
    output wire [5:0]   done_slot,
    input  wire         done_pop,
    output wire [31:0]  read_sequence,
    output wire [10:0]  read_context,
    output wire         read_side,
    output wire [31:0]  read_sigma,
    output wire [2:0]   read_status,
    output wire [4:0]   read_passes,
    input  wire         free_push,
    input  wire [5:0]   free_push_slot
);

    wire         returning;
    wire         bubble_go;
    wire         park;
    wire         ready_take;
    wire         ready_room;
    wire         pick_advance;
    wire         bypass;
    wire         store_valid;
    wire [5:0]   store_slot;
    wire [149:0] store_token;
    wire         waiting_available;
    wire [5:0]   waiting_slot;
    wire         waiting_push;
    wire         waiting_pop;
    wire [149:0] file_token;
    wire [21:0]  file_rsqrt;
    wire [35:0]  rsqrt_digits;
    wire         pick_clock;
    wire         ready_clock;
`ifdef IVE_SUPERSEDE
    wire [12*SLOTS-1:0] slot_keys;
`endif

    wire [SLOTS-1:0] waiting_decoded;
    wire [SLOTS-1:0] early_decoded;
    wire [SLOTS-1:0] done_decoded;

    reg          pick_valid;
    reg  [5:0]   pick_slot;
    reg  [SLOTS-1:0] pick_select;
    reg  [SLOTS-1:0] early_select;
    reg  [SLOTS-1:0] result_select;
    reg          ready_valid;
    reg  [5:0]   ready_slot;
    reg  [149:0] ready_token;

    // Head choice inputs, all from registers
`ifdef IVE_SUPERSEDE
    assign returning = exit_valid && !exit_done && !exit_superseded;
`else
    assign returning = exit_valid && !exit_done;
`endif

    // Hold a reserved bubble while a returning token would need the store port that a new
    // token is using. A blocked cycle takes a slot that cannot free before the run ends, so
    // the bubble reaches the head within SLOTS + 2 cycles of its request.
    assign bubble_go = bubble_request && !(returning && new_valid);
    assign bubble_grant = bubble_go;
    assign park = bubble_go && returning;
    assign ready_take = ready_valid && !bubble_go && !returning;

    // Store port, written by a new token or a parked one, never both. The data select uses
    // new_valid, a register, so that the late park decision only enables the write.
    assign store_valid = new_valid || park;
    assign store_slot = new_valid ? new_token[149:144] : exit_token[149:144];
    assign store_token = new_valid ? {new_token[155:150], new_token[143:0]} : {exit_token[155:150], exit_token[143:0]};

    // Waiting supply, queue then pick then ready. A stored token skips the queue only into an
    // empty supply, so that the bypass does not wait for the head choice.
    assign ready_room = !ready_valid || ready_take;
    assign pick_advance = pick_valid && ready_room;
    assign bypass = store_valid && !waiting_available && !pick_valid && !ready_valid;
    assign waiting_push = store_valid && !bypass;
    assign waiting_pop = waiting_available && (!pick_valid || pick_advance);

    always @(posedge clk) begin
        if (reset)
            pick_valid <= 1'b0;
        else if (waiting_pop)
            pick_valid <= 1'b1;
        else if (pick_advance)
            pick_valid <= 1'b0;
    end

    // Decode slot numbers before they select a slot file read
    genvar index;
    generate
        for (index = 0; index < SLOTS; index = index + 1) begin : decode
            assign waiting_decoded[index] = waiting_slot == index;
            assign early_decoded[index] = exit_early_slot == index;
            assign done_decoded[index] = done_slot == index;
        end
    endgenerate

    // Gate the pick and ready registers, so that the head choice drives one enable pin
    // instead of every data bit
    ive_clock_gate u_pick_gate (
        .clk         (clk),
        .enable      (waiting_pop),
        .test_enable (test_enable),
        .gated_clk   (pick_clock)
    );

    always @(posedge pick_clock) begin
        pick_slot <= waiting_slot;
        pick_select <= waiting_decoded;
    end

    // Read the picked slot a cycle ahead of the head choice
    always @(posedge clk) begin
        if (reset)
            ready_valid <= 1'b0;
        else if (pick_advance || bypass)
            ready_valid <= 1'b1;
        else if (ready_take)
            ready_valid <= 1'b0;
    end

    ive_clock_gate u_ready_gate (
        .clk         (clk),
        .enable      (pick_advance || bypass),
        .test_enable (test_enable),
        .gated_clk   (ready_clock)
    );

    always @(posedge ready_clock) begin
        ready_slot <= pick_valid ? pick_slot : store_slot;
        ready_token <= pick_valid ? file_token : store_token;
    end

    // Loop head
    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            head_bubble <= 1'b0;
        end else begin
            head_valid <= !bubble_go && (returning || ready_valid);
            head_bubble <= bubble_go;
        end
    end

    always @(posedge clk) begin
        if (returning)
            head_token <= exit_token;
        else
            head_token <= {ready_token[149:144], ready_slot, ready_token[143:0]};
    end

    // Pick 1/sqrt T for the retire step
    always @(posedge clk) begin
        if (exit_early_valid)
            early_select <= early_decoded;
    end

    // Encode it for the retire multiply while it is read
    ive_loop_booth_encode #(
        .WIDTH (24)
    ) u_rsqrt_digits (
        .multiplier ({2'd0, file_rsqrt}),
        .digits     (rsqrt_digits)
    );

    always @(posedge clk)
        retire_rsqrt_digits <= rsqrt_digits;

    // Select the slot that the result link reads next
    always @(posedge clk) begin
        if (done_pop)
            result_select <= done_decoded;
    end

    // Queues
    ive_slot_queue #(
        .SLOTS      (SLOTS),
        .FILLED     (1),
        .LATE_COUNT (1)
    ) u_free (
        .clk       (clk),
        .reset     (reset),
        .push      (free_push),
        .push_slot (free_push_slot),
        .pop       (alloc),
        .available (free_available),
        .spare     (free_spare),
        .head_slot (free_slot)
    );

    ive_slot_queue #(
        .SLOTS  (SLOTS),
        .FILLED (0)
    ) u_waiting (
        .clk       (clk),
        .reset     (reset),
        .push      (waiting_push),
        .push_slot (store_slot),
        .pop       (waiting_pop),
        .available (waiting_available),
        .spare     (),
        .head_slot (waiting_slot)
    );

    ive_slot_queue #(
        .SLOTS  (SLOTS),
        .FILLED (0)
    ) u_done (
        .clk       (clk),
        .reset     (reset),
        .push      (retire_valid),
        .push_slot (retire_slot),
        .pop       (done_pop),
        .available (done_available),
        .spare     (),
        .head_slot (done_slot)
    );

    // Slot file
    ive_slot_file #(
        .SLOTS (SLOTS)
    ) u_file (
        .clk                (clk),
        .test_enable        (test_enable),
        .identity_write     (alloc_write),
        .identity_slot      (alloc_slot),
        .identity_sequence  (alloc_sequence),
        .identity_context   (alloc_context),
        .identity_side      (alloc_side),
        .rsqrt_write        (new_valid),
        .rsqrt_slot         (new_token[149:144]),
        .rsqrt_value        (new_rsqrt_t),
        .token_write        (store_valid),
        .token_slot         (store_slot),
        .token_value        (store_token),
        .result_write       (retire_valid),
        .result_slot        (retire_slot),
        .result_sigma       (retire_sigma),
        .result_status      (retire_status),
        .result_passes      (retire_passes),
`ifdef IVE_SUPERSEDE
        .identity_keys      (slot_keys),
`endif
        .token_read_select  (pick_select),
        .token_read         (file_token),
        .rsqrt_read_select  (early_select),
        .rsqrt_read         (file_rsqrt),
        .result_read_select (result_select),
        .read_sequence      (read_sequence),
        .read_context       (read_context),
        .read_side          (read_side),
        .read_sigma         (read_sigma),
        .read_status        (read_status),
        .read_passes        (read_passes)
    );

`ifdef IVE_SUPERSEDE
    // Superseded flags
    ive_supersede #(
        .SLOTS (SLOTS)
    ) u_supersede (
        .clk              (clk),
        .reset            (reset),
        .alloc_write      (alloc_write),
        .alloc_slot       (alloc_slot),
        .alloc_context    (alloc_context),
        .alloc_side       (alloc_side),
        .slot_keys        (slot_keys),
        .free_push        (free_push),
        .free_push_slot   (free_push_slot),
        .exit_early_valid (exit_early_valid),
        .early_decoded    (early_decoded),
        .exit_superseded  (exit_superseded)
    );
`endif

endmodule
