// AHB-Lite slave, fabric side of the register crossing.
module top_ahb_fabric (
    input         clk,
    input         rst_n,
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
    output        req,
    output [15:2] held_addr,
    output        held_write,
    output [31:0] held_wdata,
    input         ack,
    input         core_rst_n,
    input  [31:0] held_rdata
);

    localparam [1:0] S_IDLE = 2'd0;
    localparam [1:0] S_WAIT = 2'd1;
    localparam [1:0] S_REQ = 2'd2;
    localparam [1:0] S_ERROR = 2'd3;

    // SYNCHRONIZERS
    // The synchronizer outputs read 0 for two cycles after a fabric reset,
    // so they are used only once the settled flag has passed the same depth.
    wire       ack_sync;
    wire       core_up_sync;
    reg  [1:0] settle;
    wire       settled;

    tsu_sync #(.WIDTH(1)) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack),
        .q     (ack_sync)
    );

    tsu_sync #(.WIDTH(1)) u_core_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_rst_n),
        .q     (core_up_sync)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            settle <= 2'd0;
        end else begin
            settle <= {settle[0], 1'b1};
        end
    end

    assign settled = settle[1];

    // ADDRESS PHASE
    wire       take;
    wire       bad;
    reg  [1:0] state;
    reg        ready_reg;
    reg        resp_reg;
    reg  [31:0] rdata_reg;
    reg  [15:2] phase_addr;
    reg        phase_write;
    reg        req_reg;

    assign take = (state == S_IDLE) & ahb_hsel & ahb_htrans[1] & ahb_hready;
    assign bad = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);

    wire       phase_clk;

    tsu_clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (take | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (phase_clk)
    );

    always @(posedge phase_clk) begin
        if (!rst_n) begin
            phase_addr <= 14'd0;
            phase_write <= 1'b0;
        end else begin
            phase_addr <= ahb_haddr[15:2];
            phase_write <= ahb_hwrite;
        end
    end

    // DATA PHASE
    // A request is raised only with request and acknowledge both low; the
    // held registers change at that moment and at no other.
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= S_IDLE;
            ready_reg <= 1'b1;
            resp_reg <= 1'b0;
            req_reg <= 1'b0;
        end else begin
            case (state)
                S_IDLE: begin
                    ready_reg <= 1'b1;
                    resp_reg <= 1'b0;
                    if (take) begin
                        ready_reg <= 1'b0;
                        if (bad || (settled && !core_up_sync)) begin
                            resp_reg <= 1'b1;
                            state <= S_ERROR;
                        end else begin
                            state <= S_WAIT;
                        end
                    end
                end
                S_WAIT: begin
                    if (settled && !core_up_sync) begin
                        resp_reg <= 1'b1;
                        state <= S_ERROR;
                    end else if (settled && !ack_sync) begin
                        req_reg <= 1'b1;
                        state <= S_REQ;
                    end
                end
                S_REQ: begin
                    if (ack_sync) begin
                        req_reg <= 1'b0;
                        ready_reg <= 1'b1;
                        state <= S_IDLE;
                    end else if (!core_up_sync) begin
                        req_reg <= 1'b0;
                        resp_reg <= 1'b1;
                        state <= S_ERROR;
                    end
                end
                default: begin
                    ready_reg <= 1'b1;
                    resp_reg <= 1'b1;
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // READ DATA
    wire        answer;
    wire        answer_clk;

    assign answer = (state == S_REQ) & ack_sync;

    tsu_clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (answer | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (answer_clk)
    );

    always @(posedge answer_clk) begin
        if (!rst_n) begin
            rdata_reg <= 32'd0;
        end else begin
            rdata_reg <= held_rdata;
        end
    end

    // HELD REGISTERS
    // No reset: a fabric reset must not change the address or data of a
    // request that the core side may still be performing. For the same
    // reason their clock gate has no reset term.
    reg  [15:2] held_addr_reg;
    reg         held_write_reg;
    reg  [31:0] held_wdata_reg;
    wire        launch;
    wire        held_clk;

    assign launch = (state == S_WAIT) & settled & core_up_sync & ~ack_sync;

    tsu_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (launch),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_addr_reg <= phase_addr;
        held_write_reg <= phase_write;
        held_wdata_reg <= ahb_hwdata;
    end

    assign ahb_hreadyout = ready_reg;
    assign ahb_hresp = resp_reg;
    assign ahb_hrdata = rdata_reg;
    assign req = req_reg;
    assign held_addr = held_addr_reg;
    assign held_write = held_write_reg;
    assign held_wdata = held_wdata_reg;

endmodule
