// Primary timer with steering, set, adjust and capture.
module top_timer (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         step_write,
    input  [39:0] step_next,
    input  [24:0] weight_next,
    input  [31:0] adj_ns,
    input  [47:0] set_sec,
    input  [29:0] set_ns,
    input         cmd_set,
    input         cmd_adjust,
    input         cmd_capture,
    input         pulse_inc,
    input         pulse_dec,
    output [47:0] time_sec,
    output [29:0] time_ns,
    output [31:0] time_frac,
    output [47:0] snap_sec,
    output [29:0] snap_ns,
    output [31:0] snap_frac
);

    // The time is kept as seconds, ns_hi = nanoseconds[29:8] and
    // low = {nanoseconds[7:0], fraction}. 10^9 is a multiple of 256, so the
    // rollover only ever touches ns_hi and the seconds.
    localparam [24:0] NS_WRAP_HI = 25'h03B9ACA;
    localparam [32:0] NS_PER_SEC = 33'd1000000000;
    localparam [41:0] STEP_RESET = {2'b00, 8'd1, 32'h2D2D2D2D};

    // STEP OPERANDS
    // Step, step plus weight and step less weight, recomputed on a write to
    // any of the three registers so that the pulse only selects one of them.
    reg  [41:0] op_step_reg;
    reg  [41:0] op_plus_reg;
    reg  [41:0] op_minus_reg;
    wire        step_clk;

    tsu_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always @(posedge step_clk) begin
        if (!rst_n) begin
            op_step_reg <= STEP_RESET;
            op_plus_reg <= STEP_RESET;
            op_minus_reg <= STEP_RESET;
        end else begin
            op_step_reg <= {2'b00, step_next};
            op_plus_reg <= {2'b00, step_next} + {17'd0, weight_next};
            op_minus_reg <= {2'b00, step_next} - {17'd0, weight_next};
        end
    end

    // ADJUST OPERAND
    // Step plus ADJ_NS in two stages, recomputed every cycle. Register writes
    // reach the core side at least ten cycles apart, so both stages have
    // settled before a TIME_CMD write that follows an ADJ_NS or step write.
    reg  [32:0] adj_total_reg;
    reg  [39:0] adj_low_reg;
    reg  [24:0] adj_hi_reg;
    reg         adj_off_reg;
    wire        adj_over;
    wire [32:0] adj_norm;

    always @(posedge clk) begin
        if (!rst_n) begin
            adj_total_reg <= 33'd0;
        end else begin
            adj_total_reg <= {adj_ns[31], adj_ns} + {25'd0, op_step_reg[39:32]};
        end
    end

    // A sum of a second or more is taken as one second plus the rest, so the
    // update below never rolls over by more than one second.
    assign adj_over = ~adj_total_reg[32] & (adj_total_reg >= NS_PER_SEC);
    assign adj_norm = adj_over ? adj_total_reg - NS_PER_SEC : adj_total_reg;

    always @(posedge clk) begin
        if (!rst_n) begin
            adj_low_reg <= 40'd0;
            adj_hi_reg <= 25'd0;
            adj_off_reg <= 1'b0;
        end else begin
            adj_low_reg <= {adj_norm[7:0], op_step_reg[31:0]};
            adj_hi_reg <= adj_norm[32:8];
            adj_off_reg <= adj_over;
        end
    end

    // OPERAND SELECT
    // The operand of each cycle is chosen one cycle ahead. SET and ADJUST
    // take the place of the step, so a servo pulse in their cycle is lost.
    reg  [39:0] select_low;
    reg  [24:0] select_hi;
    reg         select_off;
    reg  [39:0] op_low_reg;
    reg  [24:0] op_hi_reg;
    reg  [24:0] op_up_reg;
    reg  [24:0] op_down_reg;
    reg         op_off_reg;
    reg         op_set_reg;
    reg         capture_reg;

    always @(*) begin
        if (cmd_adjust) begin
            select_low = adj_low_reg;
            select_hi = adj_hi_reg;
            select_off = adj_off_reg;
        end else if (pulse_inc & ~pulse_dec) begin
            select_low = op_plus_reg[39:0];
            select_hi = {{23{op_plus_reg[41]}}, op_plus_reg[41:40]};
            select_off = 1'b0;
        end else if (pulse_dec & ~pulse_inc) begin
            select_low = op_minus_reg[39:0];
            select_hi = {{23{op_minus_reg[41]}}, op_minus_reg[41:40]};
            select_off = 1'b0;
        end else begin
            select_low = op_step_reg[39:0];
            select_hi = {{23{op_step_reg[41]}}, op_step_reg[41:40]};
            select_off = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            op_low_reg <= STEP_RESET[39:0];
            op_hi_reg <= 25'd0;
            op_up_reg <= -NS_WRAP_HI;
            op_down_reg <= NS_WRAP_HI;
            op_off_reg <= 1'b0;
            op_set_reg <= 1'b0;
            capture_reg <= 1'b0;
        end else begin
            op_low_reg <= select_low;
            op_hi_reg <= select_hi;
            op_up_reg <= select_hi - NS_WRAP_HI;
            op_down_reg <= select_hi + NS_WRAP_HI;
            op_off_reg <= select_off;
            op_set_reg <= cmd_set;
            capture_reg <= cmd_capture;
        end
    end

    // TIMER UPDATE
    // The 40-bit low sum gives the carry into ns_hi. All ns_hi and seconds
    // candidates for both carries are formed beside it, so the carry only
    // drives the final selects.
    reg  [47:0] sec_reg;
    reg  [21:0] ns_hi_reg;
    reg  [39:0] low_reg;
    wire [40:0] low_sum;
    wire        carry;
    wire [24:0] ns_hi_wide;
    wire [24:0] keep0;
    wire [24:0] keep1;
    wire [24:0] up0;
    wire [24:0] up1;
    wire [24:0] down0;
    wire [24:0] down1;
    wire        roll_up0;
    wire        roll_up1;
    wire        roll_down0;
    wire        roll_down1;
    wire [21:0] ns_hi_next0;
    wire [21:0] ns_hi_next1;
    wire        roll_up;
    wire        roll_down;
    wire [47:0] sec_plus1;
    wire [47:0] sec_plus2;
    wire [47:0] sec_minus1;
    wire [47:0] sec_low;
    wire [47:0] sec_mid;
    wire [47:0] sec_high;
    wire [47:0] sec_next;
    wire [21:0] ns_hi_next;

    assign low_sum = {1'b0, low_reg} + {1'b0, op_low_reg};
    assign carry = low_sum[40];

    assign ns_hi_wide = {3'b000, ns_hi_reg};
    assign keep0 = ns_hi_wide + op_hi_reg;
    assign keep1 = ns_hi_wide + op_hi_reg + 25'd1;
    assign up0 = ns_hi_wide + op_up_reg;
    assign up1 = ns_hi_wide + op_up_reg + 25'd1;
    assign down0 = ns_hi_wide + op_down_reg;
    assign down1 = ns_hi_wide + op_down_reg + 25'd1;

    assign roll_up0 = ~up0[24];
    assign roll_up1 = ~up1[24];
    assign roll_down0 = keep0[24];
    assign roll_down1 = keep1[24];

    assign ns_hi_next0 = roll_up0 ? up0[21:0] : (roll_down0 ? down0[21:0] : keep0[21:0]);
    assign ns_hi_next1 = roll_up1 ? up1[21:0] : (roll_down1 ? down1[21:0] : keep1[21:0]);

    assign roll_up = carry ? roll_up1 : roll_up0;
    assign roll_down = carry ? roll_down1 : roll_down0;

    assign sec_plus1 = sec_reg + 48'd1;
    assign sec_plus2 = sec_reg + 48'd2;
    assign sec_minus1 = sec_reg - 48'd1;
    assign sec_low = op_off_reg ? sec_reg : sec_minus1;
    assign sec_mid = op_off_reg ? sec_plus1 : sec_reg;
    assign sec_high = op_off_reg ? sec_plus2 : sec_plus1;

    assign sec_next = roll_up ? sec_high : (roll_down ? sec_low : sec_mid);
    assign ns_hi_next = carry ? ns_hi_next1 : ns_hi_next0;

    always @(posedge clk) begin
        if (!rst_n) begin
            sec_reg <= 48'd0;
            ns_hi_reg <= 22'd0;
            low_reg <= 40'd0;
        end else if (op_set_reg) begin
            sec_reg <= set_sec;
            ns_hi_reg <= set_ns[29:8];
            low_reg <= {set_ns[7:0], 32'd0};
        end else begin
            sec_reg <= sec_next;
            ns_hi_reg <= ns_hi_next;
            low_reg <= low_sum[39:0];
        end
    end

    assign time_sec = sec_reg;
    assign time_ns = {ns_hi_reg, low_reg[39:32]};
    assign time_frac = low_reg[31:0];

    // CAPTURE
    reg  [47:0] snap_sec_reg;
    reg  [29:0] snap_ns_reg;
    reg  [31:0] snap_frac_reg;
    wire        snap_clk;

    tsu_clock_gate u_snap_gate (
        .clk         (clk),
        .enable      (capture_reg | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (snap_clk)
    );

    always @(posedge snap_clk) begin
        if (!rst_n) begin
            snap_sec_reg <= 48'd0;
            snap_ns_reg <= 30'd0;
            snap_frac_reg <= 32'd0;
        end else begin
            snap_sec_reg <= sec_reg;
            snap_ns_reg <= {ns_hi_reg, low_reg[39:32]};
            snap_frac_reg <= low_reg[31:0];
        end
    end

    assign snap_sec = snap_sec_reg;
    assign snap_ns = snap_ns_reg;
    assign snap_frac = snap_frac_reg;

endmodule
