// Compares each clock-gated register group of the top with its ungated description.
module gate_hold_check #(
    parameter int    WIDTH = 1,
    parameter string GATE = "unknown",
    parameter string BLOCK = "",
    parameter int    INDEX = 0,
    parameter bit    RESET = 1'b1
) (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             load,
    input             count_load,
    input [WIDTH-1:0] reset_value,
    input [WIDTH-1:0] next_value,
    input [WIDTH-1:0] value
);

    // The ungated register takes its reset value in reset (where it has a
    // reset), next_value where load is high and keeps its value otherwise.
    // count_load is the gate's expected enable without the reset term; it
    // differs from load only where the ungated register loaded in every cycle.

    // COUNTS
    longint unsigned total = 0;
    longint unsigned checked = 0;
    longint unsigned failed = 0;
    longint unsigned loads = 0;
    longint unsigned resets = 0;
    longint unsigned enables = 0;

    // EXPECTED VALUE AT EACH EDGE
    // Checking starts at the first edge in reset, before which the ungated
    // description gives no value either.
    bit               armed = 1'b0;
    bit               pending = 1'b0;
    logic [WIDTH-1:0] expected;
    string            path;

    always @(posedge clk) begin
        if (clk === 1'b1) begin
            total++;
            if (count_load === 1'b1) begin
                loads++;
            end
            if (RESET && rst_n === 1'b0) begin
                resets++;
            end
            if (count_load === 1'b1 || (RESET && rst_n === 1'b0)) begin
                enables++;
            end
            if (rst_n === 1'b0) begin
                armed = 1'b1;
            end
            pending = 1'b0;
            if (armed && scan_en === 1'b0) begin
                if (RESET && rst_n !== 1'b1) begin
                    expected = rst_n === 1'b0 ? reset_value : 'x;
                end else begin
                    expected = load ? next_value : value;
                end
                pending = 1'b1;
            end
        end
    end

    always @(negedge clk) begin
        if (pending) begin
            checked++;
            if (value !== expected) begin
                failed++;
                if (failed <= 5) begin
                    $error("gate hold: %s registers hold %h where the ungated description gives %h",
                           path, value, expected);
                end
            end
            pending = 1'b0;
        end
    end

    // REPORT
    // The gate's path is the checked module's scope and GATE, inside
    // BLOCK[INDEX] where the gate is in a generate block.
    initial begin
        int cut;
        int dots;
        int levels;

        path = $sformatf("%m");
        cut = path.len();
        dots = 0;
        levels = BLOCK == "" ? 2 : 3;
        while (cut > 0 && dots < levels) begin
            cut--;
            if (path[cut] == ".") begin
                dots++;
            end
        end
        path = {path.substr(0, cut - 1), "."};
        if (BLOCK != "") begin
            path = {path, BLOCK, "[", $sformatf("%0d", INDEX), "]."};
        end
        path = {path, GATE};
    end

    final begin
        $display("GATE_HOLD gate=%s reset=%0d total=%0d checked=%0d failed=%0d load=%0d reset_cycles=%0d expected=%0d",
                 path, RESET, total, checked, failed, loads, resets, enables);
    end

endmodule

// SERVO
module top_servo_gate_hold (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          clear,
    input          rec_valid,
    input          rec_kind,
    input  [15:0]  rec_sec,
    input  [31:0]  rec_ns,
    input  [47:0]  rec_corr,
    input  [15:0]  hit_sec,
    input  [31:0]  hit_ns,
    input          m_valid,
    input          m_kind,
    input  [15:0]  m_a_sec,
    input  [31:0]  m_a_ns,
    input  [15:0]  m_b_sec,
    input  [31:0]  m_b_ns,
    input  [47:0]  m_corr,
    input          d_valid,
    input          d_kind,
    input  [15:0]  d_sec,
    input  [32:0]  d_ns,
    input  [47:0]  d_corr,
    input  [31:0]  time_sat,
    input          s_valid,
    input          s_kind,
    input  [31:0]  s_time,
    input  [47:0]  s_corr,
    input  [31:0]  corrected_sat,
    input          c_valid,
    input          c_kind,
    input  [31:0]  c_value,
    input  [31:0]  ms_reg,
    input          ms_seen,
    input  [31:0]  offset_reg,
    input  [15:0]  count_offset_reg,
    input  [31:0]  offset_sat,
    input  [31:0]  delay_reg,
    input  [15:0]  count_delay_reg,
    input  [32:0]  delay_sum,
    input          u_valid,
    input  [31:0]  integral_reg,
    input  [31:0]  integral_sat,
    input          p_done,
    input          i_done,
    input  [16:0]  rate_reg,
    input  [16:0]  rate_sat,
    input  [15:0]  magnitude,
    input          slow_down,
    input          enable,
    input  [15:0]  phase,
    input  [16:0]  phase_sum
);

    // MATCH
    gate_hold_check #(.WIDTH(193), .GATE("u_match_gate")) u_match (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load        (rec_valid),
        .count_load  (rec_valid),
        .reset_value ('0),
        .next_value  ({rec_kind, rec_kind ? rec_sec : hit_sec, rec_kind ? rec_ns : hit_ns,
                       rec_kind ? hit_sec : rec_sec, rec_kind ? hit_ns : rec_ns, rec_corr}),
        .value       ({m_kind, m_a_sec, m_a_ns, m_b_sec, m_b_ns, m_corr})
    );

    // DIFFERENCE
    gate_hold_check #(.WIDTH(98), .GATE("u_diff_gate")) u_diff (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load        (m_valid),
        .count_load  (m_valid),
        .reset_value ('0),
        .next_value  ({m_kind, 16'(m_a_sec - m_b_sec), 33'({1'b0, m_a_ns} - {1'b0, m_b_ns}), m_corr}),
        .value       ({d_kind, d_sec, d_ns, d_corr})
    );

    // SCALE
    gate_hold_check #(.WIDTH(81), .GATE("u_scale_gate")) u_scale (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load        (d_valid),
        .count_load  (d_valid),
        .reset_value ('0),
        .next_value  ({d_kind, time_sat, d_corr}),
        .value       ({s_kind, s_time, s_corr})
    );

    // CORRECTION
    gate_hold_check #(.WIDTH(33), .GATE("u_corr_gate")) u_corr (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load        (s_valid),
        .count_load  (s_valid),
        .reset_value ('0),
        .next_value  ({s_kind, corrected_sat}),
        .value       ({c_kind, c_value})
    );

    // UPDATE
    wire take_offset = c_valid & ~c_kind;
    wire take_delay = c_valid & c_kind & ms_seen;

    gate_hold_check #(.WIDTH(81), .GATE("u_ms_gate")) u_ms (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load        (take_offset),
        .count_load  (take_offset),
        .reset_value ('0),
        .next_value  ({c_value, 1'b1, offset_sat, 16'(count_offset_reg + 16'd1)}),
        .value       ({ms_reg, ms_seen, offset_reg, count_offset_reg})
    );

    gate_hold_check #(.WIDTH(48), .GATE("u_sm_gate")) u_sm (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load        (take_delay),
        .count_load  (take_delay),
        .reset_value ('0),
        .next_value  ({delay_sum[32:1], 16'(count_delay_reg + 16'd1)}),
        .value       ({delay_reg, count_delay_reg})
    );

    // INTEGRAL AND RATE
    // CTRL[3] clears both, as a second synchronous reset.
    gate_hold_check #(.WIDTH(32), .GATE("u_integral_gate")) u_integral (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load        (u_valid | clear),
        .count_load  (u_valid | clear),
        .reset_value ('0),
        .next_value  (clear ? 32'd0 : integral_sat),
        .value       (integral_reg)
    );

    gate_hold_check #(.WIDTH(17), .GATE("u_rate_gate")) u_rate (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load        ((p_done & i_done) | clear),
        .count_load  ((p_done & i_done) | clear),
        .reset_value ('0),
        .next_value  (clear ? 17'd0 : rate_sat),
        .value       (rate_reg)
    );

    // STEERING MAGNITUDE
    // Ungated, the magnitude followed the rate register in every cycle, so it
    // is checked against the rate in every cycle. Its gate is expected open in
    // the cycle after a reset, clear or rate load, and in a clear.
    logic        rate_changed;
    wire  [15:0] rate_magnitude = rate_reg[16] ? ((rate_reg == 17'h10000) ? 16'hFFFF : 16'(16'd0 - rate_reg[15:0]))
                                               : rate_reg[15:0];

    always @(posedge clk) begin
        rate_changed <= !rst_n | clear | (p_done & i_done);
    end

    gate_hold_check #(.WIDTH(17), .GATE("u_magnitude_gate")) u_magnitude (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load        (1'b1),
        .count_load  (rate_changed | clear),
        .reset_value ('0),
        .next_value  (clear ? 17'd0 : {~rate_reg[16], rate_magnitude}),
        .value       ({slow_down, magnitude})
    );

    // PHASE ACCUMULATOR
    gate_hold_check #(.WIDTH(16), .GATE("u_phase_gate")) u_phase (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load        (enable | clear),
        .count_load  (enable | clear),
        .reset_value ('0),
        .next_value  (clear ? 16'd0 : phase_sum[15:0]),
        .value       (phase)
    );

endmodule

// SERVO MULTIPLIERS
module top_servo_mult_gate_hold (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         start,
    input         busy,
    input  [31:0] value,
    input  [15:0] gain,
    input  [33:0] x1_reg,
    input  [33:0] x3_reg,
    input  [15:0] gain_reg,
    input  [47:0] save_sum,
    input  [47:0] save_carry,
    input  [47:0] acc
);

    gate_hold_check #(.WIDTH(68), .GATE("u_operand_gate")) u_operand (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load        (start),
        .count_load  (start),
        .reset_value ('0),
        .next_value  ({{{2{value[31]}}, value}, 34'({{2{value[31]}}, value} + {value[31], value, 1'b0})}),
        .value       ({x1_reg, x3_reg})
    );

    gate_hold_check #(.WIDTH(16), .GATE("u_gain_gate")) u_gain (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load        (start | busy),
        .count_load  (start | busy),
        .reset_value ('0),
        .next_value  (start ? gain : {gain_reg[11:0], 4'd0}),
        .value       (gain_reg)
    );

    gate_hold_check #(.WIDTH(48), .GATE("u_acc_gate")) u_acc (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load        (busy),
        .count_load  (busy),
        .reset_value ('0),
        .next_value  (48'(save_sum + save_carry)),
        .value       (acc)
    );

endmodule

// REGISTER FILE
module top_regs_gate_hold (
    input         clk,
    input         rst_n,
    input         scan_en,
    input  [3:0]  desc_clear,
    input  [3:0]  cmpl_clear,
    input  [3:0]  desc_event,
    input  [3:0]  cmpl_event,
    input  [63:0] desc_count,
    input  [63:0] cmpl_count,
    input         acc_valid,
    input         acc_write,
    input  [31:0] read_data,
    input  [31:0] rsp_data_reg,
    input         step_ns_write,
    input  [31:0] acc_wdata,
    input  [7:0]  step_ns_reg,
    input  [3:0]  port_write,
    input  [15:2] acc_addr,
    input  [7:0]  wr_addr_reg
);

    // STEP NANOSECONDS
    gate_hold_check #(.WIDTH(8), .GATE("u_step_ns_gate")) u_step_ns (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load        (step_ns_write),
        .count_load  (step_ns_write),
        .reset_value (8'd1),
        .next_value  (acc_wdata[7:0]),
        .value       (step_ns_reg)
    );

    // PARTITION WRITE ADDRESS
    gate_hold_check #(.WIDTH(8), .GATE("u_wr_addr_gate")) u_wr_addr (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load        (|port_write),
        .count_load  (|port_write),
        .reset_value ('0),
        .next_value  ({6'd0, acc_addr[3:2]}),
        .value       (wr_addr_reg)
    );

    // DROP COUNTERS
    // A clear in the cycle of a pulse leaves the count at 1, and a full count
    // stays.
    for (genvar p = 0; p < 4; p++) begin : g_count
        wire [15:0] desc = desc_count[16 * p +: 16];
        wire [15:0] cmpl = cmpl_count[16 * p +: 16];
        wire        desc_step = desc_clear[p] | (desc_event[p] & (desc != 16'hFFFF));
        wire        cmpl_step = cmpl_clear[p] | (cmpl_event[p] & (cmpl != 16'hFFFF));

        gate_hold_check #(.WIDTH(16), .GATE("u_desc_gate"), .BLOCK("g_count"), .INDEX(p)) u_desc (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .load        (desc_step),
            .count_load  (desc_step),
            .reset_value ('0),
            .next_value  (desc_clear[p] ? {15'd0, desc_event[p]} : 16'(desc + 16'd1)),
            .value       (desc)
        );

        gate_hold_check #(.WIDTH(16), .GATE("u_cmpl_gate"), .BLOCK("g_count"), .INDEX(p)) u_cmpl (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .load        (cmpl_step),
            .count_load  (cmpl_step),
            .reset_value ('0),
            .next_value  (cmpl_clear[p] ? {15'd0, cmpl_event[p]} : 16'(cmpl + 16'd1)),
            .value       (cmpl)
        );
    end

    // READ DATA
    gate_hold_check #(.WIDTH(32), .GATE("u_rsp_gate")) u_rsp (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load        (acc_valid),
        .count_load  (acc_valid),
        .reset_value ('0),
        .next_value  (acc_write ? 32'd0 : read_data),
        .value       (rsp_data_reg)
    );

endmodule

// AHB CROSSING, CORE SIDE
module top_ahb_core_gate_hold (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         armed,
    input         req_sync,
    input         ack_reg,
    input         busy,
    input         held_write,
    input  [15:2] held_addr,
    input  [31:0] held_wdata,
    input         write_reg,
    input  [15:2] addr_reg,
    input  [31:0] wdata_reg,
    input         rsp_valid,
    input  [31:0] rsp_rdata,
    input  [31:0] rdata_reg
);

    wire access = armed & req_sync & ~ack_reg & ~busy;

    gate_hold_check #(.WIDTH(47), .GATE("u_access_gate")) u_access (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load        (access),
        .count_load  (access),
        .reset_value ('0),
        .next_value  ({held_write, held_addr, held_wdata}),
        .value       ({write_reg, addr_reg, wdata_reg})
    );

    // no reset by design
    gate_hold_check #(.WIDTH(32), .GATE("u_rdata_gate"), .RESET(1'b0)) u_rdata (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load        (rsp_valid),
        .count_load  (rsp_valid),
        .reset_value ('0),
        .next_value  (rsp_rdata),
        .value       (rdata_reg)
    );

endmodule

// AHB CROSSING, FABRIC SIDE
module top_ahb_fabric_gate_hold (
    input         clk,
    input         rst_n,
    input         scan_en,
    input  [1:0]  state,
    input         ahb_hsel,
    input  [1:0]  ahb_htrans,
    input         ahb_hready,
    input  [15:0] ahb_haddr,
    input         ahb_hwrite,
    input  [31:0] ahb_hwdata,
    input  [15:2] phase_addr,
    input         phase_write,
    input         ack_sync,
    input         core_up_sync,
    input         settled,
    input  [31:0] held_rdata,
    input  [31:0] rdata_reg,
    input  [15:2] held_addr_reg,
    input         held_write_reg,
    input  [31:0] held_wdata_reg
);

    // states: 0 idle, 1 wait, 2 request
    wire take_phase = (state == 2'd0) & ahb_hsel & ahb_htrans[1] & ahb_hready;
    wire take_answer = (state == 2'd2) & ack_sync;
    wire take_request = (state == 2'd1) & settled & core_up_sync & ~ack_sync;

    gate_hold_check #(.WIDTH(15), .GATE("u_phase_gate")) u_phase (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load        (take_phase),
        .count_load  (take_phase),
        .reset_value ('0),
        .next_value  ({ahb_haddr[15:2], ahb_hwrite}),
        .value       ({phase_addr, phase_write})
    );

    gate_hold_check #(.WIDTH(32), .GATE("u_answer_gate")) u_answer (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load        (take_answer),
        .count_load  (take_answer),
        .reset_value ('0),
        .next_value  (held_rdata),
        .value       (rdata_reg)
    );

    // no reset by design
    gate_hold_check #(.WIDTH(47), .GATE("u_held_gate"), .RESET(1'b0)) u_held (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load        (take_request),
        .count_load  (take_request),
        .reset_value ('0),
        .next_value  ({phase_addr, phase_write, ahb_hwdata}),
        .value       ({held_addr_reg, held_write_reg, held_wdata_reg})
    );

endmodule
