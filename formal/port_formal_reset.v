// The partition's reset as the top's reset pipeline drives it.
module port_formal_reset (
    input        clk,
    input        rst_n,
    output reg   reset_sampled,
    output [2:0] reset_edges
);

    // FLOP OUTPUT
    // rst_n comes from a flop of the reset pipeline, so it changes only in a
    // step in which clk rises and holds through the low half that follows.
    reg clk_last;
    reg rst_last;

    always @($global_clock) begin
        clk_last <= clk;
        rst_last <= rst_n;
    end

    always @(*) begin
        if (!(clk && !clk_last)) begin
            assume (rst_n == rst_last);
        end
    end

    // LENGTH
    // Rising edges in a row that sampled rst_n low. A core reset lasts at
    // least 16 clk_core cycles, and the synchronizer and pipeline delay its
    // start and its end alike, so rst_n never rises before 16 such edges.
    // The proofs assume only 4, which covers every longer reset too and keeps
    // the counter short.
    reg [2:0] low_edges;

    always @(posedge clk) begin
        reset_sampled <= !rst_n;
        if (rst_n) begin
            low_edges <= 3'd0;
        end else if (low_edges != 3'd7) begin
            low_edges <= low_edges + 3'd1;
        end
    end

    assign reset_edges = low_edges;

`ifndef SHORT_RESETS
    always @(*) begin
        if (rst_n && low_edges != 3'd0) begin
            assume (low_edges >= 3'd4);
        end
    end
`endif

endmodule
