// Partition of one Ethernet port with its frame stamps, completion ring and launch-time scheduler.
module tsu_port #(
    parameter QUEUES = 32
) (
    input          clk_core,
    input          rst_n,
    input  [95:0]  tb_time,
    input          reg_wr_valid,
    input  [7:0]   reg_wr_addr,
    input  [31:0]  reg_wr_data,
    input          desc_valid,
    output         desc_ready,
    input  [63:0]  desc_data,
    output         cmpl_valid,
    input          cmpl_ready,
    output [127:0] cmpl_data,
    output         smp_valid,
    output [64:0]  smp_data,
    output         evt_desc_drop,
    output         evt_cmpl_drop,
    input          scan_en,
    input          test_mode,
    input  [7:0]   scan_in,
    output [7:0]   scan_out,
    input          mac_rx_sof,
    input          mac_rx_event,
    input          mac_tx_sof,
    input  [23:0]  mac_tx_tag,
    output         mac_rel_valid,
    input          mac_rel_ready,
    output [23:0]  mac_rel_data,
    output         rxrec_valid,
    output [95:0]  rxrec_data
);

    // TIME BUS
    // Stage T: the time bus is sent ahead, so now equals the timer in every
    // cycle. rst_n comes straight from the last stage of the top's reset
    // pipeline, so the partition leaves reset on the same edge as the top.
    reg [95:0] now;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            now <= 96'd0;
        end else begin
            now <= tb_time;
        end
    end

    // SETTINGS
    wire [QUEUES-1:0] queue_en;
    wire [31:0]       rx_comp;
    wire [31:0]       tx_comp;
    wire [1:0]        port_ctrl;

    port_regs #(
        .QUEUES (QUEUES)
    ) u_regs (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .reg_wr_valid (reg_wr_valid),
        .reg_wr_addr  (reg_wr_addr),
        .reg_wr_data  (reg_wr_data),
        .queue_en     (queue_en),
        .rx_comp      (rx_comp),
        .tx_comp      (tx_comp),
        .port_ctrl    (port_ctrl)
    );

    // RX STAMPS
    wire        rx_sample_valid;
    wire [63:0] rx_sample_data;

    port_rx_stamp u_rx_stamp (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .mac_rx_sof    (mac_rx_sof),
        .mac_rx_event  (mac_rx_event),
        .now           (now),
        .rx_comp       (rx_comp),
        .sample_enable (port_ctrl[0]),
        .rxrec_valid   (rxrec_valid),
        .rxrec_data    (rxrec_data),
        .sample_valid  (rx_sample_valid),
        .sample_data   (rx_sample_data)
    );

    // TX STAMPS
    wire         cmpl_write;
    wire [119:0] cmpl_word;
    wire         tx_sample_valid;
    wire [63:0]  tx_sample_data;

    port_tx_stamp u_tx_stamp (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .mac_tx_sof    (mac_tx_sof),
        .mac_tx_tag    (mac_tx_tag),
        .now           (now),
        .tx_comp       (tx_comp),
        .sample_enable (port_ctrl[1]),
        .cmpl_write    (cmpl_write),
        .cmpl_word     (cmpl_word),
        .sample_valid  (tx_sample_valid),
        .sample_data   (tx_sample_data)
    );

    // COMPLETION RING
    wire cmpl_drop;

    port_cmpl u_cmpl (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (cmpl_write),
        .word       (cmpl_word),
        .cmpl_ready (cmpl_ready),
        .cmpl_valid (cmpl_valid),
        .cmpl_data  (cmpl_data),
        .drop       (cmpl_drop)
    );

    // SERVO SAMPLES
    port_samples u_samples (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .rx_valid  (rx_sample_valid),
        .rx_data   (rx_sample_data),
        .tx_valid  (tx_sample_valid),
        .tx_data   (tx_sample_data),
        .smp_valid (smp_valid),
        .smp_data  (smp_data)
    );

    // DESCRIPTOR RINGS
    wire              desc_drop;
    wire [QUEUES-1:0] release_queue;
    wire [QUEUES-1:0] head_valid;
    wire [QUEUES-1:0] next_valid;
    wire [QUEUES-1:0] refill_queue;
    wire [255:0]      refill_word;
    wire [QUEUES-1:0] bypass_queue;
    wire [58:0]       bypass_entry;
    wire              bypass_reached;
    wire              bypass_overdue;

    port_enqueue #(
        .QUEUES (QUEUES)
    ) u_enqueue (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .now           (now),
        .desc_valid    (desc_valid),
        .desc_ready    (desc_ready),
        .desc_data     (desc_data),
        .desc_drop     (desc_drop),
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

    // SCHEDULER
    port_sched #(
        .QUEUES (QUEUES)
    ) u_sched (
        .clk           (clk_core),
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

    // EVENTS
    reg desc_drop_out;
    reg cmpl_drop_out;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            desc_drop_out <= 1'b0;
            cmpl_drop_out <= 1'b0;
        end else begin
            desc_drop_out <= desc_drop;
            cmpl_drop_out <= cmpl_drop;
        end
    end

    assign evt_desc_drop = desc_drop_out;
    assign evt_cmpl_drop = cmpl_drop_out;

    // SCAN
    // Chains are stitched after placement, so the scan pins stay open here.
    wire [8:0] unused_scan;

    assign unused_scan = {test_mode, scan_in};
    assign scan_out = 8'd0;

endmodule
