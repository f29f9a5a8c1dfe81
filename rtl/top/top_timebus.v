// Time bus to the partitions, sent three steps ahead of the timer.
module top_timebus (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         step_write,
    input  [39:0] step_next,
    input  [47:0] time_sec,
    input  [29:0] time_ns,
    input  [31:0] time_frac,
    output [95:0] tb_near,
    output [95:0] tb_far
);

    // Stage X holds T + 3 steps, stage P one copy per pair of partitions, and
    // the partition's own T stage registers P. X(k) = T(k+2) and
    // P(k) = T(k+1), so the partition's T stage equals T(k) in cycle k. The
    // reset values are the first times after reset for the same reason.
    localparam [21:0] NS_WRAP_HI = 22'h3B9ACA;
    localparam [41:0] STEP3_RESET = 42'h003_8787_8787;
    localparam [93:0] X_RESET = {48'd0, 30'd2, 16'h5A5A};
    localparam [93:0] P_RESET = {48'd0, 30'd1, 16'h2D2D};

    // THREE STEPS
    reg  [39:0] step3_low_reg;
    reg  [1:0]  step3_hi_reg;
    reg  [22:0] step3_up_reg;
    wire [41:0] step3;
    wire        step_clk;

    assign step3 = {2'b00, step_next} + {1'b0, step_next, 1'b0};

    tsu_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always @(posedge step_clk) begin
        if (!rst_n) begin
            step3_low_reg <= STEP3_RESET[39:0];
            step3_hi_reg <= STEP3_RESET[41:40];
            step3_up_reg <= {21'd0, STEP3_RESET[41:40]} - {1'b0, NS_WRAP_HI};
        end else begin
            step3_low_reg <= step3[39:0];
            step3_hi_reg <= step3[41:40];
            step3_up_reg <= {21'd0, step3[41:40]} - {1'b0, NS_WRAP_HI};
        end
    end

    // STAGE X
    wire [40:0] low_sum;
    wire        carry;
    wire [22:0] ns_hi_wide;
    wire [22:0] keep0;
    wire [22:0] keep1;
    wire [22:0] up0;
    wire [22:0] up1;
    wire        roll_up0;
    wire        roll_up1;
    wire [21:0] ns_hi_next0;
    wire [21:0] ns_hi_next1;
    wire        roll_up;
    wire [47:0] sec_next;
    wire [21:0] ns_hi_next;
    reg  [93:0] x_reg;

    assign low_sum = {1'b0, time_ns[7:0], time_frac} + {1'b0, step3_low_reg};
    assign carry = low_sum[40];

    assign ns_hi_wide = {1'b0, time_ns[29:8]};
    assign keep0 = ns_hi_wide + {21'd0, step3_hi_reg};
    assign keep1 = ns_hi_wide + {21'd0, step3_hi_reg} + 23'd1;
    assign up0 = ns_hi_wide + step3_up_reg;
    assign up1 = ns_hi_wide + step3_up_reg + 23'd1;

    assign roll_up0 = ~up0[22];
    assign roll_up1 = ~up1[22];
    assign ns_hi_next0 = roll_up0 ? up0[21:0] : keep0[21:0];
    assign ns_hi_next1 = roll_up1 ? up1[21:0] : keep1[21:0];

    assign roll_up = carry ? roll_up1 : roll_up0;
    assign ns_hi_next = carry ? ns_hi_next1 : ns_hi_next0;
    assign sec_next = roll_up ? time_sec + 48'd1 : time_sec;

    always @(posedge clk) begin
        if (!rst_n) begin
            x_reg <= X_RESET;
        end else begin
            x_reg <= {sec_next, ns_hi_next, low_sum[39:32], low_sum[31:16]};
        end
    end

    // STAGE P
    // The far pair's copy is placed in the spine at the channel between the
    // pairs, so it stays a register of its own.
    reg  [93:0] p_near_reg;
    reg  [93:0] p_far_reg;

    always @(posedge clk) begin
        if (!rst_n) begin
            p_near_reg <= P_RESET;
            p_far_reg <= P_RESET;
        end else begin
            p_near_reg <= x_reg;
            p_far_reg <= x_reg;
        end
    end

    assign tb_near = {p_near_reg[93:46], 2'b00, p_near_reg[45:0]};
    assign tb_far = {p_far_reg[93:46], 2'b00, p_far_reg[45:0]};

endmodule
