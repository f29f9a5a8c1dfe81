// Clock and reset sequence shared by the equivalence proofs.
module port_formal_clock (
    input  clk,
    input  rst_n,
    output checking
);

    // CLOCK
    // Every solver step is half a clock period, so the latch in a clock gate
    // is open in one step and the gated flops load in the next. The clock
    // starts low and rises in steps 1, 3, 5 and so on.
    reg clk_last;
    reg started = 1'b0;

    always @($global_clock) begin
        clk_last <= clk;
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (!clk);
        end else begin
            assume (clk != clk_last);
        end
    end

    // RESET
    // rst_n is low at the first rising edge and free after it, so a reset can
    // come back in any later cycle. The designs must agree from that edge on.
    assign checking = started;

    always @(*) begin
        if (!started) begin
            assume (!rst_n);
        end
    end

endmodule
