// Serial multiply of a signed 32-bit value by an unsigned 16-bit gain, four bits a cycle.
module top_servo_mult (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         start,
    input         cancel,
    input  [31:0] value,
    input  [15:0] gain,
    output        done,
    output [47:0] product
);

    // OPERANDS
    // The multiple 3x is formed once at the start, so each cycle needs only
    // muxes, one carry-save level and one carry-propagate adder.
    reg  [33:0] x1_reg;
    reg  [33:0] x3_reg;
    reg  [15:0] gain_reg;
    reg  [1:0]  count;
    reg         busy;
    reg         done_reg;
    wire        operand_clk;
    wire        gain_clk;

    tsu_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always @(posedge operand_clk) begin
        if (!rst_n) begin
            x1_reg <= 34'd0;
            x3_reg <= 34'd0;
        end else begin
            x1_reg <= {{2{value[31]}}, value};
            x3_reg <= {{2{value[31]}}, value} + {value[31], value, 1'b0};
        end
    end

    tsu_clock_gate u_gain_gate (
        .clk         (clk),
        .enable      (start | busy | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gain_clk)
    );

    always @(posedge gain_clk) begin
        if (!rst_n) begin
            gain_reg <= 16'd0;
        end else if (start) begin
            gain_reg <= gain;
        end else begin
            gain_reg <= {gain_reg[11:0], 4'd0};
        end
    end

    always @(posedge clk) begin
        if (!rst_n || cancel) begin
            count <= 2'd0;
            busy <= 1'b0;
            done_reg <= 1'b0;
        end else begin
            done_reg <= busy & (count == 2'd3);
            if (start) begin
                count <= 2'd0;
                busy <= 1'b1;
            end else if (busy) begin
                count <= count + 2'd1;
                busy <= (count != 2'd3);
            end
        end
    end

    // ITERATION
    // Most significant digit first: product = product * 16 + value * digit,
    // with the digit taken as two radix-4 halves.
    reg  [33:0] high_multiple;
    reg  [33:0] low_multiple;
    reg  [47:0] acc;
    wire [47:0] acc_shifted;
    wire [47:0] high_term;
    wire [47:0] low_term;
    wire [47:0] save_sum;
    wire [47:0] save_carry;

    always @(*) begin
        case (gain_reg[15:14])
            2'd0: high_multiple = 34'd0;
            2'd1: high_multiple = x1_reg;
            2'd2: high_multiple = {x1_reg[32:0], 1'b0};
            default: high_multiple = x3_reg;
        endcase
        case (gain_reg[13:12])
            2'd0: low_multiple = 34'd0;
            2'd1: low_multiple = x1_reg;
            2'd2: low_multiple = {x1_reg[32:0], 1'b0};
            default: low_multiple = x3_reg;
        endcase
    end

    assign acc_shifted = (count == 2'd0) ? 48'd0 : {acc[43:0], 4'd0};
    assign high_term = {{12{high_multiple[33]}}, high_multiple[33:0], 2'b00};
    assign low_term = {{14{low_multiple[33]}}, low_multiple};

    assign save_sum = acc_shifted ^ high_term ^ low_term;
    assign save_carry = {(acc_shifted[46:0] & high_term[46:0]) | (acc_shifted[46:0] & low_term[46:0]) | (high_term[46:0] & low_term[46:0]), 1'b0};

    wire        acc_clk;

    tsu_clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (busy | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (acc_clk)
    );

    always @(posedge acc_clk) begin
        if (!rst_n) begin
            acc <= 48'd0;
        end else begin
            acc <= save_sum + save_carry;
        end
    end

    assign done = done_reg;
    assign product = acc;

endmodule
