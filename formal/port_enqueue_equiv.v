// Descriptor port and rings equivalence with the mutated port count, from reset.
`include "port_queues.vh"

module port_enqueue_equiv #(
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
    input  [QUEUES-1:0] next_valid
);

    wire       checking;
    wire       reset_sampled;
    wire [2:0] reset_edges;
    wire [7:0] port_differs;
    wire [3:0] sram_differs;
    wire [3:0] read_differs;
    wire [6:0] state_differs;
    wire       count_differs;
    wire       count_high;
    wire [1:0] mutant_count;
    wire       at_reset;

    port_formal_clock u_clock (
        .clk      (clk),
        .rst_n    (rst_n),
        .checking (checking)
    );

    port_formal_reset u_reset (
        .clk           (clk),
        .rst_n         (rst_n),
        .reset_sampled (reset_sampled),
        .reset_edges   (reset_edges)
    );

    port_enqueue_compare u_compare (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .now           (now),
        .desc_valid    (desc_valid),
        .desc_data     (desc_data),
        .release_queue (release_queue),
        .head_valid    (head_valid),
        .next_valid    (next_valid),
        .port_differs  (port_differs),
        .sram_differs  (sram_differs),
        .read_differs  (read_differs),
        .state_differs (state_differs),
        .count_differs (count_differs),
        .count_high    (count_high),
        .mutant_count  (mutant_count),
        .at_reset      (at_reset)
    );

    // SCHEDULER AFTER A RESET EDGE
    // Its flops are all reset, so these are 0 (task sched_reset proves it).
    always @(*) begin
        if (reset_sampled) begin
            assume (release_queue == {QUEUES{1'b0}});
            assume (head_valid == {QUEUES{1'b0}});
            assume (next_valid == {QUEUES{1'b0}});
        end
    end

    // SHARED READ DATA
    always @(*) begin
        assume (read_differs == 4'd0);
    end

    // SRAM PINS EVERY CYCLE, PORTS OUTSIDE RESET
    // In a cycle with rst_n low every flop that takes these ports is reset at
    // the next edge, so only the SRAM, which keeps its contents, sees them.
    always @(*) begin
        if (checking) begin
            assert (sram_differs == 4'd0);
            if (rst_n) begin
                assert (port_differs == 8'd0);
            end
        end
    end

    // INDUCTION INVARIANTS
    // The counts may differ only after the first two edges of a reset; the
    // mutant's port empties at the next ones.
`ifndef SHORT_RESETS
    always @(*) begin
        if (checking) begin
            assert (state_differs == 7'd0);
            assert (!count_high);
            if (reset_sampled) begin
                assert (at_reset);
            end
            if (count_differs) begin
                assert (reset_edges == 3'd1 || reset_edges == 3'd2);
            end
            if (reset_edges == 3'd2) begin
                assert (mutant_count != 2'd2);
            end
        end
    end
`endif

    // REACHABILITY
    // The port counts of the copies do differ inside a reset: this assertion
    // must fail (task reach_count).
`ifdef REACH
    always @(*) begin
        if (checking) begin
            assert (!count_differs);
        end
    end
`endif

endmodule
