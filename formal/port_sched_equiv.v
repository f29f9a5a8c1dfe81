// Scheduler equivalence with one mutated transmit queue, from reset.
`include "port_queues.vh"

module port_sched_equiv #(
    parameter QUEUES = `PORT_QUEUES
) (
    input               clk,
    input               rst_n,
    input               scan_en,
    input  [95:0]       now,
    input  [QUEUES-1:0] queue_en,
    input               mac_rel_ready,
    input  [QUEUES-1:0] refill_queue,
    input  [255:0]      refill_word,
    input  [QUEUES-1:0] bypass_queue,
    input  [58:0]       bypass_entry,
    input               bypass_reached,
    input               bypass_overdue
);

    wire              checking;
    wire [4:0]        port_differs;
    wire [11:0]       state_differs;
    wire [QUEUES-1:0] queue_differs;
    wire              mutated_release;
    wire              mutated_bits_differ;

    port_formal_clock u_clock (
        .clk      (clk),
        .rst_n    (rst_n),
        .checking (checking)
    );

    port_sched_compare u_compare (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .now                 (now),
        .queue_en            (queue_en),
        .mac_rel_ready       (mac_rel_ready),
        .refill_queue        (refill_queue),
        .refill_word         (refill_word),
        .bypass_queue        (bypass_queue),
        .bypass_entry        (bypass_entry),
        .bypass_reached      (bypass_reached),
        .bypass_overdue      (bypass_overdue),
        .port_differs        (port_differs),
        .state_differs       (state_differs),
        .queue_differs       (queue_differs),
        .mutated_release     (mutated_release),
        .mutated_bits_differ (mutated_bits_differ)
    );

    // OUTPUTS EVERY CYCLE
    always @(*) begin
        if (checking) begin
            assert (port_differs == 5'd0);
        end
    end

    // INDUCTION INVARIANTS
    always @(*) begin
        if (checking) begin
            assert (state_differs == 12'd0);
            assert (queue_differs == {QUEUES{1'b0}});
        end
    end

    // REACHABILITY
    always @(*) begin
        if (checking) begin
            cover (mutated_release);
            cover (mutated_bits_differ);
        end
    end

endmodule
