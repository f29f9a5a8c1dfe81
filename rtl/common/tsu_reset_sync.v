// Reset synchronizer, asserted asynchronously and released after two clock edges.
module tsu_reset_sync (
    input  clk,
    input  rst_async_n,
    input  test_mode,
    output rst_sync_n
);

    reg meta;
    reg stable;

    // These are the only flops of the design with an asynchronous reset.
    always @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n) begin
            meta <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta <= 1'b1;
            stable <= meta;
        end
    end

    // In test mode the reset pin drives the logic directly, so scan controls it.
    assign rst_sync_n = test_mode ? rst_async_n : stable;

endmodule
