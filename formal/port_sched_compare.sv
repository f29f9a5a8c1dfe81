// Differences between the scheduler and a copy with one mutated transmit queue.
`include "port_queues.vh"

module port_sched_compare #(
    parameter QUEUES = `PORT_QUEUES,
    parameter MUTATED_QUEUE = 0
) (
    input                clk,
    input                rst_n,
    input                scan_en,
    input  [95:0]        now,
    input  [QUEUES-1:0]  queue_en,
    input                mac_rel_ready,
    input  [QUEUES-1:0]  refill_queue,
    input  [255:0]       refill_word,
    input  [QUEUES-1:0]  bypass_queue,
    input  [58:0]        bypass_entry,
    input                bypass_reached,
    input                bypass_overdue,
    output [4:0]         port_differs,
    output [11:0]        state_differs,
    output [QUEUES-1:0]  queue_differs,
    output               mutated_release,
    output               mutated_bits_differ
);

    // ORIGINAL AND MUTANT
    wire              original_rel_valid;
    wire [23:0]       original_rel_data;
    wire [QUEUES-1:0] original_release_queue;
    wire [QUEUES-1:0] original_head_valid;
    wire [QUEUES-1:0] original_next_valid;
    wire              mutant_rel_valid;
    wire [23:0]       mutant_rel_data;
    wire [QUEUES-1:0] mutant_release_queue;
    wire [QUEUES-1:0] mutant_head_valid;
    wire [QUEUES-1:0] mutant_next_valid;

    port_sched #(
        .QUEUES (QUEUES)
    ) u_original (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .now           (now),
        .queue_en      (queue_en),
        .mac_rel_valid (original_rel_valid),
        .mac_rel_ready (mac_rel_ready),
        .mac_rel_data  (original_rel_data),
        .release_queue (original_release_queue),
        .head_valid    (original_head_valid),
        .next_valid    (original_next_valid),
        .refill_queue  (refill_queue),
        .refill_word   (refill_word),
        .bypass_queue  (bypass_queue),
        .bypass_entry  (bypass_entry),
        .bypass_reached (bypass_reached),
        .bypass_overdue (bypass_overdue)
    );

    port_sched_mutant #(
        .QUEUES (QUEUES)
    ) u_mutant (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .now           (now),
        .queue_en      (queue_en),
        .mac_rel_valid (mutant_rel_valid),
        .mac_rel_ready (mac_rel_ready),
        .mac_rel_data  (mutant_rel_data),
        .release_queue (mutant_release_queue),
        .head_valid    (mutant_head_valid),
        .next_valid    (mutant_next_valid),
        .refill_queue  (refill_queue),
        .refill_word   (refill_word),
        .bypass_queue  (bypass_queue),
        .bypass_entry  (bypass_entry),
        .bypass_reached (bypass_reached),
        .bypass_overdue (bypass_overdue)
    );

    // PORTS
    assign port_differs[0] = mutant_rel_valid != original_rel_valid;
    assign port_differs[1] = mutant_rel_data != original_rel_data;
    assign port_differs[2] = mutant_release_queue != original_release_queue;
    assign port_differs[3] = mutant_head_valid != original_head_valid;
    assign port_differs[4] = mutant_next_valid != original_next_valid;

    // SCHEDULER STATE
    // The overdue bit of an empty group may differ.
    assign state_differs[0] = u_mutant.select_phase != u_original.select_phase;
    assign state_differs[1] = u_mutant.group_valid != u_original.group_valid;
    assign state_differs[2] = u_mutant.group_queue != u_original.group_queue;
    assign state_differs[3] = u_mutant.group_deadline != u_original.group_deadline;
    assign state_differs[4] = ((u_mutant.group_overdue ^ u_original.group_overdue) & u_original.group_valid) != 8'd0;
    assign state_differs[5] = u_mutant.winner_valid != u_original.winner_valid;
    assign state_differs[6] = u_mutant.winner_queue != u_original.winner_queue;
    assign state_differs[7] = u_mutant.discarded != u_original.discarded;
    assign state_differs[8] = u_mutant.skid_valid != u_original.skid_valid;
    assign state_differs[9] = u_mutant.skid_data != u_original.skid_data;
    assign state_differs[10] = u_mutant.out_valid != u_original.out_valid;
    assign state_differs[11] = u_mutant.out_data != u_original.out_data;

    // MUTATED QUEUE ACTIVITY
    // Cover targets: the mutated queue releases, and the reached and overdue
    // bits of its empty places differ between the copies.
    assign mutated_release = original_release_queue[MUTATED_QUEUE];

    // QUEUE STATE
    // The reached and overdue bits of an empty place may differ in the
    // mutated queue, and an eligible place must hold an entry.
    genvar q;
    generate
        for (q = 0; q < QUEUES; q = q + 1) begin : g_queue
            if (q == MUTATED_QUEUE) begin : g_mutated
                wire head_valid;
                wire next_valid;

                assign head_valid = u_original.g_queue[q].g_used.u_queue.head_valid_reg;
                assign next_valid = u_original.g_queue[q].g_used.u_queue.next_valid_reg;

                assign mutated_bits_differ =
                    (u_mutant.g_queue[q].g_used.u_queue.g_mutant.u_queue.head_reached
                     != u_original.g_queue[q].g_used.u_queue.head_reached)
                    | (u_mutant.g_queue[q].g_used.u_queue.g_mutant.u_queue.head_overdue
                       != u_original.g_queue[q].g_used.u_queue.head_overdue)
                    | (u_mutant.g_queue[q].g_used.u_queue.g_mutant.u_queue.next_reached
                       != u_original.g_queue[q].g_used.u_queue.next_reached)
                    | (u_mutant.g_queue[q].g_used.u_queue.g_mutant.u_queue.next_overdue
                       != u_original.g_queue[q].g_used.u_queue.next_overdue);

                assign queue_differs[q] =
                    (u_original.g_queue[q].g_used.u_queue.head_eligible & ~head_valid)
                    | (u_original.g_queue[q].g_used.u_queue.next_eligible & ~next_valid)
                    | (u_mutant.g_queue[q].g_used.u_queue.g_mutant.u_queue.head_valid_reg != head_valid)
                    | (u_mutant.g_queue[q].g_used.u_queue.g_mutant.u_queue.next_valid_reg != next_valid)
                    | (u_mutant.g_queue[q].g_used.u_queue.g_mutant.u_queue.head_entry
                       != u_original.g_queue[q].g_used.u_queue.head_entry)
                    | (u_mutant.g_queue[q].g_used.u_queue.g_mutant.u_queue.next_entry
                       != u_original.g_queue[q].g_used.u_queue.next_entry)
                    | (u_mutant.g_queue[q].g_used.u_queue.g_mutant.u_queue.head_eligible
                       != u_original.g_queue[q].g_used.u_queue.head_eligible)
                    | (u_mutant.g_queue[q].g_used.u_queue.g_mutant.u_queue.next_eligible
                       != u_original.g_queue[q].g_used.u_queue.next_eligible)
                    | (head_valid & (u_mutant.g_queue[q].g_used.u_queue.g_mutant.u_queue.head_reached
                                     != u_original.g_queue[q].g_used.u_queue.head_reached))
                    | (head_valid & (u_mutant.g_queue[q].g_used.u_queue.g_mutant.u_queue.head_overdue
                                     != u_original.g_queue[q].g_used.u_queue.head_overdue))
                    | (next_valid & (u_mutant.g_queue[q].g_used.u_queue.g_mutant.u_queue.next_reached
                                     != u_original.g_queue[q].g_used.u_queue.next_reached))
                    | (next_valid & (u_mutant.g_queue[q].g_used.u_queue.g_mutant.u_queue.next_overdue
                                     != u_original.g_queue[q].g_used.u_queue.next_overdue));
            end else begin : g_same
                assign queue_differs[q] =
                    (u_mutant.g_queue[q].g_used.u_queue.g_original.u_queue.head_valid_reg
                     != u_original.g_queue[q].g_used.u_queue.head_valid_reg)
                    | (u_mutant.g_queue[q].g_used.u_queue.g_original.u_queue.next_valid_reg
                       != u_original.g_queue[q].g_used.u_queue.next_valid_reg)
                    | (u_mutant.g_queue[q].g_used.u_queue.g_original.u_queue.head_entry
                       != u_original.g_queue[q].g_used.u_queue.head_entry)
                    | (u_mutant.g_queue[q].g_used.u_queue.g_original.u_queue.next_entry
                       != u_original.g_queue[q].g_used.u_queue.next_entry)
                    | (u_mutant.g_queue[q].g_used.u_queue.g_original.u_queue.head_eligible
                       != u_original.g_queue[q].g_used.u_queue.head_eligible)
                    | (u_mutant.g_queue[q].g_used.u_queue.g_original.u_queue.next_eligible
                       != u_original.g_queue[q].g_used.u_queue.next_eligible)
                    | (u_mutant.g_queue[q].g_used.u_queue.g_original.u_queue.head_reached
                       != u_original.g_queue[q].g_used.u_queue.head_reached)
                    | (u_mutant.g_queue[q].g_used.u_queue.g_original.u_queue.head_overdue
                       != u_original.g_queue[q].g_used.u_queue.head_overdue)
                    | (u_mutant.g_queue[q].g_used.u_queue.g_original.u_queue.next_reached
                       != u_original.g_queue[q].g_used.u_queue.next_reached)
                    | (u_mutant.g_queue[q].g_used.u_queue.g_original.u_queue.next_overdue
                       != u_original.g_queue[q].g_used.u_queue.next_overdue);
            end
        end
    endgenerate

endmodule
