// Completion ring of 256 entries in one single-port SRAM, read out over cmpl_*.
module port_cmpl (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          write,
    input  [119:0] word,
    input          cmpl_ready,
    output         cmpl_valid,
    output [127:0] cmpl_data,
    output         drop
);

    // COUNTS
    // Entries are counted modulo 512 as written, read from the SRAM and
    // transferred on the port. Written less transferred is the occupancy that
    // the 256-entry limit applies to, so entries already read out into the
    // output buffer still count. The transfer count keeps its successor in a
    // register of its own, so that cmpl_ready only selects between registers
    // and never runs through the incrementer.
    reg  [8:0] written;
    reg  [8:0] read;
    reg  [8:0] transferred;
    reg  [8:0] transferred_plus_one;
    wire [8:0] in_buffer;
    wire       full;
    wire       accept;
    wire       unread;
    wire       read_issue;
    wire       transfer;

    assign full = (written[8] != transferred[8]) & (written[7:0] == transferred[7:0]);
    assign accept = write & ~full;
    assign drop = write & full;

    // Reads in flight and entries held in the output buffer together never
    // exceed its three places, so a read is issued only below that.
    assign in_buffer = read - transferred;
    assign unread = read != written;
    assign read_issue = ~accept & unread & (in_buffer < 9'd3);

    always @(posedge clk) begin
        if (!rst_n) begin
            written <= 9'd0;
            read <= 9'd0;
            transferred <= 9'd0;
            transferred_plus_one <= 9'd1;
        end else begin
            if (accept) begin
                written <= written + 9'd1;
            end
            if (read_issue) begin
                read <= read + 9'd1;
            end
            if (transfer) begin
                transferred <= transferred_plus_one;
                transferred_plus_one <= transferred + 9'd2;
            end
        end
    end

    // DROP STATUS
    // The count of completions dropped since the last write saturates at 63.
    // The flag stays a register of its own, equal to the count being non-zero.
    reg       dropped;
    reg [5:0] drop_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            dropped <= 1'b0;
        end else if (drop) begin
            dropped <= 1'b1;
        end else if (accept) begin
            dropped <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            drop_count <= 6'd0;
        end else if (drop) begin
            if (drop_count != 6'd63) begin
                drop_count <= drop_count + 6'd1;
            end
        end else if (accept) begin
            drop_count <= 6'd0;
        end
    end

    // RING
    wire [127:0] ram_rdata;

    tsu_sram_256x128 u_ring (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (accept | read_issue),
        .we      (accept),
        .addr    (accept ? written[7:0] : read[7:0]),
        .wdata   ({word, dropped, 1'b0, drop_count}),
        .rdata   (ram_rdata)
    );

    // The SRAM's read data are valid only in the cycle after the read.
    reg arriving;

    always @(posedge clk) begin
        if (!rst_n) begin
            arriving <= 1'b0;
        end else begin
            arriving <= read_issue;
        end
    end

    // OUTPUT BUFFER
    // The port register is followed by a two-entry skid queue. The clock
    // gates open on registered state alone and each register keeps its
    // value unless loaded, so cmpl_ready reaches no clock gate enable: at a
    // gate it would meet the gate's early clock and miss its budget.
    reg          out_valid;
    reg  [127:0] out_data;
    reg  [1:0]   skid_count;
    reg  [127:0] skid_head;
    reg  [127:0] skid_tail;
    wire         out_free;
    wire         pop;
    wire         direct;
    wire         push;
    wire [1:0]   kept;
    wire         out_load;
    wire         head_load;
    wire         tail_load;
    wire         out_clk;
    wire         head_clk;
    wire         tail_clk;

    assign transfer = out_valid & cmpl_ready;
    assign out_free = ~out_valid | cmpl_ready;
    assign pop = out_free & (skid_count != 2'd0);
    assign direct = out_free & (skid_count == 2'd0) & arriving;
    assign push = arriving & ~direct;
    assign kept = skid_count - {1'b0, pop};

    assign out_load = pop | direct;
    assign head_load = (pop & (skid_count == 2'd2)) | (push & (kept == 2'd0));
    assign tail_load = push & (kept == 2'd1);

    tsu_clock_gate u_out_gate (
        .clk         (clk),
        .enable      ((skid_count != 2'd0) | arriving | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    tsu_clock_gate u_head_gate (
        .clk         (clk),
        .enable      ((skid_count == 2'd2) | arriving | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    tsu_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (arriving | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_count <= 2'd0;
        end else begin
            out_valid <= out_load | (out_valid & ~cmpl_ready);
            skid_count <= kept + {1'b0, push};
        end
    end

    always @(posedge out_clk) begin
        if (!rst_n) begin
            out_data <= 128'd0;
        end else if (out_load) begin
            out_data <= (skid_count != 2'd0) ? skid_head : ram_rdata;
        end
    end

    always @(posedge head_clk) begin
        if (!rst_n) begin
            skid_head <= 128'd0;
        end else if (head_load) begin
            skid_head <= (skid_count == 2'd2) ? skid_tail : ram_rdata;
        end
    end

    always @(posedge tail_clk) begin
        if (!rst_n) begin
            skid_tail <= 128'd0;
        end else if (tail_load) begin
            skid_tail <= ram_rdata;
        end
    end

    assign cmpl_valid = out_valid;
    assign cmpl_data = out_data;

endmodule
