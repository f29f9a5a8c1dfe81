// Timer and time bus of the top against a copy whose ADJUST rollover threshold has bit 16 inverted.
module top_adjust_miter (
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

    localparam [29:0] NS_PER_SEC = 30'd1000000000;
    localparam [21:0] NS_WRAP_HI = 22'h3B9ACA;

    // TIMER AND TIME BUS, AS BUILT
    wire [47:0] time_sec;
    wire [29:0] time_ns;
    wire [31:0] time_frac;
    wire [47:0] snap_sec;
    wire [29:0] snap_ns;
    wire [31:0] snap_frac;
    wire [95:0] tb_near;
    wire [95:0] tb_far;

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

    top_timebus u_timebus (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .step_write (step_write),
        .step_next  (step_next),
        .time_sec   (time_sec),
        .time_ns    (time_ns),
        .time_frac  (time_frac),
        .tb_near    (tb_near),
        .tb_far     (tb_far)
    );

    // TIMER AND TIME BUS WITH THE MUTATED THRESHOLD
    // The proof script inverts bit 16 of the constant in this copy's adj_over compare.
    wire [47:0] mutant_time_sec;
    wire [29:0] mutant_time_ns;
    wire [31:0] mutant_time_frac;
    wire [47:0] mutant_snap_sec;
    wire [29:0] mutant_snap_ns;
    wire [31:0] mutant_snap_frac;
    wire [95:0] mutant_tb_near;
    wire [95:0] mutant_tb_far;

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

    top_timebus u_mutant_timebus (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .step_write (step_write),
        .step_next  (step_next),
        .time_sec   (mutant_time_sec),
        .time_ns    (mutant_time_ns),
        .time_frac  (mutant_time_frac),
        .tb_near    (mutant_tb_near),
        .tb_far     (mutant_tb_far)
    );

    // ENVIRONMENT
    // Every flop is reset over the first two rising edges. The register file issues no time
    // command in the cycle after another, and software keeps TIME_NS below 10^9 and ADJ_NS
    // within 10^9 either way, as the specification requires. Without the spacing rule
    // (COMMANDS_UNSPACED) the ports must see the mutated threshold.
    wire reset_window;
    reg  command_last = 1'b0;
    wire command = cmd_set | cmd_adjust | cmd_capture;

    top_formal_clock u_clock (
        .clk          (clk),
        .reset_window (reset_window)
    );

    always @(posedge clk) begin
        command_last <= command;
    end

    always @(*) begin
        if (reset_window) begin
            assume (!rst_n);
        end
`ifndef COMMANDS_UNSPACED
        if (!clk) begin
            assume (!(command_last && command));
        end
`endif
        assume (set_ns < NS_PER_SEC);
        assume ($signed(adj_ns) > -32'sd1000000000 && $signed(adj_ns) < 32'sd1000000000);
    end

    // PORTS THAT SEE THE TIMER
    // The time bus to the partitions and the CAPTURE snapshot that register reads return.
    always @(*) begin
        if (!reset_window) begin
            assert (mutant_tb_near == tb_near);
            assert (mutant_tb_far == tb_far);
            assert ({mutant_snap_sec, mutant_snap_ns, mutant_snap_frac} == {snap_sec, snap_ns, snap_frac});
        end
    end

    // TIMER STATE
    // The two timers agree, or for one cycle after an ADJUST the copy holds the same instant
    // as one second less with 10^9 more nanoseconds. The step operands, which load only on a
    // step write and stay hidden while servo pulses select the others, agree in both copies,
    // and the time bus keeps its three-step rollover operand beside the three steps.
    wire same_time = {mutant_time_sec, mutant_time_ns, mutant_time_frac} == {time_sec, time_ns, time_frac};
    wire late_roll = mutant_time_frac == time_frac && mutant_time_sec + 48'd1 == time_sec
                     && {1'b0, mutant_time_ns} == {1'b0, time_ns} + {1'b0, NS_PER_SEC};

`ifndef COMMANDS_UNSPACED
    always @(*) begin
        if (!reset_window) begin
            assert (time_ns < NS_PER_SEC);
            assert (same_time || late_roll);
            assert (u_mutant_timer.op_step_reg == u_timer.op_step_reg);
            assert (u_mutant_timer.op_plus_reg == u_timer.op_plus_reg);
            assert (u_mutant_timer.op_minus_reg == u_timer.op_minus_reg);
            assert ({u_mutant_timebus.step3_low_reg, u_mutant_timebus.step3_hi_reg, u_mutant_timebus.step3_up_reg}
                    == {u_timebus.step3_low_reg, u_timebus.step3_hi_reg, u_timebus.step3_up_reg});
            assert (u_timebus.step3_up_reg == {21'd0, u_timebus.step3_hi_reg} - {1'b0, NS_WRAP_HI});
        end
    end
`endif

    // the other representation is reachable
    always @(*) begin
        if (!reset_window) begin
            cover (late_roll);
        end
    end

endmodule
