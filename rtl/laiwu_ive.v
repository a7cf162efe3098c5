// LAIWU-IVE top

module laiwu_ive #(
    parameter SLOTS = 40
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        q_valid,
    input  wire [95:0] q_data,
    output wire        q_ready,

    input  wire        r_ready,
    output wire        r_valid,
    output wire [95:0] r_data,

    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire [7:0]  ring_out_data,

    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // Resets
    wire         reset;
    wire         ring_reset;

    // Ring node to handshake
    wire         ring_post;
    wire         ring_capture;
    wire         ring_post_write;
    wire [3:0]   ring_post_target;
    wire [15:0]  ring_post_address;
    wire [127:0] ring_post_data;
    wire         ring_busy;
    wire         ring_core_reset;
    wire         ring_finish;
    wire         ring_finish_done;
    wire [127:0] ring_read_data;

    // Handshake to ring core
    wire         core_request;
    wire         core_write;
    wire [3:0]   core_target;
    wire [15:0]  core_address;
    wire [127:0] core_data;
    wire         core_acknowledge;
    wire [127:0] core_read_data;
    wire         core_outcome;
    wire         core_ring_reset;

    // Ring accesses inside the core
    wire         ring_intake_request;
    wire         ring_intake_grant;
    wire         ring_write;
    wire [3:0]   ring_target;
    wire [9:0]   ring_address;
    wire [127:0] ring_data;
    wire         intake_ring_done;
    wire [127:0] intake_ring_read_data;
    wire         bubble_request;
    wire         bubble_grant;
    wire         ring_loop_write;
    wire [3:0]   ring_loop_target;
    wire [7:0]   ring_loop_address;
    wire [63:0]  ring_loop_data;
    wire         ring_loop_done;
    wire [63:0]  ring_loop_read_data;

    // Limits
    wire [23:0]  limit_step_tol;
    wire [4:0]   limit_pass_limit;
    wire [23:0]  limit_sigma_min;
    wire [23:0]  limit_sigma_max;
    wire [23:0]  limit_k_limit;

    // Quote link to slots and intake
    wire         free_available;
    wire         free_spare;
    wire [5:0]   free_slot;
    wire         alloc;
    wire         alloc_write;
    wire [5:0]   alloc_slot;
    wire [31:0]  alloc_sequence;
    wire [10:0]  alloc_context;
    wire         alloc_side;
    wire         intake_hold;
    wire         msg_valid;
    wire [1:0]   msg_kind;
    wire [5:0]   msg_slot;
    wire [31:0]  msg_value;
    wire [10:0]  msg_context;
    wire         msg_side;
    wire [7:0]   msg_forward;
    wire         msg_write;
    wire [3:0]   msg_target;
    wire [9:0]   msg_address;
    wire [127:0] msg_data;

    // Intake to initial guess
    wire         rcpi_enable;
    wire         rcpi_write;
    wire [7:0]   rcpi_address;
    wire [63:0]  rcpi_write_data;
    wire [14:0]  rcpi_fraction;
    wire [63:0]  rcpi_read_data;
    wire [24:0]  rcpi_inverse;
    wire [27:0]  intake_numerator;
    wire [11:0]  intake_sqrt_t;
    wire [1:0]   intake_position;
    wire         intake_valid;
    wire [5:0]   intake_slot;
    wire [23:0]  intake_k;
    wire [23:0]  intake_ratio;
    wire [23:0]  intake_cstar;
    wire         intake_bounds;
    wire [21:0]  intake_rsqrt_t;

    // Initial guess to slots
    wire         new_valid;
    wire [155:0] new_token;
    wire [21:0]  new_rsqrt_t;

    // Loop
    wire         head_valid;
    wire [155:0] head_token;
    wire         head_bubble;
    wire         exit_valid;
    wire [155:0] exit_token;
    wire         exit_done;
    wire [2:0]   exit_status;
    wire         exit_early_valid;
    wire [5:0]   exit_early_slot;
