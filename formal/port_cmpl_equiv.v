// Completion unit equivalence with the ring writing on every access, from reset.
module port_cmpl_equiv (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          write,
    input  [119:0] word,
    input          cmpl_ready,
    input  [7:0]   watch
);

    wire        checking;
    wire [2:0]  port_differs;
    wire [11:0] state_differs;
    wire        watch_differs;
    wire        watched_consumed;
    wire        other_consumed;
    wire        read_differs;
    wire        entry_readable;
    wire        entry_differs;
    wire        counts_valid;

    port_formal_clock u_clock (
        .clk      (clk),
        .rst_n    (rst_n),
        .checking (checking)
    );

    port_cmpl_compare u_compare (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .write                 (write),
        .word                  (word),
        .cmpl_ready            (cmpl_ready),
        .watch                 (watch),
        .port_differs          (port_differs),
        .state_differs         (state_differs),
        .watch_differs         (watch_differs),
        .watched_consumed      (watched_consumed),
        .other_consumed        (other_consumed),
        .read_differs          (read_differs),
        .entry_readable        (entry_readable),
        .entry_differs         (entry_differs),
        .counts_valid          (counts_valid)
    );

    // ONE WATCHED ENTRY
    // The watched address is free in the first step and then held, so the
    // proof holds for every entry. Read data of other entries that the unit
    // takes are assumed equal. If the copies ever took different data, the
    // first such read would be of some entry, and with that entry watched the
    // assertion on watched reads below fails first, so the assumption hides
    // no difference.
    reg [7:0] watch_last;

    always @($global_clock) begin
        watch_last <= watch;
    end

    always @(*) begin
        if (checking) begin
            assume (watch == watch_last);
        end
        assume (!watch_differs);
        if (other_consumed) begin
            assume (!read_differs);
        end
    end

    // OUTPUTS AND WATCHED READS EVERY CYCLE
    always @(*) begin
        if (checking) begin
            assert (port_differs == 3'd0);
            if (watched_consumed) begin
                assert (!read_differs);
            end
        end
    end

    // INDUCTION INVARIANTS
    // The mutant writes an entry only when it reads it, after which the entry
    // lies outside the span still to be read until the next write to it.
`ifndef REACH
    always @(*) begin
        if (checking) begin
            assert (state_differs == 12'd0);
            assert (counts_valid);
            if (entry_readable) begin
                assert (!entry_differs);
            end
        end
    end
`endif

    // REACHABILITY
    // The mutant does change the watched entry: this assertion must fail
    // (task reach_ring).
`ifdef REACH
    always @(*) begin
        if (checking) begin
            assert (!entry_differs);
        end
    end
`endif

endmodule
