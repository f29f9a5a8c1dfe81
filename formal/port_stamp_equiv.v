// RX stamp equivalence with the mutated stamp adder, from reset.
module port_stamp_equiv (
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
    input         sample_enable
);

    wire       checking;
    wire [3:0] port_differs;
    wire       record_valid;

    port_formal_clock u_clock (
        .clk      (clk),
        .rst_n    (rst_n),
        .checking (checking)
    );

    port_stamp_compare u_compare (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .step_write    (step_write),
        .step_next     (step_next),
        .time_sec      (time_sec),
        .time_ns       (time_ns),
        .time_frac     (time_frac),
        .far           (far),
        .free_time     (free_time),
        .mac_rx_sof    (mac_rx_sof),
        .mac_rx_event  (mac_rx_event),
        .rx_comp       (rx_comp),
        .sample_enable (sample_enable),
        .port_differs  (port_differs),
        .record_valid  (record_valid)
    );

    // OUTPUTS EVERY CYCLE
    always @(*) begin
        if (checking) begin
            assert (port_differs == 4'd0);
        end
    end

    // REACHABILITY
    always @(*) begin
        if (checking) begin
            cover (record_valid);
        end
    end

endmodule
