// Reached and overdue flags of one deadline against the current time.
module port_sched_late (
    input  [39:0] now,
    input  [39:0] deadline,
    output        reached,
    output        overdue
);

    // LATENESS
    // Only the sign and the 256 s bit of the difference modulo 2^40 are used.
    wire [39:0] lateness;
    wire [37:0] unused_lateness;

    assign lateness = now - deadline;
    assign unused_lateness = lateness[37:0];
    assign reached = ~lateness[39];
    assign overdue = ~lateness[39] & lateness[38];

endmodule
