// Selection tree node that passes on the earlier of two candidates.
module port_sched_node #(
    parameter WIDTH = 1
) (
    input                  left_valid,
    input                  left_overdue,
    input  [39:0]          left_deadline,
    input  [WIDTH-1:0]     left_queue,
    input                  right_valid,
    input                  right_overdue,
    input  [39:0]          right_deadline,
    input  [WIDTH-1:0]     right_queue,
    output                 pick_valid,
    output                 pick_overdue,
    output [39:0]          pick_deadline,
    output [2*WIDTH-1:0]   pick_queue
);

    // ORDER
    // The left input always holds the lower queues, so it keeps every tie and
    // every pair of overdue entries. Deadlines are ordered by the sign of their
    // difference modulo 2^40; the overdue and valid terms join the sign bit in
    // the last gate, so they add no level to the compare.
    wire [39:0] difference;
    wire [38:0] unused_difference;
    wire        right_earlier;
    wire        right_wins;

    assign difference = right_deadline - left_deadline;
    assign unused_difference = difference[38:0];
    assign right_earlier = difference[39];
    assign right_wins = right_valid & (~left_valid
                                       | (right_overdue & ~left_overdue)
                                       | (~right_overdue & ~left_overdue & right_earlier));

    // PICK
    // The queue vector is one-hot (zero when nothing is valid), so the winner's
    // one-hot queue comes out of the tree without a decoder behind it.
    assign pick_valid = left_valid | right_valid;
    assign pick_overdue = right_wins ? right_overdue : left_overdue;
    assign pick_deadline = right_wins ? right_deadline : left_deadline;
    assign pick_queue = {right_queue & {WIDTH{right_wins}}, left_queue & {WIDTH{~right_wins}}};

endmodule
