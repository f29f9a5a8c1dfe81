// Servo: pairs event samples with parser records, runs the PI filter and steers the timer.
module top_servo (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          enable,
    input  [1:0]   port_sel,
    input          clear,
    input  [15:0]  kp,
    input  [15:0]  ki,
    input  [3:0]   smp_valid,
    input  [259:0] smp_data,
    input          psr_valid,
    output         psr_ready,
    input  [162:0] psr_data,
    output         pulse_inc,
    output         pulse_dec,
    output [31:0]  offset,
    output [31:0]  delay,
    output [16:0]  rate,
    output [15:0]  count_offset,
    output [15:0]  count_delay
);

    // Records enter at most once every four cycles, which psr_ready keeps.
    // Each stage that reads and writes servo state (the update, integral and
    // multiply stages) is busy for at most four cycles, so a record always
    // sees the state left by the one before it and no stage ever stalls.

    // PARSER INPUT
    reg          ready_reg;
    reg  [1:0]   recent;
    wire         accept;
    reg          rec_valid;
    reg          rec_kind;
    reg  [15:0]  rec_tag;
    reg  [15:0]  rec_sec;
    reg  [31:0]  rec_ns;
    reg  [47:0]  rec_corr;
    wire         rec_clk;

    assign accept = psr_valid & ready_reg;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_reg <= 1'b0;
            recent <= 2'd0;
        end else begin
            ready_reg <= ~(accept | recent[0] | recent[1]);
            recent <= {recent[0], accept};
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            rec_valid <= 1'b0;
        end else begin
            rec_valid <= accept & enable & (psr_data[162:161] == port_sel);
        end
    end

    tsu_clock_gate u_rec_gate (
        .clk         (clk),
        .enable      (accept | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (rec_clk)
    );

    always @(posedge rec_clk) begin
        if (!rst_n) begin
            rec_kind <= 1'b0;
            rec_tag <= 16'd0;
            rec_sec <= 16'd0;
            rec_ns <= 32'd0;
            rec_corr <= 48'd0;
        end else begin
            rec_kind <= psr_data[160];
            rec_tag <= psr_data[159:144];
            rec_sec <= psr_data[111:96];
            rec_ns <= psr_data[95:64];
            rec_corr <= psr_data[63:16];
        end
    end

    // MATCH
    // Kind 0 pairs t1 with the RX sample t2 and kind 1 pairs t4 with the TX
    // sample t3. The later time of each pair becomes operand a.
    wire         hit;
    wire [15:0]  hit_sec;
    wire [31:0]  hit_ns;
    reg          m_valid;
    reg          m_kind;
    reg  [15:0]  m_a_sec;
    reg  [31:0]  m_a_ns;
    reg  [15:0]  m_b_sec;
    reg  [31:0]  m_b_ns;
    reg  [47:0]  m_corr;

    top_servo_samples u_samples (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .enable    (enable),
        .port_sel  (port_sel),
        .clear     (clear),
        .smp_valid (smp_valid),
        .smp_data  (smp_data),
        .look_kind (rec_kind),
        .look_tag  (rec_tag),
        .hit       (hit),
        .hit_sec   (hit_sec),
        .hit_ns    (hit_ns)
    );

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            m_valid <= 1'b0;
        end else begin
            m_valid <= rec_valid & hit;
        end
    end

    wire         match_clk;

    tsu_clock_gate u_match_gate (
        .clk         (clk),
        .enable      (rec_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (match_clk)
    );

    always @(posedge match_clk) begin
        if (!rst_n) begin
            m_kind <= 1'b0;
            m_a_sec <= 16'd0;
            m_a_ns <= 32'd0;
            m_b_sec <= 16'd0;
            m_b_ns <= 32'd0;
            m_corr <= 48'd0;
        end else begin
            m_kind <= rec_kind;
            m_a_sec <= rec_kind ? rec_sec : hit_sec;
            m_a_ns <= rec_kind ? rec_ns : hit_ns;
            m_b_sec <= rec_kind ? hit_sec : rec_sec;
            m_b_ns <= rec_kind ? hit_ns : rec_ns;
            m_corr <= rec_corr;
        end
    end

    // DIFFERENCE
    reg          d_valid;
    reg          d_kind;
    reg  [15:0]  d_sec;
    reg  [32:0]  d_ns;
    reg  [47:0]  d_corr;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            d_valid <= 1'b0;
        end else begin
            d_valid <= m_valid;
        end
    end

    wire         diff_clk;

    tsu_clock_gate u_diff_gate (
        .clk         (clk),
        .enable      (m_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (diff_clk)
    );

    always @(posedge diff_clk) begin
        if (!rst_n) begin
            d_kind <= 1'b0;
            d_sec <= 16'd0;
            d_ns <= 33'd0;
            d_corr <= 48'd0;
        end else begin
            d_kind <= m_kind;
            d_sec <= m_a_sec - m_b_sec;
            d_ns <= {1'b0, m_a_ns} - {1'b0, m_b_ns};
            d_corr <= m_corr;
        end
    end

    // SCALE
    // Seconds are taken modulo 2^16 as a signed difference. Beyond -8 to 7 s
    // the result saturates whatever the nanoseconds, so only that range is
    // scaled, from a table.
    reg  [35:0]  sec_scaled;
    wire         sec_in_range;
    wire [35:0]  time_wide;
    reg  [31:0]  time_sat;
    reg          s_valid;
    reg          s_kind;
    reg  [31:0]  s_time;
    reg  [47:0]  s_corr;

    always @(*) begin
        case (d_sec[3:0])
            4'h1: sec_scaled = 36'sd1000000000;
            4'h2: sec_scaled = 36'sd2000000000;
            4'h3: sec_scaled = 36'sd3000000000;
            4'h4: sec_scaled = 36'sd4000000000;
            4'h5: sec_scaled = 36'sd5000000000;
            4'h6: sec_scaled = 36'sd6000000000;
            4'h7: sec_scaled = 36'sd7000000000;
            4'h8: sec_scaled = -36'sd8000000000;
            4'h9: sec_scaled = -36'sd7000000000;
            4'hA: sec_scaled = -36'sd6000000000;
            4'hB: sec_scaled = -36'sd5000000000;
            4'hC: sec_scaled = -36'sd4000000000;
            4'hD: sec_scaled = -36'sd3000000000;
            4'hE: sec_scaled = -36'sd2000000000;
            4'hF: sec_scaled = -36'sd1000000000;
            default: sec_scaled = 36'd0;
        endcase
    end

    assign sec_in_range = (d_sec[15:3] == 13'h0000) | (d_sec[15:3] == 13'h1FFF);
    assign time_wide = sec_scaled + {{3{d_ns[32]}}, d_ns};

    always @(*) begin
        if (!sec_in_range) begin
            time_sat = d_sec[15] ? 32'h8000_0000 : 32'h7FFF_FFFF;
        end else if (time_wide[35:31] == 5'b00000 || time_wide[35:31] == 5'b11111) begin
            time_sat = time_wide[31:0];
        end else begin
            time_sat = time_wide[35] ? 32'h8000_0000 : 32'h7FFF_FFFF;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            s_valid <= 1'b0;
        end else begin
            s_valid <= d_valid;
        end
    end

    wire         scale_clk;

    tsu_clock_gate u_scale_gate (
        .clk         (clk),
        .enable      (d_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (scale_clk)
    );

    always @(posedge scale_clk) begin
        if (!rst_n) begin
            s_kind <= 1'b0;
            s_time <= 32'd0;
            s_corr <= 48'd0;
        end else begin
            s_kind <= d_kind;
            s_time <= time_sat;
            s_corr <= d_corr;
        end
    end

    // CORRECTION
    wire [48:0]  corrected;
    reg  [31:0]  corrected_sat;
    reg          c_valid;
    reg          c_kind;
    reg  [31:0]  c_value;

    assign corrected = {{17{s_time[31]}}, s_time} - {s_corr[47], s_corr};

    always @(*) begin
        if (corrected[48:31] == 18'h00000 || corrected[48:31] == 18'h3FFFF) begin
            corrected_sat = corrected[31:0];
        end else begin
            corrected_sat = corrected[48] ? 32'h8000_0000 : 32'h7FFF_FFFF;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            c_valid <= 1'b0;
        end else begin
            c_valid <= s_valid;
        end
    end

    wire         corr_clk;

    tsu_clock_gate u_corr_gate (
        .clk         (clk),
        .enable      (s_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (corr_clk)
    );

    always @(posedge corr_clk) begin
        if (!rst_n) begin
            c_kind <= 1'b0;
            c_value <= 32'd0;
        end else begin
            c_kind <= s_kind;
            c_value <= corrected_sat;
        end
    end

    // UPDATE
    // Kind 0 gives ms and the offset, kind 1 gives sm and, once an ms exists,
    // the mean path delay.
    reg  [31:0]  ms_reg;
    reg          ms_seen;
    reg  [31:0]  delay_reg;
    reg  [31:0]  offset_reg;
    reg  [15:0]  count_offset_reg;
    reg  [15:0]  count_delay_reg;
    reg          u_valid;
    wire [32:0]  offset_wide;
    reg  [31:0]  offset_sat;
    wire [32:0]  delay_sum;
    wire         take_ms;
    wire         take_sm;

    assign take_ms = c_valid & ~c_kind;
    assign take_sm = c_valid & c_kind & ms_seen;
    assign offset_wide = {c_value[31], c_value} - {delay_reg[31], delay_reg};
    assign delay_sum = {ms_reg[31], ms_reg} + {c_value[31], c_value};

    always @(*) begin
        if (offset_wide[32] == offset_wide[31]) begin
            offset_sat = offset_wide[31:0];
        end else begin
            offset_sat = offset_wide[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
        end
    end

    wire         ms_clk;
    wire         sm_clk;

    tsu_clock_gate u_ms_gate (
        .clk         (clk),
        .enable      (take_ms | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (ms_clk)
    );

    tsu_clock_gate u_sm_gate (
        .clk         (clk),
        .enable      (take_sm | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (sm_clk)
    );

    always @(posedge ms_clk) begin
        if (!rst_n) begin
            ms_reg <= 32'd0;
            ms_seen <= 1'b0;
            offset_reg <= 32'd0;
            count_offset_reg <= 16'd0;
        end else begin
            ms_reg <= c_value;
            ms_seen <= 1'b1;
            offset_reg <= offset_sat;
            count_offset_reg <= count_offset_reg + 16'd1;
        end
    end

    always @(posedge sm_clk) begin
        if (!rst_n) begin
            delay_reg <= 32'd0;
            count_delay_reg <= 16'd0;
        end else begin
            delay_reg <= delay_sum[32:1];
            count_delay_reg <= count_delay_reg + 16'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            u_valid <= 1'b0;
        end else begin
            u_valid <= take_ms;
        end
    end

    // INTEGRAL
    reg  [31:0]  integral_reg;
    reg          pi_start;
    wire [32:0]  integral_wide;
    reg  [31:0]  integral_sat;

    assign integral_wide = {integral_reg[31], integral_reg} + {offset_reg[31], offset_reg};

    always @(*) begin
        if (integral_wide[32] == integral_wide[31]) begin
            integral_sat = integral_wide[31:0];
        end else begin
            integral_sat = integral_wide[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            pi_start <= 1'b0;
        end else begin
            pi_start <= u_valid;
        end
    end

    wire         integral_clk;

    tsu_clock_gate u_integral_gate (
        .clk         (clk),
        .enable      (u_valid | clear | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (integral_clk)
    );

    always @(posedge integral_clk) begin
        if (!rst_n || clear) begin
            integral_reg <= 32'd0;
        end else begin
            integral_reg <= integral_sat;
        end
    end

    // PI PRODUCTS
    wire         p_done;
    wire         i_done;
    wire [47:0]  p_product;
    wire [47:0]  i_product;

    top_servo_mult u_mult_p (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .start   (pi_start),
        .cancel  (clear),
        .value   (offset_reg),
        .gain    (kp),
        .done    (p_done),
        .product (p_product)
    );

    top_servo_mult u_mult_i (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .start   (pi_start),
        .cancel  (clear),
        .value   (integral_reg),
        .gain    (ki),
        .done    (i_done),
        .product (i_product)
    );

    // RATE
    wire [48:0]  pi_sum;
    wire [36:0]  pi_scaled;
    reg  [16:0]  rate_sat;
    reg  [16:0]  rate_reg;

    assign pi_sum = {p_product[47], p_product} + {i_product[47], i_product};
    assign pi_scaled = pi_sum[48:12];

    always @(*) begin
        if (pi_scaled[36:16] == 21'h000000 || pi_scaled[36:16] == 21'h1FFFFF) begin
            rate_sat = pi_scaled[16:0];
        end else begin
            rate_sat = pi_scaled[36] ? 17'h10000 : 17'h0FFFF;
        end
    end

    wire         rate_load;
    wire         rate_clk;

    assign rate_load = p_done & i_done;

    tsu_clock_gate u_rate_gate (
        .clk         (clk),
        .enable      (rate_load | clear | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (rate_clk)
    );

    always @(posedge rate_clk) begin
        if (!rst_n || clear) begin
            rate_reg <= 17'd0;
        end else begin
            rate_reg <= rate_sat;
        end
    end

    // STEERING
    // The magnitude is registered apart from the rate so that the phase
    // accumulator's add starts from a register. It follows the rate one cycle
    // later, so it is loaded only in the cycle after the rate register was
    // loaded, cleared or reset.
    reg  [15:0]  magnitude;
    reg          slow_down;
    reg          rate_fresh;
    reg  [15:0]  phase;
    reg          inc_reg;
    reg          dec_reg;
    wire [16:0]  phase_sum;
    wire         magnitude_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            rate_fresh <= 1'b1;
        end else begin
            rate_fresh <= clear | rate_load;
        end
    end

    tsu_clock_gate u_magnitude_gate (
        .clk         (clk),
        .enable      (rate_fresh | clear | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (magnitude_clk)
    );

    always @(posedge magnitude_clk) begin
        if (!rst_n || clear) begin
            magnitude <= 16'd0;
            slow_down <= 1'b0;
        end else begin
            slow_down <= ~rate_reg[16];
            if (rate_reg[16]) begin
                magnitude <= (rate_reg == 17'h10000) ? 16'hFFFF : 16'd0 - rate_reg[15:0];
            end else begin
                magnitude <= rate_reg[15:0];
            end
        end
    end

    assign phase_sum = {1'b0, phase} + {1'b0, magnitude};

    wire         phase_clk;

    tsu_clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (enable | clear | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (phase_clk)
    );

    always @(posedge phase_clk) begin
        if (!rst_n || clear) begin
            phase <= 16'd0;
        end else begin
            phase <= phase_sum[15:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            inc_reg <= 1'b0;
            dec_reg <= 1'b0;
        end else if (enable) begin
            inc_reg <= phase_sum[16] & ~slow_down;
            dec_reg <= phase_sum[16] & slow_down;
        end else begin
            inc_reg <= 1'b0;
            dec_reg <= 1'b0;
        end
    end

    // OUTPUTS
    assign psr_ready = ready_reg;
    assign pulse_inc = inc_reg;
    assign pulse_dec = dec_reg;
    assign offset = offset_reg;
    assign delay = delay_reg;
    assign rate = rate_reg;
    assign count_offset = count_offset_reg;
    assign count_delay = count_delay_reg;

endmodule
