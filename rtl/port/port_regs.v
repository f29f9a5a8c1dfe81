// Partition settings written over the register write port.
module port_regs #(
    parameter QUEUES = 32
) (
    input               clk,
    input               rst_n,
    input               scan_en,
    input               reg_wr_valid,
    input  [7:0]        reg_wr_addr,
    input  [31:0]       reg_wr_data,
    output [QUEUES-1:0] queue_en,
    output [31:0]       rx_comp,
    output [31:0]       tx_comp,
    output [1:0]        port_ctrl
);

    localparam [7:0] NUM_QUEUE_EN = 8'd0;
    localparam [7:0] NUM_RX_COMP = 8'd1;
    localparam [7:0] NUM_TX_COMP = 8'd2;
    localparam [7:0] NUM_PORT_CTRL = 8'd3;

    // PORT INPUTS
    reg        in_valid;
    reg [7:0]  in_addr;
    reg [31:0] in_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_addr <= 8'd0;
            in_data <= 32'd0;
        end else begin
            in_valid <= reg_wr_valid;
            in_addr <= reg_wr_addr;
            in_data <= reg_wr_data;
        end
    end

    // DECODE
    // The decoded strobes get a stage of their own so that the settings
    // change in the third cycle after the write, and the strobes have a
    // full cycle to reach the units across the partition.
    reg  [3:0]  write_select;
    reg  [31:0] write_data;
    wire        decode_clk;

    tsu_clock_gate u_decode_gate (
        .clk         (clk),
        .enable      (in_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (decode_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            write_select <= 4'd0;
        end else begin
            write_select[0] <= in_valid & (in_addr == NUM_QUEUE_EN);
            write_select[1] <= in_valid & (in_addr == NUM_RX_COMP);
            write_select[2] <= in_valid & (in_addr == NUM_TX_COMP);
            write_select[3] <= in_valid & (in_addr == NUM_PORT_CTRL);
        end
    end

    always @(posedge decode_clk) begin
        if (!rst_n) begin
            write_data <= 32'd0;
        end else begin
            write_data <= in_data;
        end
    end

    // SETTINGS
    reg [QUEUES-1:0] queue_en_reg;
    reg [31:0]       rx_comp_reg;
    reg [31:0]       tx_comp_reg;
    reg [1:0]        port_ctrl_reg;
    wire             queue_en_clk;
    wire             rx_comp_clk;
    wire             tx_comp_clk;

    tsu_clock_gate u_queue_en_gate (
        .clk         (clk),
        .enable      (write_select[0] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (queue_en_clk)
    );

    tsu_clock_gate u_rx_comp_gate (
        .clk         (clk),
        .enable      (write_select[1] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (rx_comp_clk)
    );

    tsu_clock_gate u_tx_comp_gate (
        .clk         (clk),
        .enable      (write_select[2] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (tx_comp_clk)
    );

    always @(posedge queue_en_clk) begin
        if (!rst_n) begin
            queue_en_reg <= {QUEUES{1'b1}};
        end else begin
            queue_en_reg <= write_data[QUEUES-1:0];
        end
    end

    always @(posedge rx_comp_clk) begin
        if (!rst_n) begin
            rx_comp_reg <= 32'd0;
        end else begin
            rx_comp_reg <= write_data;
        end
    end

    always @(posedge tx_comp_clk) begin
        if (!rst_n) begin
            tx_comp_reg <= 32'd0;
        end else begin
            tx_comp_reg <= write_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            port_ctrl_reg <= 2'b11;
        end else if (write_select[3]) begin
            port_ctrl_reg <= write_data[1:0];
        end
    end

    assign queue_en = queue_en_reg;
    assign rx_comp = rx_comp_reg;
    assign tx_comp = tx_comp_reg;
    assign port_ctrl = port_ctrl_reg;

endmodule
