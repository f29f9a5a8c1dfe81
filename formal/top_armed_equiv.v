// AHB-Lite crossing equivalence with the early-armed core side, from power-up reset.
module top_armed_equiv (
    input         fabric_stretch,
    input         rst_core_n,
    input         rst_fabric_n,
    input         ahb_hsel,
    input  [15:0] ahb_haddr,
    input  [1:0]  ahb_htrans,
    input         ahb_hwrite,
    input  [2:0]  ahb_hsize,
    input  [31:0] ahb_hwdata,
    input         ahb_hready,
    input  [31:0] rsp_rdata
);

    // CLOCKS
    // One solver step is a time unit. clk_core has a half period of 3 units.
    // A half period of clk_fabric lasts 4 to 6 units at the solver's choice,
    // so the fabric period is 1.33 to 2 times the core period (2.0 / 1.176 =
    // 1.70) and every phase between the clocks occurs.
    reg       clk_core = 1'b0;
    reg       clk_fabric = 1'b0;
    reg [1:0] core_units = 2'd0;
    reg [2:0] fabric_units = 3'd0;

    always @($global_clock) begin
        if (core_units == 2'd2) begin
            core_units <= 2'd0;
            clk_core <= !clk_core;
        end else begin
            core_units <= core_units + 2'd1;
        end
        if (fabric_units == 3'd5 || (fabric_units >= 3'd3 && fabric_stretch)) begin
            fabric_units <= 3'd0;
            clk_fabric <= !clk_fabric;
        end else begin
            fabric_units <= fabric_units + 3'd1;
        end
    end

    // EDGES
    reg core_last = 1'b0;
    reg fabric_last = 1'b0;

    always @($global_clock) begin
        core_last <= clk_core;
        fabric_last <= clk_fabric;
    end

    wire core_rise;
    wire fabric_rise;

    assign core_rise = clk_core && !core_last;
    assign fabric_rise = clk_fabric && !fabric_last;

    // RESET LENGTHS
    // Both resets are low at power-up. A core reset lasts 16 clk_core and 8
    // clk_fabric rising edges at least, a fabric reset 8 of each.
    reg       started = 1'b0;
    reg [4:0] core_reset_core = 5'd0;
    reg [3:0] core_reset_fabric = 4'd0;
    reg [3:0] fabric_reset_core = 4'd0;
    reg [3:0] fabric_reset_fabric = 4'd0;

    always @($global_clock) begin
        started <= 1'b1;
        if (rst_core_n) begin
            core_reset_core <= 5'd0;
            core_reset_fabric <= 4'd0;
        end else begin
            if (core_rise && core_reset_core != 5'd31) core_reset_core <= core_reset_core + 5'd1;
            if (fabric_rise && core_reset_fabric != 4'd15) core_reset_fabric <= core_reset_fabric + 4'd1;
        end
        if (rst_fabric_n) begin
            fabric_reset_core <= 4'd0;
            fabric_reset_fabric <= 4'd0;
        end else begin
            if (core_rise && fabric_reset_core != 4'd15) fabric_reset_core <= fabric_reset_core + 4'd1;
            if (fabric_rise && fabric_reset_fabric != 4'd15) fabric_reset_fabric <= fabric_reset_fabric + 4'd1;
        end
    end

    reg core_reset_last = 1'b0;
    reg fabric_reset_last = 1'b0;

    always @($global_clock) begin
        core_reset_last <= rst_core_n;
        fabric_reset_last <= rst_fabric_n;
    end

    always @(*) begin
        if (!started) begin
            assume (!rst_core_n);
            assume (!rst_fabric_n);
        end
`ifndef SHORT_CORE_RESET
        if (rst_core_n && !core_reset_last) begin
            assume (core_reset_core >= 5'd16 && core_reset_fabric >= 4'd8);
        end
`endif
        if (rst_fabric_n && !fabric_reset_last) begin
            assume (fabric_reset_core >= 4'd8 && fabric_reset_fabric >= 4'd8);
        end
    end

    // AHB-LITE MASTER
    // The master's outputs come from flops on clk_fabric, so they change only
    // in the unit in which clk_fabric rises.
    reg [56:0] ahb_last = 57'd0;

    always @($global_clock) begin
        ahb_last <= {ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready};
    end

    always @(*) begin
        if (started && !fabric_rise) begin
            assume ({ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready} == ahb_last);
        end
    end

    // COMPARISON
    wire [6:0] port_differs;
    wire       armed_differs;

    top_armed_compare u_compare (
        .clk_core      (clk_core),
        .clk_fabric    (clk_fabric),
        .rst_core_n    (rst_core_n),
        .rst_fabric_n  (rst_fabric_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .rsp_rdata     (rsp_rdata),
        .port_differs  (port_differs),
        .armed_differs (armed_differs)
    );

    always @(*) begin
        if (started) begin
            assert (port_differs == 7'd0);
        end
    end

    // REACHABILITY
    // The armed flags of the copies do differ after a core reset: this
    // assertion must fail (task reach_armed).
`ifdef REACH
    always @(*) begin
        if (started) begin
            assert (!armed_differs);
        end
    end
`endif

endmodule
