// Receive frame stamps, RX tags, RX records and RX servo samples.
module port_rx_stamp (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         mac_rx_sof,
    input         mac_rx_event,
    input  [95:0] now,
    input  [31:0] rx_comp,
    input         sample_enable,
    output        rxrec_valid,
    output [95:0] rxrec_data,
    output        sample_valid,
    output [63:0] sample_data
);

    // PORT INPUTS
    reg sof;
    reg event_frame;

    always @(posedge clk) begin
        if (!rst_n) begin
            sof <= 1'b0;
            event_frame <= 1'b0;
        end else begin
            sof <= mac_rx_sof;
            event_frame <= mac_rx_event;
        end
    end

    // TAG
    reg [15:0] tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            tag <= 16'd0;
        end else if (sof) begin
            tag <= tag + 16'd1;
        end
    end

    // STAMP
    wire        done;
    wire [95:0] stamp;
    wire [15:0] done_tag;
    wire        done_sample;

    port_stamp_add #(
        .PAYLOAD (17)
    ) u_stamp (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .start         (sof),
        .now           (now),
        .comp          (rx_comp),
        .start_payload ({event_frame & sample_enable, tag}),
        .done          (done),
        .stamp         (stamp),
        .done_payload  ({done_sample, done_tag})
    );

    // RECORD AND SAMPLE
    // The stamp pipeline's last stage is the output register of the record,
    // which carries no fraction.
    wire [15:0] unused_fraction;

    assign unused_fraction = stamp[15:0];
    assign rxrec_valid = done;
    assign rxrec_data = {done_tag, stamp[95:16]};
    assign sample_valid = done & done_sample;
    assign sample_data = {done_tag, stamp[63:16]};

endmodule
