// Differences between the descriptor port and rings and a copy with the mutated port count.
`include "port_queues.vh"

module port_enqueue_compare #(
    parameter QUEUES = `PORT_QUEUES
) (
    input               clk,
    input               rst_n,
    input               scan_en,
    input  [95:0]       now,
    input               desc_valid,
    input  [63:0]       desc_data,
    input  [QUEUES-1:0] release_queue,
    input  [QUEUES-1:0] head_valid,
    input  [QUEUES-1:0] next_valid,
    output [7:0]        port_differs,
    output [3:0]        sram_differs,
    output [3:0]        read_differs,
    output [6:0]        state_differs,
    output              count_differs,
    output              count_high,
    output [1:0]        mutant_count,
    output              at_reset
);

    // ORIGINAL AND MUTANT
    wire              original_desc_ready;
    wire              original_desc_drop;
    wire [QUEUES-1:0] original_refill_queue;
    wire [255:0]      original_refill_word;
    wire [QUEUES-1:0] original_bypass_queue;
    wire [58:0]       original_bypass_entry;
    wire              original_bypass_reached;
    wire              original_bypass_overdue;
    wire              mutant_desc_ready;
    wire              mutant_desc_drop;
    wire [QUEUES-1:0] mutant_refill_queue;
    wire [255:0]      mutant_refill_word;
    wire [QUEUES-1:0] mutant_bypass_queue;
    wire [58:0]       mutant_bypass_entry;
    wire              mutant_bypass_reached;
    wire              mutant_bypass_overdue;

    port_enqueue #(
        .QUEUES (QUEUES)
    ) u_original (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .now           (now),
        .desc_valid    (desc_valid),
        .desc_ready    (original_desc_ready),
        .desc_data     (desc_data),
        .desc_drop     (original_desc_drop),
        .release_queue (release_queue),
        .head_valid    (head_valid),
        .next_valid    (next_valid),
        .refill_queue  (original_refill_queue),
        .refill_word   (original_refill_word),
        .bypass_queue  (original_bypass_queue),
        .bypass_entry  (original_bypass_entry),
        .bypass_reached (original_bypass_reached),
        .bypass_overdue (original_bypass_overdue)
    );

    port_enqueue_mutant #(
        .QUEUES (QUEUES)
    ) u_mutant (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .now           (now),
        .desc_valid    (desc_valid),
        .desc_ready    (mutant_desc_ready),
        .desc_data     (desc_data),
        .desc_drop     (mutant_desc_drop),
        .release_queue (release_queue),
        .head_valid    (head_valid),
        .next_valid    (next_valid),
        .refill_queue  (mutant_refill_queue),
        .refill_word   (mutant_refill_word),
        .bypass_queue  (mutant_bypass_queue),
        .bypass_entry  (mutant_bypass_entry),
        .bypass_reached (mutant_bypass_reached),
        .bypass_overdue (mutant_bypass_overdue)
    );

    // COMPARED PORTS
    assign port_differs[0] = mutant_desc_ready != original_desc_ready;
    assign port_differs[1] = mutant_desc_drop != original_desc_drop;
    assign port_differs[2] = mutant_refill_queue != original_refill_queue;
    assign port_differs[3] = mutant_refill_word != original_refill_word;
    assign port_differs[4] = mutant_bypass_queue != original_bypass_queue;
    assign port_differs[5] = mutant_bypass_entry != original_bypass_entry;
    assign port_differs[6] = mutant_bypass_reached != original_bypass_reached;
    assign port_differs[7] = mutant_bypass_overdue != original_bypass_overdue;

    // SRAM PINS AND READ DATA
    // Equal pins in every cycle give equal contents, so both copies may read
    // the same data; the proof assumes the data equal and asserts the pins.
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            assign sram_differs[b] =
                {u_mutant.g_bank[b].u_bank.ce, u_mutant.g_bank[b].u_bank.we,
                 u_mutant.g_bank[b].u_bank.addr, u_mutant.g_bank[b].u_bank.wdata}
                != {u_original.g_bank[b].u_bank.ce, u_original.g_bank[b].u_bank.we,
                    u_original.g_bank[b].u_bank.addr, u_original.g_bank[b].u_bank.wdata};
            assign read_differs[b] = u_mutant.g_bank[b].u_bank.bank_word != u_original.g_bank[b].u_bank.bank_word;
        end
    endgenerate

    assign count_differs = u_mutant.port_count != u_original.port_count;

    // INDUCTION INVARIANTS
    // Every register but the port count is equal in the copies, the count is
    // 2 at most, and after a reset edge the registers hold their reset values
    // (those of the original, equal to the mutant's).
    wire [QUEUES-1:0] ring_differs;
    wire [QUEUES-1:0] ring_set;

    genvar q;
    generate
        for (q = 0; q < QUEUES; q = q + 1) begin : g_ring
            assign ring_differs[q] = {u_mutant.g_ring[q].slot, u_mutant.g_ring[q].count}
                                     != {u_original.g_ring[q].slot, u_original.g_ring[q].count};
            assign ring_set[q] = {u_original.g_ring[q].slot, u_original.g_ring[q].count} != 11'd0;
        end
    endgenerate

    wire [3:0] sweep_differs;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_sweep
            assign sweep_differs[b] =
                {u_mutant.g_bank[b].u_bank.sweep_state, u_mutant.g_bank[b].u_bank.sweep_pointer,
                 u_mutant.g_bank[b].u_bank.sweep_timer, u_mutant.g_bank[b].u_bank.sweep_waited,
                 u_mutant.g_bank[b].u_bank.sweep_word}
                != {u_original.g_bank[b].u_bank.sweep_state, u_original.g_bank[b].u_bank.sweep_pointer,
                    u_original.g_bank[b].u_bank.sweep_timer, u_original.g_bank[b].u_bank.sweep_waited,
                    u_original.g_bank[b].u_bank.sweep_word};
        end
    endgenerate

    assign state_differs[0] = u_mutant.port_oldest != u_original.port_oldest;
    assign state_differs[1] = u_mutant.ready_reg != u_original.ready_reg;
    assign state_differs[2] = u_mutant.slot_data != u_original.slot_data;
    assign state_differs[3] = ring_differs != {QUEUES{1'b0}};
    assign state_differs[4] = u_mutant.arriving != u_original.arriving;
    assign state_differs[5] = sweep_differs != 4'd0;
    assign state_differs[6] = {u_mutant.now_previous, u_mutant.g_slot[1].reached, u_mutant.g_slot[1].overdue,
                               u_mutant.g_slot[0].reached, u_mutant.g_slot[0].overdue}
                              != {u_original.now_previous, u_original.g_slot[1].reached, u_original.g_slot[1].overdue,
                                  u_original.g_slot[0].reached, u_original.g_slot[0].overdue};

    assign count_high = (u_mutant.port_count == 2'd3) | (u_original.port_count == 2'd3);
    assign mutant_count = u_mutant.port_count;
    assign at_reset = ~u_original.port_oldest & ~u_original.ready_reg & (u_original.slot_data == 128'd0)
                    & (u_original.now_previous == 40'd0)
                    & ~u_original.g_slot[0].reached & ~u_original.g_slot[0].overdue
                    & ~u_original.g_slot[1].reached & ~u_original.g_slot[1].overdue
                    & (ring_set == {QUEUES{1'b0}}) & (u_original.arriving == {QUEUES{1'b0}}) & (u_original.port_count == 2'd0);

endmodule
