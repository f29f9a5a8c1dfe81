// One deadline SRAM bank with its access arbitration and background sweep.
module port_ring_bank (
    input         clk,
    input         rst_n,
    input         scan_en,
    input  [39:0] now,
    input         refill_read,
    input  [7:0]  refill_row,
    input         ring_write,
    input  [7:0]  write_row,
    input  [63:0] write_word,
    input         sweep_held,
    output [7:0]  sweep_row,
    output        sweep_urgent,
    output [63:0] read_word
);

    // A row word is {reached, overdue, spare[2:0], flags[2:0], handle[15:0],
    // deadline[39:0]}.

    localparam [1:0] SWEEP_IDLE = 2'd0;
    localparam [1:0] SWEEP_READ = 2'd1;
    localparam [1:0] SWEEP_CHECK = 2'd2;
    localparam [1:0] SWEEP_WRITE = 2'd3;

    // A held row is read once every SWEEP_INTERVAL cycles at most. A sweep
    // access that has waited SWEEP_URGENT cycles goes ahead of the ring write
    // and waits for refill reads alone, so every held row is visited within
    // 256 * 32 cycles plus the waits, inside the 16,384 cycles promised.
    localparam [4:0] SWEEP_INTERVAL = 5'd31;
    localparam [4:0] SWEEP_URGENT = 5'd8;
    localparam [4:0] SWEEP_LIMIT = 5'd31;

    // SWEEP STATE
    reg  [1:0]  sweep_state;
    reg  [7:0]  sweep_pointer;
    reg  [4:0]  sweep_timer;
    reg  [4:0]  sweep_waited;
    reg  [63:0] sweep_word;
    wire        bank_free;
    wire        sweep_read;
    wire        sweep_write;
    wire        refill_hit;

    assign bank_free = ~refill_read & ~ring_write;
    assign refill_hit = refill_read & (refill_row == sweep_pointer);
    assign sweep_read = (sweep_state == SWEEP_READ) & sweep_held & bank_free;
    assign sweep_write = (sweep_state == SWEEP_WRITE) & bank_free;

    // SWEEP CHECK
    // The word read in the previous cycle is compared with now. A row that a
    // refill read takes in the meantime is left alone, because its entry has
    // moved to the flops and the row may be written again.
    wire [63:0] bank_word;
    wire        reached_now;
    wire        overdue_now;
    wire        mark_reached;
    wire        mark_overdue;
    wire        write_back;

    port_sched_late u_late (
        .now      (now),
        .deadline (bank_word[39:0]),
        .reached  (reached_now),
        .overdue  (overdue_now)
    );

    assign mark_reached = reached_now & ~bank_word[63];
    assign mark_overdue = overdue_now & ~bank_word[62];
    assign write_back = (mark_reached | mark_overdue) & ~refill_hit;

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_state <= SWEEP_IDLE;
            sweep_pointer <= 8'd0;
            sweep_timer <= SWEEP_INTERVAL;
            sweep_waited <= 5'd0;
        end else begin
            case (sweep_state)
                SWEEP_IDLE: begin
                    if (sweep_timer != 5'd0) begin
                        sweep_timer <= sweep_timer - 5'd1;
                    end else if (sweep_held) begin
                        sweep_state <= SWEEP_READ;
                        sweep_waited <= 5'd0;
                    end else begin
                        sweep_pointer <= sweep_pointer + 8'd1;
                    end
                end
                SWEEP_READ: begin
                    if (sweep_read) begin
                        sweep_state <= SWEEP_CHECK;
                    end else if (!sweep_held) begin
                        sweep_state <= SWEEP_IDLE;
                        sweep_pointer <= sweep_pointer + 8'd1;
                    end else if (sweep_waited != SWEEP_LIMIT) begin
                        sweep_waited <= sweep_waited + 5'd1;
                    end
                end
                SWEEP_CHECK: begin
                    if (write_back) begin
                        sweep_state <= SWEEP_WRITE;
                        sweep_waited <= 5'd0;
                    end else begin
                        sweep_state <= SWEEP_IDLE;
                        sweep_pointer <= sweep_pointer + 8'd1;
                        sweep_timer <= SWEEP_INTERVAL;
                    end
                end
                default: begin
                    if (sweep_write | refill_hit) begin
                        sweep_state <= SWEEP_IDLE;
                        sweep_pointer <= sweep_pointer + 8'd1;
                        sweep_timer <= SWEEP_INTERVAL;
                    end else if (sweep_waited != SWEEP_LIMIT) begin
                        sweep_waited <= sweep_waited + 5'd1;
                    end
                end
            endcase
        end
    end

    // WRITE-BACK WORD
    wire sweep_word_clk;

    tsu_clock_gate u_sweep_word_gate (
        .clk         (clk),
        .enable      ((sweep_state == SWEEP_CHECK) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (sweep_word_clk)
    );

    always @(posedge sweep_word_clk) begin
        if (!rst_n) begin
            sweep_word <= 64'd0;
        end else begin
            sweep_word <= {bank_word[63] | reached_now, bank_word[62] | overdue_now, bank_word[61:0]};
        end
    end

    assign sweep_urgent = (((sweep_state == SWEEP_READ) & sweep_held) | (sweep_state == SWEEP_WRITE))
                        & (sweep_waited >= SWEEP_URGENT);

    // SRAM
    // Refill reads first, then ring writes, then the sweep. The port holds
    // its ring write back while sweep_urgent is set.
    wire       ce;
    wire       we;
    wire [7:0] addr;
    wire [63:0] wdata;

    assign ce = refill_read | ring_write | sweep_read | sweep_write;
    assign we = ~refill_read & (ring_write | sweep_write);
    assign addr = refill_read ? refill_row : (ring_write ? write_row : sweep_pointer);
    assign wdata = ring_write ? write_word : sweep_word;

    tsu_sram_256x64 u_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ce),
        .we      (we),
        .addr    (addr),
        .wdata   (wdata),
        .rdata   (bank_word)
    );

    assign read_word = bank_word;
    assign sweep_row = sweep_pointer;

    // ASSERTIONS
    // Each check waits until the reset has been seen low and its signals are
    // known, so that a random or unknown power-up state is not judged before
    // the reset pipeline has reached the bank. checked is read by the
    // assertions alone, and synthesis drops it with them.
    reg checked = 1'b0;

    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            checked <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (checked && rst_n === 1'b1) begin
            assert ($isunknown({refill_read, ring_write}) || !(refill_read & ring_write))
                else $error("refill read and ring write on one bank in one cycle");
            assert ($isunknown(sweep_waited) || sweep_waited <= SWEEP_URGENT + 5'd1)
                else $error("sweep access starved");
            assert ($isunknown({ring_write, sweep_urgent}) || !(ring_write & sweep_urgent))
                else $error("ring write ahead of an urgent sweep access");
            assert ($isunknown({sweep_urgent, refill_read, sweep_read, sweep_write})
                    || !(sweep_urgent & ~refill_read & ~sweep_read & ~sweep_write))
                else $error("bank idle while a sweep access is urgent");
        end
    end

endmodule
