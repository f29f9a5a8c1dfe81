// Earliest-departure scheduler over the head entries of the transmit queues.
module port_sched #(
    parameter QUEUES = 32
) (
    input                 clk,
    input                 rst_n,
    input                 scan_en,
    input  [95:0]         now,
    input  [QUEUES-1:0]   queue_en,
    output                mac_rel_valid,
    input                 mac_rel_ready,
    output [23:0]         mac_rel_data,
    output [QUEUES-1:0]   release_queue,
    output [QUEUES-1:0]   head_valid,
    output [QUEUES-1:0]   next_valid,
    input  [QUEUES-1:0]   refill_queue,
    input  [255:0]        refill_word,
    input  [QUEUES-1:0]   bypass_queue,
    input  [58:0]         bypass_entry,
    input                 bypass_reached,
    input                 bypass_overdue
);

    localparam BANK_QUEUES = QUEUES / 4;

    // TIME
    // now is the time bus after the partition's boundary register (stage T).
    wire [39:0] now_deadline;
    wire [55:0] unused_now;

    assign now_deadline = {now[57:48], now[45:16]};
    assign unused_now = {now[95:58], now[47:46], now[15:0]};

    // ROUND PHASE
    // Rounds start every second cycle. S1 and R share a cycle (select phase),
    // and E and S2 share the other.
    reg select_phase;

    always @(posedge clk) begin
        if (!rst_n) begin
            select_phase <= 1'b0;
        end else begin
            select_phase <= ~select_phase;
        end
    end

    // REFILL AND BYPASS LATENESS
    // Refill data come straight from the SRAM output, so each bank compares
    // its word once and every queue of the bank takes the result. A bypassed
    // descriptor brings the bits that the port formed since its transfer.
    wire [3:0] bank_reached;
    wire [3:0] bank_overdue;
    wire       bypass_reached_now;
    wire       bypass_overdue_now;
    wire       fill_bypass_reached;
    wire       fill_bypass_overdue;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire [1:0]  sticky;
            wire [2:0]  unused_spare;
            wire [39:0] deadline;
            wire        reached_now;
            wire        overdue_now;

            assign sticky = refill_word[64*b+63:64*b+62];
            assign unused_spare = refill_word[64*b+61:64*b+59];
            assign deadline = refill_word[64*b+39:64*b];

            port_sched_late u_late (
                .now      (now_deadline),
                .deadline (deadline),
                .reached  (reached_now),
                .overdue  (overdue_now)
            );

            assign bank_reached[b] = sticky[1] | reached_now;
            assign bank_overdue[b] = sticky[0] | overdue_now;
        end
    endgenerate

    port_sched_late u_bypass_late (
        .now      (now_deadline),
        .deadline (bypass_entry[39:0]),
        .reached  (bypass_reached_now),
        .overdue  (bypass_overdue_now)
    );

    assign fill_bypass_reached = bypass_reached | bypass_reached_now;
    assign fill_bypass_overdue = bypass_overdue | bypass_overdue_now;

    // QUEUES
    wire [31:0]      candidate_valid;
    wire [31:0]      candidate_overdue;
    wire [40*32-1:0] candidate_deadline;
    wire [19*QUEUES-1:0] head_tag;
    wire [QUEUES-1:0] releasing;
    reg               winner_valid;
    reg  [QUEUES-1:0] winner_queue;
    reg               discarded;
    reg               skid_valid;

    genvar q;
    generate
        for (q = 0; q < 32; q = q + 1) begin : g_queue
            if (q < QUEUES) begin : g_used
                localparam BANK = q / BANK_QUEUES;

                wire [58:0] word;

                assign word = refill_word[64*BANK+58:64*BANK];

                port_sched_queue u_queue (
                    .clk                (clk),
                    .rst_n              (rst_n),
                    .scan_en            (scan_en),
                    .now                (now_deadline),
                    .enable             (queue_en[q]),
                    .release_head       (releasing[q]),
                    .select_next        (winner_queue[q]),
                    .refill_valid       (refill_queue[q]),
                    .refill_entry       (word),
                    .refill_reached     (bank_reached[BANK]),
                    .refill_overdue     (bank_overdue[BANK]),
                    .bypass_valid       (bypass_queue[q]),
                    .bypass_entry       (bypass_entry),
                    .bypass_reached     (fill_bypass_reached),
                    .bypass_overdue     (fill_bypass_overdue),
                    .head_valid         (head_valid[q]),
                    .next_valid         (next_valid[q]),
                    .head_tag           (head_tag[19*q+18:19*q]),
                    .candidate_valid    (candidate_valid[q]),
                    .candidate_overdue  (candidate_overdue[q]),
                    .candidate_deadline (candidate_deadline[40*q+39:40*q])
                );
            end else begin : g_unused
                assign candidate_valid[q] = 1'b0;
                assign candidate_overdue[q] = 1'b0;
                assign candidate_deadline[40*q+39:40*q] = 40'd0;
            end
        end
    endgenerate

    // STAGE S1
    // Levels 1 and 2 of the tree, 32 candidates to 8.
    wire [15:0]      level1_valid;
    wire [15:0]      level1_overdue;
    wire [40*16-1:0] level1_deadline;
    wire [31:0]      level1_queue;
    wire [7:0]       level2_valid;
    wire [7:0]       level2_overdue;
    wire [40*8-1:0]  level2_deadline;
    wire [31:0]      level2_queue;

    genvar n;
    generate
        for (n = 0; n < 16; n = n + 1) begin : g_level1
            port_sched_node #(
                .WIDTH (1)
            ) u_node (
                .left_valid     (candidate_valid[2*n]),
                .left_overdue   (candidate_overdue[2*n]),
                .left_deadline  (candidate_deadline[80*n+39:80*n]),
                .left_queue     (candidate_valid[2*n]),
                .right_valid    (candidate_valid[2*n+1]),
                .right_overdue  (candidate_overdue[2*n+1]),
                .right_deadline (candidate_deadline[80*n+79:80*n+40]),
                .right_queue    (candidate_valid[2*n+1]),
                .pick_valid     (level1_valid[n]),
                .pick_overdue   (level1_overdue[n]),
                .pick_deadline  (level1_deadline[40*n+39:40*n]),
                .pick_queue     (level1_queue[2*n+1:2*n])
            );
        end

        for (n = 0; n < 8; n = n + 1) begin : g_level2
            port_sched_node #(
                .WIDTH (2)
            ) u_node (
                .left_valid     (level1_valid[2*n]),
                .left_overdue   (level1_overdue[2*n]),
                .left_deadline  (level1_deadline[80*n+39:80*n]),
                .left_queue     (level1_queue[4*n+1:4*n]),
                .right_valid    (level1_valid[2*n+1]),
                .right_overdue  (level1_overdue[2*n+1]),
                .right_deadline (level1_deadline[80*n+79:80*n+40]),
                .right_queue    (level1_queue[4*n+3:4*n+2]),
                .pick_valid     (level2_valid[n]),
                .pick_overdue   (level2_overdue[n]),
                .pick_deadline  (level2_deadline[40*n+39:40*n]),
                .pick_queue     (level2_queue[4*n+3:4*n])
            );
        end
    endgenerate

    // S1 REGISTER
    // Loaded in the select phase only.
    wire            group_clk;
    reg  [7:0]      group_valid;
    reg  [31:0]     group_queue;
    reg  [7:0]      group_overdue;
    reg  [40*8-1:0] group_deadline;

    tsu_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (select_phase | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
    );

    always @(posedge group_clk) begin
        if (!rst_n) begin
            group_valid <= 8'd0;
            group_queue <= 32'd0;
            group_overdue <= 8'd0;
            group_deadline <= 320'd0;
        end else begin
            group_valid <= level2_valid;
            group_queue <= level2_queue;
            group_overdue <= level2_overdue;
            group_deadline <= level2_deadline;
        end
    end

    // STAGE S2
    // Levels 3 to 5, 8 groups to the winner. The last level forms only the
    // winner's one-hot queue.
    wire [3:0]       level3_valid;
    wire [3:0]       level3_overdue;
    wire [40*4-1:0]  level3_deadline;
    wire [31:0]      level3_queue;
    wire [1:0]       level4_valid;
    wire [1:0]       level4_overdue;
    wire [40*2-1:0]  level4_deadline;
    wire [31:0]      level4_queue;
    wire             level5_valid;
    wire             level5_overdue;
    wire [39:0]      level5_deadline;
    wire [31:0]      level5_queue;
    wire [72:0]      unused_level5;

    generate
        for (n = 0; n < 4; n = n + 1) begin : g_level3
            port_sched_node #(
                .WIDTH (4)
            ) u_node (
                .left_valid     (group_valid[2*n]),
                .left_overdue   (group_overdue[2*n]),
                .left_deadline  (group_deadline[80*n+39:80*n]),
                .left_queue     (group_queue[8*n+3:8*n]),
                .right_valid    (group_valid[2*n+1]),
                .right_overdue  (group_overdue[2*n+1]),
                .right_deadline (group_deadline[80*n+79:80*n+40]),
                .right_queue    (group_queue[8*n+7:8*n+4]),
                .pick_valid     (level3_valid[n]),
                .pick_overdue   (level3_overdue[n]),
                .pick_deadline  (level3_deadline[40*n+39:40*n]),
                .pick_queue     (level3_queue[8*n+7:8*n])
            );
        end

        for (n = 0; n < 2; n = n + 1) begin : g_level4
            port_sched_node #(
                .WIDTH (8)
            ) u_node (
                .left_valid     (level3_valid[2*n]),
                .left_overdue   (level3_overdue[2*n]),
                .left_deadline  (level3_deadline[80*n+39:80*n]),
                .left_queue     (level3_queue[16*n+7:16*n]),
                .right_valid    (level3_valid[2*n+1]),
                .right_overdue  (level3_overdue[2*n+1]),
                .right_deadline (level3_deadline[80*n+79:80*n+40]),
                .right_queue    (level3_queue[16*n+15:16*n+8]),
                .pick_valid     (level4_valid[n]),
                .pick_overdue   (level4_overdue[n]),
                .pick_deadline  (level4_deadline[40*n+39:40*n]),
                .pick_queue     (level4_queue[16*n+15:16*n])
            );
        end
    endgenerate

    port_sched_node #(
        .WIDTH (16)
    ) u_level5 (
        .left_valid     (level4_valid[0]),
        .left_overdue   (level4_overdue[0]),
        .left_deadline  (level4_deadline[39:0]),
        .left_queue     (level4_queue[15:0]),
        .right_valid    (level4_valid[1]),
        .right_overdue  (level4_overdue[1]),
        .right_deadline (level4_deadline[79:40]),
        .right_queue    (level4_queue[31:16]),
        .pick_valid     (level5_valid),
        .pick_overdue   (level5_overdue),
        .pick_deadline  (level5_deadline),
        .pick_queue     (level5_queue)
    );

    assign unused_level5 = {level5_overdue, level5_deadline, level5_queue};

    // WINNER REGISTER
    // Holds the S2 result for the R cycle and is cleared in the other one.
    // The registered one-hot queue also drives the S1 candidate mux directly,
    // which keeps the release buffer out of S1. When a round is discarded,
    // the round in S1 beside it has taken that queue's next entry, so it is
    // discarded too and the round after it is the repeat.

    always @(posedge clk) begin
        if (!rst_n) begin
            winner_valid <= 1'b0;
            winner_queue <= {QUEUES{1'b0}};
        end else if (select_phase | discarded) begin
            winner_valid <= 1'b0;
            winner_queue <= {QUEUES{1'b0}};
        end else begin
            winner_valid <= level5_valid;
            winner_queue <= level5_queue[QUEUES-1:0];
        end
    end

    // STAGE R
    // The winner is released when the release buffer has a free entry at the
    // start of the cycle, so mac_rel_ready never reaches the tree or the ring.
    // Otherwise the round is discarded and the winner stays at its head.
    wire        accept;
    wire [18:0] release_tag;
    wire [4:0]  release_number;
    wire [23:0] release_word;

    assign accept = winner_valid & ~skid_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            discarded <= 1'b0;
        end else begin
            discarded <= winner_valid & skid_valid;
        end
    end
    assign releasing = winner_queue & {QUEUES{~skid_valid}};

    port_sched_pick #(
        .QUEUES (QUEUES)
    ) u_pick (
        .queue  (winner_queue),
        .tags   (head_tag),
        .number (release_number),
        .tag    (release_tag)
    );

    assign release_word = {release_tag[18:16], release_number, release_tag[15:0]};

    // RELEASE BUFFER
    // Two entries: the output register and one skid entry behind it.
    reg        out_valid;
    reg [23:0] out_data;
    reg [23:0] skid_data;
    wire       pop;

    assign pop = out_valid & mac_rel_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data <= 24'd0;
            skid_valid <= 1'b0;
        end else if (!out_valid | pop) begin
            out_valid <= skid_valid | accept;
            if (skid_valid) begin
                out_data <= skid_data;
            end else if (accept) begin
                out_data <= release_word;
            end
            skid_valid <= 1'b0;
        end else if (accept) begin
            skid_valid <= 1'b1;
        end
    end

    // The skid entry takes every accepted word and is read only while its
    // valid bit is set, so mac_rel_ready stays off its load enable.
    always @(posedge clk) begin
        if (!rst_n) begin
            skid_data <= 24'd0;
        end else if (accept) begin
            skid_data <= release_word;
        end
    end

    assign mac_rel_valid = out_valid;
    assign mac_rel_data = out_data;
    assign release_queue = releasing;

    // ASSERTIONS
    // Each check waits until the reset has been seen low and its signals are
    // known, so that a random or unknown power-up state is not judged before
    // the reset pipeline has reached the scheduler. checked is read by the
    // assertions alone, and synthesis drops it with them.
    reg checked = 1'b0;

    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            checked <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (checked && rst_n === 1'b1) begin
            assert ($isunknown({winner_valid, select_phase}) || !(winner_valid & ~select_phase))
                else $error("winner held outside the release cycle");
            assert ($isunknown({skid_valid, out_valid}) || !(skid_valid & ~out_valid))
                else $error("skid entry behind an empty output register");
        end
    end

endmodule
