// Descriptor enqueue port and the per-queue deadline rings behind it.
module port_enqueue #(
    parameter QUEUES = 32
) (
    input                 clk,
    input                 rst_n,
    input                 scan_en,
    input  [95:0]         now,
    input                 desc_valid,
    output                desc_ready,
    input  [63:0]         desc_data,
    output                desc_drop,
    input  [QUEUES-1:0]   release_queue,
    input  [QUEUES-1:0]   head_valid,
    input  [QUEUES-1:0]   next_valid,
    output [QUEUES-1:0]   refill_queue,
    output [255:0]        refill_word,
    output [QUEUES-1:0]   bypass_queue,
    output [58:0]         bypass_entry,
    output                bypass_reached,
    output                bypass_overdue
);

    // A descriptor is {queue[4:0], flags[2:0], handle[15:0], deadline[39:0]}.
    // A queue holds up to 34 entries: 32 ring rows and the head and next flops.

    localparam BANK_QUEUES = QUEUES / 4;

    wire [39:0] now_deadline;
    wire [55:0] unused_now;

    assign now_deadline = {now[57:48], now[45:16]};
    assign unused_now = {now[95:58], now[47:46], now[15:0]};

    // PORT REGISTERS
    // Two descriptor slots used as a FIFO: the older one acts in each cycle
    // and the port writes the other, so desc_data goes straight to the slot
    // flops.
    reg  [1:0]  port_count;
    reg         port_oldest;
    reg         ready_reg;
    wire [127:0] slot_data;
    wire [1:0]  slot_reached;
    wire [1:0]  slot_overdue;
    wire        push;
    wire        push_slot;
    wire [1:0]  slot_clk;

    assign push = desc_valid & ready_reg;
    assign push_slot = port_oldest ^ port_count[0];

    // TIME OF TRANSFER
    // A descriptor taken in cycle t is in its slot from t+1, so the slots
    // compare against the time of the cycle before. Its reached and overdue
    // bits are then those of the time at which it was transferred, even
    // when a time jump reaches now while it waits.
    reg [39:0] now_previous;

    always @(posedge clk) begin
        if (!rst_n) begin
            now_previous <= 40'd0;
        end else begin
            now_previous <= now_deadline;
        end
    end

    // The free slot takes desc_data in every cycle that the port is ready,
    // and only a push marks it taken. desc_valid then reaches no clock gate
    // enable, where it would meet the gate's early clock.

    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : g_slot
            wire load;

            assign load = ready_reg & (push_slot == s);

            tsu_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (load | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (slot_clk[s])
            );

            reg [63:0] data;

            always @(posedge slot_clk[s]) begin
                if (!rst_n) begin
                    data <= 64'd0;
                end else begin
                    data <= desc_data;
                end
            end

            // STICKY BITS
            // Cleared with every load, so a taken slot starts from its own
            // transfer.
            wire reached_now;
            wire overdue_now;
            reg  reached;
            reg  overdue;

            port_sched_late u_late (
                .now      (now_previous),
                .deadline (data[39:0]),
                .reached  (reached_now),
                .overdue  (overdue_now)
            );

            always @(posedge clk) begin
                if (!rst_n) begin
                    reached <= 1'b0;
                    overdue <= 1'b0;
                end else if (load) begin
                    reached <= 1'b0;
                    overdue <= 1'b0;
                end else begin
                    reached <= reached | reached_now;
                    overdue <= overdue | overdue_now;
                end
            end

            assign slot_data[64*s+63:64*s] = data;
            assign slot_reached[s] = reached | reached_now;
            assign slot_overdue[s] = overdue | overdue_now;
        end
    endgenerate

    // OLDEST DESCRIPTOR
    wire        port_busy;
    wire [63:0] port_word;
    wire        port_reached;
    wire        port_overdue;
    wire [4:0]  port_number;
    wire        port_in_range;
    wire [QUEUES-1:0] port_queue;

    assign port_busy = port_count != 2'd0;
    assign port_word = port_oldest ? slot_data[127:64] : slot_data[63:0];
    assign port_reached = port_oldest ? slot_reached[1] : slot_reached[0];
    assign port_overdue = port_oldest ? slot_overdue[1] : slot_overdue[0];
    assign port_number = port_word[63:59];

    genvar q;
    generate
        if (QUEUES < 32) begin : g_range_check
            assign port_in_range = port_queue != {QUEUES{1'b0}};
        end else begin : g_all_in_range
            assign port_in_range = 1'b1;
        end
    endgenerate

    generate
        for (q = 0; q < QUEUES; q = q + 1) begin : g_port_queue
            assign port_queue[q] = port_busy & (port_number == q);
        end
    endgenerate

    // QUEUE STATE
    // Each ring keeps its read row and the number of rows written and not
    // read yet. Occupancy of the flops counts this cycle's release and the
    // refill data arriving in this cycle.
    wire [4:0]        read_slot [0:QUEUES-1];
    wire [5:0]        ring_count [0:QUEUES-1];
    reg  [QUEUES-1:0] arriving;
    wire [QUEUES-1:0] wants_refill;
    wire [QUEUES-1:0] queue_full;
    wire [QUEUES-1:0] queue_bypass;
    wire [QUEUES-1:0] flops_free;
    wire [QUEUES-1:0] ring_full;
    wire [8*QUEUES-1:0] queue_write_row;

    generate
        for (q = 0; q < QUEUES; q = q + 1) begin : g_state
            localparam integer LOCAL = q % BANK_QUEUES;

            wire [1:0] flops_held;
            wire [1:0] flops_after;

            assign flops_held = {1'b0, head_valid[q]} + {1'b0, next_valid[q]};
            assign flops_after = flops_held - {1'b0, release_queue[q]} + {1'b0, arriving[q]};
            assign flops_free[q] = flops_after < 2'd2;
            assign wants_refill[q] = (ring_count[q] != 6'd0) & flops_free[q];
            assign queue_full[q] = ({1'b0, ring_count[q]} + {5'd0, flops_after}) >= 7'd34;
            assign queue_bypass[q] = (ring_count[q] == 6'd0) & ~arriving[q] & flops_free[q];
            assign ring_full[q] = ring_count[q][5];
            assign queue_write_row[8*q+7:8*q] = {LOCAL[2:0], read_slot[q] + ring_count[q][4:0]};
        end
    endgenerate

    // REFILL CHOICE
    // Per bank, the queue released in this cycle goes first, then the lowest
    // queue with a free flop and an unread ring row.
    wire [QUEUES-1:0] refill_pick;
    wire [3:0]        bank_refill;
    wire [31:0]       bank_refill_row;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_refill
            wire [BANK_QUEUES-1:0] released;
            wire [BANK_QUEUES-1:0] waiting;
            wire [BANK_QUEUES-1:0] first;
            wire [BANK_QUEUES-1:0] pick;
            reg  [7:0]             row;
            integer                i;

            assign released = release_queue[b*BANK_QUEUES+:BANK_QUEUES] & wants_refill[b*BANK_QUEUES+:BANK_QUEUES];
            assign waiting = wants_refill[b*BANK_QUEUES+:BANK_QUEUES];
            assign first = waiting & ~(waiting - {{(BANK_QUEUES-1){1'b0}}, 1'b1});
            assign pick = (released != {BANK_QUEUES{1'b0}}) ? released : first;
            assign refill_pick[b*BANK_QUEUES+:BANK_QUEUES] = pick;
            assign bank_refill[b] = waiting != {BANK_QUEUES{1'b0}};

            always @(*) begin
                row = 8'd0;
                for (i = 0; i < BANK_QUEUES; i = i + 1) begin
                    row = row | ({i[2:0], read_slot[b*BANK_QUEUES+i]} & {8{pick[i]}});
                end
            end

            assign bank_refill_row[8*b+7:8*b] = row;
        end
    endgenerate

    // PORT ACTION
    // The oldest descriptor is dropped, bypassed into the flops, written into
    // its ring, or waits while a refill read or an urgent sweep access holds
    // its bank. The sweep takes the bank from the ring write and leaves
    // desc_ready alone, so the port keeps both slots filled and a write that
    // waits can still become a bypass once its ring has drained.
    wire       action_drop;
    wire       action_bypass;
    wire       action_write;
    wire       port_pop;
    wire [3:0] port_bank;
    wire [3:0] bank_taken;
    wire [3:0] sweep_urgent;
    reg  [7:0] write_row;

    assign bank_taken = bank_refill | sweep_urgent;
    assign action_drop = port_busy & (~port_in_range | ((port_queue & queue_full) != {QUEUES{1'b0}}));
    assign action_bypass = ~action_drop & ((port_queue & queue_bypass) != {QUEUES{1'b0}});
    assign action_write = port_busy & ~action_drop & ~action_bypass & ((port_bank & bank_taken) == 4'd0);
    assign port_pop = action_drop | action_bypass | action_write;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_port_bank
            assign port_bank[b] = port_queue[b*BANK_QUEUES+:BANK_QUEUES] != {BANK_QUEUES{1'b0}};
        end
    endgenerate

    integer j;

    always @(*) begin
        write_row = 8'd0;
        for (j = 0; j < QUEUES; j = j + 1) begin
            write_row = write_row | (queue_write_row[8*j+:8] & {8{port_queue[j]}});
        end
    end

    assign desc_drop = action_drop;
    assign bypass_queue = port_queue & {QUEUES{action_bypass}};
    assign bypass_entry = port_word[58:0];
    assign bypass_reached = port_reached;
    assign bypass_overdue = port_overdue;

    // RING STATE UPDATE
    // One clock gate per bank covers the read rows and counts of its queues.
    wire [3:0] ring_clk;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_ring_gate
            tsu_clock_gate u_ring_gate (
                .clk         (clk),
                .enable      (~rst_n | bank_refill[b] | (action_write & port_bank[b])),
                .test_enable (scan_en),
                .gated_clk   (ring_clk[b])
            );
        end

        for (q = 0; q < QUEUES; q = q + 1) begin : g_ring
            wire      written;
            reg [4:0] slot;
            reg [5:0] count;

            assign written = action_write & port_queue[q];

            always @(posedge ring_clk[q/BANK_QUEUES]) begin
                if (!rst_n) begin
                    slot <= 5'd0;
                    count <= 6'd0;
                end else if (refill_pick[q]) begin
                    slot <= slot + 5'd1;
                    count <= count - 6'd1;
                end else if (written) begin
                    count <= count + 6'd1;
                end
            end

            assign read_slot[q] = slot;
            assign ring_count[q] = count;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            arriving <= {QUEUES{1'b0}};
        end else begin
            arriving <= refill_pick;
        end
    end

    // BANKS
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire [7:0]             sweep_row;
            wire [BANK_QUEUES-1:0] held;

            for (q = 0; q < BANK_QUEUES; q = q + 1) begin : g_held
                wire [4:0] offset;

                assign offset = sweep_row[4:0] - read_slot[b*BANK_QUEUES+q];
                assign held[q] = (sweep_row[7:5] == q) & ({1'b0, offset} < ring_count[b*BANK_QUEUES+q]);
            end

            port_ring_bank u_bank (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .now          (now_deadline),
                .refill_read  (bank_refill[b]),
                .refill_row   (bank_refill_row[8*b+7:8*b]),
                .ring_write   (action_write & port_bank[b]),
                .write_row    (write_row),
                .write_word   ({port_reached, port_overdue, 3'd0, port_word[58:0]}),
                .sweep_held   (held != {BANK_QUEUES{1'b0}}),
                .sweep_row    (sweep_row),
                .sweep_urgent (sweep_urgent[b]),
                .read_word    (refill_word[64*b+63:64*b])
            );
        end
    endgenerate

    // PORT FIFO UPDATE
    // desc_ready is registered: it is set for the next cycle when a slot will
    // be free. The count and the ready bit are formed for both outcomes of
    // desc_valid from registered state, so that desc_valid only selects
    // between them.
    wire [1:0] count_kept;
    wire [1:0] count_pushed;
    wire       ready_kept;
    wire       ready_pushed;

    assign count_kept = port_pop ? port_count - 2'd1 : port_count;
    assign count_pushed = port_pop ? port_count : port_count + 2'd1;
    assign ready_kept = count_kept != 2'd2;
    assign ready_pushed = count_pushed != 2'd2;

    always @(posedge clk) begin
        if (!rst_n) begin
            port_count <= 2'd0;
            port_oldest <= 1'b0;
            ready_reg <= 1'b0;
        end else begin
            port_count <= push ? count_pushed : count_kept;
            port_oldest <= port_oldest ^ port_pop;
            ready_reg <= push ? ready_pushed : ready_kept;
        end
    end

    assign desc_ready = ready_reg;
    assign refill_queue = arriving;

    // ASSERTIONS
    // Each check waits until the reset has been seen low and its signals are
    // known, so that a random or unknown power-up state is not judged before
    // the reset pipeline has reached the port. checked is read by the
    // assertions alone, and synthesis drops it with them.
    reg checked = 1'b0;

    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            checked <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (checked && rst_n === 1'b1) begin
            assert ($isunknown({action_write, port_queue, ring_full})
                    || !(action_write & ((port_queue & ring_full) != {QUEUES{1'b0}})))
                else $error("ring write into a full ring");
            assert ($isunknown({push, port_count}) || !(push & (port_count == 2'd2)))
                else $error("descriptor taken with both slots busy");
        end
    end

endmodule
