// Two-stage synchronizer with a synchronous reset in the destination domain.
module tsu_sync #(
    parameter WIDTH = 1
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    reg [WIDTH-1:0] meta;
    reg [WIDTH-1:0] stable;

    always @(posedge clk) begin
        if (!rst_n) begin
            meta <= {WIDTH{1'b0}};
            stable <= {WIDTH{1'b0}};
        end else begin
            meta <= d;
            stable <= meta;
        end
    end

    assign q = stable;

endmodule
