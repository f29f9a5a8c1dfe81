// Register file of the top in the core clock domain.
module top_regs (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         acc_valid,
    input         acc_write,
    input  [15:2] acc_addr,
    input  [31:0] acc_wdata,
    output        rsp_valid,
    output [31:0] rsp_rdata,
    output        step_write,
    output [39:0] step_next,
    output [24:0] weight_next,
    output [31:0] adj_ns,
    output [47:0] set_sec,
    output [29:0] set_ns,
    output        cmd_set,
    output        cmd_adjust,
    output        cmd_capture,
    input  [47:0] snap_sec,
    input  [29:0] snap_ns,
    input  [31:0] snap_frac,
    output        servo_enable,
    output [1:0]  servo_port,
    output        servo_clear,
    output [15:0] servo_kp,
    output [15:0] servo_ki,
    input  [31:0] servo_offset,
    input  [31:0] servo_delay,
    input  [16:0] servo_rate,
    input  [15:0] servo_count_offset,
    input  [15:0] servo_count_delay,
    output [3:0]  reg_wr_valid,
    output [7:0]  reg_wr_addr,
    output [31:0] reg_wr_data,
    input  [3:0]  evt_desc_drop,
    input  [3:0]  evt_cmpl_drop
);

    localparam [31:0] ID_VALUE = 32'h5453_0002;
    localparam [31:0] STEP_FRAC_RESET = 32'h2D2D_2D2D;

    // Word addresses (byte address / 4)
    localparam [7:0] W_ID = 8'h00;
    localparam [7:0] W_CTRL = 8'h01;
    localparam [7:0] W_STEP_NS = 8'h02;
    localparam [7:0] W_STEP_FRAC = 8'h03;
    localparam [7:0] W_WEIGHT = 8'h04;
    localparam [7:0] W_SEC_HI = 8'h05;
    localparam [7:0] W_SEC_LO = 8'h06;
    localparam [7:0] W_TIME_NS = 8'h07;
    localparam [7:0] W_ADJ_NS = 8'h08;
    localparam [7:0] W_TIME_CMD = 8'h09;
    localparam [7:0] W_SNAP_SEC_HI = 8'h0A;
    localparam [7:0] W_SNAP_SEC_LO = 8'h0B;
    localparam [7:0] W_SNAP_NS = 8'h0C;
    localparam [7:0] W_SNAP_FRAC = 8'h0D;
    localparam [7:0] W_KP = 8'h10;
    localparam [7:0] W_KI = 8'h11;
    localparam [7:0] W_OFFSET = 8'h12;
    localparam [7:0] W_DELAY = 8'h13;
    localparam [7:0] W_RATE = 8'h14;
    localparam [7:0] W_COUNT = 8'h15;

    // DECODE
    // Partition registers sit at word 0x40 + 0x10 p + r with r from 0 to 3,
    // drop counters at word 0x80 + 2 p (descriptors) and 0x81 + 2 p
    // (completions).
    wire [7:0]  word;
    wire        in_map;
    wire        write;
    wire        port_word;
    wire        drop_word;
    wire [3:0]  port_write;
    wire [3:0]  desc_clear;
    wire [3:0]  cmpl_clear;

    assign word = acc_addr[9:2];
    assign in_map = (acc_addr[15:10] == 6'd0);
    assign write = acc_valid & acc_write & in_map;
    assign port_word = (word[7:6] == 2'b01) & (word[3:2] == 2'b00);
    assign drop_word = (word[7:3] == 5'b10000);

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_decode
            assign port_write[p] = write & port_word & (word[5:4] == p);
            assign desc_clear[p] = write & drop_word & (word[2:1] == p) & ~word[0];
            assign cmpl_clear[p] = write & drop_word & (word[2:1] == p) & word[0];
        end
    endgenerate

    // GATED REGISTERS
    // Wide registers that only software writes sit behind a clock gate each:
    // 0 STEP_FRAC, 1 WEIGHT, 2 TIME_SEC_HI, 3 TIME_SEC_LO, 4 TIME_NS,
    // 5 ADJ_NS, 6 SERVO_KP, 7 SERVO_KI, 8 the partition write data, and
    // 9 + 4 p + r the copy of partition register r of port p.
    localparam GATES = 25;

    wire [GATES-1:0] gate_enable;
    wire [GATES-1:0] gate_clk;

    assign gate_enable[0] = write & (word == W_STEP_FRAC);
    assign gate_enable[1] = write & (word == W_WEIGHT);
    assign gate_enable[2] = write & (word == W_SEC_HI);
    assign gate_enable[3] = write & (word == W_SEC_LO);
    assign gate_enable[4] = write & (word == W_TIME_NS);
    assign gate_enable[5] = write & (word == W_ADJ_NS);
    assign gate_enable[6] = write & (word == W_KP);
    assign gate_enable[7] = write & (word == W_KI);
    assign gate_enable[8] = |port_write;

    genvar r;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port_enable
            for (r = 0; r < 4; r = r + 1) begin : g_reg
                assign gate_enable[9 + 4 * p + r] = port_write[p] & (word[1:0] == r);
            end
        end
    endgenerate

    genvar g;
    generate
        for (g = 0; g < GATES; g = g + 1) begin : g_gate
            tsu_clock_gate u_gate (
                .clk         (clk),
                .enable      (gate_enable[g] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (gate_clk[g])
            );
        end
    endgenerate

    // TIMER SETTINGS
    reg  [7:0]  step_ns_reg;
    reg  [31:0] step_frac_reg;
    reg  [24:0] weight_reg;
    reg  [15:0] sec_hi_reg;
    reg  [31:0] sec_lo_reg;
    reg  [29:0] time_ns_reg;
    reg  [31:0] adj_ns_reg;
    wire        step_ns_write;
    wire        step_ns_clk;

    assign step_ns_write = write & (word == W_STEP_NS);

    tsu_clock_gate u_step_ns_gate (
        .clk         (clk),
        .enable      (step_ns_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (step_ns_clk)
    );

    always @(posedge step_ns_clk) begin
        if (!rst_n) begin
            step_ns_reg <= 8'd1;
        end else begin
            step_ns_reg <= acc_wdata[7:0];
        end
    end

    always @(posedge gate_clk[0]) begin
        if (!rst_n) begin
            step_frac_reg <= STEP_FRAC_RESET;
        end else begin
            step_frac_reg <= acc_wdata;
        end
    end

    always @(posedge gate_clk[1]) begin
        if (!rst_n) begin
            weight_reg <= 25'd0;
        end else begin
            weight_reg <= acc_wdata[24:0];
        end
    end

    always @(posedge gate_clk[2]) begin
        if (!rst_n) begin
            sec_hi_reg <= 16'd0;
        end else begin
            sec_hi_reg <= acc_wdata[15:0];
        end
    end

    always @(posedge gate_clk[3]) begin
        if (!rst_n) begin
            sec_lo_reg <= 32'd0;
        end else begin
            sec_lo_reg <= acc_wdata;
        end
    end

    always @(posedge gate_clk[4]) begin
        if (!rst_n) begin
            time_ns_reg <= 30'd0;
        end else begin
            time_ns_reg <= acc_wdata[29:0];
        end
    end

    always @(posedge gate_clk[5]) begin
        if (!rst_n) begin
            adj_ns_reg <= 32'd0;
        end else begin
            adj_ns_reg <= acc_wdata;
        end
    end

    // The timer recomputes its step operands from the values that these
    // registers take at the end of the write cycle.
    assign step_write = step_ns_write | gate_enable[0] | gate_enable[1];
    assign step_next[39:32] = step_ns_write ? acc_wdata[7:0] : step_ns_reg;
    assign step_next[31:0] = gate_enable[0] ? acc_wdata : step_frac_reg;
    assign weight_next = gate_enable[1] ? acc_wdata[24:0] : weight_reg;

    assign adj_ns = adj_ns_reg;
    assign set_sec = {sec_hi_reg, sec_lo_reg};
    assign set_ns = time_ns_reg;

    // TIME COMMANDS
    reg         cmd_set_reg;
    reg         cmd_adjust_reg;
    reg         cmd_capture_reg;
    wire        cmd_write;

    assign cmd_write = write & (word == W_TIME_CMD);

    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_set_reg <= 1'b0;
            cmd_adjust_reg <= 1'b0;
            cmd_capture_reg <= 1'b0;
        end else begin
            cmd_set_reg <= cmd_write & acc_wdata[0];
            cmd_adjust_reg <= cmd_write & acc_wdata[1] & ~acc_wdata[0];
            cmd_capture_reg <= cmd_write & acc_wdata[2];
        end
    end

    assign cmd_set = cmd_set_reg;
    assign cmd_adjust = cmd_adjust_reg;
    assign cmd_capture = cmd_capture_reg;

    // SERVO SETTINGS
    reg         enable_reg;
    reg  [1:0]  port_reg;
    reg         clear_reg;
    reg  [15:0] kp_reg;
    reg  [15:0] ki_reg;
    wire        ctrl_write;

    assign ctrl_write = write & (word == W_CTRL);

    always @(posedge clk) begin
        if (!rst_n) begin
            enable_reg <= 1'b0;
            port_reg <= 2'd0;
            clear_reg <= 1'b0;
        end else begin
            clear_reg <= ctrl_write & acc_wdata[3];
            if (ctrl_write) begin
                enable_reg <= acc_wdata[0];
                port_reg <= acc_wdata[2:1];
            end
        end
    end

    always @(posedge gate_clk[6]) begin
        if (!rst_n) begin
            kp_reg <= 16'd0;
        end else begin
            kp_reg <= acc_wdata[15:0];
        end
    end

    always @(posedge gate_clk[7]) begin
        if (!rst_n) begin
            ki_reg <= 16'd0;
        end else begin
            ki_reg <= acc_wdata[15:0];
        end
    end

    assign servo_enable = enable_reg;
    assign servo_port = port_reg;
    assign servo_clear = clear_reg;
    assign servo_kp = kp_reg;
    assign servo_ki = ki_reg;

    // PARTITION REGISTERS
    // A write goes out on reg_wr_* in the next cycle and is kept in the copy
    // that reads return. PORT_CTRL keeps only its two defined bits.
    reg  [3:0]  wr_valid_reg;
    reg  [7:0]  wr_addr_reg;
    reg  [31:0] wr_data_reg;
    wire [511:0] copy;
    wire        wr_addr_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            wr_valid_reg <= 4'd0;
        end else begin
            wr_valid_reg <= port_write;
        end
    end

    tsu_clock_gate u_wr_addr_gate (
        .clk         (clk),
        .enable      ((|port_write) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (wr_addr_clk)
    );

    always @(posedge wr_addr_clk) begin
        if (!rst_n) begin
            wr_addr_reg <= 8'd0;
        end else begin
            wr_addr_reg <= {6'd0, word[1:0]};
        end
    end

    always @(posedge gate_clk[8]) begin
        if (!rst_n) begin
            wr_data_reg <= 32'd0;
        end else begin
            wr_data_reg <= acc_wdata;
        end
    end

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_copy
            reg [31:0] queue_en;
            reg [31:0] rx_comp;
            reg [31:0] tx_comp;
            reg [1:0]  port_ctrl;

            always @(posedge gate_clk[9 + 4 * p]) begin
                if (!rst_n) begin
                    queue_en <= 32'hFFFF_FFFF;
                end else begin
                    queue_en <= acc_wdata;
                end
            end

            always @(posedge gate_clk[10 + 4 * p]) begin
                if (!rst_n) begin
                    rx_comp <= 32'd0;
                end else begin
                    rx_comp <= acc_wdata;
                end
            end

            always @(posedge gate_clk[11 + 4 * p]) begin
                if (!rst_n) begin
                    tx_comp <= 32'd0;
                end else begin
                    tx_comp <= acc_wdata;
                end
            end

            always @(posedge gate_clk[12 + 4 * p]) begin
                if (!rst_n) begin
                    port_ctrl <= 2'd3;
                end else begin
                    port_ctrl <= acc_wdata[1:0];
                end
            end

            assign copy[128 * p +: 32] = queue_en;
            assign copy[128 * p + 32 +: 32] = rx_comp;
            assign copy[128 * p + 64 +: 32] = tx_comp;
            assign copy[128 * p + 96 +: 32] = {30'd0, port_ctrl};
        end
    endgenerate

    assign reg_wr_valid = wr_valid_reg;
    assign reg_wr_addr = wr_addr_reg;
    assign reg_wr_data = wr_data_reg;

    // DROP COUNTERS
    // The pulses are registered at the boundary. A clearing write in the
    // cycle of a pulse leaves the count at 1.
    reg  [3:0]  desc_event;
    reg  [3:0]  cmpl_event;
    wire [63:0] desc_count;
    wire [63:0] cmpl_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            desc_event <= 4'd0;
            cmpl_event <= 4'd0;
        end else begin
            desc_event <= evt_desc_drop;
            cmpl_event <= evt_cmpl_drop;
        end
    end

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_count
            reg  [15:0] desc;
            reg  [15:0] cmpl;
            wire        desc_load;
            wire        cmpl_load;
            wire        desc_clk;
            wire        cmpl_clk;

            assign desc_load = desc_clear[p] | (desc_event[p] & (desc != 16'hFFFF));
            assign cmpl_load = cmpl_clear[p] | (cmpl_event[p] & (cmpl != 16'hFFFF));

            tsu_clock_gate u_desc_gate (
                .clk         (clk),
                .enable      (desc_load | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (desc_clk)
            );

            tsu_clock_gate u_cmpl_gate (
                .clk         (clk),
                .enable      (cmpl_load | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (cmpl_clk)
            );

            always @(posedge desc_clk) begin
                if (!rst_n) begin
                    desc <= 16'd0;
                end else if (desc_clear[p]) begin
                    desc <= {15'd0, desc_event[p]};
                end else begin
                    desc <= desc + 16'd1;
                end
            end

            always @(posedge cmpl_clk) begin
                if (!rst_n) begin
                    cmpl <= 16'd0;
                end else if (cmpl_clear[p]) begin
                    cmpl <= {15'd0, cmpl_event[p]};
                end else begin
                    cmpl <= cmpl + 16'd1;
                end
            end

            assign desc_count[16 * p +: 16] = desc;
            assign cmpl_count[16 * p +: 16] = cmpl;
        end
    endgenerate

    // READ
    // Addresses outside the map read 0.
    reg  [31:0] read_data;
    reg         rsp_valid_reg;
    reg  [31:0] rsp_data_reg;
    wire        rsp_clk;

    always @(*) begin
        read_data = 32'd0;
        if (in_map) begin
            if (port_word) begin
                read_data = copy[32 * {word[5:4], word[1:0]} +: 32];
            end else if (drop_word) begin
                read_data = {16'd0, word[0] ? cmpl_count[16 * word[2:1] +: 16] : desc_count[16 * word[2:1] +: 16]};
            end else begin
                case (word)
                    W_ID: read_data = ID_VALUE;
                    W_CTRL: read_data = {29'd0, port_reg, enable_reg};
                    W_STEP_NS: read_data = {24'd0, step_ns_reg};
                    W_STEP_FRAC: read_data = step_frac_reg;
                    W_WEIGHT: read_data = {7'd0, weight_reg};
                    W_SEC_HI: read_data = {16'd0, sec_hi_reg};
                    W_SEC_LO: read_data = sec_lo_reg;
                    W_TIME_NS: read_data = {2'd0, time_ns_reg};
                    W_ADJ_NS: read_data = adj_ns_reg;
                    W_SNAP_SEC_HI: read_data = {16'd0, snap_sec[47:32]};
                    W_SNAP_SEC_LO: read_data = snap_sec[31:0];
                    W_SNAP_NS: read_data = {2'd0, snap_ns};
                    W_SNAP_FRAC: read_data = snap_frac;
                    W_KP: read_data = {16'd0, kp_reg};
                    W_KI: read_data = {16'd0, ki_reg};
                    W_OFFSET: read_data = servo_offset;
                    W_DELAY: read_data = servo_delay;
                    W_RATE: read_data = {{15{servo_rate[16]}}, servo_rate};
                    W_COUNT: read_data = {servo_count_delay, servo_count_offset};
                    default: read_data = 32'd0;
                endcase
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid_reg <= 1'b0;
        end else begin
            rsp_valid_reg <= acc_valid;
        end
    end

    tsu_clock_gate u_rsp_gate (
        .clk         (clk),
        .enable      (acc_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (rsp_clk)
    );

    always @(posedge rsp_clk) begin
        if (!rst_n) begin
            rsp_data_reg <= 32'd0;
        end else begin
            rsp_data_reg <= acc_write ? 32'd0 : read_data;
        end
    end

    assign rsp_valid = rsp_valid_reg;
    assign rsp_rdata = rsp_data_reg;

endmodule
