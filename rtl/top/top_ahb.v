// AHB-Lite register slave with a four-phase crossing from the fabric clock to the core clock.
module top_ahb (
    input         clk_fabric,
    input         rst_fabric_n,
    input         clk_core,
    input         rst_core_n,
    input         scan_en,
    input         ahb_hsel,
    input  [15:0] ahb_haddr,
    input  [1:0]  ahb_htrans,
    input         ahb_hwrite,
    input  [2:0]  ahb_hsize,
    input  [31:0] ahb_hwdata,
    input         ahb_hready,
    output        ahb_hreadyout,
    output [31:0] ahb_hrdata,
    output        ahb_hresp,
    output        acc_valid,
    output        acc_write,
    output [15:2] acc_addr,
    output [31:0] acc_wdata,
    input         rsp_valid,
    input  [31:0] rsp_rdata
);

    // CROSSING
    // req, ack and the core reset cross through synchronizers. The held
    // address, direction, write data and read data are stable whenever the
    // other side samples them, under the handshake, and need only a
    // max-delay bound.
    wire        req;
    wire        ack;
    wire [15:2] held_addr;
    wire        held_write;
    wire [31:0] held_wdata;
    wire [31:0] held_rdata;

    top_ahb_fabric u_fabric (
        .clk           (clk_fabric),
        .rst_n         (rst_fabric_n),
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
        .req           (req),
        .held_addr     (held_addr),
        .held_write    (held_write),
        .held_wdata    (held_wdata),
        .ack           (ack),
        .core_rst_n    (rst_core_n),
        .held_rdata    (held_rdata)
    );

    top_ahb_core u_core (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .scan_en    (scan_en),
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

endmodule
