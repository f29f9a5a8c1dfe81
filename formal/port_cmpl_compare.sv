// Completion unit against a copy whose ring macro writes on every access.
module port_cmpl_compare (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          write,
    input  [119:0] word,
    input          cmpl_ready,
    input  [7:0]   watch,
    output [2:0]   port_differs,
    output [11:0]  state_differs,
    output         watch_differs,
    output         watched_consumed,
    output         other_consumed,
    output         read_differs,
    output         entry_readable,
    output         entry_differs,
    output         counts_valid
);

    // ORIGINAL AND MUTANT
    wire         original_cmpl_valid;
    wire [127:0] original_cmpl_data;
    wire         original_drop;
    wire         mutant_cmpl_valid;
    wire [127:0] mutant_cmpl_data;
    wire         mutant_drop;

    port_cmpl u_original (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (write),
        .word       (word),
        .cmpl_ready (cmpl_ready),
        .cmpl_valid (original_cmpl_valid),
        .cmpl_data  (original_cmpl_data),
        .drop       (original_drop)
    );

    port_cmpl_mutant u_mutant (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (write),
        .word       (word),
        .cmpl_ready (cmpl_ready),
        .cmpl_valid (mutant_cmpl_valid),
        .cmpl_data  (mutant_cmpl_data),
        .drop       (mutant_drop)
    );

    // COMPARED PORTS
    assign port_differs[0] = mutant_cmpl_valid != original_cmpl_valid;
    assign port_differs[1] = mutant_cmpl_data != original_cmpl_data;
    assign port_differs[2] = mutant_drop != original_drop;

    // REGISTERS OF THE UNIT
    assign state_differs[0] = u_mutant.written != u_original.written;
    assign state_differs[1] = u_mutant.read != u_original.read;
    assign state_differs[2] = u_mutant.transferred != u_original.transferred;
    assign state_differs[3] = u_mutant.transferred_plus_one != u_original.transferred_plus_one;
    assign state_differs[4] = u_mutant.dropped != u_original.dropped;
    assign state_differs[5] = u_mutant.drop_count != u_original.drop_count;
    assign state_differs[6] = u_mutant.arriving != u_original.arriving;
    assign state_differs[7] = u_mutant.out_valid != u_original.out_valid;
    assign state_differs[8] = u_mutant.skid_count != u_original.skid_count;
    assign state_differs[9] = u_mutant.out_data != u_original.out_data;
    assign state_differs[10] = u_mutant.skid_head != u_original.skid_head;
    assign state_differs[11] = u_mutant.skid_tail != u_original.skid_tail;

    // WATCHED ENTRY
    // Both macro models must watch the address that the proof top chose.
    assign watch_differs = (u_original.u_ring.u_macro.watch != watch) | (u_mutant.u_ring.u_macro.watch != watch);

    // The read data taken into the output buffer, from a read of the watched
    // entry or of another one.
    assign watched_consumed = u_original.arriving & u_original.u_ring.u_macro.read_watched;
    assign other_consumed = u_original.arriving & ~u_original.u_ring.u_macro.read_watched;
    assign read_differs = u_mutant.ram_rdata != u_original.ram_rdata;

    // Written but not yet read: the entries from read up to written, modulo
    // 256. Only these can be read before they are written again.
    wire [7:0] watch_offset;
    wire [8:0] unread_count;

    assign watch_offset = watch - u_original.read[7:0];
    assign unread_count = u_original.written - u_original.read;
    assign entry_readable = {1'b0, watch_offset} < unread_count;
    assign entry_differs = {u_mutant.u_ring.u_macro.stored_valid, u_mutant.u_ring.u_macro.stored_word}
                           != {u_original.u_ring.u_macro.stored_valid, u_original.u_ring.u_macro.stored_word};

    // COUNTS
    // Read entries lie between transferred and written, at most 256 entries
    // are held, and the read entries not yet transferred are those arriving
    // from the SRAM, in the skid queue and in the port register.
    wire [8:0] held_count;
    wire [8:0] buffered_count;

    assign held_count = u_original.written - u_original.transferred;
    assign buffered_count = u_original.read - u_original.transferred;
    assign counts_valid = (held_count <= 9'd256) & (buffered_count <= held_count)
                        & (buffered_count == {8'd0, u_original.arriving} + {7'd0, u_original.skid_count}
                                             + {8'd0, u_original.out_valid})
                        & (u_original.skid_count != 2'd3)
                        & (u_original.transferred_plus_one == u_original.transferred + 9'd1)
                        & (u_original.u_ring.u_macro.stored_valid | ~entry_readable);

endmodule
