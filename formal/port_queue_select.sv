// Transmit queue that is the mutated copy at one index of the scheduler.
module port_queue_select #(
    parameter MUTATED = 0
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input  [39:0] now,
    input         enable,
    input         release_head,
    input         select_next,
    input         refill_valid,
    input  [58:0] refill_entry,
    input         refill_reached,
    input         refill_overdue,
    input         bypass_valid,
    input  [58:0] bypass_entry,
    input         bypass_reached,
    input         bypass_overdue,
    output        head_valid,
    output        next_valid,
    output [18:0] head_tag,
    output        candidate_valid,
    output        candidate_overdue,
    output [39:0] candidate_deadline
);

    generate
        if (MUTATED) begin : g_mutant
            port_sched_queue_mutant u_queue (
                .clk                (clk),
                .rst_n              (rst_n),
                .scan_en            (scan_en),
                .now                (now),
                .enable             (enable),
                .release_head       (release_head),
                .select_next        (select_next),
                .refill_valid       (refill_valid),
                .refill_entry       (refill_entry),
                .refill_reached     (refill_reached),
                .refill_overdue     (refill_overdue),
                .bypass_valid       (bypass_valid),
                .bypass_entry       (bypass_entry),
                .bypass_reached     (bypass_reached),
                .bypass_overdue     (bypass_overdue),
                .head_valid         (head_valid),
                .next_valid         (next_valid),
                .head_tag           (head_tag),
                .candidate_valid    (candidate_valid),
                .candidate_overdue  (candidate_overdue),
                .candidate_deadline (candidate_deadline)
            );
        end else begin : g_original
            port_sched_queue u_queue (
                .clk                (clk),
                .rst_n              (rst_n),
                .scan_en            (scan_en),
                .now                (now),
                .enable             (enable),
                .release_head       (release_head),
                .select_next        (select_next),
                .refill_valid       (refill_valid),
                .refill_entry       (refill_entry),
                .refill_reached     (refill_reached),
                .refill_overdue     (refill_overdue),
                .bypass_valid       (bypass_valid),
                .bypass_entry       (bypass_entry),
                .bypass_reached     (bypass_reached),
                .bypass_overdue     (bypass_overdue),
                .head_valid         (head_valid),
                .next_valid         (next_valid),
                .head_tag           (head_tag),
                .candidate_valid    (candidate_valid),
                .candidate_overdue  (candidate_overdue),
                .candidate_deadline (candidate_deadline)
            );
        end
    endgenerate

endmodule
