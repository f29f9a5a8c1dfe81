// AHB-Lite crossing of the top against a copy whose core side arms in the first cycle after its reset.
module top_armed_compare (
    input         clk_core,
    input         clk_fabric,
    input         rst_core_n,
    input         rst_fabric_n,
    input         ahb_hsel,
    input  [15:0] ahb_haddr,
    input  [1:0]  ahb_htrans,
    input         ahb_hwrite,
    input  [2:0]  ahb_hsize,
    input  [31:0] ahb_hwdata,
    input         ahb_hready,
    input  [31:0] rsp_rdata,
    output [6:0]  port_differs,
    output        armed_differs
);

    // RESETS
    // The top's synchronizers and pipelines, shared by both copies.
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
        .test_mode         (1'b0),
        .rst_fabric_pipe_n (rst_fabric_pipe_n),
        .rst_port_near_n   (rst_port_near_n),
        .rst_port_far_n    (rst_port_far_n),
        .rst_timer_n       (rst_timer_n),
        .rst_servo_n       (rst_servo_n),
        .rst_regs_n        (rst_regs_n),
        .rst_ahb_n         (rst_ahb_n)
    );

    // REGISTER FILE RESPONSE
    // The register file answers each access in the next cycle. Both copies
    // get the answer to the original's access, and the proof asserts that the
    // accesses are equal; the read data are free.
    wire        original_acc_valid;
    reg         rsp_valid;

    always @(posedge clk_core) begin
        if (!rst_regs_n) begin
            rsp_valid <= 1'b0;
        end else begin
            rsp_valid <= original_acc_valid;
        end
    end

    // ORIGINAL AND MUTANT
    wire        original_hreadyout;
    wire [31:0] original_hrdata;
    wire        original_hresp;
    wire        original_acc_write;
    wire [15:2] original_acc_addr;
    wire [31:0] original_acc_wdata;
    wire        mutant_hreadyout;
    wire [31:0] mutant_hrdata;
    wire        mutant_hresp;
    wire        mutant_acc_valid;
    wire        mutant_acc_write;
    wire [15:2] mutant_acc_addr;
    wire [31:0] mutant_acc_wdata;

    top_ahb u_original (
        .clk_fabric    (clk_fabric),
        .rst_fabric_n  (rst_fabric_pipe_n),
        .clk_core      (clk_core),
        .rst_core_n    (rst_ahb_n),
        .scan_en       (1'b0),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (original_hreadyout),
        .ahb_hrdata    (original_hrdata),
        .ahb_hresp     (original_hresp),
        .acc_valid     (original_acc_valid),
        .acc_write     (original_acc_write),
        .acc_addr      (original_acc_addr),
        .acc_wdata     (original_acc_wdata),
        .rsp_valid     (rsp_valid),
        .rsp_rdata     (rsp_rdata)
    );

    top_ahb_mutant u_mutant (
        .clk_fabric    (clk_fabric),
        .rst_fabric_n  (rst_fabric_pipe_n),
        .clk_core      (clk_core),
        .rst_core_n    (rst_ahb_n),
        .scan_en       (1'b0),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (mutant_hreadyout),
        .ahb_hrdata    (mutant_hrdata),
        .ahb_hresp     (mutant_hresp),
        .acc_valid     (mutant_acc_valid),
        .acc_write     (mutant_acc_write),
        .acc_addr      (mutant_acc_addr),
        .acc_wdata     (mutant_acc_wdata),
        .rsp_valid     (rsp_valid),
        .rsp_rdata     (rsp_rdata)
    );

    // COMPARED PORTS
    assign port_differs[0] = mutant_hreadyout != original_hreadyout;
    assign port_differs[1] = mutant_hrdata != original_hrdata;
    assign port_differs[2] = mutant_hresp != original_hresp;
    assign port_differs[3] = mutant_acc_valid != original_acc_valid;
    assign port_differs[4] = mutant_acc_write != original_acc_write;
    assign port_differs[5] = mutant_acc_addr != original_acc_addr;
    assign port_differs[6] = mutant_acc_wdata != original_acc_wdata;

    assign armed_differs = u_mutant.u_core.armed != u_original.u_core.armed;

endmodule
