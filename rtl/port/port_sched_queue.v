// Head and next entry flops of one transmit queue, with their eligibility.
module port_sched_queue (
    input         clk,
    input         rst_n,
    input         scan_en,
    input  [39:0] now,
    input         enable,
    input         release_head,
    input         select_next,
    input         refill_valid,
    input  [58:0] refill_entry,
    input         refill_reached,
    input         refill_overdue,
    input         bypass_valid,
    input  [58:0] bypass_entry,
    input         bypass_reached,
    input         bypass_overdue,
    output        head_valid,
    output        next_valid,
    output [18:0] head_tag,
    output        candidate_valid,
    output        candidate_overdue,
    output [39:0] candidate_deadline
);

    // An entry is {flags[2:0], handle[15:0], deadline[39:0]}.

    // ENTRY FLOPS
    wire        entry_clk;
    reg         head_valid_reg;
    reg         head_reached;
    reg         head_overdue;
    reg  [58:0] head_entry;
    reg         next_valid_reg;
    reg         next_reached;
    reg         next_overdue;
    reg  [58:0] next_entry;

    // LATENESS AGAINST NOW
    wire head_reached_now;
    wire head_overdue_now;
    wire next_reached_now;
    wire next_overdue_now;

    port_sched_late u_head_late (
        .now      (now),
        .deadline (head_entry[39:0]),
        .reached  (head_reached_now),
        .overdue  (head_overdue_now)
    );

    port_sched_late u_next_late (
        .now      (now),
        .deadline (next_entry[39:0]),
        .reached  (next_reached_now),
        .overdue  (next_overdue_now)
    );

    // STICKY BITS
    wire head_reached_new;
    wire head_overdue_new;
    wire next_reached_new;
    wire next_overdue_new;
    wire sticky_change;

    assign head_reached_new = head_reached | head_reached_now;
    assign head_overdue_new = head_overdue | head_overdue_now;
    assign next_reached_new = next_reached | next_reached_now;
    assign next_overdue_new = next_overdue | next_overdue_now;
    assign sticky_change = (head_valid_reg & ((head_reached_new & ~head_reached) | (head_overdue_new & ~head_overdue)))
                         | (next_valid_reg & ((next_reached_new & ~next_reached) | (next_overdue_new & ~next_overdue)));

    // RELEASE SHIFT
    wire        shift_head_valid;
    wire        shift_head_reached;
    wire        shift_head_overdue;
    wire [58:0] shift_head_entry;
    wire        shift_next_valid;

    assign shift_head_valid = release_head ? next_valid_reg : head_valid_reg;
    assign shift_head_reached = release_head ? next_reached_new : head_reached_new;
    assign shift_head_overdue = release_head ? next_overdue_new : head_overdue_new;
    assign shift_head_entry = release_head ? next_entry : head_entry;
    assign shift_next_valid = next_valid_reg & ~release_head;

    // FILL
    // Refill data and a bypassed descriptor go into the first flop left free
    // after the shift. The ring never sends both to one queue in one cycle.
    wire        fill_valid;
    wire [58:0] fill_entry;
    wire        fill_reached;
    wire        fill_overdue;
    wire        fill_head;
    wire        fill_next;

    assign fill_valid = refill_valid | bypass_valid;
    assign fill_entry = refill_valid ? refill_entry : bypass_entry;
    assign fill_reached = refill_valid ? refill_reached : bypass_reached;
    assign fill_overdue = refill_valid ? refill_overdue : bypass_overdue;
    assign fill_head = fill_valid & ~shift_head_valid;
    assign fill_next = fill_valid & shift_head_valid;

    // NEXT STATE
    wire        head_valid_d;
    wire        head_reached_d;
    wire        head_overdue_d;
    wire [58:0] head_entry_d;
    wire        next_valid_d;
    wire        next_reached_d;
    wire        next_overdue_d;
    wire [58:0] next_entry_d;

    assign head_valid_d = shift_head_valid | fill_head;
    assign head_reached_d = fill_head ? fill_reached : shift_head_reached;
    assign head_overdue_d = fill_head ? fill_overdue : shift_head_overdue;
    assign head_entry_d = fill_head ? fill_entry : shift_head_entry;
    assign next_valid_d = shift_next_valid | fill_next;
    assign next_reached_d = fill_next ? fill_reached : next_reached_new;
    assign next_overdue_d = fill_next ? fill_overdue : next_overdue_new;
    assign next_entry_d = fill_next ? fill_entry : next_entry;

    // CLOCK GATE
    tsu_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (~rst_n | release_head | fill_valid | sticky_change),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always @(posedge entry_clk) begin
        if (!rst_n) begin
            head_valid_reg <= 1'b0;
            head_reached <= 1'b0;
            head_overdue <= 1'b0;
            next_valid_reg <= 1'b0;
            next_reached <= 1'b0;
            next_overdue <= 1'b0;
            head_entry <= 59'd0;
            next_entry <= 59'd0;
        end else begin
            head_valid_reg <= head_valid_d;
            head_reached <= head_reached_d;
            head_overdue <= head_overdue_d;
            next_valid_reg <= next_valid_d;
            next_reached <= next_reached_d;
            next_overdue <= next_overdue_d;
            head_entry <= head_entry_d;
            next_entry <= next_entry_d;
        end
    end

    // STAGE E
    // Eligibility of what the flops hold in the next cycle, against this
    // cycle's time and enable, so a refilled or bypassed entry is a candidate
    // in the round that follows.
    reg head_eligible;
    reg next_eligible;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_eligible <= 1'b0;
            next_eligible <= 1'b0;
        end else begin
            head_eligible <= head_valid_d & head_reached_d & enable;
            next_eligible <= next_valid_d & next_reached_d & enable;
        end
    end

    // CANDIDATE
    // The queue that won the previous round offers its next entry, which
    // becomes its head at the end of this cycle.
    assign candidate_valid = select_next ? next_eligible : head_eligible;
    assign candidate_overdue = select_next ? next_overdue : head_overdue;
    assign candidate_deadline = select_next ? next_entry[39:0] : head_entry[39:0];

    assign head_valid = head_valid_reg;
    assign next_valid = next_valid_reg;
    assign head_tag = head_entry[58:40];

    // ASSERTIONS
    // Each check waits until the reset has been seen low and its signals are
    // known, so that a random or unknown power-up state is not judged before
    // the reset pipeline has reached the queue. checked is read by the
    // assertions alone, and synthesis drops it with them.
    reg checked = 1'b0;

    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            checked <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (checked && rst_n === 1'b1) begin
            assert ($isunknown({refill_valid, bypass_valid}) || !(refill_valid & bypass_valid))
                else $error("refill and bypass into one queue in one cycle");
            assert ($isunknown({fill_valid, shift_head_valid, shift_next_valid})
                    || !(fill_valid & shift_head_valid & shift_next_valid))
                else $error("fill into a full head and next pair");
            assert ($isunknown({release_head, head_valid_reg}) || !(release_head & ~head_valid_reg))
                else $error("release from an empty head");
            assert ($isunknown({next_valid_reg, head_valid_reg})
                    || !(next_valid_reg & ~head_valid_reg))
                else $error("next entry behind an empty head");
        end
    end

endmodule
