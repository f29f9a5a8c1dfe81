// RX stamp path of the partition on the top's time bus, against a copy with one mutated stamp adder.
module port_stamp_compare (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         step_write,
    input  [39:0] step_next,
    input  [47:0] time_sec,
    input  [29:0] time_ns,
    input  [31:0] time_frac,
    input         far,
    input  [95:0] free_time,
    input         mac_rx_sof,
    input         mac_rx_event,
    input  [31:0] rx_comp,
    input         sample_enable,
    output [3:0]  port_differs,
    output        record_valid
);

    // TIME BUS
    // The partitions of one pair take tb_near, the others tb_far. Without the
    // top, the partition's port is free (the failing case).
    wire [95:0] tb_near;
    wire [95:0] tb_far;
    wire [95:0] tb_time;

    top_timebus u_timebus (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .step_write (step_write),
        .step_next  (step_next),
        .time_sec   (time_sec),
        .time_ns    (time_ns),
        .time_frac  (time_frac),
        .tb_near    (tb_near),
        .tb_far     (tb_far)
    );

`ifdef FREE_TIME_BUS
    assign tb_time = free_time;
`else
    assign tb_time = far ? tb_far : tb_near;
`endif

    // STAGE T OF THE PARTITION
    reg [95:0] now;

    always @(posedge clk) begin
        if (!rst_n) begin
            now <= 96'd0;
        end else begin
            now <= tb_time;
        end
    end

    // ORIGINAL AND MUTANT
    wire        original_rxrec_valid;
    wire [95:0] original_rxrec_data;
    wire        original_sample_valid;
    wire [63:0] original_sample_data;
    wire        mutant_rxrec_valid;
    wire [95:0] mutant_rxrec_data;
    wire        mutant_sample_valid;
    wire [63:0] mutant_sample_data;

    port_rx_stamp u_original (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .mac_rx_sof    (mac_rx_sof),
        .mac_rx_event  (mac_rx_event),
        .now           (now),
        .rx_comp       (rx_comp),
        .sample_enable (sample_enable),
        .rxrec_valid   (original_rxrec_valid),
        .rxrec_data    (original_rxrec_data),
        .sample_valid  (original_sample_valid),
        .sample_data   (original_sample_data)
    );

    port_rx_stamp_mutant u_mutant (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .mac_rx_sof    (mac_rx_sof),
        .mac_rx_event  (mac_rx_event),
        .now           (now),
        .rx_comp       (rx_comp),
        .sample_enable (sample_enable),
        .rxrec_valid   (mutant_rxrec_valid),
        .rxrec_data    (mutant_rxrec_data),
        .sample_valid  (mutant_sample_valid),
        .sample_data   (mutant_sample_data)
    );

    // COMPARED PORTS
    assign port_differs[0] = mutant_rxrec_valid != original_rxrec_valid;
    assign port_differs[1] = mutant_rxrec_data != original_rxrec_data;
    assign port_differs[2] = mutant_sample_valid != original_sample_valid;
    assign port_differs[3] = mutant_sample_data != original_sample_data;

    assign record_valid = original_rxrec_valid & (original_rxrec_data[31:0] != 32'd0);

endmodule
