// Time commands from the register crossing and the register file never fall in consecutive cycles.
module top_adjust_commands (
    input         clk,
    input         rst_ahb_n,
    input         rst_regs_n,
    input         req,
    input  [15:2] held_addr,
    input         held_write,
    input  [31:0] held_wdata,
    input  [47:0] snap_sec,
    input  [29:0] snap_ns,
    input  [31:0] snap_frac,
    input  [31:0] servo_offset,
    input  [31:0] servo_delay,
    input  [16:0] servo_rate,
    input  [15:0] servo_count_offset,
    input  [15:0] servo_count_delay,
    input  [3:0]  evt_desc_drop,
    input  [3:0]  evt_cmpl_drop
);

    // CORE SIDE OF THE REGISTER CROSSING
    wire        ack;
    wire [31:0] held_rdata;
    wire        acc_valid;
    wire        acc_write;
    wire [15:2] acc_addr;
    wire [31:0] acc_wdata;
    wire        rsp_valid;
    wire [31:0] rsp_rdata;

    top_ahb_core u_core (
        .clk        (clk),
        .rst_n      (rst_ahb_n),
        .scan_en    (1'b0),
        .req        (req),
        .held_addr  (held_addr),
        .held_write (held_write),
        .held_wdata (held_wdata),
        .ack        (ack),
        .held_rdata (held_rdata),
        .acc_valid  (acc_valid),
        .acc_write  (acc_write),
        .acc_addr   (acc_addr),
        .acc_wdata  (acc_wdata),
        .rsp_valid  (rsp_valid),
        .rsp_rdata  (rsp_rdata)
    );

    // REGISTER FILE
    wire         step_write;
    wire [39:0]  step_next;
    wire [24:0]  weight_next;
    wire [31:0]  adj_ns;
    wire [47:0]  set_sec;
    wire [29:0]  set_ns;
    wire         cmd_set;
    wire         cmd_adjust;
    wire         cmd_capture;
    wire         servo_enable;
    wire [1:0]   servo_port;
    wire         servo_clear;
    wire [15:0]  servo_kp;
    wire [15:0]  servo_ki;
    wire [3:0]   reg_wr_valid;
    wire [7:0]   reg_wr_addr;
    wire [31:0]  reg_wr_data;

    top_regs u_regs (
        .clk                (clk),
        .rst_n              (rst_regs_n),
        .scan_en            (1'b0),
        .acc_valid          (acc_valid),
        .acc_write          (acc_write),
        .acc_addr           (acc_addr),
        .acc_wdata          (acc_wdata),
        .rsp_valid          (rsp_valid),
        .rsp_rdata          (rsp_rdata),
        .step_write         (step_write),
        .step_next          (step_next),
        .weight_next        (weight_next),
        .adj_ns             (adj_ns),
        .set_sec            (set_sec),
        .set_ns             (set_ns),
        .cmd_set            (cmd_set),
        .cmd_adjust         (cmd_adjust),
        .cmd_capture        (cmd_capture),
        .snap_sec           (snap_sec),
        .snap_ns            (snap_ns),
        .snap_frac          (snap_frac),
        .servo_enable       (servo_enable),
        .servo_port         (servo_port),
        .servo_clear        (servo_clear),
        .servo_kp           (servo_kp),
        .servo_ki           (servo_ki),
        .servo_offset       (servo_offset),
        .servo_delay        (servo_delay),
        .servo_rate         (servo_rate),
        .servo_count_offset (servo_count_offset),
        .servo_count_delay  (servo_count_delay),
        .reg_wr_valid       (reg_wr_valid),
        .reg_wr_addr        (reg_wr_addr),
        .reg_wr_data        (reg_wr_data),
        .evt_desc_drop      (evt_desc_drop),
        .evt_cmpl_drop      (evt_cmpl_drop)
    );

    // ENVIRONMENT
    // Both resets are low over the first two rising edges and free afterwards, and the fabric
    // side's request and held words are free throughout.
    wire reset_window;

    top_formal_clock u_clock (
        .clk          (clk),
        .reset_window (reset_window)
    );

    always @(*) begin
        if (reset_window) begin
            assume (!rst_ahb_n && !rst_regs_n);
        end
    end

    // COMMAND SPACING
    reg  command_last = 1'b0;
    wire command = cmd_set | cmd_adjust | cmd_capture;

    always @(posedge clk) begin
        command_last <= command;
    end

    always @(*) begin
        if (!reset_window) begin
            assert (!(command_last && command));
        end
    end

endmodule
