// Transmit frame stamps, completion words and TX servo samples.
module port_tx_stamp (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          mac_tx_sof,
    input  [23:0]  mac_tx_tag,
    input  [95:0]  now,
    input  [31:0]  tx_comp,
    input          sample_enable,
    output         cmpl_write,
    output [119:0] cmpl_word,
    output         sample_valid,
    output [63:0]  sample_data
);

    // PORT INPUTS
    reg        sof;
    reg [23:0] release_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            sof <= 1'b0;
            release_word <= 24'd0;
        end else begin
            sof <= mac_tx_sof;
            release_word <= mac_tx_tag;
        end
    end

    // STAMP
    wire        done;
    wire [95:0] stamp;
    wire [23:0] done_word;
    wire        done_sample;

    // Flags[0] marks a PTP event frame.
    port_stamp_add #(
        .PAYLOAD (25)
    ) u_stamp (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .start         (sof),
        .now           (now),
        .comp          (tx_comp),
        .start_payload ({release_word[21] & sample_enable, release_word}),
        .done          (done),
        .stamp         (stamp),
        .done_payload  ({done_sample, done_word})
    );

    // COMPLETION AND SAMPLE
    // The release word is {flags, queue, handle} and the completion keeps
    // {handle, queue, flags}. The completion ring appends the status byte.
    assign cmpl_write = done;
    assign cmpl_word = {stamp, done_word[15:0], done_word[20:16], done_word[23:21]};
    assign sample_valid = done & done_sample;
    assign sample_data = {done_word[15:0], stamp[63:16]};

endmodule
