// Clock that toggles once per solver step, and the reset window, for the formal proofs of the top.
module top_formal_clock (
    input  clk,
    output reset_window
);

    reg [1:0] rises = 2'd0;

    always @($global_clock) begin
        assume (clk == !$past(clk));
    end

    always @(posedge clk) begin
        if (rises != 2'd2) begin
            rises <= rises + 2'd1;
        end
    end

    assign reset_window = rises != 2'd2;

endmodule
