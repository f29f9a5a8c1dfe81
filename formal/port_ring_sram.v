// Completion ring macro of the proofs: sign-off's model, kept for one watched entry.
module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [127:0] rd_out;
    input      [7:0]   addr_in;
    input              we_in;
    input      [127:0] wd_in;
    input              clk;
    input              ce_in;

    // FREE VALUES
    // Left undriven, so that the proof script makes them inputs of every step.
    // The proof top holds the watched address constant and equal in both
    // copies.
    wire [7:0]   watch;
    wire [127:0] free_word;

    // WATCHED ENTRY
    // Its contents at power-up are unknown, so it reads as a free word until
    // the first write.
    reg          stored_valid;
    reg  [127:0] stored_word;
    reg          read_watched;
    wire         watched;
    wire [127:0] watched_word;

    assign watched = addr_in == watch;
    assign watched_word = stored_valid ? stored_word : free_word;

    // ACCESS
    // A write returns the word stored before it, as sign-off's model does.
    // With PROJECT_SRAM the read data of a write are free instead, as the
    // project's model gives unknown data there.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in && watched) begin
                stored_valid <= 1'b1;
                stored_word <= wd_in;
            end
`ifdef PROJECT_SRAM
            rd_out <= (watched && !we_in) ? watched_word : free_word;
`else
            rd_out <= watched ? watched_word : free_word;
`endif
            read_watched <= watched;
        end else begin
            rd_out <= free_word;
            read_watched <= 1'b0;
        end
    end

endmodule
