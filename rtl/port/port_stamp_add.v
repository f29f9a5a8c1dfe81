// Frame start stamp of the captured time plus compensation, with nanosecond rollover.
module port_stamp_add #(
    parameter PAYLOAD = 1
) (
    input                clk,
    input                rst_n,
    input                scan_en,
    input                start,
    input  [95:0]        now,
    input  [31:0]        comp,
    input  [PAYLOAD-1:0] start_payload,
    output               done,
    output [95:0]        stamp,
    output [PAYLOAD-1:0] done_payload
);

    localparam [30:0] NS_PER_S = 31'd1000000000;
    localparam [30:0] MINUS_NS_PER_S = 31'd0 - NS_PER_S;

    // CAPTURE
    reg               capture_valid;
    reg [47:0]        capture_seconds;
    reg [29:0]        capture_ns;
    reg [1:0]         capture_ns_high;
    reg [15:0]        capture_fraction;
    reg [31:0]        capture_comp;
    reg [PAYLOAD-1:0] capture_payload;
    wire              capture_clk;

    tsu_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= start;
        end
    end

    always @(posedge capture_clk) begin
        if (!rst_n) begin
            capture_seconds <= 48'd0;
            capture_ns <= 30'd0;
            capture_ns_high <= 2'd0;
            capture_fraction <= 16'd0;
            capture_comp <= 32'd0;
            capture_payload <= {PAYLOAD{1'b0}};
        end else begin
            capture_seconds <= now[95:48];
            capture_ns <= now[45:16];
            capture_ns_high <= now[47:46];
            capture_fraction <= now[15:0];
            capture_comp <= comp;
            capture_payload <= start_payload;
        end
    end

    // ADD
    // The sum and the sum less one second are formed side by side, and the
    // sign of the second picks the nanoseconds. A sum stays below
    // 10^9 + 2^16, so at most one second is carried.
    wire [16:0] fraction_sum;
    wire [29:0] ns_plain;
    wire [30:0] ns_less;
    wire        ns_wrap;

    assign fraction_sum = {1'b0, capture_fraction} + {1'b0, capture_comp[15:0]};
    assign ns_plain = capture_ns + {14'd0, capture_comp[31:16]} + {29'd0, fraction_sum[16]};
    assign ns_less = {1'b0, capture_ns} + {15'd0, capture_comp[31:16]} + {30'd0, fraction_sum[16]} + MINUS_NS_PER_S;
    assign ns_wrap = ~ns_less[30];

    reg               sum_valid;
    reg [47:0]        sum_seconds;
    reg [29:0]        sum_ns;
    reg [1:0]         sum_ns_high;
    reg [15:0]        sum_fraction;
    reg               sum_wrap;
    reg [PAYLOAD-1:0] sum_payload;
    wire              sum_clk;

    tsu_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (capture_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= capture_valid;
        end
    end

    always @(posedge sum_clk) begin
        if (!rst_n) begin
            sum_seconds <= 48'd0;
            sum_ns <= 30'd0;
            sum_ns_high <= 2'd0;
            sum_fraction <= 16'd0;
            sum_wrap <= 1'b0;
            sum_payload <= {PAYLOAD{1'b0}};
        end else begin
            sum_seconds <= capture_seconds;
            sum_ns <= ns_wrap ? ns_less[29:0] : ns_plain;
            sum_ns_high <= capture_ns_high;
            sum_fraction <= fraction_sum[15:0];
            sum_wrap <= ns_wrap;
            sum_payload <= capture_payload;
        end
    end

    // ROLLOVER
    reg               done_valid;
    reg [47:0]        done_seconds;
    reg [29:0]        done_ns;
    reg [1:0]         done_ns_high;
    reg [15:0]        done_fraction;
    reg [PAYLOAD-1:0] done_data;
    wire              done_clk;
    wire [47:0]       seconds_next;

    assign seconds_next = sum_seconds + 48'd1;

    tsu_clock_gate u_done_gate (
        .clk         (clk),
        .enable      (sum_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (done_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            done_valid <= 1'b0;
        end else begin
            done_valid <= sum_valid;
        end
    end

    always @(posedge done_clk) begin
        if (!rst_n) begin
            done_seconds <= 48'd0;
            done_ns <= 30'd0;
            done_ns_high <= 2'd0;
            done_fraction <= 16'd0;
            done_data <= {PAYLOAD{1'b0}};
        end else begin
            done_seconds <= sum_wrap ? seconds_next : sum_seconds;
            done_ns <= sum_ns;
            done_ns_high <= sum_ns_high;
            done_fraction <= sum_fraction;
            done_data <= sum_payload;
        end
    end

    assign done = done_valid;
    // Nanoseconds[31:30] are carried from the time bus, where they are 0 by
    // format, so that every stamp bit comes from a register.
    assign stamp = {done_seconds, done_ns_high, done_ns, done_fraction};
    assign done_payload = done_data;

endmodule