`ifdef IVE_SUPERSEDE
    wire         exit_superseded;
`endif

    // Retire and result link
    wire [35:0]  retire_rsqrt_digits;
    wire         retire_valid;
    wire [5:0]   retire_slot;
    wire [31:0]  retire_sigma;
    wire [2:0]   retire_status;
    wire [4:0]   retire_passes;
    wire         done_available;
    wire [5:0]   done_slot;
    wire         done_pop;
    wire [31:0]  read_sequence;
    wire [10:0]  read_context;
    wire         read_side;
    wire [31:0]  read_sigma;
    wire [2:0]   read_status;
    wire [4:0]   read_passes;
    wire         free_push;
    wire [5:0]   free_push_slot;

    // Tie scan outputs until the layout flow stitches the chains
    assign scan_out = 16'd0;

    // Reset synchronizers
    ive_reset_sync u_core_reset (
        .clk     (clk),
        .reset_n (rst_n),
        .hold    (1'b0),
        .reset   (reset)
    );

    ive_reset_sync u_ring_reset (
        .clk     (ring_clk),
        .reset_n (ring_rst_n),
        .hold    (1'b0),
        .reset   (ring_reset)
    );

    // Register ring
    ive_ring_node u_ring (
        .ring_clk          (ring_clk),
        .ring_reset        (ring_reset),
        .ring_reset_pin_n  (ring_rst_n),
        .test_enable       (scan_en),
        .ring_in_valid     (ring_in_valid),
        .ring_in_data      (ring_in_data),
        .ring_out_valid    (ring_out_valid),
        .ring_out_data     (ring_out_data),
        .ring_post         (ring_post),
        .ring_capture      (ring_capture),
        .ring_post_write   (ring_post_write),
        .ring_post_target  (ring_post_target),
        .ring_post_address (ring_post_address),
        .ring_post_data    (ring_post_data),
        .ring_busy         (ring_busy),
        .ring_core_reset   (ring_core_reset),
        .ring_finish       (ring_finish),
        .ring_finish_done  (ring_finish_done),
        .ring_read_data    (ring_read_data)
    );

    ive_ring_handshake u_handshake (
        .ring_clk          (ring_clk),
        .ring_reset        (ring_reset),
        .test_enable       (scan_en),
        .ring_post         (ring_post),
        .ring_capture      (ring_capture),
        .ring_post_write   (ring_post_write),
        .ring_post_target  (ring_post_target),
        .ring_post_address (ring_post_address),
        .ring_post_data    (ring_post_data),
        .ring_busy         (ring_busy),
        .ring_core_reset   (ring_core_reset),
        .ring_finish       (ring_finish),
        .ring_finish_done  (ring_finish_done),
        .ring_read_data    (ring_read_data),
        .clk               (clk),
        .reset             (reset),
        .reset_pin_n       (rst_n),
        .core_request      (core_request),
        .core_write        (core_write),
        .core_target       (core_target),
        .core_address      (core_address),
        .core_data         (core_data),
        .core_acknowledge  (core_acknowledge),
        .core_read_data    (core_read_data),
        .core_outcome      (core_outcome),
        .core_ring_reset   (core_ring_reset)
    );

    ive_ring_core u_ring_core (
        .clk                   (clk),
        .reset                 (reset),
        .core_ring_reset       (core_ring_reset),
        .core_request          (core_request),
        .core_write            (core_write),
        .core_target           (core_target),
        .core_address          (core_address),
        .core_data             (core_data),
        .core_acknowledge      (core_acknowledge),
        .core_read_data        (core_read_data),
        .core_outcome          (core_outcome),
        .ring_intake_request   (ring_intake_request),
        .ring_intake_grant     (ring_intake_grant),
        .ring_write            (ring_write),
        .ring_target           (ring_target),
        .ring_address          (ring_address),
        .ring_data             (ring_data),
        .intake_ring_done      (intake_ring_done),
        .intake_ring_read_data (intake_ring_read_data),
        .bubble_request        (bubble_request),
        .bubble_grant          (bubble_grant),
        .ring_loop_write       (ring_loop_write),
        .ring_loop_target      (ring_loop_target),
        .ring_loop_address     (ring_loop_address),
        .ring_loop_data        (ring_loop_data),
        .ring_loop_done        (ring_loop_done),
        .ring_loop_read_data   (ring_loop_read_data),
        .limit_step_tol        (limit_step_tol),
        .limit_pass_limit      (limit_pass_limit),
        .limit_sigma_min       (limit_sigma_min),
        .limit_sigma_max       (limit_sigma_max),
        .limit_k_limit         (limit_k_limit)
    );

    // Quote link
    ive_quote_link u_link (
        .clk                 (clk),
        .reset               (reset),
        .reset_pin_n         (rst_n),
        .q_valid             (q_valid),
        .q_data              (q_data),
        .q_ready             (q_ready),
        .free_available      (free_available),
        .free_spare          (free_spare),
        .free_slot           (free_slot),
        .alloc               (alloc),
        .alloc_write         (alloc_write),
        .alloc_slot          (alloc_slot),
        .alloc_sequence      (alloc_sequence),
        .alloc_context       (alloc_context),
        .alloc_side          (alloc_side),
        .ring_intake_request (ring_intake_request),
        .ring_intake_grant   (ring_intake_grant),
        .ring_write          (ring_write),
        .ring_target         (ring_target),
        .ring_address        (ring_address),
        .ring_data           (ring_data),
        .intake_hold         (intake_hold),
        .msg_valid           (msg_valid),
        .msg_kind            (msg_kind),
        .msg_slot            (msg_slot),
        .msg_value           (msg_value),
        .msg_context         (msg_context),
        .msg_side            (msg_side),
        .msg_forward         (msg_forward),
        .msg_write           (msg_write),
        .msg_target          (msg_target),
        .msg_address         (msg_address),
        .msg_data            (msg_data)
    );

    // Intake and initial guess
    ive_intake u_intake (
        .clk                   (clk),
        .reset                 (reset),
        .msg_valid             (msg_valid),
        .msg_kind              (msg_kind),
        .msg_slot              (msg_slot),
        .msg_value             (msg_value),
        .msg_context           (msg_context),
        .msg_side              (msg_side),
        .msg_forward           (msg_forward),
        .msg_write             (msg_write),
        .msg_target            (msg_target),
        .msg_address           (msg_address),
        .msg_data              (msg_data),
        .intake_hold           (intake_hold),
        .intake_ring_done      (intake_ring_done),
        .intake_ring_read_data (intake_ring_read_data),
        .limit_k_limit         (limit_k_limit),
        .rcpi_enable           (rcpi_enable),
        .rcpi_write            (rcpi_write),
        .rcpi_address          (rcpi_address),
        .rcpi_write_data       (rcpi_write_data),
        .rcpi_fraction         (rcpi_fraction),
        .rcpi_read_data        (rcpi_read_data),
        .rcpi_inverse          (rcpi_inverse),
        .intake_numerator      (intake_numerator),
        .intake_sqrt_t         (intake_sqrt_t),
        .intake_position       (intake_position),
        .intake_valid          (intake_valid),
        .intake_slot           (intake_slot),
        .intake_k              (intake_k),
        .intake_ratio          (intake_ratio),
        .intake_cstar          (intake_cstar),
        .intake_bounds         (intake_bounds),
        .intake_rsqrt_t        (intake_rsqrt_t)
    );

    ive_guess u_guess (
        .clk              (clk),
        .reset            (reset),
        .rcpi_enable      (rcpi_enable),
        .rcpi_write       (rcpi_write),
        .rcpi_address     (rcpi_address),
        .rcpi_write_data  (rcpi_write_data),
        .rcpi_fraction    (rcpi_fraction),
        .rcpi_read_data   (rcpi_read_data),
        .rcpi_inverse     (rcpi_inverse),
        .intake_numerator (intake_numerator),
        .intake_sqrt_t    (intake_sqrt_t),
        .intake_position  (intake_position),
        .intake_valid     (intake_valid),
        .intake_slot      (intake_slot),
        .intake_k         (intake_k),
        .intake_ratio     (intake_ratio),
        .intake_cstar     (intake_cstar),
        .intake_bounds    (intake_bounds),
        .intake_rsqrt_t   (intake_rsqrt_t),
        .limit_sigma_min  (limit_sigma_min),
        .limit_sigma_max  (limit_sigma_max),
        .new_valid        (new_valid),
        .new_token        (new_token),
        .new_rsqrt_t      (new_rsqrt_t)
    );

    // Slots
    ive_slot_control #(
        .SLOTS (SLOTS)
    ) u_slots (
        .clk                 (clk),
        .reset               (reset),
        .test_enable         (scan_en),
        .alloc               (alloc),
        .free_available      (free_available),
        .free_spare          (free_spare),
        .free_slot           (free_slot),
        .alloc_write         (alloc_write),
        .alloc_slot          (alloc_slot),
        .alloc_sequence      (alloc_sequence),
        .alloc_context       (alloc_context),
        .alloc_side          (alloc_side),
        .new_valid           (new_valid),
        .new_token           (new_token),
        .new_rsqrt_t         (new_rsqrt_t),
        .head_valid          (head_valid),
        .head_token          (head_token),
        .head_bubble         (head_bubble),
        .exit_valid          (exit_valid),
        .exit_token          (exit_token),
        .exit_done           (exit_done),
        .exit_early_valid    (exit_early_valid),
        .exit_early_slot     (exit_early_slot),
`ifdef IVE_SUPERSEDE
        .exit_superseded     (exit_superseded),
`endif
        .bubble_request      (bubble_request),
        .bubble_grant        (bubble_grant),
        .retire_rsqrt_digits (retire_rsqrt_digits),
        .retire_valid        (retire_valid),
        .retire_slot         (retire_slot),
        .retire_sigma        (retire_sigma),
        .retire_status       (retire_status),
        .retire_passes       (retire_passes),
        .done_available      (done_available),
        .done_slot           (done_slot),
        .done_pop            (done_pop),
        .read_sequence       (read_sequence),
        .read_context        (read_context),
        .read_side           (read_side),
        .read_sigma          (read_sigma),
        .read_status         (read_status),
        .read_passes         (read_passes),
        .free_push           (free_push),
        .free_push_slot      (free_push_slot)
    );

    // Loop
    ive_loop u_loop (
        .clk                 (clk),
        .reset               (reset),
        .head_valid          (head_valid),
        .head_token          (head_token),
        .head_bubble         (head_bubble),
        .ring_loop_write     (ring_loop_write),
        .ring_loop_target    (ring_loop_target),
        .ring_loop_address   (ring_loop_address),
        .ring_loop_data      (ring_loop_data),
        .ring_loop_read_data (ring_loop_read_data),
        .ring_loop_done      (ring_loop_done),
        .limit_step_tol      (limit_step_tol),
        .limit_pass_limit    (limit_pass_limit),
        .exit_valid          (exit_valid),
        .exit_token          (exit_token),
        .exit_done           (exit_done),
        .exit_status         (exit_status),
        .exit_early_valid    (exit_early_valid),
        .exit_early_slot     (exit_early_slot)
    );

    // Retire and result link
    ive_retire u_retire (
        .clk                 (clk),
        .reset               (reset),
        .exit_valid          (exit_valid),
        .exit_done           (exit_done),
        .exit_value          (exit_token[23:0]),
        .exit_slot           (exit_token[149:144]),
        .exit_passes         (exit_token[154:150]),
        .exit_status         (exit_status),
`ifdef IVE_SUPERSEDE
        .exit_superseded     (exit_superseded),
`endif
        .retire_rsqrt_digits (retire_rsqrt_digits),
        .retire_valid        (retire_valid),
        .retire_slot         (retire_slot),
        .retire_sigma        (retire_sigma),
        .retire_status       (retire_status),
        .retire_passes       (retire_passes)
    );

    ive_result_link u_result (
        .clk            (clk),
        .reset          (reset),
        .reset_pin_n    (rst_n),
        .done_available (done_available),
        .done_slot      (done_slot),
        .done_pop       (done_pop),
        .read_sequence  (read_sequence),
        .read_context   (read_context),
        .read_side      (read_side),
        .read_sigma     (read_sigma),
        .read_status    (read_status),
        .read_passes    (read_passes),
        .r_valid        (r_valid),
        .r_data         (r_data),
        .r_ready        (r_ready),
        .free_push      (free_push),
        .free_push_slot (free_push_slot)
    );

endmodule
