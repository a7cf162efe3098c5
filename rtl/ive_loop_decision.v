// Loop decision

module ive_loop_decision (
    input         newton,
    input         bounds,
    input         pass_reached,
    input         difference_positive,
    input         step_fits,
    input         step_zero,
    input         step_negative,
    input         below_limit,
    input         above_limit,
    input         step_close,
    input         midpoint_close,
    input  [23:0] candidate,
    input  [23:0] midpoint,
    output [23:0] v_next,
    output        done,
    output [2:0]  status
);

    localparam STATUS_CONVERGED = 3'd0;
    localparam STATUS_PASS_LIMIT = 3'd1;
    localparam STATUS_BOUNDS = 3'd2;

    wire step_positive = step_fits & ~step_negative & ~step_zero;
    wire inside_lower = difference_positive & step_positive & below_limit;
    wire inside_upper = ~difference_positive & step_fits & step_negative & above_limit;
    wire newton_step = newton & ((step_fits & step_zero) | inside_lower | inside_upper);
    wire converged = newton_step ? step_close : midpoint_close;

    // Take the Newton candidate, else bisect
    assign v_next = newton_step ? candidate : midpoint;

    assign done = bounds | converged | pass_reached;
    assign status = bounds ? STATUS_BOUNDS : (converged ? STATUS_CONVERGED : STATUS_PASS_LIMIT);

endmodule
