// Timer of the top against a copy with one bit of a seconds candidate stuck at 0.
module top_timer_sec (
    input         clk,
    input         rst_n,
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
    input         pulse_dec
);

    // TIMER AS BUILT
    wire [47:0] time_sec;
    wire [29:0] time_ns;
    wire [31:0] time_frac;
    wire [47:0] snap_sec;
    wire [29:0] snap_ns;
    wire [31:0] snap_frac;

    top_timer u_timer (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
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

    // TIMER WITH THE STUCK BIT
    // The proof script holds bit 16 of one input of this copy's sec_low select at 0.
    wire [47:0] mutant_time_sec;
    wire [29:0] mutant_time_ns;
    wire [31:0] mutant_time_frac;
    wire [47:0] mutant_snap_sec;
    wire [29:0] mutant_snap_ns;
    wire [31:0] mutant_snap_frac;

    top_timer u_mutant_timer (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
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
        .time_sec    (mutant_time_sec),
        .time_ns     (mutant_time_ns),
        .time_frac   (mutant_time_frac),
        .snap_sec    (mutant_snap_sec),
        .snap_ns     (mutant_snap_ns),
        .snap_frac   (mutant_snap_frac)
    );

    // ENVIRONMENT
    // Every flop is reset over the first two rising edges. After that every
    // input is free in every cycle, reset included: no register value,
    // command spacing or range of ADJ_NS or TIME_NS is assumed.
    wire reset_window;

    top_formal_clock u_clock (
        .clk          (clk),
        .reset_window (reset_window)
    );

    always @(*) begin
        if (reset_window) begin
            assume (!rst_n);
        end
    end

    // PORTS OF THE TIMER
    // The time, which the time bus, the servo and the register file take, and the CAPTURE snapshot.
    always @(*) begin
        if (!reset_window) begin
            assert ({mutant_time_sec, mutant_time_ns, mutant_time_frac} == {time_sec, time_ns, time_frac});
            assert ({mutant_snap_sec, mutant_snap_ns, mutant_snap_frac} == {snap_sec, snap_ns, snap_frac});
        end
    end

    // INVARIANTS
    // Both copies hold the same state. An ADJUST that carries a second
    // (op_off_reg) has a ns_hi operand below 2^23, because ADJ_NS plus the step is
    // below 2^31 + 2^8, so ns_hi plus that operand stays below 2^24 and the
    // roll-down select, the only user of sec_low, is never taken with it.
    always @(*) begin
        if (!reset_window) begin
            assert ({u_mutant_timer.op_step_reg, u_mutant_timer.op_plus_reg, u_mutant_timer.op_minus_reg}
                    == {u_timer.op_step_reg, u_timer.op_plus_reg, u_timer.op_minus_reg});
            assert ({u_mutant_timer.adj_total_reg, u_mutant_timer.adj_low_reg, u_mutant_timer.adj_hi_reg,
                     u_mutant_timer.adj_off_reg}
                    == {u_timer.adj_total_reg, u_timer.adj_low_reg, u_timer.adj_hi_reg, u_timer.adj_off_reg});
            assert ({u_mutant_timer.op_low_reg, u_mutant_timer.op_hi_reg, u_mutant_timer.op_up_reg,
                     u_mutant_timer.op_down_reg, u_mutant_timer.op_off_reg, u_mutant_timer.op_set_reg,
                     u_mutant_timer.capture_reg}
                    == {u_timer.op_low_reg, u_timer.op_hi_reg, u_timer.op_up_reg, u_timer.op_down_reg,
                        u_timer.op_off_reg, u_timer.op_set_reg, u_timer.capture_reg});
            assert (u_timer.adj_total_reg[32] || u_timer.adj_total_reg < 33'h0_8000_0100);
            assert (!u_timer.adj_off_reg || u_timer.adj_hi_reg[24:23] == 2'b00);
            assert (!u_timer.op_off_reg || u_timer.op_hi_reg[24:23] == 2'b00);
        end
    end

    // the select that the stuck bit feeds is reached
    always @(*) begin
        if (!reset_window) begin
            cover (u_timer.op_off_reg && u_timer.time_sec[16]);
        end
    end

endmodule
