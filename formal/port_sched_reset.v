// Scheduler outputs to the descriptor rings after a reset edge.
`include "port_queues.vh"

module port_sched_reset #(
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
    wire              reset_sampled;
    wire              mac_rel_valid;
    wire [23:0]       mac_rel_data;
    wire [QUEUES-1:0] release_queue;
    wire [QUEUES-1:0] head_valid;
    wire [QUEUES-1:0] next_valid;

    port_formal_clock u_clock (
        .clk      (clk),
        .rst_n    (rst_n),
        .checking (checking)
    );

    port_formal_reset u_reset (
        .clk           (clk),
        .rst_n         (rst_n),
        .reset_sampled (reset_sampled),
        .reset_edges   ()
    );

    port_sched u_sched (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .now           (now),
        .queue_en      (queue_en),
        .mac_rel_valid (mac_rel_valid),
        .mac_rel_ready (mac_rel_ready),
        .mac_rel_data  (mac_rel_data),
        .release_queue (release_queue),
        .head_valid    (head_valid),
        .next_valid    (next_valid),
        .refill_queue  (refill_queue),
        .refill_word   (refill_word),
        .bypass_queue  (bypass_queue),
        .bypass_entry  (bypass_entry),
        .bypass_reached (bypass_reached),
        .bypass_overdue (bypass_overdue)
    );

    always @(*) begin
        if (checking && reset_sampled) begin
            assert (release_queue == {QUEUES{1'b0}});
            assert (head_valid == {QUEUES{1'b0}});
            assert (next_valid == {QUEUES{1'b0}});
        end
    end

endmodule
