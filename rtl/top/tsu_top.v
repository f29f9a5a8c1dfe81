// Cheadle-TSU top: timer, servo, register file and the four port partitions.
module tsu_top (
    input          clk_core,
    input          clk_fabric,
    input          rst_core_n,
    input          rst_fabric_n,
    input          scan_en,
    input          test_mode,
    input  [39:0]  scan_in,
    output [39:0]  scan_out,
    input          mac0_rx_sof,
    input          mac0_rx_event,
    input          mac0_tx_sof,
    input  [23:0]  mac0_tx_tag,
    output         mac0_rel_valid,
    input          mac0_rel_ready,
    output [23:0]  mac0_rel_data,
    output         rxrec0_valid,
    output [95:0]  rxrec0_data,
    input          desc0_valid,
    output         desc0_ready,
    input  [63:0]  desc0_data,
    output         cmpl0_valid,
    input          cmpl0_ready,
    output [127:0] cmpl0_data,
    input          mac1_rx_sof,
    input          mac1_rx_event,
    input          mac1_tx_sof,
    input  [23:0]  mac1_tx_tag,
    output         mac1_rel_valid,
    input          mac1_rel_ready,
    output [23:0]  mac1_rel_data,
    output         rxrec1_valid,
    output [95:0]  rxrec1_data,
    input          desc1_valid,
    output         desc1_ready,
    input  [63:0]  desc1_data,
    output         cmpl1_valid,
    input          cmpl1_ready,
    output [127:0] cmpl1_data,
    input          mac2_rx_sof,
    input          mac2_rx_event,
    input          mac2_tx_sof,
    input  [23:0]  mac2_tx_tag,
    output         mac2_rel_valid,
    input          mac2_rel_ready,
    output [23:0]  mac2_rel_data,
    output         rxrec2_valid,
    output [95:0]  rxrec2_data,
    input          desc2_valid,
    output         desc2_ready,
    input  [63:0]  desc2_data,
    output         cmpl2_valid,
    input          cmpl2_ready,
    output [127:0] cmpl2_data,
    input          mac3_rx_sof,
    input          mac3_rx_event,
    input          mac3_tx_sof,
    input  [23:0]  mac3_tx_tag,
    output         mac3_rel_valid,
    input          mac3_rel_ready,
    output [23:0]  mac3_rel_data,
    output         rxrec3_valid,
    output [95:0]  rxrec3_data,
    input          desc3_valid,
    output         desc3_ready,
    input  [63:0]  desc3_data,
    output         cmpl3_valid,
    input          cmpl3_ready,
    output [127:0] cmpl3_data,
    input          psr_valid,
    output         psr_ready,
    input  [162:0] psr_data,
    input          ahb_hsel,
    input  [15:0]  ahb_haddr,
    input  [1:0]   ahb_htrans,
    input          ahb_hwrite,
    input  [2:0]   ahb_hsize,
    input  [31:0]  ahb_hwdata,
    input          ahb_hready,
    output         ahb_hreadyout,
    output [31:0]  ahb_hrdata,
    output         ahb_hresp
);

    // RESETS
    wire rst_fabric_pipe_n;
    wire rst_port_near_n;
    wire rst_port_far_n;
    wire rst_timer_n;
    wire rst_servo_n;
    wire rst_regs_n;
    wire rst_ahb_n;

    top_reset u_reset (
        .clk_core          (clk_core),
        .clk_fabric        (clk_fabric),
        .rst_core_n        (rst_core_n),
        .rst_fabric_n      (rst_fabric_n),
        .test_mode         (test_mode),
        .rst_fabric_pipe_n (rst_fabric_pipe_n),
        .rst_port_near_n   (rst_port_near_n),
        .rst_port_far_n    (rst_port_far_n),
        .rst_timer_n       (rst_timer_n),
        .rst_servo_n       (rst_servo_n),
        .rst_regs_n        (rst_regs_n),
        .rst_ahb_n         (rst_ahb_n)
    );

    // REGISTER ACCESS
    wire        acc_valid;
    wire        acc_write;
    wire [15:2] acc_addr;
    wire [31:0] acc_wdata;
    wire        rsp_valid;
    wire [31:0] rsp_rdata;

    top_ahb u_ahb (
        .clk_fabric    (clk_fabric),
        .rst_fabric_n  (rst_fabric_pipe_n),
        .clk_core      (clk_core),
        .rst_core_n    (rst_ahb_n),
        .scan_en       (scan_en),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .acc_valid     (acc_valid),
        .acc_write     (acc_write),
        .acc_addr      (acc_addr),
        .acc_wdata     (acc_wdata),
        .rsp_valid     (rsp_valid),
        .rsp_rdata     (rsp_rdata)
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
    wire [47:0]  snap_sec;
    wire [29:0]  snap_ns;
    wire [31:0]  snap_frac;
    wire         servo_enable;
    wire [1:0]   servo_port;
    wire         servo_clear;
    wire [15:0]  servo_kp;
    wire [15:0]  servo_ki;
    wire [31:0]  servo_offset;
    wire [31:0]  servo_delay;
    wire [16:0]  servo_rate;
    wire [15:0]  servo_count_offset;
    wire [15:0]  servo_count_delay;
    wire [3:0]   reg_wr_valid;
    wire [7:0]   reg_wr_addr;
    wire [31:0]  reg_wr_data;
    wire [3:0]   evt_desc_drop;
    wire [3:0]   evt_cmpl_drop;

    top_regs u_regs (
        .clk                (clk_core),
        .rst_n              (rst_regs_n),
        .scan_en            (scan_en),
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

    // TIMER
    wire        pulse_inc;
    wire        pulse_dec;
    wire [47:0] time_sec;
    wire [29:0] time_ns;
    wire [31:0] time_frac;

    top_timer u_timer (
        .clk         (clk_core),
        .rst_n       (rst_timer_n),
        .scan_en     (scan_en),
        .step_write  (step_write),
        .step_next   (step_next),
        .weight_next (weight_next),
        .adj_ns      (adj_ns),
        .set_sec     (set_sec),
        .set_ns      (set_ns),
        .cmd_set     (cmd_set),
        .cmd_adjust  (cmd_adjust),
        .cmd_capture (cmd_capture),
        .pulse_inc   (pulse_inc),
        .pulse_dec   (pulse_dec),
        .time_sec    (time_sec),
        .time_ns     (time_ns),
        .time_frac   (time_frac),
        .snap_sec    (snap_sec),
        .snap_ns     (snap_ns),
        .snap_frac   (snap_frac)
    );

    // TIME BUS
    wire [95:0] tb_near;
    wire [95:0] tb_far;

    top_timebus u_timebus (
        .clk        (clk_core),
        .rst_n      (rst_timer_n),
        .scan_en    (scan_en),
        .step_write (step_write),
        .step_next  (step_next),
        .time_sec   (time_sec),
        .time_ns    (time_ns),
        .time_frac  (time_frac),
        .tb_near    (tb_near),
        .tb_far     (tb_far)
    );

    // SERVO
    wire [3:0]   smp_valid;
    wire [259:0] smp_data;

    top_servo u_servo (
        .clk          (clk_core),
        .rst_n        (rst_servo_n),
        .scan_en      (scan_en),
        .enable       (servo_enable),
        .port_sel     (servo_port),
        .clear        (servo_clear),
        .kp           (servo_kp),
        .ki           (servo_ki),
        .smp_valid    (smp_valid),
        .smp_data     (smp_data),
        .psr_valid    (psr_valid),
        .psr_ready    (psr_ready),
        .psr_data     (psr_data),
        .pulse_inc    (pulse_inc),
        .pulse_dec    (pulse_dec),
        .offset       (servo_offset),
        .delay        (servo_delay),
        .rate         (servo_rate),
        .count_offset (servo_count_offset),
        .count_delay  (servo_count_delay)
    );

    // PARTITIONS
    // Ports 0 and 1 are the near pair above the hub, ports 2 and 3 the far
    // pair across the channel.
    tsu_port u_port0 (
        .clk_core      (clk_core),
        .rst_n         (rst_port_near_n),
        .tb_time       (tb_near),
        .reg_wr_valid  (reg_wr_valid[0]),
        .reg_wr_addr   (reg_wr_addr),
        .reg_wr_data   (reg_wr_data),
        .desc_valid    (desc0_valid),
        .desc_ready    (desc0_ready),
        .desc_data     (desc0_data),
        .cmpl_valid    (cmpl0_valid),
        .cmpl_ready    (cmpl0_ready),
        .cmpl_data     (cmpl0_data),
        .smp_valid     (smp_valid[0]),
        .smp_data      (smp_data[64:0]),
        .evt_desc_drop (evt_desc_drop[0]),
        .evt_cmpl_drop (evt_cmpl_drop[0]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[7:0]),
        .scan_out      (scan_out[7:0]),
        .mac_rx_sof    (mac0_rx_sof),
        .mac_rx_event  (mac0_rx_event),
        .mac_tx_sof    (mac0_tx_sof),
        .mac_tx_tag    (mac0_tx_tag),
        .mac_rel_valid (mac0_rel_valid),
        .mac_rel_ready (mac0_rel_ready),
        .mac_rel_data  (mac0_rel_data),
        .rxrec_valid   (rxrec0_valid),
        .rxrec_data    (rxrec0_data)
    );

    tsu_port u_port1 (
        .clk_core      (clk_core),
        .rst_n         (rst_port_near_n),
        .tb_time       (tb_near),
        .reg_wr_valid  (reg_wr_valid[1]),
        .reg_wr_addr   (reg_wr_addr),
        .reg_wr_data   (reg_wr_data),
        .desc_valid    (desc1_valid),
        .desc_ready    (desc1_ready),
        .desc_data     (desc1_data),
        .cmpl_valid    (cmpl1_valid),
        .cmpl_ready    (cmpl1_ready),
        .cmpl_data     (cmpl1_data),
        .smp_valid     (smp_valid[1]),
        .smp_data      (smp_data[129:65]),
        .evt_desc_drop (evt_desc_drop[1]),
        .evt_cmpl_drop (evt_cmpl_drop[1]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[15:8]),
        .scan_out      (scan_out[15:8]),
        .mac_rx_sof    (mac1_rx_sof),
        .mac_rx_event  (mac1_rx_event),
        .mac_tx_sof    (mac1_tx_sof),
        .mac_tx_tag    (mac1_tx_tag),
        .mac_rel_valid (mac1_rel_valid),
        .mac_rel_ready (mac1_rel_ready),
        .mac_rel_data  (mac1_rel_data),
        .rxrec_valid   (rxrec1_valid),
        .rxrec_data    (rxrec1_data)
    );

    tsu_port u_port2 (
        .clk_core      (clk_core),
        .rst_n         (rst_port_far_n),
        .tb_time       (tb_far),
        .reg_wr_valid  (reg_wr_valid[2]),
        .reg_wr_addr   (reg_wr_addr),
        .reg_wr_data   (reg_wr_data),
        .desc_valid    (desc2_valid),
        .desc_ready    (desc2_ready),
        .desc_data     (desc2_data),
        .cmpl_valid    (cmpl2_valid),
        .cmpl_ready    (cmpl2_ready),
        .cmpl_data     (cmpl2_data),
        .smp_valid     (smp_valid[2]),
        .smp_data      (smp_data[194:130]),
        .evt_desc_drop (evt_desc_drop[2]),
        .evt_cmpl_drop (evt_cmpl_drop[2]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[23:16]),
        .scan_out      (scan_out[23:16]),
        .mac_rx_sof    (mac2_rx_sof),
        .mac_rx_event  (mac2_rx_event),
        .mac_tx_sof    (mac2_tx_sof),
        .mac_tx_tag    (mac2_tx_tag),
        .mac_rel_valid (mac2_rel_valid),
        .mac_rel_ready (mac2_rel_ready),
        .mac_rel_data  (mac2_rel_data),
        .rxrec_valid   (rxrec2_valid),
        .rxrec_data    (rxrec2_data)
    );

    tsu_port u_port3 (
        .clk_core      (clk_core),
        .rst_n         (rst_port_far_n),
        .tb_time       (tb_far),
        .reg_wr_valid  (reg_wr_valid[3]),
        .reg_wr_addr   (reg_wr_addr),
        .reg_wr_data   (reg_wr_data),
        .desc_valid    (desc3_valid),
        .desc_ready    (desc3_ready),
        .desc_data     (desc3_data),
        .cmpl_valid    (cmpl3_valid),
        .cmpl_ready    (cmpl3_ready),
        .cmpl_data     (cmpl3_data),
        .smp_valid     (smp_valid[3]),
        .smp_data      (smp_data[259:195]),
        .evt_desc_drop (evt_desc_drop[3]),
        .evt_cmpl_drop (evt_cmpl_drop[3]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[31:24]),
        .scan_out      (scan_out[31:24]),
        .mac_rx_sof    (mac3_rx_sof),
        .mac_rx_event  (mac3_rx_event),
        .mac_tx_sof    (mac3_tx_sof),
        .mac_tx_tag    (mac3_tx_tag),
        .mac_rel_valid (mac3_rel_valid),
        .mac_rel_ready (mac3_rel_ready),
        .mac_rel_data  (mac3_rel_data),
        .rxrec_valid   (rxrec3_valid),
        .rxrec_data    (rxrec3_data)
    );

    // The top's own chain is stitched after placement.
    assign scan_out[39:32] = 8'd0;

endmodule
