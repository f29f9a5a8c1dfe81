diff -ruN a/tb/tsu_port_reset_tb.sv b/tb/tsu_port_reset_tb.sv
--- a/tb/tsu_port_reset_tb.sv
+++ b/tb/tsu_port_reset_tb.sv
@@ -287,6 +287,8 @@
     if (cmpl_valid !== 1'b1) fail("no completion");
     else if (cmpl_data[31:8] !== {TX_HANDLE, QUEUE, 3'b001} || cmpl_data[127:80] !== SECONDS)
       fail($sformatf("completion %h", cmpl_data));
+    else if (cmpl_data[7:0] !== 8'h00)
+      fail($sformatf("completion status %02h with no drop since reset", cmpl_data[7:0]));
     if (mac_rel_valid !== 1'b1) fail("no release");
     else if (mac_rel_data !== {3'b000, QUEUE, DESC_HANDLE}) fail($sformatf("release %h", mac_rel_data));
     wait_cycles(SETTLE_CYCLES);
diff -ruN a/tb/tsu_tb.sv b/tb/tsu_tb.sv
--- a/tb/tsu_tb.sv
+++ b/tb/tsu_tb.sv
@@ -7,6 +7,9 @@
   localparam int QUEUE_IDS = 32;           // queue numbers are 5 bits wide
   localparam int QUEUE_DEPTH = 34;
   localparam int RING = 256;
+  localparam int DROP_COUNT_MAX = 63;
+  localparam int CMPL_DECIDE = 4;          // a frame start in cycle k is written or dropped in cycle k+4
+  localparam logic [31:0] ID_VALUE = 32'h5453_0002;
   localparam int SWEEP_CYCLES = 16384;
   localparam int SWEEP_MEET_CYCLES = 20000;
   localparam logic [63:0] NS_PER_SEC = 64'd1000000000;
@@ -400,10 +403,14 @@
   logic [23:0] tx_tags [PORTS][$];
   longint      tx_last_sof [PORTS];
 
-  int          cmpl_mode [PORTS];
+  int          cmpl_mode [PORTS];          // 0 ready, 1 random, 2 held low, 3 ready for cmpl_credit transfers
+  int          cmpl_credit [PORTS];
+  int          cmpl_ready_pct [PORTS];     // chance of cmpl_ready in mode 1
   logic [128:0] cmpl_exp [PORTS][$];       // {stamp known, word}
   longint      cmpl_sof [PORTS][$];
-  bit          cmpl_dropped [PORTS];
+  logic [120:0] cmpl_due_word [PORTS][$];  // {stamp known, word without status}, not yet written or dropped
+  longint      cmpl_due_sof [PORTS][$];
+  int          cmpl_drop_count [PORTS];    // drops since the last completion written, saturated
   int          cmpl_drops_expected [PORTS];
   int          cmpl_seen [PORTS];
   logic [127:0] cmpl_last [PORTS];
@@ -456,7 +463,9 @@
       rx_at[p] = -1;
       tx_last_sof[p] = -10;
       cmpl_mode[p] = 0;
-      cmpl_dropped[p] = 0;
+      cmpl_credit[p] = 0;
+      cmpl_ready_pct[p] = 50;
+      cmpl_drop_count[p] = 0;
       cmpl_drops_expected[p] = 0;
       cmpl_seen[p] = 0;
       cmpl_last[p] = '0;
@@ -489,9 +498,11 @@
       rx_tag[p] = '0;
       cmpl_exp[p].delete();
       cmpl_sof[p].delete();
+      cmpl_due_word[p].delete();
+      cmpl_due_sof[p].delete();
       tx_at[p].delete();
       tx_tags[p].delete();
-      cmpl_dropped[p] = 0;
+      cmpl_drop_count[p] = 0;
       cmpl_drops_expected[p] = 0;
       desc_drops_expected[p] = 0;
       queue_en[p] = 32'hFFFF_FFFF;
@@ -759,17 +770,28 @@
   // TX FRAME STARTS
   task automatic write_completion(input int p, input logic [23:0] tag, input longint k);
     wide_t s;
+    s = stamp_units(time_at(k + 1), tx_comp[p]);
+    cmpl_due_word[p].push_back({time_known, units_sec(s), 2'b00, units_ns(s), s[31:16], tag[15:0], tag[20:16], tag[23:21]});
+    cmpl_due_sof[p].push_back(k);
+  endtask
+
+  // The ring is full for a frame start in cycle k when the completions written
+  // less those transferred up to cycle k+3 make 256. Called at the falling edge of
+  // cycle k+4, before that cycle's transfer is taken off the expected list.
+  task automatic decide_completion(input int p);
+    logic [120:0] word;
     logic [7:0] status;
+    word = cmpl_due_word[p].pop_front();
     if (cmpl_exp[p].size() >= RING) begin
-      cmpl_dropped[p] = 1;
+      if (cmpl_drop_count[p] < DROP_COUNT_MAX) cmpl_drop_count[p]++;
       if (cmpl_drops_expected[p] < 16'hFFFF) cmpl_drops_expected[p]++;
+      void'(cmpl_due_sof[p].pop_front());
       return;
     end
-    s = stamp_units(time_at(k + 1), tx_comp[p]);
-    status = cmpl_dropped[p] ? 8'h80 : 8'h00;
-    cmpl_dropped[p] = 0;
-    cmpl_exp[p].push_back({time_known, units_sec(s), 2'b00, units_ns(s), s[31:16], tag[15:0], tag[20:16], tag[23:21], status});
-    cmpl_sof[p].push_back(k);
+    status = {cmpl_drop_count[p] != 0, 1'b0, 6'(cmpl_drop_count[p])};
+    cmpl_drop_count[p] = 0;
+    cmpl_exp[p].push_back({word, status});
+    cmpl_sof[p].push_back(cmpl_due_sof[p].pop_front());
   endtask
 
   always @(negedge clk_core) begin
@@ -800,7 +822,8 @@
     for (int p = 0; p < PORTS; p++) begin
       case (cmpl_mode[p])
         0: cmpl_ready[p] = 1'b1;
-        1: cmpl_ready[p] = random_below(100) < 50;
+        1: cmpl_ready[p] = random_below(100) < cmpl_ready_pct[p];
+        3: cmpl_ready[p] = cmpl_credit[p] > 0;
         default: cmpl_ready[p] = 1'b0;
       endcase
       if (cmpl_ready_once[p]) begin
@@ -810,7 +833,11 @@
       if (!rst_core_n) begin
         if (cmpl_valid[p] !== 1'b0) reset_leak($sformatf("port %0d cmpl_valid", p));
         cmpl_prev_valid[p] = 0;
+        cmpl_due_word[p].delete();
+        cmpl_due_sof[p].delete();
       end else begin
+        while (cmpl_due_sof[p].size() > 0 && cmpl_due_sof[p][0] + CMPL_DECIDE <= cyc) decide_completion(p);
+        if (cmpl_mode[p] == 3 && cmpl_valid[p] === 1'b1 && cmpl_ready[p] === 1'b1) cmpl_credit[p]--;
         if (cmpl_prev_valid[p] && !cmpl_prev_ready[p]) begin
           if (cmpl_valid[p] !== 1'b1) fail($sformatf("port %0d cmpl_valid dropped before its transfer", p));
           else if (cmpl_data[p] !== cmpl_prev_data[p]) fail($sformatf("port %0d cmpl_data changed before its transfer", p));
@@ -834,7 +861,9 @@
     expected = cmpl_exp[p].pop_front();
     if (cyc < cmpl_sof[p][0] + 4) fail($sformatf("port %0d completion transferred %0d cycles after its frame start", p, cyc - cmpl_sof[p][0]));
     void'(cmpl_sof[p].pop_front());
-    if (word[31:0] !== expected[31:0]) fail($sformatf("port %0d completion tag/status %08h, expected %08h", p, word[31:0], expected[31:0]));
+    if (word[7:0] !== expected[7:0])
+      fail($sformatf("port %0d completion handle %04h status %02h, expected %02h", p, word[31:16], word[7:0], expected[7:0]));
+    else if (word[31:8] !== expected[31:8]) fail($sformatf("port %0d completion tag %06h, expected %06h", p, word[31:8], expected[31:8]));
     else if (expected[128] && word[127:32] !== expected[127:32])
       fail($sformatf("port %0d completion stamp %h, expected %h", p, word[127:32], expected[127:32]));
   endtask
@@ -1095,7 +1124,7 @@
       busy = 0;
       /*verilator unroll_disable*/
       for (int p = 0; p < PORTS; p++) begin
-        if (desc_out[p].size() > 0 || desc_valid[p] || rx_due[p].size() > 0 || tx_at[p].size() > 0) busy = 1;
+        if (desc_out[p].size() > 0 || desc_valid[p] || rx_due[p].size() > 0 || tx_at[p].size() > 0 || cmpl_due_sof[p].size() > 0) busy = 1;
         if (cmpl_mode[p] != 2 && cmpl_exp[p].size() > 0) busy = 1;
       end
       if (psr_out.size() > 0 || psr_valid) busy = 1;
@@ -2005,7 +2034,7 @@
     while (cmpl_exp[1].size() > 0 && cyc < start + 2000) wait_cycles(1);
     $display("ring read-out: %0d completions in %0d cycles", cmpl_seen[1] - n, cyc - start);
     if (cyc - start > RING + 12) fail("completion read-out below one a cycle");
-    if ((cmpl_last[1][7:0]) !== 8'h00) fail("status[7] stayed set");
+    if ((cmpl_last[1][7:0]) !== 8'h00) fail("status stayed set");
     wait_quiet(2000);
 
     // each drop counter is cleared by its own address alone
@@ -2067,6 +2096,155 @@
     wait_quiet(2000);
   endtask
 
+  // DROP COUNT IN THE COMPLETION STATUS
+  // Frame starts every second cycle on every port, counts[p] of them on port p.
+  task automatic tx_frames(input int counts [PORTS], input logic [15:0] base);
+    int most;
+    most = 0;
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PORTS; p++) if (counts[p] > most) most = counts[p];
+    /*verilator unroll_disable*/
+    for (int i = 0; i < most; i++) begin
+      /*verilator unroll_disable*/
+      for (int p = 0; p < PORTS; p++) if (i < counts[p]) tx_frame(p, {3'(i), 5'(p), base + 16'(i)});
+      wait_cycles(2);
+    end
+    wait_cycles(CMPL_DECIDE + 4);
+  endtask
+
+  // n completions leave each port, then cmpl_ready is held low again
+  task automatic let_out(input int n);
+    int waited;
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PORTS; p++) begin
+      cmpl_credit[p] = n;
+      cmpl_mode[p] = 3;
+    end
+    waited = 0;
+    while (waited < 100 && (cmpl_credit[0] > 0 || cmpl_credit[1] > 0 || cmpl_credit[2] > 0 || cmpl_credit[3] > 0)) begin
+      wait_cycles(1);
+      waited++;
+    end
+    if (waited >= 100) fail($sformatf("%0d completions did not leave the full rings", n));
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PORTS; p++) cmpl_mode[p] = 2;
+  endtask
+
+  task automatic expect_counts(input int counts [PORTS], input string what);
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PORTS; p++)
+      if (cmpl_drop_count[p] != counts[p]) fail($sformatf("%s: bench counts %0d drops on port %0d, expected %0d", what, cmpl_drop_count[p], p, counts[p]));
+  endtask
+
+  task automatic expect_drop_registers(input string what);
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PORTS; p++) reg_expect(16'h204 + 16'(8 * p), 32'(cmpl_drops_expected[p]), $sformatf("%s: CMPL_DROP%0d", what, p));
+  endtask
+
+  task automatic drain_rings();
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PORTS; p++) cmpl_mode[p] = 0;
+    wait_quiet(2000);
+  endtask
+
+  task automatic test_drop_count();
+    int n;
+    int written [PORTS];
+    int drops [PORTS];
+    int carried [PORTS];                   // cycles in which the newest completion carries a count
+    reset_all();
+    calibrate('0);
+    reg_expect(A_ID, ID_VALUE, "ID");
+
+    // first completions after reset carry a count of 0
+    drain_rings();
+    tx_frames('{2, 2, 2, 2}, 16'hD000);
+    wait_quiet(200);
+
+    // a full ring, then 1, 62, 63 and 100 drops; of two writes the first carries the count
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PORTS; p++) cmpl_mode[p] = 2;
+    tx_frames('{RING + 1, RING + 62, RING + 63, RING + 100}, 16'hD100);
+    expect_counts('{1, 62, 63, 63}, "first overflow");
+    let_out(2);
+    tx_frames('{2, 2, 2, 2}, 16'hD300);
+    expect_counts('{0, 0, 0, 0}, "after two writes");
+
+    // 64 and 70 drops saturate; a drop right after a write counts 1
+    tx_frames('{64, 70, 2, 0}, 16'hD400);
+    let_out(1);
+    tx_frames('{1, 1, 1, 1}, 16'hD500);
+    tx_frames('{1, 1, 1, 1}, 16'hD600);
+    expect_counts('{1, 1, 1, 1}, "a drop after a write");
+    let_out(1);
+    tx_frames('{1, 1, 1, 1}, 16'hD700);
+    drain_rings();
+    expect_drop_registers("saturating counts");
+
+    // drops while the ring drains: a frame start every second cycle against random
+    // read-out, in half or in 40% of the cycles, with the ring full at the start
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PORTS; p++) cmpl_mode[p] = 2;
+    tx_frames('{RING, RING, RING, RING}, 16'hD800);
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PORTS; p++) begin
+      written[p] = cmpl_seen[p] + cmpl_exp[p].size();
+      drops[p] = cmpl_drops_expected[p];
+      carried[p] = 0;
+      cmpl_ready_pct[p] = p < 2 ? 50 : 40;
+      cmpl_mode[p] = 1;
+    end
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 400; i++) begin
+      /*verilator unroll_disable*/
+      for (int p = 0; p < PORTS; p++) begin
+        tx_frame(p, {3'b000, 5'(p), 16'hDA00 + 16'(i)});
+        if (cmpl_exp[p].size() > 0 && cmpl_exp[p][$][5:0] != 0) carried[p]++;
+      end
+      wait_cycles(2);
+    end
+    wait_cycles(CMPL_DECIDE + 4);
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PORTS; p++) begin
+      $display("drops while draining, port %0d: %0d written, %0d dropped", p,
+               cmpl_seen[p] + cmpl_exp[p].size() - written[p], cmpl_drops_expected[p] - drops[p]);
+      if (cmpl_drops_expected[p] - drops[p] < 10 || cmpl_seen[p] + cmpl_exp[p].size() - written[p] < 10 || carried[p] == 0)
+        fail($sformatf("port %0d: drops and writes did not alternate while the ring drained", p));
+      cmpl_ready_pct[p] = 50;
+    end
+    drain_rings();
+    expect_drop_registers("drops while draining");
+
+    // a core reset while drops go on clears the count; the first completion after it
+    // carries 0, in the first cycle after rst_n rises on half the ports
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PORTS; p++) cmpl_mode[p] = 2;
+    tx_frames('{RING + 5, RING + 63, RING + 1, RING + 40}, 16'hDC00);
+    quiet_outputs = 1;
+    exit_probe = 1;
+    fork
+      tx_frames('{40, 40, 40, 40}, 16'hDE00);
+      begin
+        wait_cycles(9);
+        core_reset_pulse();
+        clear_core_state();
+      end
+    join
+    wait_cycles(40);
+    exit_probe = 0;
+    exit_probe_phase = 1 - exit_probe_phase;
+    quiet_outputs = 0;
+    n = 0;
+    /*verilator unroll_disable*/
+    for (int p = 0; p < PORTS; p++) n += cmpl_exp[p].size();
+    if (n == 0) fail("no completion written after the core reset");
+    drain_rings();
+    calibrate('0);
+    tx_frames('{3, 3, 3, 3}, 16'hDF00);
+    drain_rings();
+    expect_drop_registers("after a core reset");
+  endtask
+
   // SERVO
   typedef struct {
     logic [15:0] tag;
@@ -2941,7 +3119,7 @@
     reset_all();
 
     // reset values
-    reg_expect(A_ID, 32'h5453_0001, "ID");
+    reg_expect(A_ID, ID_VALUE, "ID");
     reg_expect(A_CTRL, 32'h0, "CTRL reset");
     reg_expect(A_STEP_NS, 32'h1, "STEP_NS reset");
     reg_expect(A_STEP_FRAC, 32'h2D2D_2D2D, "STEP_FRAC reset");
@@ -3000,7 +3178,7 @@
     reg_write(A_OFFSET, 32'h1111_1111);
     reg_expect(A_OFFSET, 32'h0, "OFFSET is read-only");
     reg_write(A_ID, 32'h0);
-    reg_expect(A_ID, 32'h5453_0001, "ID is read-only");
+    reg_expect(A_ID, ID_VALUE, "ID is read-only");
     /*verilator unroll_disable*/
     for (int p = 0; p < PORTS; p++) begin
       reg_write(port_reg(p, 0), 32'h1357_9BDF ^ (32'(p) << 28));
@@ -3553,6 +3731,7 @@
       "skew": test_skew();
       "queues": test_queues();
       "completions": test_completions();
+      "drop_count": test_drop_count();
       "servo": test_servo();
       "registers": test_registers();
       "resets": test_resets();
