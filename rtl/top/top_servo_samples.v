// Last four RX and four TX event samples of the selected port, looked up by tag.
module top_servo_samples (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          enable,
    input  [1:0]   port_sel,
    input          clear,
    input  [3:0]   smp_valid,
    input  [259:0] smp_data,
    input          look_kind,
    input  [15:0]  look_tag,
    output         hit,
    output [15:0]  hit_sec,
    output [31:0]  hit_ns
);

    // INPUT SELECT
    reg  [64:0] select_data;
    reg         select_valid;
    reg         in_valid;
    reg  [64:0] in_data;
    wire        in_clk;

    always @(*) begin
        case (port_sel)
            2'd0: select_data = smp_data[64:0];
            2'd1: select_data = smp_data[129:65];
            2'd2: select_data = smp_data[194:130];
            default: select_data = smp_data[259:195];
        endcase
    end

    always @(*) begin
        select_valid = enable & smp_valid[port_sel];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= select_valid & ~clear;
        end
    end

    tsu_clock_gate u_in_gate (
        .clk         (clk),
        .enable      (select_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (in_clk)
    );

    always @(posedge in_clk) begin
        if (!rst_n) begin
            in_data <= 65'd0;
        end else begin
            in_data <= select_data;
        end
    end

    // STORES
    // Entry 0 to 3 of each store; the write pointer gives the slot that the
    // next sample replaces, so the newest entry is the one just before it.
    wire        in_kind;
    wire [63:0] in_entry;
    reg  [3:0]  rx_valid;
    reg  [3:0]  tx_valid;
    reg  [1:0]  rx_ptr;
    reg  [1:0]  tx_ptr;
    wire        rx_write;
    wire        tx_write;
    wire [3:0]  rx_slot;
    wire [3:0]  tx_slot;
    wire [255:0] rx_entry;
    wire [255:0] tx_entry;

    assign in_kind = in_data[64];
    assign in_entry = in_data[63:0];
    assign rx_write = in_valid & ~in_kind & ~clear;
    assign tx_write = in_valid & in_kind & ~clear;
    assign rx_slot = {4{rx_write}} & (4'b0001 << rx_ptr);
    assign tx_slot = {4{tx_write}} & (4'b0001 << tx_ptr);

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            rx_valid <= 4'd0;
            tx_valid <= 4'd0;
            rx_ptr <= 2'd0;
            tx_ptr <= 2'd0;
        end else begin
            rx_valid <= rx_valid | rx_slot;
            tx_valid <= tx_valid | tx_slot;
            rx_ptr <= rx_ptr + {1'b0, rx_write};
            tx_ptr <= tx_ptr + {1'b0, tx_write};
        end
    end

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_entry
            wire        rx_clk;
            wire        tx_clk;
            reg  [63:0] rx_word;
            reg  [63:0] tx_word;

            tsu_clock_gate u_rx_gate (
                .clk         (clk),
                .enable      (rx_slot[i] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (rx_clk)
            );

            tsu_clock_gate u_tx_gate (
                .clk         (clk),
                .enable      (tx_slot[i] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (tx_clk)
            );

            always @(posedge rx_clk) begin
                if (!rst_n) begin
                    rx_word <= 64'd0;
                end else begin
                    rx_word <= in_entry;
                end
            end

            always @(posedge tx_clk) begin
                if (!rst_n) begin
                    tx_word <= 64'd0;
                end else begin
                    tx_word <= in_entry;
                end
            end

            assign rx_entry[64 * i +: 64] = rx_word;
            assign tx_entry[64 * i +: 64] = tx_word;
        end
    endgenerate

    // LOOKUP
    // Both stores are compared and the kind picks the result. Where a tag
    // matches more than once, the newest entry wins.
    reg  [3:0]  rx_match;
    reg  [3:0]  tx_match;
    reg  [1:0]  rx_pick;
    reg  [1:0]  tx_pick;
    reg         rx_hit;
    reg         tx_hit;
    reg  [1:0]  slot;
    integer     j;
    integer     age;

    always @(*) begin
        for (j = 0; j < 4; j = j + 1) begin
            rx_match[j] = rx_valid[j] & (rx_entry[64 * j + 48 +: 16] == look_tag);
            tx_match[j] = tx_valid[j] & (tx_entry[64 * j + 48 +: 16] == look_tag);
        end
    end

    always @(*) begin
        rx_pick = 2'd0;
        tx_pick = 2'd0;
        rx_hit = 1'b0;
        tx_hit = 1'b0;
        for (age = 4; age >= 1; age = age - 1) begin
            slot = rx_ptr - age[1:0];
            if (rx_match[slot]) begin
                rx_pick = slot;
                rx_hit = 1'b1;
            end
            slot = tx_ptr - age[1:0];
            if (tx_match[slot]) begin
                tx_pick = slot;
                tx_hit = 1'b1;
            end
        end
    end

    wire [47:0] pick_entry;

    assign pick_entry = look_kind ? tx_entry[64 * tx_pick +: 48] : rx_entry[64 * rx_pick +: 48];
    assign hit = look_kind ? tx_hit : rx_hit;
    assign hit_sec = pick_entry[47:32];
    assign hit_ns = pick_entry[31:0];

endmodule
