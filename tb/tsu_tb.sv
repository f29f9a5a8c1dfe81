`timescale 1ns/1ps

module tsu_tb;

  localparam int PORTS = 4;
  localparam int QUEUES = 32;
  localparam int QUEUE_IDS = 32;           // queue numbers are 5 bits wide
  localparam int BANK_QUEUES = QUEUES / 4; // bank b holds queues BANK_QUEUES * b and up
  localparam int QUEUE_DEPTH = 34;
  localparam int RING = 256;
  localparam int DROP_COUNT_MAX = 63;
  localparam int CMPL_DECIDE = 4;          // a frame start in cycle k is written or dropped in cycle k+4
  localparam logic [31:0] ID_VALUE = 32'h5453_0002;
  localparam int SWEEP_CYCLES = 16384;
  localparam int SWEEP_MEET_CYCLES = 20000;
  localparam logic [63:0] NS_PER_SEC = 64'd1000000000;
  localparam logic [63:0] RESET_STEP = 64'h1_2D2D_2D2D;
  localparam logic [31:0] LOCAL_FAST = 32'd505290;  // 100 ppm of the reset step

  // register map
  localparam logic [15:0] A_ID = 16'h000;
  localparam logic [15:0] A_CTRL = 16'h004;
  localparam logic [15:0] A_STEP_NS = 16'h008;
  localparam logic [15:0] A_STEP_FRAC = 16'h00C;
  localparam logic [15:0] A_WEIGHT = 16'h010;
  localparam logic [15:0] A_SEC_HI = 16'h014;
  localparam logic [15:0] A_SEC_LO = 16'h018;
  localparam logic [15:0] A_TIME_NS = 16'h01C;
  localparam logic [15:0] A_ADJ_NS = 16'h020;
  localparam logic [15:0] A_TIME_CMD = 16'h024;
  localparam logic [15:0] A_SNAP_SEC_HI = 16'h028;
  localparam logic [15:0] A_SNAP_SEC_LO = 16'h02C;
  localparam logic [15:0] A_SNAP_NS = 16'h030;
  localparam logic [15:0] A_SNAP_FRAC = 16'h034;
  localparam logic [15:0] A_KP = 16'h040;
  localparam logic [15:0] A_KI = 16'h044;
  localparam logic [15:0] A_OFFSET = 16'h048;
  localparam logic [15:0] A_DELAY = 16'h04C;
  localparam logic [15:0] A_RATE = 16'h050;
  localparam logic [15:0] A_COUNT = 16'h054;

  localparam logic [2:0] CMD_SET = 3'b001;
  localparam logic [2:0] CMD_ADJUST = 3'b010;
  localparam logic [2:0] CMD_CAPTURE = 3'b100;

  typedef logic [127:0] wide_t;

  // RUN CONTROL
  string test;
  int unsigned seed;
  real period_ns;
  real fabric_phase_ns;
  int errors = 0;
  int max_errors = 40;
  bit finished = 0;
  logic [31:0] rng = 32'h1;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  longint cyc = 0;
  longint fcyc = 0;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    fabric_phase_ns = 0.13 + 0.11 * (phase_seed % 9);
    #(fabric_phase_ns);
    forever begin
      #1.0;
      clk_fabric = ~clk_fabric;
    end
  end

  always @(posedge clk_core) cyc <= cyc + 1;
  always @(posedge clk_fabric) fcyc <= fcyc + 1;

  // RESET EXIT
  // The fabric side leaves reset on the third clk_fabric edge after rst_fabric_n
  // rises (two synchronizer stages, one pipeline stage). The partitions' rst_n and the top's core logic behind the reset
  // pipeline rise on the fourth clk_core edge after rst_core_n rises (two
  // synchronizer stages, two pipeline stages).
  localparam int FABRIC_EXIT_EDGES = 3;
  localparam int CORE_EXIT_EDGES = 4;
  int     core_up_edges = 0;
  int     fabric_up_edges = 0;
  longint core_exit_fcyc = 0;              // clk_fabric edges counted when the core side left reset

  always @(posedge clk_core) begin
    if (!rst_core_n) core_up_edges <= 0;
    else if (core_up_edges < 1000) core_up_edges <= core_up_edges + 1;
    if (rst_core_n && core_up_edges == CORE_EXIT_EDGES - 1) core_exit_fcyc <= fcyc;
  end

  int     fabric_down_edges = 0;

  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) fabric_up_edges <= 0;
    else if (fabric_up_edges < 1000) fabric_up_edges <= fabric_up_edges + 1;
    if (rst_fabric_n) fabric_down_edges <= 0;
    else if (fabric_down_edges < 1000) fabric_down_edges <= fabric_down_edges + 1;
  end

  function automatic bit core_up();
    return rst_core_n && core_up_edges >= CORE_EXIT_EDGES;
  endfunction

  // DUT PORTS
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  logic        mac_rx_sof [PORTS];
  logic        mac_rx_event [PORTS];
  logic        mac_tx_sof [PORTS];
  logic [23:0] mac_tx_tag [PORTS];
  logic        mac_rel_valid [PORTS];
  logic        mac_rel_ready [PORTS];
  logic [23:0] mac_rel_data [PORTS];
  logic        rxrec_valid [PORTS];
  logic [95:0] rxrec_data [PORTS];
  logic        desc_valid [PORTS];
  logic        desc_ready [PORTS];
  logic [63:0] desc_data [PORTS];
  logic        cmpl_valid [PORTS];
  logic        cmpl_ready [PORTS];
  logic [127:0] cmpl_data [PORTS];

  logic         psr_valid = 1'b0;
  logic         psr_ready;
  logic [162:0] psr_data = '0;

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  // single slave on the bus, so its own ready is the bus ready
  assign ahb_hready = ahb_hreadyout;

  initial begin
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      mac_rx_sof[p] = 1'b0;
      mac_rx_event[p] = 1'b0;
      mac_tx_sof[p] = 1'b0;
      mac_tx_tag[p] = '0;
      mac_rel_ready[p] = 1'b0;
      desc_valid[p] = 1'b0;
      desc_data[p] = '0;
      cmpl_ready[p] = 1'b0;
    end
  end

  tsu_top dut (
    .clk_core        (clk_core),
    .clk_fabric      (clk_fabric),
    .rst_core_n      (rst_core_n),
    .rst_fabric_n    (rst_fabric_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mac0_rx_sof     (mac_rx_sof[0]),
    .mac0_rx_event   (mac_rx_event[0]),
    .mac0_tx_sof     (mac_tx_sof[0]),
    .mac0_tx_tag     (mac_tx_tag[0]),
    .mac0_rel_valid  (mac_rel_valid[0]),
    .mac0_rel_ready  (mac_rel_ready[0]),
    .mac0_rel_data   (mac_rel_data[0]),
    .rxrec0_valid    (rxrec_valid[0]),
    .rxrec0_data     (rxrec_data[0]),
    .desc0_valid     (desc_valid[0]),
    .desc0_ready     (desc_ready[0]),
    .desc0_data      (desc_data[0]),
    .cmpl0_valid     (cmpl_valid[0]),
    .cmpl0_ready     (cmpl_ready[0]),
    .cmpl0_data      (cmpl_data[0]),
    .mac1_rx_sof     (mac_rx_sof[1]),
    .mac1_rx_event   (mac_rx_event[1]),
    .mac1_tx_sof     (mac_tx_sof[1]),
    .mac1_tx_tag     (mac_tx_tag[1]),
    .mac1_rel_valid  (mac_rel_valid[1]),
    .mac1_rel_ready  (mac_rel_ready[1]),
    .mac1_rel_data   (mac_rel_data[1]),
    .rxrec1_valid    (rxrec_valid[1]),
    .rxrec1_data     (rxrec_data[1]),
    .desc1_valid     (desc_valid[1]),
    .desc1_ready     (desc_ready[1]),
    .desc1_data      (desc_data[1]),
    .cmpl1_valid     (cmpl_valid[1]),
    .cmpl1_ready     (cmpl_ready[1]),
    .cmpl1_data      (cmpl_data[1]),
    .mac2_rx_sof     (mac_rx_sof[2]),
    .mac2_rx_event   (mac_rx_event[2]),
    .mac2_tx_sof     (mac_tx_sof[2]),
    .mac2_tx_tag     (mac_tx_tag[2]),
    .mac2_rel_valid  (mac_rel_valid[2]),
    .mac2_rel_ready  (mac_rel_ready[2]),
    .mac2_rel_data   (mac_rel_data[2]),
    .rxrec2_valid    (rxrec_valid[2]),
    .rxrec2_data     (rxrec_data[2]),
    .desc2_valid     (desc_valid[2]),
    .desc2_ready     (desc_ready[2]),
    .desc2_data      (desc_data[2]),
    .cmpl2_valid     (cmpl_valid[2]),
    .cmpl2_ready     (cmpl_ready[2]),
    .cmpl2_data      (cmpl_data[2]),
    .mac3_rx_sof     (mac_rx_sof[3]),
    .mac3_rx_event   (mac_rx_event[3]),
    .mac3_tx_sof     (mac_tx_sof[3]),
    .mac3_tx_tag     (mac_tx_tag[3]),
    .mac3_rel_valid  (mac_rel_valid[3]),
    .mac3_rel_ready  (mac_rel_ready[3]),
    .mac3_rel_data   (mac_rel_data[3]),
    .rxrec3_valid    (rxrec_valid[3]),
    .rxrec3_data     (rxrec_data[3]),
    .desc3_valid     (desc_valid[3]),
    .desc3_ready     (desc_ready[3]),
    .desc3_data      (desc_data[3]),
    .cmpl3_valid     (cmpl_valid[3]),
    .cmpl3_ready     (cmpl_ready[3]),
    .cmpl3_data      (cmpl_data[3]),
    .psr_valid       (psr_valid),
    .psr_ready       (psr_ready),
    .psr_data        (psr_data),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp)
  );

  // REPORTING
  task automatic fail(input string msg);
    errors++;
    if (errors <= max_errors) $display("ERROR cycle %0d: %s", cyc, msg);
    if (errors == max_errors) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic logic [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return random32() % limit;
  endfunction

  // TIME MODEL
  // The timer is modelled as anchor + cycles * step in units of 2^-32 ns.
  wide_t       anchor_units = '0;
  longint      anchor_cyc = 0;
  logic [63:0] step_units = RESET_STEP;
  bit          time_known = 0;
  longint      time_moved_cyc = 0;         // last cycle with a new time from SET, ADJUST or reset

  function automatic wide_t time_at(input longint k);
    if (k >= anchor_cyc) return anchor_units + wide_t'(k - anchor_cyc) * wide_t'(step_units);
    return anchor_units - wide_t'(anchor_cyc - k) * wide_t'(step_units);
  endfunction

  function automatic logic [47:0] units_sec(input wide_t u);
    wide_t total_ns;
    total_ns = u >> 32;
    return 48'(total_ns / wide_t'(NS_PER_SEC));
  endfunction

  function automatic logic [29:0] units_ns(input wide_t u);
    wide_t total_ns;
    total_ns = u >> 32;
    return 30'(total_ns % wide_t'(NS_PER_SEC));
  endfunction

  function automatic wide_t make_units(input logic [47:0] sec, input logic [31:0] ns, input logic [31:0] frac);
    return ((wide_t'(sec) * wide_t'(NS_PER_SEC) + wide_t'(ns)) << 32) | wide_t'(frac);
  endfunction

  function automatic logic [39:0] units_deadline(input wide_t u);
    logic [47:0] sec;
    sec = units_sec(u);
    return {sec[9:0], units_ns(u)};
  endfunction

  function automatic logic [39:0] now40(input longint k);
    return units_deadline(time_at(k));
  endfunction

  function automatic bit is_reached(input logic [39:0] now, input logic [39:0] deadline);
    logic [39:0] late;
    late = now - deadline;
    return !late[39];
  endfunction

  function automatic bit is_overdue(input logic [39:0] now, input logic [39:0] deadline);
    logic [39:0] late;
    late = now - deadline;
    return late[39:38] == 2'b01;
  endfunction

  function automatic bit is_earlier(input logic [39:0] a, input logic [39:0] b);
    logic [39:0] diff;
    diff = a - b;
    return diff[39];
  endfunction

  // stamp = time + {nanoseconds[15:0], fraction[15:0]}, fraction kept to 16 bits
  function automatic wide_t stamp_units(input wide_t t, input logic [31:0] comp);
    wide_t s;
    s = t + (wide_t'(comp[31:16]) << 32) + (wide_t'(comp[15:0]) << 16);
    return s & ~wide_t'(16'hFFFF);
  endfunction

  // cycles from a zero fraction to a time that shows this many nanoseconds, or -1
  function automatic longint cycles_for_ns(input wide_t ns_total, input logic [63:0] step);
    wide_t n;
    n = ((ns_total << 32) + wide_t'(step) - 1) / wide_t'(step);
    if (((n * wide_t'(step)) >> 32) != ns_total) return -1;
    return longint'(n);
  endfunction

  // PER-PORT BENCH STATE
  logic [63:0] desc_out [PORTS][$];        // descriptors to offer
  bit          desc_done_last [PORTS];
  int          desc_gap_pct [PORTS];       // chance of an idle cycle before offering
  logic [65:0] sb [PORTS][QUEUE_IDS][$];   // accepted entries {overdue, sticky, word}
  longint      head_since [PORTS][QUEUE_IDS];
  int          pending [PORTS][QUEUE_IDS]; // generated, not yet accepted
  int          desc_accepted [PORTS];
  int          desc_drops_expected [PORTS];
  longint      desc_last_cyc [PORTS];
  logic [31:0] queue_en [PORTS];

  int          rel_mode [PORTS];           // 0 ready, 1 random, 2 held low
  int          releases [PORTS];
  longint      rel_first [PORTS];
  logic [23:0] rel_prev_data [PORTS];
  bit          rel_prev_valid [PORTS];
  bit          rel_prev_ready [PORTS];
  longint      rel_ready_since [PORTS];
  longint      last_release_cyc [PORTS];
  logic [23:0] rel_expect [PORTS][$];      // exact release order, when set
  bit          order_check = 0;
  bit          early_check = 1;
  int          latency_max = 0;
  int          latency_min = 1000;
  int          latency_samples = 0;
  bit          latency_track = 0;
  bit          echo_tx = 0;
  bit          gap_track = 0;
  int          releases_in_stream [PORTS];
  longint      stream_last [PORTS];
  int          stream_gap [PORTS];
  longint      window_start = 0;
  longint      window_end = 0;
  int          window_count [PORTS];

  bit          rx_req [PORTS];
  bit          rx_event_req [PORTS];
  logic [15:0] rx_tag [PORTS];
  longint      rx_last_sof [PORTS];
  longint      rx_due [PORTS][$];
  logic [15:0] rx_exp_tag [PORTS][$];
  wide_t       rx_exp_stamp [PORTS][$];
  bit          rx_exp_known [PORTS][$];
  logic [95:0] rx_last [PORTS];
  longint      rx_last_k [PORTS];
  int          rx_seen [PORTS];
  logic [31:0] rx_comp [PORTS];
  logic [31:0] tx_comp [PORTS];
  logic [1:0]  port_ctrl [PORTS];
  longint      rx_at [PORTS];              // cycle of a frame start placed by a test, or -1

  longint      tx_at [PORTS][$];
  logic [23:0] tx_tags [PORTS][$];
  longint      tx_last_sof [PORTS];

  int          cmpl_mode [PORTS];          // 0 ready, 1 random, 2 held low, 3 ready for cmpl_credit transfers
  int          cmpl_credit [PORTS];
  int          cmpl_ready_pct [PORTS];     // chance of cmpl_ready in mode 1
  logic [128:0] cmpl_exp [PORTS][$];       // {stamp known, word}
  longint      cmpl_sof [PORTS][$];
  logic [120:0] cmpl_due_word [PORTS][$];  // {stamp known, word without status}, not yet written or dropped
  longint      cmpl_due_sof [PORTS][$];
  int          cmpl_drop_count [PORTS];    // drops since the last completion written, saturated
  int          cmpl_drops_expected [PORTS];
  int          cmpl_seen [PORTS];
  logic [127:0] cmpl_last [PORTS];
  bit          cmpl_prev_valid [PORTS];
  bit          cmpl_prev_ready [PORTS];
  logic [127:0] cmpl_prev_data [PORTS];
  bit          cmpl_ready_once [PORTS];    // cmpl_ready high in the next cycle alone

  logic [162:0] psr_out [$];
  bit          psr_done_last = 0;
  int          since_core_reset = 0;
  int          psr_idle_run = 0;

  bit          power_on = 1;              // outputs are unknown until the first reset acts
  bit          exit_probe = 0;            // accesses around the end of a core reset
  int          exit_probe_phase = 0;
  bit          quiet_outputs = 1;

  initial begin
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      desc_done_last[p] = 0;
      desc_gap_pct[p] = 0;
      desc_accepted[p] = 0;
      desc_drops_expected[p] = 0;
      queue_en[p] = 32'hFFFF_FFFF;
      rel_mode[p] = 0;
      releases[p] = 0;
      rel_first[p] = 0;
      rel_prev_data[p] = '0;
      rel_prev_valid[p] = 0;
      rel_prev_ready[p] = 0;
      rel_ready_since[p] = 0;
      desc_last_cyc[p] = 0;
      releases_in_stream[p] = 0;
      stream_last[p] = 0;
      stream_gap[p] = 0;
      last_release_cyc[p] = 0;
      window_count[p] = 0;
      rx_req[p] = 0;
      rx_event_req[p] = 0;
      rx_tag[p] = '0;
      rx_last_sof[p] = -10;
      rx_last[p] = '0;
      rx_last_k[p] = 0;
      rx_seen[p] = 0;
      rx_comp[p] = '0;
      tx_comp[p] = '0;
      port_ctrl[p] = 2'b11;
      rx_at[p] = -1;
      tx_last_sof[p] = -10;
      cmpl_mode[p] = 0;
      cmpl_credit[p] = 0;
      cmpl_ready_pct[p] = 50;
      cmpl_drop_count[p] = 0;
      cmpl_drops_expected[p] = 0;
      cmpl_seen[p] = 0;
      cmpl_last[p] = '0;
      cmpl_prev_valid[p] = 0;
      cmpl_prev_ready[p] = 0;
      cmpl_prev_data[p] = '0;
      cmpl_ready_once[p] = 0;
      /*verilator unroll_disable*/
      for (int q = 0; q < QUEUE_IDS; q++) begin
        head_since[p][q] = 0;
        pending[p][q] = 0;
      end
    end
  end

  // Forget everything that a core reset clears.
  task automatic clear_core_state();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int q = 0; q < QUEUE_IDS; q++) begin
        sb[p][q].delete();
        head_since[p][q] = cyc;
      end
      rel_expect[p].delete();
      rx_due[p].delete();
      rx_exp_tag[p].delete();
      rx_exp_stamp[p].delete();
      rx_exp_known[p].delete();
      rx_tag[p] = '0;
      cmpl_exp[p].delete();
      cmpl_sof[p].delete();
      cmpl_due_word[p].delete();
      cmpl_due_sof[p].delete();
      tx_at[p].delete();
      tx_tags[p].delete();
      cmpl_drop_count[p] = 0;
      cmpl_drops_expected[p] = 0;
      desc_drops_expected[p] = 0;
      queue_en[p] = 32'hFFFF_FFFF;
      rx_comp[p] = '0;
      tx_comp[p] = '0;
      port_ctrl[p] = 2'b11;
      rel_prev_valid[p] = 0;
      cmpl_prev_valid[p] = 0;
    end
    time_known = 0;
    time_moved_cyc = cyc;
    step_units = RESET_STEP;
  endtask

  function automatic int queue_count(input int p, input int q);
    return sb[p][q].size() + pending[p][q];
  endfunction

  // DESCRIPTOR DRIVER
  always @(negedge clk_core) begin
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (desc_done_last[p]) begin
        desc_valid[p] = 1'b0;
        desc_done_last[p] = 0;
      end
      if (!desc_valid[p] && desc_out[p].size() > 0) begin
        if (desc_gap_pct[p] == 0 || random_below(100) >= desc_gap_pct[p]) begin
          desc_valid[p] = 1'b1;
          desc_data[p] = desc_out[p].pop_front();
        end
      end
      // a descriptor offered in the first cycle after rst_n rises, taken once desc_ready is 1
      if (exit_probe && rst_core_n && core_up_edges == CORE_EXIT_EDGES && !desc_valid[p]) begin
        desc_valid[p] = 1'b1;
        desc_data[p] = {5'(5 * p + 1), 3'b000, 16'hE0E0 + 16'(p), 40'd0};
        pending[p][5 * p + 1]++;
      end
      if (exit_probe && rst_core_n && core_up_edges == CORE_EXIT_EDGES + 1 && desc_ready[p] !== 1'b1)
        fail($sformatf("port %0d desc_ready not 1 in the second cycle after rst_n rises", p));
      if (desc_valid[p] === 1'b1 && desc_ready[p] === 1'b1) begin
        desc_done_last[p] = 1;
        if (!rst_core_n) reset_leak($sformatf("port %0d descriptor transfer", p));
        else if (core_up()) accept_descriptor(p, desc_data[p]);
      end
    end
  end

  task automatic accept_descriptor(input int p, input logic [63:0] word);
    int q;
    q = word[63:59];
    desc_last_cyc[p] = cyc;
    desc_accepted[p]++;
    if (pending[p][q] > 0) pending[p][q]--;
    if (q >= QUEUES || sb[p][q].size() >= QUEUE_DEPTH) begin
      if (desc_drops_expected[p] < 16'hFFFF) desc_drops_expected[p]++;
    end else begin
      logic [1:0] sticky;
      // reached and overdue as of the time at the transfer
      sticky = 2'b00;
      if (time_known && is_reached(now40(cyc), word[39:0])) sticky[0] = 1'b1;
      if (time_known && is_overdue(now40(cyc), word[39:0])) sticky[1] = 1'b1;
      if (sb[p][q].size() == 0) head_since[p][q] = cyc;
      sb[p][q].push_back({sticky, word});
    end
  endtask

  // RELEASE MONITOR
  function automatic bit entry_better(input logic [65:0] a, input logic [65:0] b);
    logic [4:0] qa;
    logic [4:0] qb;
    qa = a[63:59];
    qb = b[63:59];
    if (a[65] != b[65]) return a[65];
    if (a[65]) return qa < qb;
    if (a[39:0] == b[39:0]) return qa < qb;
    return is_earlier(a[39:0], b[39:0]);
  endfunction

  always @(negedge clk_core) begin
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      case (rel_mode[p])
        0: mac_rel_ready[p] = 1'b1;
        1: mac_rel_ready[p] = random_below(100) < 60;
        default: mac_rel_ready[p] = 1'b0;
      endcase
      if (mac_rel_ready[p] !== 1'b1) rel_ready_since[p] = cyc + 1;
      if (!rst_core_n) begin
        if (mac_rel_valid[p] !== 1'b0) reset_leak($sformatf("port %0d mac_rel_valid", p));
        rel_prev_valid[p] = 0;
      end else begin
        if (rel_prev_valid[p] && !rel_prev_ready[p]) begin
          if (mac_rel_valid[p] !== 1'b1) fail($sformatf("port %0d mac_rel_valid dropped before its transfer", p));
          else if (mac_rel_data[p] !== rel_prev_data[p]) fail($sformatf("port %0d mac_rel_data changed before its transfer", p));
        end
        if (mac_rel_valid[p] === 1'b1 && !(rel_prev_valid[p] && !rel_prev_ready[p])) rel_first[p] = cyc;
        if (mac_rel_valid[p] === 1'b1 && mac_rel_ready[p] === 1'b1) check_release(p, mac_rel_data[p]);
        rel_prev_valid[p] = mac_rel_valid[p] === 1'b1;
        rel_prev_ready[p] = mac_rel_ready[p] === 1'b1;
        rel_prev_data[p] = mac_rel_data[p];
      end
    end
  end

  task automatic check_release(input int p, input logic [23:0] data);
    int q;
    logic [65:0] entry;
    logic [23:0] expected;
    longint first;
    longint reach;
    q = data[20:16];
    first = rel_first[p];
    releases[p]++;
    last_release_cyc[p] = cyc;
    if (cyc >= window_start && cyc < window_end) window_count[p]++;
    if (echo_tx) begin
      tx_at[p].push_back(cyc + 6);
      tx_tags[p].push_back(data);
    end
    if (rel_expect[p].size() > 0) begin
      expected = rel_expect[p].pop_front();
      if (data !== expected) begin
        logic [39:0] got_deadline;
        logic [39:0] expected_deadline;
        got_deadline = sb[p][q].size() > 0 ? sb[p][q][0][39:0] : '0;
        expected_deadline = sb[p][expected[20:16]].size() > 0 ? sb[p][expected[20:16]][0][39:0] : '0;
        fail($sformatf("port %0d released %06h (deadline %010h), expected %06h (deadline %010h) in the model's order; now %010h",
                       p, data, got_deadline, expected, expected_deadline, now40(cyc)));
      end
    end
    if (sb[p][q].size() == 0) begin
      fail($sformatf("port %0d released %06h from queue %0d, which holds nothing", p, data, q));
      return;
    end
    entry = sb[p][q][0];
    if (data !== {entry[58:56], entry[63:59], entry[55:40]}) begin
      fail($sformatf("port %0d queue %0d released %06h, FIFO head is handle %04h", p, q, data, entry[55:40]));
      return;
    end
    void'(sb[p][q].pop_front());
    head_since[p][q] = cyc;
    if (gap_track && releases_in_stream[p] > 0 && first - stream_last[p] > stream_gap[p]) stream_gap[p] = int'(first - stream_last[p]);
    releases_in_stream[p]++;
    stream_last[p] = first;
    if (early_check && time_known && !entry[64] && !is_reached(now40(first - 4), entry[39:0]))
      fail($sformatf("port %0d released handle %04h in cycle %0d, before its deadline was reached 4 cycles earlier", p, entry[55:40], first));
    if (latency_track && time_known) begin
      reach = first;
      while (reach > first - 64 && is_reached(now40(reach - 1), entry[39:0])) reach--;
      latency_samples++;
      if (first - reach > latency_max) latency_max = int'(first - reach);
      if (first - reach < latency_min) latency_min = int'(first - reach);
      if (first - reach > 5 || first - reach < 4)
        fail($sformatf("port %0d release latency %0d cycles (deadline reached in cycle %0d, valid in %0d)", p, first - reach, reach, first));
    end
    if (order_check && time_known && rel_ready_since[p] <= first - 12) begin
      /*verilator unroll_disable*/
      for (int r = 0; r < QUEUES; r++) begin
        if (r != q && sb[p][r].size() > 0 && queue_en[p][r] && head_since[p][r] <= first - 12) begin
          if ((sb[p][r][0][64] || is_reached(now40(first - 12), sb[p][r][0][39:0])) && entry_better(sb[p][r][0], entry))
            fail($sformatf("port %0d released queue %0d handle %04h ahead of queue %0d handle %04h", p, q, entry[55:40], r, sb[p][r][0][55:40]));
        end
      end
    end
  endtask

  // Expected release order of everything eligible at once (model's selection rule).
  task automatic expect_drain(input int p, input logic [31:0] enables);
    logic [65:0] copy [QUEUE_IDS][$];
    int best;
    /*verilator unroll_disable*/
    for (int q = 0; q < QUEUES; q++) copy[q] = sb[p][q];
    forever begin
      best = -1;
      /*verilator unroll_disable*/
      for (int q = 0; q < QUEUES; q++) begin
        if (enables[q] && copy[q].size() > 0) begin
          if (best < 0 || entry_better(copy[q][0], copy[best][0])) best = q;
        end
      end
      if (best < 0) break;
      rel_expect[p].push_back({copy[best][0][58:56], copy[best][0][63:59], copy[best][0][55:40]});
      void'(copy[best].pop_front());
    end
  endtask

  // Update the sticky bits as the hardware does at least once per sweep interval.
  task automatic observe_entries(input int p);
    logic [39:0] now;
    now = now40(cyc);
    /*verilator unroll_disable*/
    for (int q = 0; q < QUEUES; q++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < sb[p][q].size(); i++) begin
        if (is_reached(now, sb[p][q][i][39:0])) sb[p][q][i][64] = 1'b1;
        if (is_overdue(now, sb[p][q][i][39:0])) sb[p][q][i][65] = 1'b1;
      end
    end
  endtask

  // RX FRAME STARTS AND RECORDS
  always @(negedge clk_core) begin
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      mac_rx_sof[p] = 1'b0;
      mac_rx_event[p] = 1'b0;
      if (exit_probe && rst_core_n && core_up_edges == CORE_EXIT_EDGES - (p + exit_probe_phase) % 2) begin
        // half the ports start a frame in the last cycle before rst_n rises, which is
        // ignored, the others in the first cycle after it, which is stamped
        mac_rx_sof[p] = 1'b1;
        mac_rx_event[p] = 1'b1;
        rx_last_sof[p] = cyc;
        if (core_up()) begin
          rx_due[p].push_back(cyc + 4);
          rx_exp_tag[p].push_back(rx_tag[p]);
          rx_exp_stamp[p].push_back('0);
          rx_exp_known[p].push_back(1'b0);
          rx_tag[p] = rx_tag[p] + 1;
        end
      end else if (rx_req[p] || rx_at[p] == cyc) begin
        if (cyc - rx_last_sof[p] < 2) fail($sformatf("bench drove two RX frame starts within two cycles on port %0d", p));
        mac_rx_sof[p] = 1'b1;
        mac_rx_event[p] = rx_event_req[p];
        rx_req[p] = 0;
        rx_at[p] = -1;
        rx_event_req[p] = 0;
        rx_last_sof[p] = cyc;
        if (core_up()) begin
          rx_due[p].push_back(cyc + 4);
          rx_exp_tag[p].push_back(rx_tag[p]);
          rx_exp_stamp[p].push_back(stamp_units(time_at(cyc + 1), rx_comp[p]));
          rx_exp_known[p].push_back(time_known);
          rx_tag[p] = rx_tag[p] + 1;
        end
      end
      if (!rst_core_n) begin
        if (rxrec_valid[p] !== 1'b0) reset_leak($sformatf("port %0d rxrec_valid", p));
        rx_due[p].delete();
        rx_exp_tag[p].delete();
        rx_exp_stamp[p].delete();
        rx_exp_known[p].delete();
      end else if (rxrec_valid[p] === 1'b1) begin
        rx_seen[p]++;
        rx_last[p] = rxrec_data[p];
        if (rx_due[p].size() == 0) fail($sformatf("port %0d RX record %h with no frame start", p, rxrec_data[p]));
        else begin
          rx_last_k[p] = rx_due[p][0] - 4;
          if (rx_due[p][0] != cyc) fail($sformatf("port %0d RX record in cycle %0d, expected in %0d", p, cyc, rx_due[p][0]));
          if (rxrec_data[p][95:80] !== rx_exp_tag[p][0]) fail($sformatf("port %0d RX tag %04h, expected %04h", p, rxrec_data[p][95:80], rx_exp_tag[p][0]));
          if (rx_exp_known[p][0]) begin
            if (rxrec_data[p][79:32] !== units_sec(rx_exp_stamp[p][0]) || rxrec_data[p][31:0] !== {2'b00, units_ns(rx_exp_stamp[p][0])})
              fail($sformatf("port %0d RX stamp %0d s %0d ns, expected %0d s %0d ns", p, rxrec_data[p][79:32], rxrec_data[p][31:0], units_sec(rx_exp_stamp[p][0]), units_ns(rx_exp_stamp[p][0])));
          end
          void'(rx_due[p].pop_front());
          void'(rx_exp_tag[p].pop_front());
          void'(rx_exp_stamp[p].pop_front());
          void'(rx_exp_known[p].pop_front());
        end
      end
      if (rx_due[p].size() > 0 && rx_due[p][0] < cyc) begin
        fail($sformatf("port %0d RX record due in cycle %0d missing", p, rx_due[p][0]));
        void'(rx_due[p].pop_front());
        void'(rx_exp_tag[p].pop_front());
        void'(rx_exp_stamp[p].pop_front());
        void'(rx_exp_known[p].pop_front());
      end
    end
  end

  // TX FRAME STARTS
  task automatic write_completion(input int p, input logic [23:0] tag, input longint k);
    wide_t s;
    s = stamp_units(time_at(k + 1), tx_comp[p]);
    cmpl_due_word[p].push_back({time_known, units_sec(s), 2'b00, units_ns(s), s[31:16], tag[15:0], tag[20:16], tag[23:21]});
    cmpl_due_sof[p].push_back(k);
  endtask

  // The ring is full for a frame start in cycle k when the completions written
  // less those transferred up to cycle k+3 make 256. Called at the falling edge of
  // cycle k+4, before that cycle's transfer is taken off the expected list.
  task automatic decide_completion(input int p);
    logic [120:0] word;
    logic [7:0] status;
    word = cmpl_due_word[p].pop_front();
    if (cmpl_exp[p].size() >= RING) begin
      if (cmpl_drop_count[p] < DROP_COUNT_MAX) cmpl_drop_count[p]++;
      if (cmpl_drops_expected[p] < 16'hFFFF) cmpl_drops_expected[p]++;
      void'(cmpl_due_sof[p].pop_front());
      return;
    end
    status = {cmpl_drop_count[p] != 0, 1'b0, 6'(cmpl_drop_count[p])};
    cmpl_drop_count[p] = 0;
    cmpl_exp[p].push_back({word, status});
    cmpl_sof[p].push_back(cmpl_due_sof[p].pop_front());
  endtask

  always @(negedge clk_core) begin
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      mac_tx_sof[p] = 1'b0;
      if (exit_probe && rst_core_n && core_up_edges == CORE_EXIT_EDGES - (p + exit_probe_phase + 1) % 2) begin
        mac_tx_sof[p] = 1'b1;
        mac_tx_tag[p] = {3'b001, 5'(p), 16'hE1E0 + 16'(p)};
        tx_last_sof[p] = cyc;
        if (core_up()) write_completion(p, mac_tx_tag[p], cyc);
      end else if (tx_at[p].size() > 0 && tx_at[p][0] <= cyc && cyc - tx_last_sof[p] >= 2) begin
        mac_tx_sof[p] = 1'b1;
        mac_tx_tag[p] = tx_tags[p][0];
        tx_last_sof[p] = cyc;
        if (core_up()) write_completion(p, tx_tags[p][0], cyc);
        void'(tx_at[p].pop_front());
        void'(tx_tags[p].pop_front());
      end else begin
        mac_tx_tag[p] = random32()[23:0];
      end
    end
  end

  // COMPLETION READER
  always @(negedge clk_core) begin
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      case (cmpl_mode[p])
        0: cmpl_ready[p] = 1'b1;
        1: cmpl_ready[p] = random_below(100) < cmpl_ready_pct[p];
        3: cmpl_ready[p] = cmpl_credit[p] > 0;
        default: cmpl_ready[p] = 1'b0;
      endcase
      if (cmpl_ready_once[p]) begin
        cmpl_ready[p] = 1'b1;
        cmpl_ready_once[p] = 0;
      end
      if (!rst_core_n) begin
        if (cmpl_valid[p] !== 1'b0) reset_leak($sformatf("port %0d cmpl_valid", p));
        cmpl_prev_valid[p] = 0;
        cmpl_due_word[p].delete();
        cmpl_due_sof[p].delete();
      end else begin
        while (cmpl_due_sof[p].size() > 0 && cmpl_due_sof[p][0] + CMPL_DECIDE <= cyc) decide_completion(p);
        if (cmpl_mode[p] == 3 && cmpl_valid[p] === 1'b1 && cmpl_ready[p] === 1'b1) cmpl_credit[p]--;
        if (cmpl_prev_valid[p] && !cmpl_prev_ready[p]) begin
          if (cmpl_valid[p] !== 1'b1) fail($sformatf("port %0d cmpl_valid dropped before its transfer", p));
          else if (cmpl_data[p] !== cmpl_prev_data[p]) fail($sformatf("port %0d cmpl_data changed before its transfer", p));
        end
        if (cmpl_valid[p] === 1'b1 && cmpl_ready[p] === 1'b1) check_completion(p, cmpl_data[p]);
        cmpl_prev_valid[p] = cmpl_valid[p] === 1'b1;
        cmpl_prev_ready[p] = cmpl_ready[p] === 1'b1;
        cmpl_prev_data[p] = cmpl_data[p];
      end
    end
  end

  task automatic check_completion(input int p, input logic [127:0] word);
    logic [128:0] expected;
    cmpl_seen[p]++;
    cmpl_last[p] = word;
    if (cmpl_exp[p].size() == 0) begin
      fail($sformatf("port %0d completion %h with no frame start", p, word));
      return;
    end
    expected = cmpl_exp[p].pop_front();
    if (cyc < cmpl_sof[p][0] + 4) fail($sformatf("port %0d completion transferred %0d cycles after its frame start", p, cyc - cmpl_sof[p][0]));
    void'(cmpl_sof[p].pop_front());
    if (word[7:0] !== expected[7:0])
      fail($sformatf("port %0d completion handle %04h status %02h, expected %02h", p, word[31:16], word[7:0], expected[7:0]));
    else if (word[31:8] !== expected[31:8]) fail($sformatf("port %0d completion tag %06h, expected %06h", p, word[31:8], expected[31:8]));
    else if (expected[128] && word[127:32] !== expected[127:32])
      fail($sformatf("port %0d completion stamp %h, expected %h", p, word[127:32], expected[127:32]));
  endtask

  // PARSER METADATA DRIVER
  always @(negedge clk_core) begin
    if (psr_done_last) begin
      psr_valid = 1'b0;
      psr_done_last = 0;
    end
    if (!psr_valid && psr_out.size() > 0) begin
      psr_valid = 1'b1;
      psr_data = psr_out.pop_front();
    end
    if (!rst_core_n) begin
      if (psr_ready !== 1'b0) reset_leak("psr_ready");
      psr_idle_run = 0;
      since_core_reset = 0;
    end else if (since_core_reset < 64) begin
      since_core_reset++;
    end else if (!quiet_outputs) begin
      if (psr_ready === 1'b1) psr_idle_run = 0;
      else psr_idle_run++;
      if (psr_idle_run >= 4) fail("psr_ready low for four cycles in a row");
    end
    if (psr_valid && psr_ready === 1'b1) psr_done_last = 1;
  end

  // THE BENCH'S OWN SOURCES KEEP THE HANDSHAKE RULE
  bit           own_desc_wait [PORTS];
  logic [63:0]  own_desc_data [PORTS];
  bit           own_psr_wait = 0;
  logic [162:0] own_psr_data = '0;

  initial for (int p = 0; p < PORTS; p++) own_desc_wait[p] = 0;

  always @(posedge clk_core) begin
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (own_desc_wait[p] && (desc_valid[p] !== 1'b1 || desc_data[p] !== own_desc_data[p]))
        fail($sformatf("bench dropped or changed desc%0d_valid before its transfer", p));
      own_desc_wait[p] = desc_valid[p] === 1'b1 && desc_ready[p] !== 1'b1;
      own_desc_data[p] = desc_data[p];
    end
    if (own_psr_wait && (psr_valid !== 1'b1 || psr_data !== own_psr_data)) fail("bench dropped or changed psr_valid before its transfer");
    own_psr_wait = psr_valid === 1'b1 && psr_ready !== 1'b1;
    own_psr_data = psr_data;
  end

  // RESET-TIME OUTPUT CHECKS
  // Outputs follow rst_core_n through its synchronizer and pipeline within 3 edges. One
  // still active after that is reported once per reset, with the last cycle it was seen.
  int    core_reset_age = 0;
  int    core_reset_edges = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) core_reset_edges <= core_reset_edges + 1;
    else core_reset_edges <= 0;
  end
  string leak_names [$];
  int    leak_age [$];

  task automatic reset_leak(input string name);
    int found;
    if (power_on || core_reset_edges < 3) return;
    found = -1;
    /*verilator unroll_disable*/
    for (int i = 0; i < leak_names.size(); i++) if (leak_names[i] == name) found = i;
    if (found < 0) begin
      leak_names.push_back(name);
      leak_age.push_back(core_reset_edges);
    end else begin
      leak_age[found] = core_reset_edges;
    end
  endtask

  always @(negedge clk_core) begin
    if (!rst_core_n) core_reset_age++;
    else begin
      /*verilator unroll_disable*/
      for (int i = 0; i < leak_names.size(); i++)
        fail($sformatf("%s still active after %0d rising edges of clk_core in a core reset", leak_names[i], leak_age[i]));
      leak_names.delete();
      leak_age.delete();
      core_reset_age = 0;
    end
  end

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++)
        if (desc_ready[p] !== 1'b0) reset_leak($sformatf("port %0d desc_ready", p));
    end
  end

  // From the end of rst_core_n until the first cycle after the partitions' rst_n rises
  always @(negedge clk_core) begin
    if (!power_on && rst_core_n && core_up_edges < CORE_EXIT_EDGES) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        if (desc_ready[p] !== 1'b0 || cmpl_valid[p] !== 1'b0 || mac_rel_valid[p] !== 1'b0 || rxrec_valid[p] !== 1'b0)
          fail($sformatf("port %0d output active %0d clk_core edges after rst_core_n rose", p, core_up_edges));
      end
      if (psr_ready !== 1'b0) fail($sformatf("psr_ready high %0d clk_core edges after rst_core_n rose", core_up_edges));
    end
  end

  // The fabric side's flops take the reset on the second clk_fabric edge after
  // rst_fabric_n falls, and hold it until the third edge after it rises.
  always @(negedge clk_fabric) begin
    if (((!rst_fabric_n && fabric_down_edges >= 2) || (rst_fabric_n && fabric_up_edges < FABRIC_EXIT_EDGES)) && !power_on) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("AHB outputs not idle OKAY during fabric reset");
    end
  end

  // AHB-LITE MASTER
  int last_waits = 0;
  longint xfer_start_cyc = 0;
  longint xfer_end_cyc = 0;
  longint addr_fcyc = 0;                   // clk_fabric edge that took the last address phase
  int addr_up_edges = 0;                   // fabric edges since rst_fabric_n rose, at that address phase

  // resp: 0 OKAY, 1 ERROR, 2 cut by a fabric reset
  task automatic ahb_perform(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                          output logic [31:0] rdata, output int resp);
    bit prev_error;
    int waits;
    @(negedge clk_fabric);
    rdata = '0;
    // as behind any slave with a synchronized reset, no transfer starts before the
    // fabric side has left reset
    while (rst_fabric_n && fabric_up_edges < FABRIC_EXIT_EDGES) @(negedge clk_fabric);
    if (!rst_fabric_n) begin
      resp = 2;
      return;
    end
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge clk_fabric);
      if (!rst_fabric_n) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        resp = 2;
        return;
      end
    end
    xfer_start_cyc = cyc;
    addr_fcyc = fcyc + 1;
    addr_up_edges = fabric_up_edges;
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = random32()[15:0];
    ahb_hwdata = write ? wdata : random32();
    waits = 0;
    prev_error = 0;
    while (ahb_hreadyout !== 1'b1) begin
      if (!rst_fabric_n) begin
        resp = 2;
        return;
      end
      prev_error = ahb_hresp === 1'b1;
      @(negedge clk_fabric);
      waits++;
      if (waits > 400) begin
        fail($sformatf("AHB transfer to %03h never completed", addr));
        resp = 1;
        return;
      end
    end
    if (!rst_fabric_n) begin
      resp = 2;
      return;
    end
    rdata = ahb_hrdata;
    resp = ahb_hresp === 1'b1 ? 1 : 0;
    if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) fail("AHB hresp unknown at the end of a transfer");
    if (resp == 1 && !prev_error) fail($sformatf("AHB ERROR to %03h without its first cycle", addr));
    last_waits = waits;
    xfer_end_cyc = cyc;
  endtask

  // One process performs every transfer, so that the transfer code exists once.
  bit          ahb_req = 0;
  bit          ahb_req_write;
  logic [15:0] ahb_req_addr;
  logic [31:0] ahb_req_wdata;
  logic [2:0]  ahb_req_size;
  logic [31:0] ahb_rsp_data;
  int          ahb_rsp;

  initial begin
    forever begin
      wait (ahb_req);
      ahb_perform(ahb_req_write, ahb_req_addr, ahb_req_wdata, ahb_req_size, ahb_rsp_data, ahb_rsp);
      ahb_req = 0;
    end
  end

  task automatic ahb_xfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                          output logic [31:0] rdata, output int resp);
    ahb_req_write = write;
    ahb_req_addr = addr;
    ahb_req_wdata = wdata;
    ahb_req_size = size;
    ahb_req = 1;
    wait (!ahb_req);
    rdata = ahb_rsp_data;
    resp = ahb_rsp;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int resp;
    ahb_xfer(1'b1, addr, data, 3'd2, unused, resp);
    if (resp != 0) fail($sformatf("write to %03h answered %0d", addr, resp));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    int resp;
    ahb_xfer(1'b0, addr, '0, 3'd2, data, resp);
    if (resp != 0) fail($sformatf("read of %03h answered %0d", addr, resp));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, expected));
  endtask

  function automatic logic [15:0] port_reg(input int p, input int r);
    return 16'h100 + 16'(p * 'h40) + 16'(r * 4);
  endfunction

  // a partition register write is used from the third cycle after reg_wr_valid
  task automatic set_queue_enable(input int p, input logic [31:0] enables);
    reg_write(port_reg(p, 0), enables);
    wait_cycles(8);
    queue_en[p] = enables;
  endtask

  // SEQUENCING HELPERS
  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic wait_quiet(input int limit);
    int n;
    n = 0;
    while (n < limit) begin
      bit busy;
      busy = 0;
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        if (desc_out[p].size() > 0 || desc_valid[p] || rx_due[p].size() > 0 || tx_at[p].size() > 0 || cmpl_due_sof[p].size() > 0) busy = 1;
        if (cmpl_mode[p] != 2 && cmpl_exp[p].size() > 0) busy = 1;
      end
      if (psr_out.size() > 0 || psr_valid) busy = 1;
      if (!busy) break;
      @(negedge clk_core);
      n++;
    end
    if (n >= limit) fail("traffic did not settle");
  endtask

  task automatic send_desc(input int p, input int q, input logic [2:0] flags, input logic [15:0] handle, input logic [39:0] deadline);
    pending[p][q]++;
    desc_out[p].push_back({5'(q), flags, handle, deadline});
  endtask

  task automatic wait_desc_sent(input int p);
    int n;
    n = 0;
    while ((desc_out[p].size() > 0 || desc_valid[p]) && n < 100000) begin
      @(negedge clk_core);
      n++;
    end
    if (n >= 100000) fail($sformatf("port %0d stopped taking descriptors", p));
  endtask

  task automatic wait_released(input int p, input int limit);
    int n;
    int empty;
    n = 0;
    forever begin
      empty = 1;
      /*verilator unroll_disable*/
      for (int q = 0; q < QUEUES; q++) if (queue_en[p][q] && sb[p][q].size() > 0) empty = 0;
      if (empty && desc_out[p].size() == 0 && !desc_valid[p]) break;
      if (n >= limit) begin
        /*verilator unroll_disable*/
        for (int q = QUEUES - 1; q >= 0; q--)
          if (queue_en[p][q] && sb[p][q].size() > 0) empty = q;
        fail($sformatf("port %0d: entries not released within %0d cycles; queue %0d holds %0d, head handle %04h deadline %010h, now %010h",
                       p, limit, empty, sb[p][empty].size(), sb[p][empty][0][55:40], sb[p][empty][0][39:0], now40(cyc)));
        break;
      end
      @(negedge clk_core);
      n++;
    end
  endtask

  task automatic rx_frame(input int p, input bit event_frame);
    while (rx_req[p] || cyc - rx_last_sof[p] < 2) @(negedge clk_core);
    rx_req[p] = 1;
    rx_event_req[p] = event_frame;
    @(negedge clk_core);
    @(negedge clk_core);
  endtask

  task automatic tx_frame(input int p, input logic [23:0] tag);
    tx_at[p].push_back(cyc);
    tx_tags[p].push_back(tag);
  endtask

  // Resets are asserted off every clock edge, so that the edges counted after the
  // assertion are the edges the design sees.
  task automatic core_reset_pulse();
    #0.013;
    rst_core_n = 1'b0;
    fork
      repeat (16) @(posedge clk_core);
      repeat (8) @(posedge clk_fabric);
    join
    #0.05;
    rst_core_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse();
    #0.013;
    rst_fabric_n = 1'b0;
    fork
      repeat (8) @(posedge clk_core);
      repeat (8) @(posedge clk_fabric);
    join
    #0.05;
    rst_fabric_n = 1'b1;
  endtask

  task automatic reset_all();
    quiet_outputs = 1;
    fork
      core_reset_pulse();
      fabric_reset_pulse();
    join
    clear_core_state();
    wait_cycles(40);
    quiet_outputs = 0;
    power_on = 0;
  endtask

  // Find the timer's cycle alignment from an RX record, given that the
  // timer held base (fraction zero) in some recent cycle.
  task automatic calibrate(input wide_t base);
    wide_t stamp;
    longint n;
    longint k;
    rx_frame(0, 0);
    k = rx_last_sof[0];
    wait_cycles(8);
    stamp = make_units(rx_last[0][79:32], rx_last[0][31:0], 32'd0) - (wide_t'(rx_comp[0][31:16]) << 32);
    n = cycles_for_ns((stamp - base) >> 32, step_units);
    if (n < 0) begin
      fail($sformatf("timer calibration: stamp %0d s %0d ns fits no cycle count", rx_last[0][79:32], rx_last[0][31:0]));
      return;
    end
    anchor_cyc = k + 1 - n;
    anchor_units = base;
    time_known = 1;
    // the record checker skipped this one while the time was unknown; check the next
    rx_frame(0, 0);
    wait_cycles(8);
  endtask

  task automatic set_time(input logic [47:0] sec, input logic [29:0] ns);
    time_known = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) observe_entries(p);
    reg_write(A_SEC_HI, {16'h0, sec[47:32]});
    reg_write(A_SEC_LO, sec[31:0]);
    reg_write(A_TIME_NS, {2'b00, ns});
    reg_write(A_TIME_CMD, {29'h0, CMD_SET});
    wait_cycles(10);
    calibrate(make_units(sec, {2'b00, ns}, 32'd0));
    time_moved_cyc = anchor_cyc;
  endtask

  // Program the time forward by whole seconds from the model's present time.
  task automatic jump_seconds(input int seconds);
    wide_t now;
    now = time_at(cyc + 200);
    set_time(units_sec(now) + 48'(seconds), units_ns(now));
  endtask

  // WORKLOAD
  bit feed_on [PORTS];
  int feed_queue [PORTS];                  // -1: many queues
  int feed_limit [PORTS];                  // entries held by the queue fed alone
  int feed_late_ns [PORTS];                // deadlines this far in the past
  int feed_rr [PORTS];
  logic [15:0] feed_handle [PORTS];

  initial for (int p = 0; p < PORTS; p++) begin
    feed_on[p] = 0;
    feed_queue[p] = -1;
    feed_limit[p] = QUEUE_DEPTH;
    feed_late_ns[p] = 0;
    feed_rr[p] = 0;
    feed_handle[p] = '0;
  end

  always @(negedge clk_core) begin
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (feed_on[p] && desc_out[p].size() < 2 && rst_core_n) begin
        int q;
        q = -1;
        if (feed_queue[p] >= 0) begin
          if (queue_count(p, feed_queue[p]) < feed_limit[p]) q = feed_queue[p];
        end else begin
          /*verilator unroll_disable*/
          for (int i = 0; i < QUEUES; i++) begin
            int c;
            c = (feed_rr[p] + i) % QUEUES;
            if (q < 0 && queue_count(p, c) < QUEUE_DEPTH) q = c;
          end
          if (q >= 0) feed_rr[p] = (q + 1 + p) % QUEUES;
        end
        if (q >= 0) begin
          send_desc(p, q, 3'(random_below(8)), feed_handle[p], units_deadline(time_at(cyc) - (wide_t'(feed_late_ns[p]) << 32)));
          feed_handle[p] = feed_handle[p] + 1;
        end
      end
    end
  end

  bit rx_activity = 0;
  always @(negedge clk_core) begin
    if (rx_activity && cyc % 5 == 0) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++)
        if (!rx_req[p] && cyc - rx_last_sof[p] >= 2) begin
          rx_req[p] = 1;
          rx_event_req[p] = random_below(8) == 0;
        end
    end
  end

  real mps [PORTS];
  real mps_min = 1.0e9;

  task automatic measure_window(input string phase, input int cycles);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) window_count[p] = 0;
    window_start = cyc + 1;
    window_end = cyc + 1 + cycles;
    wait_cycles(cycles + 2);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      mps[p] = window_count[p] * 1000.0 / (cycles * period_ns);
      $display("%s port %0d: %0d releases in %0d cycles, %0.2f per us", phase, p, window_count[p], cycles, mps[p]);
      if (mps[p] < mps_min) mps_min = mps[p];
    end
  endtask

  task automatic test_workload();
    wide_t future;
    reset_all();
    calibrate('0);
    order_check = 1;
    echo_tx = 1;
    rx_activity = 1;

    // many queues: a backlog that becomes due together, then a host that keeps pace
    future = time_at(cyc) + (wide_t'(1800) << 32);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 30 * QUEUES; i++) begin
        send_desc(p, (i + 7 * p) % QUEUES, 3'(i % 8), 16'(i), units_deadline(future));
        feed_handle[p] = 16'(i + 1);
      end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      feed_rr[p] = 3 * p;
      feed_on[p] = 1;
    end
    while (releases[0] == 0 && cyc < anchor_cyc + 400000) wait_cycles(1);
    wait_cycles(300);
    measure_window("many queues", 6000);

    // one queue alone on each port
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) feed_on[p] = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 6000);
    wait_quiet(2000);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      feed_queue[p] = BANK_QUEUES * p + BANK_QUEUES - 1;
      feed_on[p] = 1;
    end
    wait_cycles(400);
    measure_window("one queue", 6000);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) feed_on[p] = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 2000);
    rx_activity = 0;
    wait_quiet(2000);
    $display("FIGURE power_end_ns %0.0f", $realtime);
    stream_beside_held();
    $display("FIGURE release_mps %0.2f", mps_min);
  endtask

  // One queue streams while another queue of its bank holds 34 entries due 10 ms ahead,
  // so that every held row of the bank asks the sweep for bank cycles. The window is longer
  // than a sweep pass over those rows, and the port must keep one release every two cycles.
  localparam int STREAM_WINDOW = 30000;

  task automatic stream_beside_held();
    wide_t t;
    int held [PORTS];
    echo_tx = 0;
    t = time_at(cyc);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      held[p] = BANK_QUEUES * p + 2;
      /*verilator unroll_disable*/
      for (int i = 0; i < QUEUE_DEPTH; i++)
        send_desc(p, held[p], 3'(i), 16'(16'hB000 + i), units_deadline(t + (wide_t'(10_000_000) << 32)));
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_desc_sent(p);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      feed_queue[p] = BANK_QUEUES * p + 5;
      feed_limit[p] = 30;
      feed_late_ns[p] = 100;
      feed_on[p] = 1;
    end
    wait_cycles(2000);
    measure_window("stream beside a held queue", STREAM_WINDOW);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (window_count[p] < STREAM_WINDOW / 2)
        fail($sformatf("port %0d: %0d releases in %0d cycles from queue %0d beside held queue %0d, expected %0d",
                       p, window_count[p], STREAM_WINDOW, feed_queue[p], held[p], STREAM_WINDOW / 2));
      feed_on[p] = 0;
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      wait_desc_sent(p);
      feed_queue[p] = -1;
      feed_limit[p] = QUEUE_DEPTH;
      feed_late_ns[p] = 0;
    end
    wait_cycles(200);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++)
      if (sb[p][BANK_QUEUES * p + 5].size() != 0) fail($sformatf("port %0d: the streaming queue did not drain", p));
    // the held entries leave once the time has moved past their deadlines
    jump_seconds(1);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 2000);
    wait_quiet(2000);
  endtask

  // LATENCY
  task automatic test_latency();
    longint target;
    reset_all();
    calibrate('0);
    latency_track = 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 24; i++) begin
      int p;
      p = i % PORTS;
      target = cyc + 80 + (i / PORTS);
      send_desc(p, (3 * i) % QUEUES, 3'(i), 16'(16'h100 + i), now40(target));
      wait_released(p, 400);
      wait_cycles(20 + i % 3);
    end
    // deadlines one cycle apart on consecutive cycles, so both round phases are hit
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      target = cyc + 60 + i;
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) send_desc(p, QUEUES - 1 - i, 3'b001, 16'(16'h200 + i), now40(target));
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) wait_released(p, 400);
      wait_cycles(17);
    end
    // an entry already in flops behind a released one, and an entry refilled from the ring,
    // in queue 9 and then in a queue of the last bank
    /*verilator unroll_disable*/
    for (int pass = 0; pass < 2; pass++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        target = cyc + 200;
        /*verilator unroll_disable*/
        for (int i = 0; i < 6; i++) send_desc(p, pass == 0 ? 9 : QUEUES - 1 - p, 3'b000, 16'(16'h300 + 16 * pass + i), now40(target + 40 * i));
      end
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) wait_released(p, 1000);
    end
    latency_track = 0;

    // Every queue releases back to back: four entries in each queue, the queues' deadlines
    // one after the other, all reached when the queues are enabled. They leave in deadline
    // order, one every two cycles.
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) set_queue_enable(p, 32'h0);
    begin
      wide_t t;
      t = time_at(cyc) - (wide_t'(1000) << 32);
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        /*verilator unroll_disable*/
        for (int q = 0; q < QUEUES; q++) begin
          /*verilator unroll_disable*/
          for (int i = 0; i < 4; i++) send_desc(p, q, 3'(i), 16'(16'hB000 + 4 * q + i), units_deadline(t + (wide_t'(4 * q + i) << 32)));
        end
      end
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_desc_sent(p);
    wait_cycles(20);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      observe_entries(p);
      expect_drain(p, 32'hFFFF_FFFF);
      releases_in_stream[p] = 0;
      stream_gap[p] = 0;
    end
    gap_track = 1;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) set_queue_enable(p, 32'hFFFF_FFFF);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 400);
    gap_track = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: %0d releases back to back, longest gap %0d cycles", p, releases_in_stream[p], stream_gap[p]);
      if (rel_expect[p].size() != 0) fail($sformatf("port %0d: %0d releases missing", p, rel_expect[p].size()));
      if (stream_gap[p] > 2) fail($sformatf("port %0d: %0d cycles between releases of eligible entries", p, stream_gap[p]));
    end
    overdue_bypass_first_round();

    $display("latency over %0d releases: %0d to %0d cycles", latency_samples, latency_min, latency_max);
    if (latency_samples == 0) fail("no latency measured");
    $display("FIGURE release_latency_cycles %0d", latency_max);
  endtask

  // SKEW, STAMPS AND TAGS
  task automatic test_skew();
    wide_t stamps [PORTS];
    longint spread;
    longint worst;
    logic [31:0] comps [4];
    reset_all();
    calibrate('0);
    worst = 0;
    comps[0] = 32'h0000_0000;
    comps[1] = 32'h0003_8000;
    comps[2] = 32'h0000_FFFF;
    comps[3] = 32'h7FFF_C000;

    // RX frame starts on all four ports in one cycle, plain and compensated
    /*verilator unroll_disable*/
    for (int round = 0; round < 6; round++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) rx_req[p] = 1;
      wait_cycles(8);
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) stamps[p] = make_units(rx_last[p][79:32], rx_last[p][31:0], 0);
      spread = 0;
      /*verilator unroll_disable*/
      for (int p = 1; p < PORTS; p++) begin
        if (rx_last_k[p] != rx_last_k[0]) fail("frame starts were not driven in one cycle");
        if (stamps[p] > stamps[0] && longint'((stamps[p] - stamps[0]) >> 32) > spread) spread = longint'((stamps[p] - stamps[0]) >> 32);
        if (stamps[0] > stamps[p] && longint'((stamps[0] - stamps[p]) >> 32) > spread) spread = longint'((stamps[0] - stamps[p]) >> 32);
      end
      spread = (spread * 1000 + 588) / 1176;
      if (spread > worst) worst = spread;
      wait_cycles(3 + round);
    end

    // TX frame starts on all four ports in one cycle; completions carry the fraction
    /*verilator unroll_disable*/
    for (int round = 0; round < 4; round++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) tx_frame(p, {3'b010, 5'(p), 16'(16'h5000 + round)});
      wait_cycles(20);
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) stamps[p] = make_units(cmpl_last[p][127:80], cmpl_last[p][79:48], {cmpl_last[p][47:32], 16'h0});
      /*verilator unroll_disable*/
      for (int p = 1; p < PORTS; p++) begin
        wide_t diff;
        diff = stamps[p] > stamps[0] ? stamps[p] - stamps[0] : stamps[0] - stamps[p];
        spread = longint'((diff * 1000 + (wide_t'(1176) << 31)) / (wide_t'(1176) << 32));
        if (spread > worst) worst = spread;
      end
      wait_cycles(2 + round);
    end
    $display("FIGURE timebus_skew_cycles %0d", worst);
    if (worst != 0) fail($sformatf("time stamped on the four ports differs by %0d cycles", worst));

    // compensation, with fraction carry and nanosecond rollover
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      reg_write(port_reg(p, 1), comps[p]);
      reg_write(port_reg(p, 2), comps[(p + 1) % 4]);
    end
    wait_cycles(8);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      rx_comp[p] = comps[p];
      tx_comp[p] = comps[(p + 1) % 4];
    end
    /*verilator unroll_disable*/
    for (int round = 0; round < 4; round++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        rx_req[p] = 1;
        tx_frame(p, {3'b100, 5'(p + 4), 16'(16'h6000 + round)});
      end
      wait_cycles(7 + round);
    end
    wait_quiet(200);

    // RX stamps whose fraction sum lies next to the carry into the nanoseconds: a
    // compensation fraction of 0xFFFF less the fraction of now(k+1) leaves the sum one
    // below the carry, and 0x10000 less it makes the carry exactly
    /*verilator unroll_disable*/
    for (int round = 0; round < 8; round++) begin
      longint k;
      logic [31:0] comp [PORTS];
      k = cyc + 200;
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        logic [15:0] fraction;
        fraction = 16'(time_at(k + 2 * p + 1) >> 16);
        comp[p] = {random32()[15:0], (round % 2 == 0 ? 16'hFFFF : 16'h0000) - fraction};
        reg_write(port_reg(p, 1), comp[p]);
      end
      wait_cycles(8);
      if (cyc + 2 >= k) fail("RX compensation written too late for its frame starts");
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        rx_comp[p] = comp[p];
        rx_at[p] = k + 2 * p;
      end
      while (cyc < k + 2 * PORTS + 8) wait_cycles(1);
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) reg_write(port_reg(p, 1), comps[p]);
    wait_cycles(8);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) rx_comp[p] = comps[p];

    set_time(48'h0000_0000_0005, 30'(999_999_900));
    /*verilator unroll_disable*/
    for (int round = 0; round < 60; round++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        rx_req[p] = 1;
        if (round % 2 == 0) tx_frame(p, {3'b001, 5'(p), 16'(16'h7000 + round)});
      end
      wait_cycles(2 + round % 3);
    end
    wait_quiet(400);
    set_time(48'hFFFF_FFFF_FFFF, 30'(999_999_000));
    /*verilator unroll_disable*/
    for (int round = 0; round < 20; round++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) rx_req[p] = 1;
      wait_cycles(2);
    end
    wait_quiet(400);

  endtask

  // QUEUES
  // Empty queues take one descriptor a cycle while no release is due: two for each queue,
  // offered back to back, with the queues of one bank in consecutive cycles.
  task automatic enqueue_one_a_cycle();
    localparam int BURST = 2 * QUEUES;
    int base [PORTS];
    longint first [PORTS];
    int n;
    bit busy;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      base[p] = desc_accepted[p];
      first[p] = -1;
      /*verilator unroll_disable*/
      for (int i = 0; i < BURST; i++) send_desc(p, (i + BANK_QUEUES * p) % QUEUES, 3'(i), 16'(16'h0E00 + i), now40(cyc + 400));
    end
    // transfers are counted at the falling edge, so the rising edge sees each one once
    n = 0;
    do begin
      @(posedge clk_core);
      busy = 0;
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        if (first[p] < 0 && desc_accepted[p] > base[p]) first[p] = desc_last_cyc[p];
        if (desc_out[p].size() > 0 || desc_valid[p]) busy = 1;
      end
      n++;
    end while (busy && n < 400);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (desc_accepted[p] - base[p] != BURST)
        fail($sformatf("port %0d took %0d of %0d descriptors for empty queues", p, desc_accepted[p] - base[p], BURST));
      else if (desc_last_cyc[p] - first[p] != BURST - 1)
        fail($sformatf("port %0d took %0d descriptors for empty queues in %0d cycles, not one a cycle",
                       p, BURST, desc_last_cyc[p] - first[p] + 1));
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 1000);
  endtask

  task automatic test_queues();
    wide_t t;
    logic [15:0] h;
    reset_all();
    calibrate('0);
    order_check = 1;
    late_before_set();
    enqueue_one_a_cycle();

    // FIFO order inside a queue and earliest-deadline order with the tie rule across queues
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) set_queue_enable(p, 32'h0);
    h = 16'h1000;
    t = time_at(cyc);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 60; i++) begin
        int q;
        q = (random_below(8) * 4 + p) % QUEUES;
        send_desc(p, q, 3'(i), h, units_deadline(t - (wide_t'(random_below(6) * 7) << 32)));
        h++;
      end
      // entries that compete against themselves in later positions
      /*verilator unroll_disable*/
      for (int q = 0; q < 4; q++) send_desc(p, 16 + q, 3'b011, h + 16'(q), units_deadline(t - (wide_t'(13) << 32)));
      h += 4;
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_desc_sent(p);
    wait_cycles(20);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      observe_entries(p);
      expect_drain(p, 32'hFFFF_FFFF);
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) set_queue_enable(p, 32'hFFFF_FFFF);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 1000);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++)
      if (rel_expect[p].size() != 0) fail($sformatf("port %0d: %0d releases missing", p, rel_expect[p].size()));

    // Ties across the banks. The queues of one residue modulo 4 share the deadline of their
    // first entries, and the queues of one bank that of their second entries, so the last
    // bank's queues tie with queues of every other bank and then among themselves. Each queue
    // takes two entries while disabled, offered from the highest queue down.
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) set_queue_enable(p, 32'h0);
    t = time_at(cyc);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int q = QUEUES - 1; q >= 0; q--) begin
        send_desc(p, q, 3'b000, 16'(16'h1200 + 2 * q), units_deadline(t - (wide_t'(7 * ((q + p) % 4)) << 32)));
        send_desc(p, q, 3'b001, 16'(16'h1201 + 2 * q), units_deadline(t + (wide_t'(3 * ((q / BANK_QUEUES + p) % 4)) << 32)));
      end
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_desc_sent(p);
    wait_cycles(20);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      observe_entries(p);
      expect_drain(p, 32'hFFFF_FFFF);
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) set_queue_enable(p, 32'hFFFF_FFFF);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 1000);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++)
      if (rel_expect[p].size() != 0) fail($sformatf("port %0d: %0d releases on equal deadlines missing", p, rel_expect[p].size()));

    // full queue and a disabled queue do not block the port
    set_queue_enable(1, 32'hFFFF_FBFF);
    /*verilator unroll_disable*/
    for (int i = 0; i < QUEUE_DEPTH + 1; i++) send_desc(1, 10, 3'b000, 16'(16'h2000 + i), now40(cyc));
    /*verilator unroll_disable*/
    for (int i = 0; i < 20; i++) send_desc(1, 11 + i % 2, 3'b000, 16'(16'h2100 + i), now40(cyc + 10 * i));
    wait_desc_sent(1);
    wait_released(1, 2000);
    if (sb[1][10].size() != QUEUE_DEPTH) fail($sformatf("queue 10 holds %0d in the model", sb[1][10].size()));
    reg_expect(16'h208, 32'd1, "descriptor drop counter after a full queue");
    set_queue_enable(1, 32'hFFFF_FFFF);
    wait_released(1, 2000);

    // deadlines across the wrap of seconds[9:0]
    set_time(48'd2047, 30'd999_990_000);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) set_queue_enable(p, 32'h0);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      send_desc(p, 0, 3'b000, 16'h3000, {10'd0, 30'd500});
      send_desc(p, 1, 3'b000, 16'h3001, {10'd1023, 30'd999_999_500});
      send_desc(p, 2, 3'b000, 16'h3002, {10'd1023, 30'd999_995_000});
      send_desc(p, 3, 3'b000, 16'h3003, {10'd0, 30'd100});
      send_desc(p, 1, 3'b000, 16'h3004, {10'd0, 30'd200});
      send_desc(p, 4, 3'b000, 16'h3005, {10'd0, 30'd9000});
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_desc_sent(p);
    while (!is_reached(now40(cyc), {10'd0, 30'd600})) wait_cycles(50);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      observe_entries(p);
      expect_drain(p, 32'h0000_000F);
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) set_queue_enable(p, 32'h0000_000F);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 2000);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) set_queue_enable(p, 32'hFFFF_FFFF);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 12000);

    // Held entries: a reached pair in the flops of queue 4, five entries (three in the ring)
    // in queue 6 and five in queue 9, all in disabled queues while they become due. The time
    // then moves forward by 600 s in steps of at most 256 s, one sweep interval apart, so the
    // entries are more than 512 s late, read as not reached, and carry sticky reached and
    // overdue bits. Newer backlog in queues 0 to 3 and 5 then competes with them.
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) set_queue_enable(p, 32'hFFFF_FDAF);
    t = time_at(cyc);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      send_desc(p, 4, 3'b000, 16'h4000, units_deadline(t + (wide_t'(100) << 32)));
      send_desc(p, 4, 3'b000, 16'h4001, units_deadline(t + (wide_t'(200) << 32)));
      /*verilator unroll_disable*/
      for (int i = 0; i < 5; i++) send_desc(p, 6, 3'(i), 16'(16'h4100 + i), units_deadline(t + (wide_t'(100 * (i + 1)) << 32)));
      send_desc(p, 9, 3'b101, 16'h4200, units_deadline(t + (wide_t'(100) << 32)));
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) send_desc(p, 9, 3'b000, 16'(16'h4201 + i), units_deadline(t + (wide_t'(200) << 32)));
    end
    wait_cycles(600);
    jump_seconds(250);
    wait_cycles(SWEEP_CYCLES + 2000);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) observe_entries(p);
    jump_seconds(250);
    wait_cycles(SWEEP_CYCLES + 2000);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) observe_entries(p);
    jump_seconds(100);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) set_queue_enable(p, 32'h0000_0000);
    t = time_at(cyc);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      send_desc(p, 5, 3'b000, 16'h4300, units_deadline(t - (wide_t'(1000) << 32)));
      /*verilator unroll_disable*/
      for (int i = 0; i < 12; i++) send_desc(p, i % 4, 3'b000, 16'(16'h4301 + i), units_deadline(t - (wide_t'(1000 + i) << 32)));
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_desc_sent(p);
    wait_cycles(20);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      observe_entries(p);
      expect_drain(p, 32'hFFFF_FFFF);
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      reg_write(port_reg(p, 0), 32'hFFFF_FFFF);
      queue_en[p] = 32'hFFFF_FFFF;
    end
    wait_cycles(60);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++)
      if (sb[p][4].size() + sb[p][6].size() + sb[p][9].size() != 0)
        fail($sformatf("port %0d: held entries not released at once after the time moved 600 s", p));
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 2000);

    // queue numbers at or above QUEUES are taken and dropped while other queues keep flowing
    if (QUEUES < QUEUE_IDS) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 12; i++) begin
        send_desc(2, i % 3 == 0 ? QUEUES + i / 2 : 2 * i, 3'b000, 16'(16'h5000 + i), now40(cyc + 4 * i));
      end
      wait_desc_sent(2);
      wait_released(2, 400);
      reg_expect(16'h210, 32'd4, "descriptor drop counter after queues at or above QUEUES");
    end else begin
      // every queue number is valid, so a full queue of the last bank drops instead
      full_queue_drops();
    end
    lone_heads_sticky();
    next_entries_sticky();
    refill_overdue();
  endtask

  // Drops from a full queue of the last bank, held full while disabled, between descriptors
  // for other queues, which keep flowing. Each drop is counted once.
  task automatic full_queue_drops();
    localparam int FULL = QUEUES - 4;
    set_queue_enable(2, ~(32'h1 << FULL));
    /*verilator unroll_disable*/
    for (int i = 0; i < QUEUE_DEPTH; i++) send_desc(2, FULL, 3'(i), 16'(16'h5100 + i), now40(cyc));
    wait_desc_sent(2);
    /*verilator unroll_disable*/
    for (int i = 0; i < 12; i++) begin
      send_desc(2, i % 3 == 0 ? FULL : QUEUES - 1 - i, 3'b000, 16'(16'h5000 + i), now40(cyc + 4 * i));
    end
    wait_desc_sent(2);
    wait_released(2, 400);
    if (sb[2][FULL].size() != QUEUE_DEPTH) fail($sformatf("queue %0d holds %0d in the model", FULL, sb[2][FULL].size()));
    reg_expect(16'h210, 32'd4, "descriptor drop counter after drops from a full queue of the last bank");
    set_queue_enable(2, 32'hFFFF_FFFF);
    wait_released(2, 400);
  endtask

  // Refills of entries that became overdue in the ring. The second queue of every bank and
  // the last queue take 14 entries each (12 in the ring) while disabled, about 100 s late,
  // the higher queues with the earlier deadlines. The time then moves 200 s forward,
  // so that every entry is overdue before the sweep has marked the ring's rows, and
  // all five queues are enabled: every refilled entry must count as overdue in the
  // round that first sees it, so the queues leave by queue number.
  task automatic refill_overdue();
    localparam int ENTRIES = 14;
    logic [31:0] used;
    wide_t t;
    used = '0;
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) used[BANK_QUEUES * b + 1] = 1'b1;
    used[QUEUES - 1] = 1'b1;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 2000);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) set_queue_enable(p, ~used);
    t = time_at(cyc) - (wide_t'(100) * wide_t'(NS_PER_SEC) << 32);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < ENTRIES; i++) begin
        /*verilator unroll_disable*/
        for (int q = 0; q < QUEUES; q++)
          if (used[q]) send_desc(p, q, 3'(i), 16'(16'h4E00 + 16'(16 * q + i)), units_deadline(t - (wide_t'(20 * q) << 32) + (wide_t'(i) << 32)));
      end
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_desc_sent(p);
    wait_cycles(20);
    jump_seconds(200);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      observe_entries(p);
      expect_drain(p, 32'hFFFF_FFFF);
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      reg_write(port_reg(p, 0), 32'hFFFF_FFFF);
      queue_en[p] = 32'hFFFF_FFFF;
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      wait_released(p, 1000);
      if (rel_expect[p].size() != 0) fail($sformatf("port %0d: %0d releases of refilled overdue entries missing", p, rel_expect[p].size()));
    end
  endtask

  // Entries behind the head. In round 0 every queue takes two entries while disabled,
  // the second due 300 ns or more after the first, so that each is reached on its own;
  // the time is then set back 1 s, and both entries of every queue leave in deadline
  // order on their reached bits. In round 1 the queues are enabled and the heads fall
  // due one at a time, 20 ns apart, so that each leaves alone, and the second entries
  // 3 us later: no second entry may leave before its deadline, and once all are
  // reached, with the queues disabled again, they leave in deadline order.
  task automatic next_entries_sticky();
    wide_t t;
    wide_t back;
    int waited;
    bit heads_left;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 2000);
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      if (round == 0) begin
        /*verilator unroll_disable*/
        for (int p = 0; p < PORTS; p++) set_queue_enable(p, 32'h0);
      end
      t = time_at(cyc);
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        /*verilator unroll_disable*/
        for (int q = 0; q < QUEUES; q++) begin
          wide_t first;
          wide_t second;
          first = t + (wide_t'((round == 0 ? 800 : 600) + 20 * ((7 * q + p) % QUEUES)) << 32);
          second = t + (wide_t'((round == 0 ? 1560 : 3000) + 20 * ((5 * q + 3 * p + 11) % QUEUES)) << 32);
          send_desc(p, q, 3'(q), 16'(16'h4D00 + 16'(64 * round + 2 * q)), units_deadline(first));
          send_desc(p, q, 3'(q + 1), 16'(16'h4D01 + 16'(64 * round + 2 * q)), units_deadline(second));
        end
      end
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) wait_desc_sent(p);
      if (round == 1) begin
        waited = 0;
        do begin
          wait_cycles(1);
          waited++;
          heads_left = 0;
          /*verilator unroll_disable*/
          for (int p = 0; p < PORTS; p++)
            for (int q = 0; q < QUEUES; q++) if (sb[p][q].size() > 1) heads_left = 1;
        end while (heads_left && waited < 1500);
        if (heads_left) fail("heads not all released within 1500 cycles");
        /*verilator unroll_disable*/
        for (int p = 0; p < PORTS; p++) set_queue_enable(p, 32'h0);
      end
      while (!is_reached(now40(cyc - 20), units_deadline(t + (wide_t'((round == 0 ? 1560 : 3000) + 20 * QUEUES) << 32)))) wait_cycles(10);
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) observe_entries(p);
      if (round == 0) begin
        back = time_at(cyc + 200) - (wide_t'(NS_PER_SEC) << 32);
        set_time(units_sec(back), units_ns(back));
      end
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) expect_drain(p, 32'hFFFF_FFFF);
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) set_queue_enable(p, 32'hFFFF_FFFF);
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        wait_released(p, 1000);
        if (rel_expect[p].size() != 0) fail($sformatf("port %0d: %0d releases of second entries missing in round %0d", p, rel_expect[p].size(), round));
      end
    end
  endtask

  // Sticky bits of a head with no entry behind it. Every queue holds one entry in its
  // head flops while disabled, with deadlines in another order than the queues. All
  // become reached while held and the time is then set back 1 s: the reached bits keep
  // them eligible, and they leave in deadline order. Then entries taken 100 s late
  // become overdue while held, as the time moves 200 s forward, and the time is set
  // back 400 s, before their deadlines. A second entry, due at once, then joins each
  // queue: the heads leave by queue number, and the second entries after them.
  task automatic lone_heads_sticky();
    wide_t t;
    wide_t back;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 2000);
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) set_queue_enable(p, 32'h0);
      t = time_at(cyc);
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        /*verilator unroll_disable*/
        for (int q = 0; q < QUEUES; q++) begin
          wide_t deadline;
          if (round == 0) deadline = t + (wide_t'(800 + 20 * ((7 * q + p) % QUEUES)) << 32);
          else deadline = t - (wide_t'(100) * wide_t'(NS_PER_SEC) << 32) - (wide_t'(20 * ((7 * q + p) % QUEUES)) << 32);
          send_desc(p, q, 3'(q), 16'(16'h4C00 + 16'(32 * round + q)), units_deadline(deadline));
        end
      end
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) wait_desc_sent(p);
      if (round == 0) begin
        while (!is_reached(now40(cyc - 20), units_deadline(t + (wide_t'(800 + 20 * QUEUES) << 32)))) wait_cycles(10);
      end else begin
        wait_cycles(20);
        jump_seconds(200);
        wait_cycles(20);
      end
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) observe_entries(p);
      back = time_at(cyc + 200) - (wide_t'(round == 0 ? 1 : 400) * wide_t'(NS_PER_SEC) << 32);
      set_time(units_sec(back), units_ns(back));
      if (round == 1) begin
        // a second entry into each queue's flops reloads the head's bits from
        // their sticky copies, while the head is neither reached nor overdue by now
        t = time_at(cyc);
        /*verilator unroll_disable*/
        for (int p = 0; p < PORTS; p++) begin
          /*verilator unroll_disable*/
          for (int q = 0; q < QUEUES; q++)
            send_desc(p, q, 3'(q), 16'(16'h4C40 + 16'(q)), units_deadline(t - (wide_t'(20 * ((5 * q + p) % QUEUES)) << 32)));
        end
        /*verilator unroll_disable*/
        for (int p = 0; p < PORTS; p++) wait_desc_sent(p);
        wait_cycles(20);
        /*verilator unroll_disable*/
        for (int p = 0; p < PORTS; p++) observe_entries(p);
      end
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) expect_drain(p, 32'hFFFF_FFFF);
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) set_queue_enable(p, 32'hFFFF_FFFF);
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        wait_released(p, 1000);
        if (rel_expect[p].size() != 0)
          fail($sformatf("port %0d: %0d releases of lone %s heads missing", p, rel_expect[p].size(), round == 0 ? "reached" : "overdue"));
      end
    end
  endtask


  // COMPLETIONS AND DROP COUNTERS
  task automatic test_completions();
    int n;
    longint start;
    reset_all();
    calibrate('0);

    // in order, with flags and stamps, under random read-out
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) cmpl_mode[p] = 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 120; i++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++)
        if (random_below(3) != 0) tx_frame(p, {3'(random32()), 5'(random32()), 16'(i)});
      wait_cycles(2 + random_below(2));
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) cmpl_mode[p] = 0;
    wait_quiet(2000);

    // overflow with cmpl_ready held low, p + 1 drops on port p
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) cmpl_mode[p] = 2;
    /*verilator unroll_disable*/
    for (int i = 0; i < RING + PORTS; i++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) if (i < RING + 1 + p) tx_frame(p, {3'b000, 5'd3, 16'(16'h8000 + i)});
      wait_cycles(2);
    end
    wait_cycles(20);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (cmpl_drops_expected[p] != p + 1) fail($sformatf("bench did not count %0d completion drops on port %0d", p + 1, p));
      reg_expect(16'h204 + 16'(8 * p), 32'(p + 1), $sformatf("port %0d completion drop counter", p));
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) if (p != 1) cmpl_mode[p] = 0;

    // One-cycle read-outs of the full ring on port 1. Each transfer frees one place, so
    // the frame start that follows it is written: the first reports the two drops
    // before it in its status, the second reports none.
    /*verilator unroll_disable*/
    for (int i = 0; i < 2; i++) begin
      n = cmpl_seen[1];
      cmpl_ready_once[1] = 1;
      wait_cycles(10);
      if (cmpl_seen[1] != n + 1) fail($sformatf("one-cycle read-out %0d of a full ring transferred %0d completions", i, cmpl_seen[1] - n));
      tx_frame(1, {3'b000, 5'd3, 16'(16'h8F00 + i)});
      wait_cycles(10);
    end
    if (cmpl_drops_expected[1] != 2 || cmpl_exp[1].size() != RING)
      fail($sformatf("port 1 after two one-cycle read-outs: bench counts %0d drops and holds %0d completions",
                     cmpl_drops_expected[1], cmpl_exp[1].size()));
    else if (cmpl_exp[1][RING - 2][31:16] !== 16'h8F00 || cmpl_exp[1][RING - 2][7] !== 1'b1
             || cmpl_exp[1][RING - 1][31:16] !== 16'h8F01 || cmpl_exp[1][RING - 1][7:0] !== 8'h00)
      fail("bench does not expect the frames after the one-cycle read-outs as written, with and without status[7]");

    // read-out of a full ring sustains one completion a cycle
    n = cmpl_seen[1];
    start = cyc;
    cmpl_mode[1] = 0;
    while (cmpl_exp[1].size() > 0 && cyc < start + 2000) wait_cycles(1);
    $display("ring read-out: %0d completions in %0d cycles", cmpl_seen[1] - n, cyc - start);
    if (cyc - start > RING + 12) fail("completion read-out below one a cycle");
    if ((cmpl_last[1][7:0]) !== 8'h00) fail("status stayed set");
    wait_quiet(2000);

    // each drop counter is cleared by its own address alone
    if (QUEUES < QUEUE_IDS) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < p + 2; i++) send_desc(p, QUEUES + (i + p) % (QUEUE_IDS - QUEUES), 3'b000, 16'(16'h8E00 + i), now40(cyc));
      end
    end else begin
      // every queue number is valid, so the p + 2 drops of port p come from a full queue
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) set_queue_enable(p, ~(32'h1 << (QUEUES - 1 - p)));
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < QUEUE_DEPTH + p + 2; i++) send_desc(p, QUEUES - 1 - p, 3'b000, 16'(16'h8E00 + i), now40(cyc));
      end
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_desc_sent(p);
    wait_cycles(10);
    /*verilator unroll_disable*/
    for (int c = 0; c < 2 * PORTS; c++) begin
      int cleared_port;
      bit cleared_cmpl;
      cleared_port = c % PORTS;
      cleared_cmpl = c >= PORTS;
      reg_write(16'h200 + 16'(8 * cleared_port) + (cleared_cmpl ? 16'h4 : 16'h0), 32'h0);
      if (cleared_cmpl) cmpl_drops_expected[cleared_port] = 0;
      else desc_drops_expected[cleared_port] = 0;
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        reg_expect(16'h200 + 16'(8 * p), 32'(desc_drops_expected[p]), $sformatf("DESC_DROP%0d after clearing %s%0d", p, cleared_cmpl ? "CMPL_DROP" : "DESC_DROP", cleared_port));
        reg_expect(16'h204 + 16'(8 * p), 32'(cmpl_drops_expected[p]), $sformatf("CMPL_DROP%0d after clearing %s%0d", p, cleared_cmpl ? "CMPL_DROP" : "DESC_DROP", cleared_port));
      end
    end
    if (QUEUES >= QUEUE_IDS) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) set_queue_enable(p, 32'hFFFF_FFFF);
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) wait_released(p, 400);
    end

    // drop counters saturate at 65535; clearing restarts them
    reg_write(16'h20C, 32'h0);
    reg_expect(16'h20C, 32'h0, "completion drop counter cleared");
    set_queue_enable(2, 32'h0);
    /*verilator unroll_disable*/
    for (int i = 0; i < QUEUE_DEPTH; i++) send_desc(2, 7, 3'b000, 16'(i), now40(cyc));
    wait_desc_sent(2);
    /*verilator unroll_disable*/
    for (int i = 0; i < 65540; i++) send_desc(2, 7, 3'b000, 16'hFFFF, now40(cyc));
    /*verilator unroll_disable*/
    wait_desc_sent(2);
    wait_cycles(20);
    reg_expect(16'h210, 32'h0000_FFFF, "descriptor drop counter saturated");
    reg_write(16'h210, 32'h1234);
    reg_expect(16'h210, 32'h0, "descriptor drop counter cleared");

    // a clear while drops keep coming leaves the pulses that follow it
    /*verilator unroll_disable*/
    for (int i = 0; i < 600; i++) send_desc(2, 7, 3'b000, 16'hFFFE, now40(cyc));
    wait_cycles(100);
    reg_write(16'h210, 32'h0);
    wait_desc_sent(2);
    wait_cycles(10);
    begin
      logic [31:0] count;
      reg_read(16'h210, count);
      $display("drops counted after a clear in mid-stream: %0d", count);
      if (count == 0 || count > 600 - 100) fail($sformatf("drop count %0d after a clear in mid-stream", count));
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) for (int q = 0; q < QUEUES; q++) sb[p][q].delete();
    wait_quiet(2000);
  endtask

  // DROP COUNT IN THE COMPLETION STATUS
  // Frame starts every second cycle on every port, counts[p] of them on port p.
  task automatic tx_frames(input int counts [PORTS], input logic [15:0] base);
    int most;
    most = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) if (counts[p] > most) most = counts[p];
    /*verilator unroll_disable*/
    for (int i = 0; i < most; i++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) if (i < counts[p]) tx_frame(p, {3'(i), 5'(p), base + 16'(i)});
      wait_cycles(2);
    end
    wait_cycles(CMPL_DECIDE + 4);
  endtask

  // n completions leave each port, then cmpl_ready is held low again
  task automatic let_out(input int n);
    int waited;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      cmpl_credit[p] = n;
      cmpl_mode[p] = 3;
    end
    waited = 0;
    while (waited < 100 && (cmpl_credit[0] > 0 || cmpl_credit[1] > 0 || cmpl_credit[2] > 0 || cmpl_credit[3] > 0)) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 100) fail($sformatf("%0d completions did not leave the full rings", n));
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) cmpl_mode[p] = 2;
  endtask

  task automatic expect_counts(input int counts [PORTS], input string what);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++)
      if (cmpl_drop_count[p] != counts[p]) fail($sformatf("%s: bench counts %0d drops on port %0d, expected %0d", what, cmpl_drop_count[p], p, counts[p]));
  endtask

  task automatic expect_drop_registers(input string what);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) reg_expect(16'h204 + 16'(8 * p), 32'(cmpl_drops_expected[p]), $sformatf("%s: CMPL_DROP%0d", what, p));
  endtask

  task automatic drain_rings();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) cmpl_mode[p] = 0;
    wait_quiet(2000);
  endtask

  task automatic test_drop_count();
    int n;
    int written [PORTS];
    int drops [PORTS];
    int carried [PORTS];                   // cycles in which the newest completion carries a count
    reset_all();
    calibrate('0);
    reg_expect(A_ID, ID_VALUE, "ID");

    // first completions after reset carry a count of 0
    drain_rings();
    tx_frames('{2, 2, 2, 2}, 16'hD000);
    wait_quiet(200);

    // a full ring, then 1, 62, 63 and 100 drops; of two writes the first carries the count
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) cmpl_mode[p] = 2;
    tx_frames('{RING + 1, RING + 62, RING + 63, RING + 100}, 16'hD100);
    expect_counts('{1, 62, 63, 63}, "first overflow");
    let_out(2);
    tx_frames('{2, 2, 2, 2}, 16'hD300);
    expect_counts('{0, 0, 0, 0}, "after two writes");

    // 64 and 70 drops saturate; a drop right after a write counts 1
    tx_frames('{64, 70, 2, 0}, 16'hD400);
    let_out(1);
    tx_frames('{1, 1, 1, 1}, 16'hD500);
    tx_frames('{1, 1, 1, 1}, 16'hD600);
    expect_counts('{1, 1, 1, 1}, "a drop after a write");
    let_out(1);
    tx_frames('{1, 1, 1, 1}, 16'hD700);
    drain_rings();
    expect_drop_registers("saturating counts");

    // drops while the ring drains: a frame start every second cycle against random
    // read-out, in half or in 40% of the cycles, with the ring full at the start
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) cmpl_mode[p] = 2;
    tx_frames('{RING, RING, RING, RING}, 16'hD800);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      written[p] = cmpl_seen[p] + cmpl_exp[p].size();
      drops[p] = cmpl_drops_expected[p];
      carried[p] = 0;
      cmpl_ready_pct[p] = p < 2 ? 50 : 40;
      cmpl_mode[p] = 1;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 400; i++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        tx_frame(p, {3'b000, 5'(p), 16'hDA00 + 16'(i)});
        if (cmpl_exp[p].size() > 0 && cmpl_exp[p][$][5:0] != 0) carried[p]++;
      end
      wait_cycles(2);
    end
    wait_cycles(CMPL_DECIDE + 4);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      $display("drops while draining, port %0d: %0d written, %0d dropped", p,
               cmpl_seen[p] + cmpl_exp[p].size() - written[p], cmpl_drops_expected[p] - drops[p]);
      if (cmpl_drops_expected[p] - drops[p] < 10 || cmpl_seen[p] + cmpl_exp[p].size() - written[p] < 10 || carried[p] == 0)
        fail($sformatf("port %0d: drops and writes did not alternate while the ring drained", p));
      cmpl_ready_pct[p] = 50;
    end
    drain_rings();
    expect_drop_registers("drops while draining");

    // a core reset while drops go on clears the count; the first completion after it
    // carries 0, in the first cycle after rst_n rises on half the ports
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) cmpl_mode[p] = 2;
    tx_frames('{RING + 5, RING + 63, RING + 1, RING + 40}, 16'hDC00);
    quiet_outputs = 1;
    exit_probe = 1;
    fork
      tx_frames('{40, 40, 40, 40}, 16'hDE00);
      begin
        wait_cycles(9);
        core_reset_pulse();
        clear_core_state();
      end
    join
    wait_cycles(40);
    exit_probe = 0;
    exit_probe_phase = 1 - exit_probe_phase;
    quiet_outputs = 0;
    n = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) n += cmpl_exp[p].size();
    if (n == 0) fail("no completion written after the core reset");
    drain_rings();
    calibrate('0);
    tx_frames('{3, 3, 3, 3}, 16'hDF00);
    drain_rings();
    expect_drop_registers("after a core reset");
  endtask

  // SERVO
  typedef struct {
    logic [15:0] tag;
    logic [15:0] sec;
    logic [31:0] ns;
  } sample_t;

  sample_t rx_kept [$];
  sample_t tx_kept [$];
  longint  ms_model;
  bit      ms_valid;
  longint  delay_model;
  longint  offset_model;
  longint  integral_model;
  longint  rate_model;
  int      offsets_model;
  int      delays_model;
  longint  kp_model;
  longint  ki_model;
  int      servo_port;
  bit      servo_on = 1;

  function automatic longint sat(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint tdiff(input logic [15:0] a_sec, input logic [31:0] a_ns, input logic [15:0] b_sec, input logic [31:0] b_ns);
    logic [15:0] dsec;
    dsec = a_sec - b_sec;
    return sat(longint'($signed(dsec)) * 1000000000 + longint'(a_ns) - longint'(b_ns), 32);
  endfunction

  // CTRL[3] clears the samples, the integral and the rate
  task automatic servo_clear_model();
    rx_kept.delete();
    tx_kept.delete();
    integral_model = 0;
    rate_model = 0;
  endtask

  task automatic servo_reset_model();
    servo_clear_model();
    ms_valid = 0;
    ms_model = 0;
    delay_model = 0;
    offset_model = 0;
    offsets_model = 0;
    delays_model = 0;
  endtask

  task automatic servo_keep(input bit kind, input logic [15:0] tag, input logic [15:0] sec, input logic [31:0] ns);
    sample_t s;
    if (!servo_on) return;
    s.tag = tag;
    s.sec = sec;
    s.ns = ns;
    if (kind) begin
      tx_kept.push_back(s);
      if (tx_kept.size() > 4) void'(tx_kept.pop_front());
    end else begin
      rx_kept.push_back(s);
      if (rx_kept.size() > 4) void'(rx_kept.pop_front());
    end
  endtask

  task automatic servo_record(input int port, input bit kind, input logic [15:0] tag, input logic [47:0] sec,
                              input logic [31:0] ns, input logic [63:0] correction);
    longint corr;
    int found;
    psr_out.push_back({2'(port), kind, tag, sec, ns, correction});
    if (port != servo_port || !servo_on) return;
    corr = longint'($signed(correction[63:16]));
    found = -1;
    if (kind == 0) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < rx_kept.size(); i++) if (rx_kept[i].tag == tag) found = i;
      if (found < 0) return;
      ms_model = sat(tdiff(rx_kept[found].sec, rx_kept[found].ns, sec[15:0], ns) - corr, 32);
      ms_valid = 1;
      offset_model = sat(ms_model - delay_model, 32);
      integral_model = sat(integral_model + offset_model, 32);
      rate_model = sat((kp_model * offset_model + ki_model * integral_model) >>> 12, 17);
      offsets_model++;
    end else begin
      longint sm;
      /*verilator unroll_disable*/
      for (int i = 0; i < tx_kept.size(); i++) if (tx_kept[i].tag == tag) found = i;
      if (found < 0) return;
      sm = sat(tdiff(sec[15:0], ns, tx_kept[found].sec, tx_kept[found].ns) - corr, 32);
      if (ms_valid) begin
        delay_model = (ms_model + sm) >>> 1;
        delays_model++;
      end
    end
  endtask

  task automatic servo_check(input string what);
    wait_quiet(200);
    wait_cycles(40);
    reg_expect(A_OFFSET, 32'(offset_model), {what, ": SERVO_OFFSET"});
    reg_expect(A_DELAY, 32'(delay_model), {what, ": SERVO_DELAY"});
    reg_expect(A_RATE, 32'(rate_model), {what, ": SERVO_RATE"});
    reg_expect(A_COUNT, {16'(delays_model), 16'(offsets_model)}, {what, ": SERVO_COUNT"});
  endtask

  task automatic servo_expect_offset(input string what);
    wait_quiet(200);
    wait_cycles(30);
    reg_expect(A_OFFSET, 32'(offset_model), {what, ": SERVO_OFFSET"});
  endtask

  // one Sync frame on a port: returns its RX stamp (seconds[15:0], nanoseconds) and tag
  task automatic sync_frame(input int p, input bit event_frame, output logic [15:0] tag, output logic [47:0] sec, output logic [31:0] ns);
    tag = rx_tag[p];
    rx_frame(p, event_frame);
    wait_cycles(6);
    sec = rx_last[p][79:32];
    ns = rx_last[p][31:0];
    if (event_frame && p == servo_port && port_ctrl[p][0]) servo_keep(0, tag, sec[15:0], ns);
  endtask

  task automatic delay_req_frame(input int p, input logic [15:0] seq, input logic [2:0] flags, output logic [47:0] sec, output logic [31:0] ns);
    tx_frame(p, {flags, 5'd0, seq});
    wait_cycles(12);
    sec = cmpl_last[p][127:80];
    ns = cmpl_last[p][79:48];
    if (flags[0] && p == servo_port && port_ctrl[p][1]) servo_keep(1, seq, sec[15:0], ns);
  endtask

  // RX and TX event frames started in one cycle on one port
  task automatic rx_tx_frames(input int p, input logic [15:0] handle, output logic [15:0] tag,
                              output logic [47:0] rx_sec, output logic [31:0] rx_ns,
                              output logic [47:0] tx_sec, output logic [31:0] tx_ns);
    longint k;
    while (rx_req[p] || tx_at[p].size() > 0 || cyc - rx_last_sof[p] < 2 || cyc - tx_last_sof[p] < 2) wait_cycles(1);
    k = cyc + 2;
    tag = rx_tag[p];
    rx_at[p] = k;
    rx_event_req[p] = 1;
    tx_at[p].push_back(k);
    tx_tags[p].push_back({3'b001, 5'd0, handle});
    wait_cycles(14);
    if (rx_last_k[p] != k || tx_last_sof[p] != k) fail($sformatf("port %0d: RX and TX frame starts not driven in one cycle", p));
    rx_sec = rx_last[p][79:32];
    rx_ns = rx_last[p][31:0];
    tx_sec = cmpl_last[p][127:80];
    tx_ns = cmpl_last[p][79:48];
    if (cmpl_last[p][31:16] !== handle) fail($sformatf("port %0d: no completion of handle %04h", p, handle));
    if (p == servo_port && port_ctrl[p][0]) servo_keep(0, tag, rx_sec[15:0], rx_ns);
    if (p == servo_port && port_ctrl[p][1]) servo_keep(1, handle, tx_sec[15:0], tx_ns);
  endtask

  wide_t master_base;
  longint master_cyc;

  function automatic wide_t master_time(input longint k);
    return master_base + wide_t'(k - master_cyc) * wide_t'(RESET_STEP);
  endfunction

  task automatic test_servo();
    logic [15:0] tag;
    logic [47:0] sec;
    logic [31:0] ns;
    logic [47:0] t3_sec;
    logic [31:0] t3_ns;
    wide_t t1;
    wide_t t4;
    int kp;
    int ki;
    int weight;
    int interval;
    int samples;
    int bound;
    int settle;
    reset_all();
    calibrate('0);
    servo_port = 2;
    servo_reset_model();
    kp_model = 4096;
    ki_model = 0;
    reg_write(A_KP, 32'd4096);
    reg_write(A_KI, 32'd0);
    reg_write(A_CTRL, 32'h0000_0005);

    // no path delay before the first offset
    delay_req_frame(2, 16'h0050, 3'b001, t3_sec, t3_ns);
    servo_record(2, 1, 16'h0050, t3_sec, t3_ns + 32'd400, 64'd0);
    servo_check("delay response before any Sync");

    // pairing by tag, the four kept samples, other ports and unmatched records
    sync_frame(2, 1, tag, sec, ns);
    servo_record(2, 0, tag, sec - 1, ns + 32'd300, 64'(100) << 16);
    servo_check("first Sync");
    sync_frame(2, 0, tag, sec, ns);
    servo_record(2, 0, tag, sec, ns - 32'd50, 64'd0);
    servo_check("frame without the event mark");
    sync_frame(1, 1, tag, sec, ns);
    servo_record(1, 0, tag, sec, ns - 32'd70, 64'd0);
    servo_check("sample of another port");
    begin
      logic [15:0] tags [6];
      logic [47:0] secs [6];
      logic [31:0] nss [6];
      /*verilator unroll_disable*/
      for (int i = 0; i < 6; i++) sync_frame(2, 1, tags[i], secs[i], nss[i]);
      servo_record(2, 0, tags[0], secs[0], nss[0] - 32'd10, 64'd0);
      servo_check("sample no longer kept");
      servo_record(2, 0, tags[3], secs[3], nss[3] - 32'd777, -(64'(25) << 16));
      servo_check("third newest sample");
      servo_record(3, 0, tags[5], secs[5], nss[5] - 32'd900, 64'd0);
      servo_check("record of another port");
    end
    delay_req_frame(2, 16'h0042, 3'b001, t3_sec, t3_ns);
    servo_record(2, 1, 16'h0042, t3_sec, t3_ns + 32'd1500, 64'(40) << 16);
    servo_check("delay response");
    delay_req_frame(2, 16'h0043, 3'b000, t3_sec, t3_ns);
    servo_record(2, 1, 16'h0043, t3_sec, t3_ns + 32'd1200, 64'd0);
    servo_check("frame that is not an event");
    sync_frame(2, 1, tag, sec, ns);
    servo_record(2, 0, tag, sec - 2, ns + 32'd999_999_000, 64'd0);
    servo_check("Sync after delay");
    kp_model = 100;
    ki_model = 7;
    reg_write(A_KP, 32'd100);
    reg_write(A_KI, 32'd7);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      sync_frame(2, 1, tag, sec, ns);
      servo_record(2, 0, tag, sec, ns - 32'(200 + 10000 * i), 64'd0);
    end
    servo_check("integral");

    // arithmetic limits: second differences over the scaled range of -8 to 7 s and
    // beyond it, then saturation of the time difference, the offset and the rate
    begin
      int seconds_apart [18];
      seconds_apart = '{0, 1, 2, 3, 4, 5, 6, 7, -8, -7, -6, -5, -4, -3, -2, -1, 9, -32768};
      /*verilator unroll_disable*/
      for (int i = 0; i < 18; i++) begin
        sync_frame(2, 1, tag, sec, ns);
        servo_record(2, 0, tag, sec - 48'(seconds_apart[i]), ns, 64'd0);
        servo_expect_offset($sformatf("Sync %0d s after its origin time", seconds_apart[i]));
      end
      // a path delay of -2^31 ns, then an offset that saturates high
      sync_frame(2, 1, tag, sec, ns);
      servo_record(2, 0, tag, sec + 48'd3, ns, 64'd0);
      delay_req_frame(2, 16'h0060, 3'b001, t3_sec, t3_ns);
      servo_record(2, 1, 16'h0060, t3_sec - 48'd3, t3_ns, 64'd0);
      sync_frame(2, 1, tag, sec, ns);
      servo_record(2, 0, tag, sec - 48'd3, ns, 64'd0);
      servo_check("offset saturated high");
      // a path delay of 2^31 - 1 ns, then an offset and a rate that saturate low
      delay_req_frame(2, 16'h0061, 3'b001, t3_sec, t3_ns);
      servo_record(2, 1, 16'h0061, t3_sec + 48'd3, t3_ns, 64'd0);
      sync_frame(2, 1, tag, sec, ns);
      servo_record(2, 0, tag, sec + 48'd3, ns, 64'd0);
      servo_check("offset and rate saturated low");
      // a correction that takes the difference out of range
      sync_frame(2, 1, tag, sec, ns);
      servo_record(2, 0, tag, sec, ns, 64'h7FFF_FFFF_FFFF_0000);
      servo_check("correction out of range");
      // back to a path delay of 200 ns
      sync_frame(2, 1, tag, sec, ns);
      servo_record(2, 0, tag, sec, ns - 32'd300, 64'd0);
      delay_req_frame(2, 16'h0062, 3'b001, t3_sec, t3_ns);
      servo_record(2, 1, 16'h0062, t3_sec, t3_ns + 32'd100, 64'd0);
      servo_check("path delay back in range");
    end
    reg_write(A_CTRL, 32'h0000_000D);
    servo_clear_model();
    servo_check("cleared");
    reg_expect(A_CTRL, 32'h0000_0005, "CTRL bit 3 reads 0");
    servo_record(2, 0, tag, sec, ns - 32'd100, 64'd0);
    servo_check("samples cleared");
    sync_frame(2, 1, tag, sec, ns);
    servo_record(2, 0, tag, sec, ns - 32'd100, 64'd0);
    servo_check("after clear");
    // a Sync 5 us behind its origin time: a small negative rate
    sync_frame(2, 1, tag, sec, ns);
    if (ns >= 32'd999_995_000) servo_record(2, 0, tag, sec + 48'd1, ns - 32'd999_995_000, 64'd0);
    else servo_record(2, 0, tag, sec, ns + 32'd5000, 64'd0);
    servo_check("negative rate");
    reg_write(A_CTRL, 32'h0000_0004);
    servo_on = 0;
    sync_frame(2, 1, tag, sec, ns);
    psr_out.push_back({2'd2, 1'b0, tag, sec, ns - 32'd5000, 64'd0});
    wait_quiet(200);
    wait_cycles(40);
    reg_expect(A_COUNT, {16'(delays_model), 16'(offsets_model)}, "servo disabled: SERVO_COUNT");

    // samples of each port, under each setting of its PORT_CTRL sample enables
    servo_on = 1;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      servo_port = p;
      reg_write(A_CTRL, 32'h0000_0001 | (32'(p) << 1));
      /*verilator unroll_disable*/
      for (int mask = 0; mask < 4; mask++) begin
        reg_write(port_reg(p, 3), 32'(mask));
        wait_cycles(8);
        port_ctrl[p] = 2'(mask);
        sync_frame(p, 1, tag, sec, ns);
        servo_record(p, 0, tag, sec, ns - 32'(300 + 10 * mask), 64'd0);
        delay_req_frame(p, 16'(16'h0070 + 4 * p + mask), 3'b001, t3_sec, t3_ns);
        servo_record(p, 1, 16'(16'h0070 + 4 * p + mask), t3_sec, t3_ns + 32'(500 + mask), 64'd0);
        servo_check($sformatf("port %0d with PORT_CTRL %0d", p, mask));
      end
    end

    // RX and TX samples in one cycle: the TX sample follows a cycle later with its own
    // handle and stamp, for handles of opposite bit patterns
    servo_port = 2;
    reg_write(A_CTRL, 32'h0000_0005);
    /*verilator unroll_disable*/
    for (int i = 0; i < 2; i++) begin
      logic [15:0] handle;
      handle = i == 0 ? 16'hA5C3 : 16'h5A3C;
      rx_tx_frames(2, handle, tag, sec, ns, t3_sec, t3_ns);
      servo_record(2, 0, tag, sec, ns - 32'(400 + i), 64'd0);
      servo_record(2, 1, handle, t3_sec, t3_ns + 32'(600 + i), 64'd0);
      servo_check($sformatf("RX and TX samples in one cycle, handle %04h", handle));
    end
    reg_write(A_CTRL, 32'h0000_0004);

    // closed loop: local timer 100 ppm fast and 1 us ahead of the bench's master
    kp = 65535;
    ki = 64;
    weight = 1 << 24;
    interval = 1024;
    samples = 24;
    bound = 400;
    void'($value$plusargs("servo_samples=%d", samples));
    void'($value$plusargs("servo_interval=%d", interval));
    void'($value$plusargs("servo_kp=%d", kp));
    void'($value$plusargs("servo_bound=%d", bound));
    reg_write(A_CTRL, 32'h0000_0005);
    servo_on = 1;
    sync_frame(2, 1, tag, sec, ns);
    servo_record(2, 0, tag, sec, ns - 32'd100, 64'd0);
    delay_req_frame(2, 16'h0051, 3'b001, t3_sec, t3_ns);
    servo_record(2, 1, 16'h0051, t3_sec, t3_ns + 32'd100, 64'd0);
    servo_check("exchange before the closed loop");
    servo_port = 0;
    reg_write(A_CTRL, 32'h0000_0008);
    servo_clear_model();
    kp_model = kp;
    ki_model = ki;
    reg_write(A_KP, 32'(kp));
    reg_write(A_KI, 32'(ki));
    reg_write(A_WEIGHT, 32'(weight));
    reg_write(A_STEP_FRAC, 32'(RESET_STEP[31:0] + LOCAL_FAST));
    reg_write(A_CTRL, 32'h0000_0001);
    time_known = 0;
    wait_cycles(10);
    sync_frame(0, 0, tag, sec, ns);
    master_cyc = rx_last_k[0] + 1;
    master_base = make_units(sec, ns, 0) - (wide_t'(1000) << 32);
    settle = -1;
    begin
      real predicted;
      real measured;
      longint last_sync;
      longint last_rate;
      for (int i = 0; i < samples; i++) begin
        longint start;
        start = cyc;
        sync_frame(0, 1, tag, sec, ns);
        measured = real'(longint'(make_units(sec, ns, 0) >> 16) - longint'(master_time(rx_last_k[0] + 1) >> 16)) / 65536.0;
        if (i == 0) predicted = measured;
        else predicted = predicted + real'(rx_last_k[0] - last_sync) * (real'(LOCAL_FAST) - real'(last_rate) * real'(weight) / 65536.0) / 4294967296.0;
        last_sync = rx_last_k[0];
        t1 = master_time(rx_last_k[0] + 1) - (wide_t'(200) << 32);
        servo_record(0, 0, tag, units_sec(t1), {2'b00, units_ns(t1)}, 64'd0);
        last_rate = rate_model;
        delay_req_frame(0, 16'(i), 3'b001, t3_sec, t3_ns);
        t4 = master_time(tx_last_sof[0] + 1) + (wide_t'(200) << 32);
        servo_record(0, 1, 16'(i), units_sec(t4), {2'b00, units_ns(t4)}, 64'd0);
        if (i % 8 == 0 || i == samples - 1) begin
          servo_check($sformatf("closed loop sample %0d", i));
          $display("servo sample %0d: offset %0d ns, delay %0d ns, rate %0d; local minus master %0.1f ns, predicted from the rate %0.1f ns",
                   i, offset_model, delay_model, rate_model, measured, predicted);
        end
        if (measured - predicted > 3.0 || predicted - measured > 3.0)
          fail($sformatf("servo steering: local minus master %0.1f ns, %0.1f ns predicted from the rates", measured, predicted));
        if (offset_model > bound || offset_model < -bound) settle = -1;
        else if (settle < 0) settle = i;
        while (cyc < start + interval) wait_cycles(1);
      end
    end
    $display("servo: KP %0d KI %0d WEIGHT %0d interval %0d cycles, |offset| <= %0d ns from sample %0d of %0d",
             kp, ki, weight, interval, bound, settle, samples);
    if (samples >= 260 && (settle < 0 || settle > 260)) fail($sformatf("servo offset not within %0d ns by sample 260", bound));
    reg_write(A_CTRL, 32'h0000_0008);
  endtask


  // RING MODEL TRACES
  // Each case drives the port inputs of one trace of the ring model check, with its
  // timing swept over the cycles around the release, since the round phase is not
  // visible at the ports.
  task automatic test_ring();
    longint r;
    logic [31:0] drops_before [PORTS];
    logic [31:0] drops_after;
    reset_all();
    calibrate('0);

    // R1-A, PIPE-1: a release meets a bypass into a one-entry queue
    /*verilator unroll_disable*/
    for (int d = -3; d <= 8; d++) begin
      r = cyc + 30;
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) send_desc(p, 1, 3'b001, 16'(16'hA000 + 16 * (d + 3)), now40(r));
      while (cyc < r + d) wait_cycles(1);
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        send_desc(p, 0, 3'b000, 16'(16'hB000 + 16 * (d + 3)), now40(r));
        send_desc(p, 1, 3'b001, 16'(16'hA001 + 16 * (d + 3)), now40(r));
      end
      wait_cycles(40);
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++)
        if (sb[p][1].size() != 0) fail($sformatf("R1-A offset %0d: port %0d left A1 in its queue", d, p));
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) send_desc(p, 1, 3'b001, 16'(16'hA002 + 16 * (d + 3)), now40(cyc));
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) wait_released(p, 200);
    end

    // R1-B: one queue streams at one descriptor every two cycles, both phases
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 2; phase++) begin
      wait_cycles(phase + 5);
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        releases_in_stream[p] = 0;
        stream_gap[p] = 0;
        send_desc(p, 1, 3'b000, 16'hC0FF, now40(cyc));
      end
      gap_track = 1;
      /*verilator unroll_disable*/
      for (int i = 0; i < 40; i++) begin
        /*verilator unroll_disable*/
        for (int p = 0; p < PORTS; p++) send_desc(p, 0, 3'b000, 16'(16'hC000 + i), now40(cyc));
        wait_cycles(2);
      end
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) wait_released(p, 200);
      gap_track = 0;
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++)
        if (stream_gap[p] > 4) fail($sformatf("R1-B phase %0d: port %0d left %0d cycles between releases of a streaming queue", phase, p, stream_gap[p]));
    end

    // PIPE-2: the winner's head is retired once; the entry behind it waits for its deadline
    /*verilator unroll_disable*/
    for (int d = 0; d < 4; d++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        send_desc(p, 2, 3'b000, 16'(16'hD000 + 2 * d), now40(cyc));
        send_desc(p, 2, 3'b000, 16'(16'hD001 + 2 * d), now40(cyc + 40 + d));
      end
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) wait_released(p, 200);
      wait_cycles(d + 1);
    end

    // PIPE-3, MSG-1: a full queue releases in the cycle its next descriptor is decided
    /*verilator unroll_disable*/
    for (int d = -4; d <= 6; d++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) reg_read(16'h200 + 16'(8 * p), drops_before[p]);
      r = cyc + 80;
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        send_desc(p, 3, 3'b000, 16'hE000, now40(r));
        /*verilator unroll_disable*/
        for (int i = 1; i < QUEUE_DEPTH; i++) send_desc(p, 3, 3'b000, 16'(16'hE000 + i), now40(r + 120));
      end
      while (cyc < r + d) wait_cycles(1);
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) send_desc(p, 3, 3'b000, 16'hE0FF, now40(r + 120));
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) wait_desc_sent(p);
      wait_cycles(20);
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        bit bench_kept;
        reg_read(16'h200 + 16'(8 * p), drops_after);
        bench_kept = sb[p][3].size() > 0 && sb[p][3][sb[p][3].size() - 1][55:40] == 16'hE0FF;
        if (p == 0) $display("PIPE-3 offset %0d: descriptor taken %0d cycles after mac_rel_valid of the full queue's head, %s",
                             d, desc_last_cyc[p] - rel_first[p], drops_after == drops_before[p] ? "accepted" : "dropped");
        if (drops_after == drops_before[p] + 1) begin
          if (bench_kept) void'(sb[p][3].pop_back());
          if (desc_last_cyc[p] > rel_first[p]) fail($sformatf("PIPE-3 offset %0d: port %0d dropped a descriptor taken after the release that freed its place", d, p));
        end else if (drops_after == drops_before[p]) begin
          if (!bench_kept) begin
            sb[p][3].push_back({2'b00, 5'd3, 3'b000, 16'hE0FF, now40(r + 120)});
            desc_drops_expected[p]--;
          end
        end else begin
          fail($sformatf("PIPE-3 offset %0d: port %0d drop count went from %0d to %0d", d, p, drops_before[p], drops_after));
        end
      end
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) wait_released(p, 600);
    end

    full_release_cycle();

    // PIPE-4: ring rows reused behind the background sweep never inherit a reached bit
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 24; trial++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) set_queue_enable(p, 32'hFFFF_FFEF);
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < 6; i++) send_desc(p, 4, 3'b000, 16'(16'hF000 + 16 * trial + i), now40(cyc));
      end
      wait_cycles(20 + random_below(300));
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        reg_write(port_reg(p, 0), 32'hFFFF_FFFF);
        queue_en[p] = 32'hFFFF_FFFF;
        /*verilator unroll_disable*/
        for (int i = 0; i < 8; i++) send_desc(p, 4, 3'b000, 16'(16'hF800 + 16 * trial + i), now40(cyc + 150 + i));
      end
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) wait_released(p, 600);
    end

    held_under_load();
    sweep_writes_under_load();
    sweep_upper_rows();
    sweep_stale_rows();
    sweep_meets_refill();
    late_before_jump();
  endtask

  // A descriptor for a full queue meets the release of the queue's head. With mac_rel_valid
  // rising for the head in cycle v, the descriptor transferred in cycle v-2 takes the place
  // that the release frees and leaves after the queue's 33 other entries, and the one
  // transferred in cycle v-3 is dropped. Two queues of the last bank and one of bank 1 are
  // held full in turn. Each transfer is placed from the head's deadline and the round phase
  // seen on a lone entry, and its placement is checked.
  task automatic full_release_cycle();
    localparam int FIRST_FREE = 2;         // a transfer in cycle v-2 or later sees the freed place
    int full_queues [3];
    longint phase;
    logic [31:0] drops_before [PORTS];
    logic [31:0] drops_after;
    longint reach;
    longint rise;
    full_queues[0] = QUEUES - 6;
    full_queues[1] = QUEUES - 5;
    full_queues[2] = BANK_QUEUES + 4;

    // round phase, from the cycle in which mac_rel_valid rises for a lone entry; every
    // port leaves reset on the same edge, so all share it
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) send_desc(p, full_queues[2], 3'b000, 16'hE700, now40(cyc + 30));
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 200);
    phase = rel_first[0];

    /*verilator unroll_disable*/
    for (int trial = 0; trial < 6; trial++) begin
      int q;
      int lead;
      logic [15:0] handle;
      q = full_queues[trial / 2];
      lead = FIRST_FREE + trial % 2;
      handle = 16'(16'hE800 + 16'h40 * trial);
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) reg_read(16'h200 + 16'(8 * p), drops_before[p]);
      reach = cyc + 100;
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        send_desc(p, q, 3'b000, handle, now40(reach));
        /*verilator unroll_disable*/
        for (int i = 1; i < QUEUE_DEPTH; i++) send_desc(p, q, 3'b000, handle + 16'(i), now40(reach + 160));
      end
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) wait_desc_sent(p);

      rise = reach + 4 + (reach + 4 - phase) % 2;
      while (cyc < rise - lead - 1) wait_cycles(1);
      @(posedge clk_core);
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) send_desc(p, q, 3'b000, handle + 16'h3F, now40(reach + 160));
      wait_cycles(12);

      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        bit dropped;
        if (desc_last_cyc[p] != rise - lead || rel_first[p] != rise)
          fail($sformatf("full queue %0d: port %0d took the descriptor in cycle %0d and raised mac_rel_valid in %0d, placed for %0d and %0d",
                         q, p, desc_last_cyc[p], rel_first[p], rise - lead, rise));
        reg_read(16'h200 + 16'(8 * p), drops_after);
        dropped = drops_after == drops_before[p] + 1;
        if (p == 0) $display("full queue %0d: descriptor transferred %0d cycles before mac_rel_valid rose for the head, %s",
                             q, lead, dropped ? "dropped" : "accepted");
        if (!dropped && drops_after != drops_before[p])
          fail($sformatf("full queue %0d: port %0d DESC_DROP went from %0d to %0d", q, p, drops_before[p], drops_after));
        else if (dropped != (lead > FIRST_FREE))
          fail($sformatf("full queue %0d: port %0d %s the descriptor transferred %0d cycles before mac_rel_valid rose for the head, expected %s",
                         q, p, dropped ? "dropped" : "accepted", lead, dropped ? "accepted" : "dropped"));
        // the bench counts the queue when the release is transferred, after this descriptor
        if (!dropped) begin
          sb[p][q].push_back({2'b00, 5'(q), 3'b000, handle + 16'h3F, now40(reach + 160)});
          desc_drops_expected[p]--;
        end
      end
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) wait_released(p, 1000);
    end
  endtask

  // Sweep against refill on a full queue. The third queue of bank p on port p is kept at
  // 34 entries, all reached, and releases through a MAC that stalls at random. Every
  // refill read frees a ring row that the next enqueue write fills again, while the
  // sweep visits the ring's rows to mark them. Descriptors dropped without a bank access
  // fall between the queue's own, so that the bank's free cycles and the sweep's accesses
  // move against the refill reads. They are for queues at or above QUEUES, or, where every
  // queue number is valid, for a full queue of the next bank, held disabled. A sweep
  // write-back that a refill read of its row does not cancel puts the released entry
  // back over the new one.
  task automatic sweep_meets_refill();
    int stream [PORTS];
    int full [PORTS];
    logic [15:0] handle [PORTS];
    calibrate('0);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      stream[p] = BANK_QUEUES * p + 2;
      full[p] = BANK_QUEUES * ((p + 1) % 4) + 5;
      handle[p] = 16'h3000;
    end
    if (QUEUES >= QUEUE_IDS) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) set_queue_enable(p, ~(32'h1 << full[p]));
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < QUEUE_DEPTH; i++) send_desc(p, full[p], 3'b000, 16'(16'h3F00 + i), now40(cyc));
      end
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) wait_desc_sent(p);
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) rel_mode[p] = 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < SWEEP_MEET_CYCLES; i++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        if (desc_out[p].size() < 2) begin
          if (random_below(4) == 0) begin
            if (QUEUES < QUEUE_IDS) send_desc(p, QUEUES + int'(random_below(QUEUE_IDS - QUEUES)), 3'b000, 16'hFFFF, now40(cyc));
            else send_desc(p, full[p], 3'b000, 16'hFFFF, now40(cyc));
          end else if (queue_count(p, stream[p]) < QUEUE_DEPTH) begin
            send_desc(p, stream[p], 3'(handle[p]), handle[p], now40(cyc));
            handle[p]++;
          end
        end
      end
      wait_cycles(1);
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) rel_mode[p] = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) set_queue_enable(p, 32'hFFFF_FFFF);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 1000);
  endtask

  // Held entries under full release and enqueue load. Every queue but one per port keeps
  // six entries (four in its ring) while disabled, and the remaining queue, in bank p of
  // port p, streams at the release rate, so that refill reads and ring writes take every
  // cycle of that bank. The time then moves forward by 600 s in steps of at most 256 s, one
  // sweep interval apart, and the held entries must keep their reached and overdue bits.
  // Higher queues hold earlier deadlines, so that the overdue order (by queue) differs
  // from the deadline order. The first entry of each queue is late when it is taken, the
  // others are reached only once they are in the queue.
  task automatic held_under_load();
    wide_t t;
    int stream [PORTS];
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      stream[p] = BANK_QUEUES * p;
      set_queue_enable(p, 32'h1 << stream[p]);
    end
    // a whole second in, so that the deadlines below lie after time 0
    jump_seconds(1);
    t = time_at(cyc);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int q = 0; q < QUEUES; q++) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < 6; i++)
          if (q != stream[p]) send_desc(p, q, 3'(i), 16'(16'h9000 + 16 * q + i),
                                        units_deadline(t + (wide_t'(2000 - 50 * q + 10 * i) << 32) - (i == 0 ? wide_t'(3000) << 32 : '0)));
      end
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_desc_sent(p);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      feed_queue[p] = stream[p];
      feed_on[p] = 1;
    end
    while (!is_reached(now40(cyc), units_deadline(t + (wide_t'(2100) << 32)))) wait_cycles(50);
    wait_cycles(100);
    jump_seconds(250);
    wait_cycles(SWEEP_CYCLES + 2000);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) observe_entries(p);
    jump_seconds(250);
    wait_cycles(SWEEP_CYCLES + 2000);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) observe_entries(p);
    jump_seconds(100);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) feed_on[p] = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 2000);
    // 600 s late, so without their sticky bits the entries would read as not reached;
    // all are overdue and leave by queue number, through a release port that stalls
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      observe_entries(p);
      expect_drain(p, 32'hFFFF_FFFF);
      rel_mode[p] = 1;
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      reg_write(port_reg(p, 0), 32'hFFFF_FFFF);
      queue_en[p] = 32'hFFFF_FFFF;
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      feed_queue[p] = -1;
      wait_released(p, 1000);
      rel_mode[p] = 0;
      if (rel_expect[p].size() != 0) fail($sformatf("port %0d: %0d releases of held entries missing", p, rel_expect[p].size()));
    end
  endtask

  // Sweep write-backs while the bank is busy. On port p the first queue of bank
  // (p + 1) mod 4 streams at the release rate while descriptors arrive with random gaps, so
  // that its enqueue writes fall between the refill reads at irregular cycles. The next queue
  // of that bank holds 34 entries while disabled, due 300 ns apart, so the sweep marks its
  // ring rows one by one and some write-backs wait behind a refill read and a write. Once it
  // is enabled, its entries must leave in order with their own handles.
  task automatic sweep_writes_under_load();
    localparam int SPACING_NS = 300;
    wide_t t;
    int stream [PORTS];
    int held [PORTS];
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 2000);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      stream[p] = BANK_QUEUES * ((p + 1) % 4);
      held[p] = stream[p] + 1;
      set_queue_enable(p, ~(32'h1 << held[p]));
    end
    t = time_at(cyc);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < QUEUE_DEPTH; i++)
        send_desc(p, held[p], 3'(i), 16'(16'h6700 + 64 * p + i), units_deadline(t + (wide_t'(2000 + SPACING_NS * i) << 32)));
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_desc_sent(p);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      desc_gap_pct[p] = 30;
      feed_queue[p] = stream[p];
      feed_on[p] = 1;
    end
    while (!is_reached(now40(cyc), units_deadline(t + (wide_t'(2000 + SPACING_NS * QUEUE_DEPTH) << 32)))) wait_cycles(50);
    wait_cycles(3000);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      feed_on[p] = 0;
      desc_gap_pct[p] = 0;
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 2000);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      feed_queue[p] = -1;
      set_queue_enable(p, 32'hFFFF_FFFF);
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 400);
  endtask

  // Upper rows of every bank. The next to last queue of each bank keeps one entry in its ring
  // with a deadline 200 s ahead, which the sweep visits and finds nothing to mark. Once every
  // row has been visited, the bank's last queue, whose rows are the bank's top 32, takes an
  // entry into its ring that is due 2 us after its transfer, so it becomes reached there and
  // only the sweep marks it. One sweep interval later the time is set back 10 s, and only the
  // reached bit that the sweep wrote lets that entry be released. The entries ahead are
  // reached after a move of 250 s.
  task automatic sweep_upper_rows();
    wide_t t;
    wide_t back;
    logic [31:0] ahead;
    logic [31:0] late;
    ahead = '0;
    late = '0;
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      ahead[BANK_QUEUES * b + BANK_QUEUES - 2] = 1'b1;
      late[BANK_QUEUES * b + BANK_QUEUES - 1] = 1'b1;
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) set_queue_enable(p, ~(ahead | late));

    // three entries a queue, so the third goes into the ring
    t = time_at(cyc);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < 4; b++) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < 3; i++)
          send_desc(p, BANK_QUEUES * b + BANK_QUEUES - 2, 3'(i), 16'(16'h6400 + 16 * b + i), units_deadline(t + (wide_t'(200) * wide_t'(NS_PER_SEC) << 32)));
      end
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_desc_sent(p);
    wait_cycles(SWEEP_CYCLES + 200);

    t = time_at(cyc);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < 4; b++) begin
        /*verilator unroll_disable*/
        for (int i = 0; i < 3; i++)
          send_desc(p, BANK_QUEUES * b + BANK_QUEUES - 1, 3'(i), 16'(16'h6500 + 16 * b + i), units_deadline(t + (wide_t'(2000) << 32)));
      end
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_desc_sent(p);
    wait_cycles(SWEEP_CYCLES + 2000);
    back = time_at(cyc + 200) - (wide_t'(10) * wide_t'(NS_PER_SEC) << 32);
    set_time(units_sec(back), units_ns(back));

    // the entries due 2 us after their transfer leave on their reached bits, in deadline order
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) expect_drain(p, late);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) set_queue_enable(p, ~ahead);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      wait_released(p, 400);
      if (rel_expect[p].size() != 0) fail($sformatf("port %0d: %0d releases of entries reached in the upper rows missing", p, rel_expect[p].size()));
    end

    // the entries ahead are reached after another 250 s
    jump_seconds(250);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) set_queue_enable(p, 32'hFFFF_FFFF);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 400);
  endtask

  // Ring rows that hold no entry. Queue BANK_QUEUES * b is the first queue of bank b. After
  // each core reset its head (deadline 200 ns, as the timer restarts at 0) holds it, a late
  // entry goes into ring row 0, and a late descriptor for row 1 is taken at the trial's offset. Row 1 still holds the
  // previous trial's late word without marks. A sweep that also read rows holding no entry would
  // write that word back, and replace the new entry if its write fell between read and write-back.
  // The offsets step down by 2 over 72 cycles, more than two sweep visit intervals, so one trial
  // meets that window wherever the sweep stands in its interval after the reset. Stepping down
  // keeps the old word unmarked, because each earlier trial wrote row 1 after the sweep's visit.
  task automatic sweep_stale_rows();
    logic [39:0] hold;
    logic [39:0] late;
    logic [15:0] handle;
    hold = units_deadline(make_units(48'd0, 32'd200, 32'd0));
    late = units_deadline(make_units(48'd600, 32'd0, 32'd0));
    handle = 16'h5000;
    /*verilator unroll_disable*/
    for (int offset = 36; offset >= -36; offset -= 2) begin
      // first descriptors as soon as the partitions leave reset
      fork
        reset_all();
        begin
          while (rst_core_n) @(negedge clk_core);
          while (!core_up()) @(negedge clk_core);
          /*verilator unroll_disable*/
          for (int p = 0; p < PORTS; p++) begin
            /*verilator unroll_disable*/
            for (int b = 0; b < 4; b++) begin
              send_desc(p, BANK_QUEUES * b, 3'b000, handle + 16'(b), hold);
              send_desc(p, BANK_QUEUES * b, 3'b000, handle + 16'(4 + b), late);
              send_desc(p, BANK_QUEUES * b, 3'b000, handle + 16'(8 + b), late);
            end
          end
        end
      join
      while (core_up_edges < 70 + offset) wait_cycles(1);
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        /*verilator unroll_disable*/
        for (int b = 0; b < 4; b++) send_desc(p, BANK_QUEUES * b, 3'b000, handle + 16'(12 + b), late);
      end
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) wait_released(p, 400);
      handle = handle + 16'd16;
    end
  endtask

  // OVERDUE BYPASS
  // The highest queue releases an overdue backlog in every round while each lower queue in
  // turn takes one overdue descriptor into its empty flops. Both are overdue, so the lower
  // queue wins the first round that can see its entry: mac_rel_valid rises 5 or 6 cycles
  // after the transfer. Each queue is tried once in each cycle parity, because the round
  // phase is not visible at the ports.
  task automatic overdue_bypass_first_round();
    localparam int BACKLOG = QUEUES - 1;
    wide_t late;
    logic [15:0] handle;
    longint taken [PORTS];
    bit seen [PORTS];
    int base [PORTS];
    int trial;
    int fewest;
    int waited;
    int released;
    int latency;
    int latency_low;
    int latency_high;
    bit parity [2];
    late = wide_t'(300) * wide_t'(NS_PER_SEC) << 32;
    handle = 16'h7000;
    latency_low = 100;
    latency_high = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 2000);
    // no entry is held, so the time may move far enough for deadlines 300 s back
    jump_seconds(400);

    trial = 0;
    while (trial < 2 * BACKLOG) begin
      // a fresh backlog, taken while the MAC holds mac_rel_ready low on every port, so that
      // all ports start releasing in one cycle
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) rel_mode[p] = 2;
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        while (queue_count(p, BACKLOG) < QUEUE_DEPTH) begin
          send_desc(p, BACKLOG, 3'b000, handle, units_deadline(time_at(cyc) - late));
          handle++;
        end
      end
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) wait_desc_sent(p);
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) rel_mode[p] = 0;
      wait_cycles(8);

      forever begin
        fewest = QUEUE_DEPTH;
        /*verilator unroll_disable*/
        for (int p = 0; p < PORTS; p++) if (sb[p][BACKLOG].size() < fewest) fewest = sb[p][BACKLOG].size();
        if (fewest < 10 || trial >= 2 * BACKLOG) break;
        while (cyc % 2 != trial % 2) wait_cycles(1);
        /*verilator unroll_disable*/
        for (int p = 0; p < PORTS; p++) begin
          base[p] = desc_accepted[p];
          taken[p] = -1;
          seen[p] = 0;
          send_desc(p, trial / 2, 3'b010, 16'(16'h7800 + trial), units_deadline(time_at(cyc) - late));
        end
        waited = 0;
        released = 0;
        while (waited < 40 && released < PORTS) begin
          @(negedge clk_core);
          waited++;
          /*verilator unroll_disable*/
          for (int p = 0; p < PORTS; p++) begin
            if (taken[p] < 0 && desc_accepted[p] > base[p]) taken[p] = desc_last_cyc[p];
            if (taken[p] >= 0 && !seen[p] && sb[p][trial / 2].size() == 0) begin
              seen[p] = 1;
              released++;
              latency = int'(rel_first[p] - taken[p]);
              if (latency < latency_low) latency_low = latency;
              if (latency > latency_high) latency_high = latency;
              if (latency < 5 || latency > 6)
                fail($sformatf("port %0d: overdue descriptor bypassed into queue %0d in cycle %0d released in cycle %0d, behind the overdue queue %0d",
                               p, trial / 2, taken[p], rel_first[p], BACKLOG));
            end
          end
        end
        /*verilator unroll_disable*/
        for (int p = 0; p < PORTS; p++)
          if (!seen[p]) fail($sformatf("port %0d: overdue descriptor for queue %0d not released within 40 cycles", p, trial / 2));
        parity[trial % 2] = taken[0][0];
        if (trial % 2 == 1 && parity[0] == parity[1])
          fail($sformatf("queue %0d: both transfers fell in the same cycle parity", trial / 2));
        trial++;
      end
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 400);
    $display("overdue bypass: %0d transfers, released %0d to %0d cycles after the transfer", 2 * BACKLOG, latency_low, latency_high);
  endtask

  // LATE DESCRIPTORS AND TIME JUMPS
  localparam int PHASE_FABRIC = 147;      // clk_fabric and clk_core line up again every 294 ns,
  localparam int PHASE_CORE = 250;        // after 147 and 250 of their periods
  localparam logic [39:0] LATE_300 = {10'd300, 30'd0};

  function automatic logic [39:0] late_deadline(input longint k);
    return now40(k) - LATE_300;
  endfunction

  // Start of cycle k, for a descriptor that the driver offers in cycle k.
  task automatic at_cycle_start(input longint k, input string what);
    if (cyc >= k) begin
      fail($sformatf("%s: cycle %0d already passed", what, k));
      return;
    end
    while (cyc < k - 1) @(negedge clk_core);
    @(posedge clk_core);
  endtask

  // CAPTURE written at a clk_fabric edge with fcyc mod PHASE_FABRIC = residue. A time
  // command written n * PHASE_FABRIC edges later crosses to the core in the same number
  // of cycles and acts n * PHASE_CORE cycles later, so the capture places it to the cycle.
  task automatic capture_aligned(input int residue, output longint aligned, output longint taken);
    logic [31:0] hi;
    logic [31:0] lo;
    logic [31:0] ns;
    logic [31:0] frac;
    wide_t snap;
    wide_t offset;
    taken = -1;
    wait_cycles(30);
    @(negedge clk_fabric);
    while (fcyc % PHASE_FABRIC != residue) @(negedge clk_fabric);
    aligned = fcyc;
    reg_write(A_TIME_CMD, {29'h0, CMD_CAPTURE});
    reg_read(A_SNAP_SEC_HI, hi);
    reg_read(A_SNAP_SEC_LO, lo);
    reg_read(A_SNAP_NS, ns);
    reg_read(A_SNAP_FRAC, frac);
    snap = make_units({hi[15:0], lo}, ns, frac);
    offset = snap - anchor_units;
    if (!time_known || snap < anchor_units || offset % wide_t'(step_units) != 0) begin
      fail($sformatf("capture %0d s %0d ns frac %08h fits no cycle of the timer model", {hi[15:0], lo}, ns, frac));
      return;
    end
    taken = anchor_cyc + longint'(offset / wide_t'(step_units));
  endtask

  // One SET moves the time exactly 256 s forward (to the nanosecond) in cycle J, with
  // no other SET or ADJUST in the 16,384 cycles before it. tb_time shows the new time
  // in J+2 and now in J+3. Each port gets one case:
  //   port 0: queues disabled; 68 descriptors for queues 2 and 3 of bank 0, each 300 s
  //           late at its transfer, 67 back to back and the last in J-1, so that tb_time
  //           moves 3 cycles after it; the queues are enabled 20 cycles after tb_time
  //           moved; all 68 leave, overdue, queue 2 first
  //   port 1: queue 0 streams reached entries, with a refill read of bank 0 every second
  //           cycle; queue 1 is disabled with its head and next taken; a descriptor for
  //           queue 1, 300 s late, is transferred in t = J+1, so now(t+1) is the old time,
  //           the refill read takes the bank in t+1 and the ring write waits to t+2
  //   port 2: as port 1, with two descriptors for queue 1 in J+1 and J+2; each waits
  //           for the bank once, and the second is decided first in J+4
  //   ports 1 and 2 then take a reached entry for queue 5, which must leave last
  //   port 3: as port 0 on queues 26 and 27, and a descriptor 300 s late for the empty
  //           queue 30 in J+2, bypassed into its flops in J+3
  task automatic late_before_jump();
    localparam int PERIODS = 4;            // alignment periods from the capture to the SET
    localparam int BURST = 68;
    localparam int SLACK = 8;
    longint aligned;
    longint taken;
    longint jump;
    longint planned;
    longint enabled;
    int residue;
    bit parity;
    wide_t future;
    wide_t target;
    logic [47:0] target_sec;
    int expected [PORTS];
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 2000);
    while (cyc < time_moved_cyc + SWEEP_CYCLES + 100) wait_cycles(100);
    // a lone release: its round's R cycle, which also issues the refill reads of a
    // streaming queue, is the cycle before mac_rel_valid rises
    send_desc(1, 0, 3'b000, 16'h6100, now40(cyc));
    wait_released(1, 200);
    parity = rel_first[1][0];

    set_queue_enable(0, 32'h0);
    set_queue_enable(1, ~32'h23);
    set_queue_enable(2, ~32'h23);
    set_queue_enable(3, 32'h0);
    /*verilator unroll_disable*/
    for (int p = 1; p <= 2; p++) begin
      send_desc(p, 1, 3'b000, 16'(16'h6100 + 16 * p), late_deadline(cyc));
      send_desc(p, 1, 3'b001, 16'(16'h6101 + 16 * p), late_deadline(cyc));
      /*verilator unroll_disable*/
      for (int i = 0; i < QUEUE_DEPTH; i++) send_desc(p, 0, 3'(i), 16'(16'h6140 + 64 * p + i), now40(cyc));
    end
    /*verilator unroll_disable*/
    for (int p = 1; p <= 2; p++) wait_desc_sent(p);

    residue = 0;
    do begin
      capture_aligned(residue, aligned, taken);
      residue++;
    end while (taken >= 0 && taken[0] != parity && residue < 8);
    if (taken < 0 || taken[0] != parity) begin
      fail("late descriptors: no capture found in the phase of the refill reads");
      return;
    end
    // the SET gives the new time in the cycle after the one a capture would take
    jump = taken + 1 + PERIODS * PHASE_CORE;
    future = time_at(jump);
    target_sec = units_sec(future) + 48'd256;
    target = make_units(target_sec, {2'b00, units_ns(future)}, 32'd0);
    reg_write(A_SEC_HI, {16'h0, target_sec[47:32]});
    reg_write(A_SEC_LO, target_sec[31:0]);
    reg_write(A_TIME_NS, {2'b00, units_ns(future)});

    fork
      begin
        // queue 0 of ports 1 and 2 starts streaming its 34 entries
        at_cycle_start(jump - 70, "late descriptors");
        reg_write(port_reg(2, 0), ~32'h22);
        reg_write(port_reg(1, 0), ~32'h22);
        queue_en[1] = ~32'h22;
        queue_en[2] = ~32'h22;
        enabled = xfer_end_cyc;
        while (fcyc < aligned + PERIODS * PHASE_FABRIC) @(negedge clk_fabric);
        if (fcyc != aligned + PERIODS * PHASE_FABRIC) fail("late descriptors: SET written after its clk_fabric edge");
        reg_write(A_TIME_CMD, {29'h0, CMD_SET});
      end
      begin
        planned = jump - 1 - (BURST - 1) - SLACK;
        at_cycle_start(planned, "late descriptors");
        /*verilator unroll_disable*/
        for (int i = 0; i < BURST - 1; i++) begin
          send_desc(0, 2 + i % 2, 3'(i), 16'(16'h6000 + i), late_deadline(planned + i));
          send_desc(3, QUEUES - 6 + i % 2, 3'(i), 16'(16'h6300 + i), late_deadline(planned + i));
        end
        at_cycle_start(jump - 1, "late descriptors");
        send_desc(0, 3, 3'b111, 16'(16'h6000 + BURST - 1), late_deadline(jump - 1));
        send_desc(3, QUEUES - 5, 3'b111, 16'(16'h6300 + BURST - 1), late_deadline(jump - 1));
        at_cycle_start(jump, "late descriptors");
        if (desc_last_cyc[0] != jump - 1 || desc_last_cyc[3] != jump - 1)
          fail($sformatf("late descriptors: last of the 68 taken in cycles %0d and %0d, planned %0d", desc_last_cyc[0], desc_last_cyc[3], jump - 1));
        at_cycle_start(jump + 1, "late descriptors");
        send_desc(1, 1, 3'b010, 16'h6112, late_deadline(jump + 1));
        send_desc(2, 1, 3'b010, 16'h6122, late_deadline(jump + 1));
        send_desc(2, 1, 3'b011, 16'h6123, late_deadline(jump + 2));
        at_cycle_start(jump + 2, "late descriptors");
        send_desc(3, QUEUES - 2, 3'b100, 16'h6330, late_deadline(jump + 2));
        at_cycle_start(jump + 3, "late descriptors");
        if (desc_last_cyc[1] != jump + 1 || desc_last_cyc[2] != jump + 2 || desc_last_cyc[3] != jump + 2)
          fail($sformatf("late descriptors: taken in cycles %0d, %0d and %0d, planned %0d, %0d and %0d",
                         desc_last_cyc[1], desc_last_cyc[2], desc_last_cyc[3], jump + 1, jump + 2, jump + 2));
        // queue 0 must still stream, so that its refill reads hold bank 0 up to J+4
        at_cycle_start(jump + 6, "late descriptors");
        if (sb[1][0].size() < 3 || sb[2][0].size() < 3)
          fail($sformatf("late descriptors: queue 0 holds %0d and %0d entries in cycle %0d, too few to stream", sb[1][0].size(), sb[2][0].size(), jump + 6));
      end
    join

    // the timer model moves to the new time; the RX stamps later show the cycle of the SET
    anchor_units = target;
    anchor_cyc = jump;
    time_moved_cyc = jump;
    expected[0] = BURST;
    expected[1] = 3;
    expected[2] = 4;
    expected[3] = BURST + 1;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      int held;
      held = 0;
      /*verilator unroll_disable*/
      for (int q = 1; q < QUEUES; q++) held += sb[p][q].size();
      if (held != expected[p]) fail($sformatf("late descriptors: port %0d holds %0d entries in the model, expected %0d", p, held, expected[p]));
    end

    // ports 0 and 3 enabled once tb_time has moved 20 cycles ago
    while (cyc < jump + 2 + 20) wait_cycles(1);
    expect_drain(0, 32'hFFFF_FFFF);
    expect_drain(3, 32'hFFFF_FFFF);
    reg_write(port_reg(0, 0), 32'hFFFF_FFFF);
    reg_write(port_reg(3, 0), 32'hFFFF_FFFF);
    wait_cycles(8);
    queue_en[0] = 32'hFFFF_FFFF;
    queue_en[3] = 32'hFFFF_FFFF;
    calibrate(target);
    if (anchor_cyc != jump) fail($sformatf("late descriptors: SET acted in cycle %0d, planned in %0d", anchor_cyc, jump));
    if (rel_first[1][0] != parity) fail("late descriptors: the release phase of queue 0 moved");
    $display("late descriptors: SET planned and acting in cycle %0d, last of 68 taken in %0d, waiting ones in %0d and %0d, queue 0 enabled by %0d",
             jump, jump - 1, jump + 1, jump + 2, enabled);

    // Ports 1 and 2 enable queue 1 once queue 0 has drained. A reached entry that is not
    // overdue waits in queue 5 and must leave after queue 1's, which only their overdue
    // bits put first: 556 s late, they read as later than it.
    /*verilator unroll_disable*/
    for (int p = 1; p <= 2; p++) begin
      wait_released(p, 400);
      send_desc(p, 5, 3'b000, 16'(16'h6150 + 16 * p), now40(cyc));
      wait_desc_sent(p);
      expected[p]++;
    end
    wait_cycles(4);
    /*verilator unroll_disable*/
    for (int p = 1; p <= 2; p++) begin
      expect_drain(p, 32'hFFFF_FFFF);
      set_queue_enable(p, 32'hFFFF_FFFF);
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      wait_released(p, 400);
      if (rel_expect[p].size() != 0)
        fail($sformatf("late descriptors: port %0d released %0d of its %0d entries taken late before the time jump",
                       p, expected[p] - rel_expect[p].size(), expected[p]));
      rel_expect[p].delete();
    end
  endtask

  // Descriptors taken late before a SET forward, as software sees it. Port 0 takes 34
  // descriptors for queue 5, each 300 s late, while its queues are disabled; the time is
  // then read, set 256 s ahead of what was read, and the queues enabled: all 34 leave.
  task automatic late_before_set();
    logic [31:0] hi;
    logic [31:0] lo;
    logic [31:0] ns;
    set_queue_enable(0, 32'h0);
    /*verilator unroll_disable*/
    for (int i = 0; i < QUEUE_DEPTH; i++) send_desc(0, 5, 3'(i), 16'(16'h6500 + i), late_deadline(cyc + i));
    wait_desc_sent(0);
    reg_write(A_TIME_CMD, {29'h0, CMD_CAPTURE});
    reg_read(A_SNAP_SEC_HI, hi);
    reg_read(A_SNAP_SEC_LO, lo);
    reg_read(A_SNAP_NS, ns);
    set_time({hi[15:0], lo} + 48'd256, ns[29:0]);
    expect_drain(0, 32'hFFFF_FFFF);
    set_queue_enable(0, 32'hFFFF_FFFF);
    wait_released(0, 400);
    if (rel_expect[0].size() != 0)
      fail($sformatf("late descriptors: port 0 released %0d of 34 entries taken 300 s late before a SET 256 s ahead",
                     QUEUE_DEPTH - rel_expect[0].size()));
    rel_expect[0].delete();
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] rdata;
    int resp;
    reset_all();

    // reset values
    reg_expect(A_ID, ID_VALUE, "ID");
    reg_expect(A_CTRL, 32'h0, "CTRL reset");
    reg_expect(A_STEP_NS, 32'h1, "STEP_NS reset");
    reg_expect(A_STEP_FRAC, 32'h2D2D_2D2D, "STEP_FRAC reset");
    reg_expect(A_WEIGHT, 32'h0, "WEIGHT reset");
    reg_expect(A_SEC_HI, 32'h0, "TIME_SEC_HI reset");
    reg_expect(A_SEC_LO, 32'h0, "TIME_SEC_LO reset");
    reg_expect(A_TIME_NS, 32'h0, "TIME_NS reset");
    reg_expect(A_ADJ_NS, 32'h0, "ADJ_NS reset");
    reg_expect(A_TIME_CMD, 32'h0, "TIME_CMD reads 0");
    reg_expect(A_SNAP_SEC_HI, 32'h0, "SNAP reset");
    reg_expect(A_SNAP_SEC_LO, 32'h0, "SNAP reset");
    reg_expect(A_SNAP_NS, 32'h0, "SNAP reset");
    reg_expect(A_SNAP_FRAC, 32'h0, "SNAP reset");
    reg_expect(A_KP, 32'h0, "KP reset");
    reg_expect(A_KI, 32'h0, "KI reset");
    reg_expect(A_OFFSET, 32'h0, "OFFSET reset");
    reg_expect(A_DELAY, 32'h0, "DELAY reset");
    reg_expect(A_RATE, 32'h0, "RATE reset");
    reg_expect(A_COUNT, 32'h0, "COUNT reset");
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(port_reg(p, 0), 32'hFFFF_FFFF, "QUEUE_EN reset");
      reg_expect(port_reg(p, 1), 32'h0, "RX_COMP reset");
      reg_expect(port_reg(p, 2), 32'h0, "TX_COMP reset");
      reg_expect(port_reg(p, 3), 32'h3, "PORT_CTRL reset");
      reg_expect(16'h200 + 16'(8 * p), 32'h0, "DESC_DROP reset");
      reg_expect(16'h204 + 16'(8 * p), 32'h0, "CMPL_DROP reset");
    end
    reg_expect(16'h058, 32'h0, "unmapped");
    reg_expect(16'h03C, 32'h0, "unmapped");
    reg_expect(16'h110, 32'h0, "unmapped port register");
    reg_expect(16'h220, 32'h0, "unmapped");
    reg_expect(16'hFFFC, 32'h0, "unmapped");

    // read-back within each register's width
    reg_write(A_CTRL, 32'hFFFF_FFF6);
    reg_expect(A_CTRL, 32'h0000_0006, "CTRL width");
    reg_write(A_CTRL, 32'h0);
    reg_write(A_WEIGHT, 32'hFFFF_FFFF);
    reg_expect(A_WEIGHT, 32'h01FF_FFFF, "WEIGHT width");
    reg_write(A_WEIGHT, 32'h0);
    reg_write(A_SEC_HI, 32'hFFFF_FFFF);
    reg_expect(A_SEC_HI, 32'h0000_FFFF, "TIME_SEC_HI width");
    reg_write(A_SEC_LO, 32'hA5A5_5A5A);
    reg_expect(A_SEC_LO, 32'hA5A5_5A5A, "TIME_SEC_LO");
    reg_write(A_TIME_NS, 32'hFFFF_FFFF);
    reg_expect(A_TIME_NS, 32'h3FFF_FFFF, "TIME_NS width");
    reg_write(A_ADJ_NS, 32'h8765_4321);
    reg_expect(A_ADJ_NS, 32'h8765_4321, "ADJ_NS");
    reg_write(A_TIME_CMD, 32'h0);
    reg_expect(A_TIME_CMD, 32'h0, "TIME_CMD");
    reg_write(A_KP, 32'hFFFF_FFFF);
    reg_expect(A_KP, 32'h0000_FFFF, "KP width");
    reg_write(A_KI, 32'h1234_5678);
    reg_expect(A_KI, 32'h0000_5678, "KI width");
    reg_write(A_OFFSET, 32'h1111_1111);
    reg_expect(A_OFFSET, 32'h0, "OFFSET is read-only");
    reg_write(A_ID, 32'h0);
    reg_expect(A_ID, ID_VALUE, "ID is read-only");
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      reg_write(port_reg(p, 0), 32'h1357_9BDF ^ (32'(p) << 28));
      reg_write(port_reg(p, 1), 32'h2468_ACE0 + 32'(p));
      reg_write(port_reg(p, 2), 32'hFEDC_BA98 - 32'(p));
      reg_write(port_reg(p, 3), 32'hFFFF_FFFC | 32'(p));
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(port_reg(p, 0), 32'h1357_9BDF ^ (32'(p) << 28), "QUEUE_EN");
      reg_expect(port_reg(p, 1), 32'h2468_ACE0 + 32'(p), "RX_COMP");
      reg_expect(port_reg(p, 2), 32'hFEDC_BA98 - 32'(p), "TX_COMP");
      reg_expect(port_reg(p, 3), 32'(p), "PORT_CTRL width");
    end
    for (int p = 0; p < PORTS; p++) begin
      reg_write(port_reg(p, 0), 32'hFFFF_FFFF);
      reg_write(port_reg(p, 1), 32'h0);
      reg_write(port_reg(p, 2), 32'h0);
      reg_write(port_reg(p, 3), 32'h3);
    end

    // ERROR on a wrong size and an unaligned address, with no effect
    reg_write(A_KP, 32'h0000_1111);
    ahb_xfer(1'b1, A_KP, 32'h0000_2222, 3'd1, rdata, resp);
    if (resp != 1) fail("halfword write not answered with ERROR");
    ahb_xfer(1'b1, A_KP, 32'h0000_3333, 3'd0, rdata, resp);
    if (resp != 1) fail("byte write not answered with ERROR");
    ahb_xfer(1'b1, A_KP + 16'd2, 32'h0000_4444, 3'd2, rdata, resp);
    if (resp != 1) fail("unaligned write not answered with ERROR");
    ahb_xfer(1'b0, A_KP + 16'd1, 32'h0, 3'd2, rdata, resp);
    if (resp != 1) fail("unaligned read not answered with ERROR");
    ahb_xfer(1'b1, A_KP, 32'h0000_5555, 3'd3, rdata, resp);
    if (resp != 1) fail("doubleword write not answered with ERROR");
    reg_expect(A_KP, 32'h0000_1111, "KP after refused writes");
    reg_write(A_KP, 32'h0);

    // step and time commands against the timer model
    calibrate('0);
    reg_write(A_TIME_CMD, {29'h0, CMD_CAPTURE});
    check_capture("CAPTURE");
    reg_write(A_ADJ_NS, 32'd250);
    reg_write(A_TIME_CMD, {29'h0, CMD_ADJUST | CMD_CAPTURE});
    check_capture("CAPTURE with ADJUST");
    anchor_units = anchor_units + (wide_t'(250) << 32);
    rx_frame(0, 0);
    wait_cycles(8);
    reg_write(A_ADJ_NS, -32'sd1_000);
    reg_write(A_TIME_CMD, {29'h0, CMD_ADJUST});
    wait_cycles(4);
    anchor_units = anchor_units - (wide_t'(1000) << 32);
    rx_frame(0, 0);
    wait_cycles(8);
    set_time(48'd7, 30'd999_999_950);
    reg_write(A_ADJ_NS, -32'sd999_999_999);
    reg_write(A_TIME_CMD, {29'h0, CMD_ADJUST});
    wait_cycles(4);
    anchor_units = anchor_units - (wide_t'(999_999_999) << 32);
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) rx_frame(0, 0);
    wait_cycles(8);
    reg_write(A_ADJ_NS, 32'd999_999_999);
    reg_write(A_TIME_CMD, {29'h0, CMD_ADJUST});
    wait_cycles(4);
    anchor_units = anchor_units + (wide_t'(999_999_999) << 32);
    rx_frame(0, 0);
    wait_cycles(8);
    // SET with ADJUST and CAPTURE: the capture sees the old time, SET wins
    reg_write(A_SEC_HI, 32'h0000_0001);
    reg_write(A_SEC_LO, 32'h0000_0010);
    reg_write(A_TIME_NS, 32'd123_456_789);
    reg_write(A_ADJ_NS, 32'd500_000);
    reg_write(A_TIME_CMD, {29'h0, CMD_SET | CMD_ADJUST | CMD_CAPTURE});
    check_capture("CAPTURE with SET and ADJUST");
    time_known = 0;
    wait_cycles(10);
    calibrate(make_units(48'h1_0000_0010, 32'd123_456_789, 0));
    reg_write(A_TIME_CMD, {29'h0, CMD_CAPTURE});
    check_capture("CAPTURE after SET");
    tx_frame(0, 24'h00_0077);
    wait_quiet(200);

    // a new step: two nanoseconds a cycle
    reg_write(A_STEP_NS, 32'h2);
    reg_write(A_STEP_FRAC, 32'h0);
    reg_expect(A_STEP_NS, 32'h2, "STEP_NS");
    reg_expect(A_STEP_FRAC, 32'h0, "STEP_FRAC");
    time_known = 0;
    step_units = 64'h2_0000_0000;
    wait_cycles(10);
    begin
      logic [31:0] first_ns;
      longint first_k;
      rx_frame(0, 0);
      wait_cycles(9);
      first_ns = rx_last[0][31:0];
      first_k = rx_last_k[0];
      rx_frame(0, 0);
      wait_cycles(8);
      if (rx_last[0][31:0] - first_ns != 32'(2 * (rx_last_k[0] - first_k)))
        fail($sformatf("with a 2 ns step, stamps %0d cycles apart differ by %0d ns", rx_last_k[0] - first_k, rx_last[0][31:0] - first_ns));
    end
    reg_write(A_STEP_NS, 32'hFF);
    reg_expect(A_STEP_NS, 32'hFF, "STEP_NS width");
    step_units = 64'hFF_0000_0000;
    // 100 ns before a second ends, a sum that rolls over twice; 100 ns after a second
    // began, a sum that rolls back across it while its low byte carries
    adjust_planned(48'd7, 30'd999_999_900, 32'd999_999_999, "ADJUST with two rollovers");
    adjust_planned(48'd9, 30'd100, -32'sd555, "ADJUST back across a second with a carry");
    reg_write(A_STEP_NS, 32'h1);
    reg_write(A_STEP_FRAC, RESET_STEP[31:0]);
    step_units = RESET_STEP;
    set_time(48'd3, 30'd0);

    // partition registers reach the partitions: queue enables and compensation
    test_port_registers();
  endtask

  // ADJUST at a planned time with a step of 255 ns. SET and ADJUST are written at the
  // same phase of the two clocks, 147 clk_fabric cycles (250 clk_core cycles) apart a
  // number of times, so the core side performs them exactly that many clk_core cycles
  // apart. The capture written with the ADJUST shows the planned time.
  task automatic adjust_planned(input logic [47:0] target_sec, input logic [29:0] target_ns, input logic [31:0] adjust, input string what);
    localparam int PHASE_FABRIC = 147;
    localparam int PHASE_CORE = 250;
    localparam int PERIODS = 4;
    wide_t set_units;
    logic [47:0] set_sec;
    logic [31:0] magnitude;
    logic [31:0] hi;
    logic [31:0] lo;
    logic [31:0] ns;
    longint aligned;
    if (period_ns != 1.176) begin
      fail($sformatf("%s needs the clk_core period of 1.176 ns, not %0.3f ns", what, period_ns));
      return;
    end
    set_units = make_units(target_sec, {2'b00, target_ns}, 32'd0) - (wide_t'((PERIODS * PHASE_CORE - 1) * 255) << 32);
    set_sec = units_sec(set_units);
    time_known = 0;
    reg_write(A_SEC_HI, {16'h0, set_sec[47:32]});
    reg_write(A_SEC_LO, set_sec[31:0]);
    reg_write(A_TIME_NS, {2'b00, units_ns(set_units)});
    reg_write(A_ADJ_NS, adjust);
    wait_cycles(30);
    @(negedge clk_fabric);
    while (fcyc % PHASE_FABRIC != 0) @(negedge clk_fabric);
    aligned = fcyc;
    reg_write(A_TIME_CMD, {29'h0, CMD_SET});
    wait_cycles(10);
    calibrate(set_units);
    while (fcyc != aligned + PERIODS * PHASE_FABRIC) @(negedge clk_fabric);
    reg_write(A_TIME_CMD, {29'h0, CMD_ADJUST | CMD_CAPTURE});
    time_moved_cyc = cyc;
    magnitude = adjust[31] ? -adjust : adjust;
    if (adjust[31]) anchor_units = anchor_units - (wide_t'(magnitude) << 32);
    else anchor_units = anchor_units + (wide_t'(magnitude) << 32);
    reg_read(A_SNAP_SEC_LO, lo);
    reg_read(A_SNAP_SEC_HI, hi);
    reg_read(A_SNAP_NS, ns);
    if ({hi[15:0], lo} !== target_sec || ns !== {2'b00, target_ns})
      fail($sformatf("%s acted at %0d s %0d ns, planned at %0d s %0d ns", what, {hi[15:0], lo}, ns, target_sec, target_ns));
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) rx_frame(0, 0);
    wait_cycles(8);
  endtask

  task automatic check_capture(input string what);
    logic [31:0] hi;
    logic [31:0] lo;
    logic [31:0] ns;
    logic [31:0] frac;
    wide_t snap;
    bit found;
    longint first;
    longint last;
    first = xfer_start_cyc;
    last = xfer_end_cyc;
    reg_read(A_SNAP_SEC_HI, hi);
    reg_read(A_SNAP_SEC_LO, lo);
    reg_read(A_SNAP_NS, ns);
    reg_read(A_SNAP_FRAC, frac);
    snap = make_units({hi[15:0], lo}, ns, frac);
    found = 0;
    /*verilator unroll_disable*/
    for (longint k = first; k <= last; k++) if (time_at(k) == snap) found = 1;
    if (!found && time_known)
      fail($sformatf("%s: snapshot %0d s %0d ns frac %08h is no timer value of the transfer's cycles", what, {hi[15:0], lo}, ns, frac));
  endtask

  task automatic test_port_registers();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      set_queue_enable(p, ~(32'h1 << (p * 3)));
      send_desc(p, p * 3, 3'b000, 16'h0A00, now40(cyc));
      send_desc(p, p * 3 + 1, 3'b000, 16'h0A01, now40(cyc + 50));
    end
    wait_cycles(300);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (sb[p][p * 3].size() != 1) fail($sformatf("port %0d released from a disabled queue", p));
      if (sb[p][p * 3 + 1].size() != 0) fail($sformatf("port %0d did not release from an enabled queue", p));
      set_queue_enable(p, 32'hFFFF_FFFF);
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 200);
  endtask

  // RESETS
  logic [15:0] shadow_addr [6];
  logic [31:0] shadow_value [6];

  task automatic shadow_init();
    shadow_addr[0] = A_SEC_HI;
    shadow_addr[1] = A_SEC_LO;
    shadow_addr[2] = A_TIME_NS;
    shadow_addr[3] = A_ADJ_NS;
    shadow_addr[4] = A_KP;
    shadow_addr[5] = A_KI;
    shadow_value[0] = 32'h0000_5A5A;
    shadow_value[1] = 32'h3C3C_C3C3;
    shadow_value[2] = 32'h1234_5678;
    shadow_value[3] = 32'h8001_7FFE;
    shadow_value[4] = 32'h0000_A5A5;
    shadow_value[5] = 32'h0000_0F0F;
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) reg_write(shadow_addr[i], shadow_value[i]);
  endtask

  task automatic shadow_check(input string what);
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) reg_expect(shadow_addr[i], shadow_value[i], what);
  endtask

  // First access after a core reset, in the first clk_fabric cycle after the core side
  // leaves reset. ERROR is allowed for up to 3 clk_fabric cycles after that edge.
  task automatic write_after_core_reset(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int resp;
    int tries;
    tries = 0;
    wait (rst_core_n && core_up_edges >= CORE_EXIT_EDGES);
    do begin
      ahb_xfer(1'b1, addr, data, 3'd2, unused, resp);
      tries++;
      if (resp == 1 && addr_fcyc > core_exit_fcyc + 3)
        fail($sformatf("write to %03h answered ERROR %0d clk_fabric cycles after the core side left reset", addr, addr_fcyc - core_exit_fcyc));
    end while (resp != 0 && tries < 20);
    if (resp != 0) fail("writes keep failing after a core reset");
  endtask

  // A write address phase offered while the fabric side is still in reset, this many
  // clk_fabric edges after rst_fabric_n rose (-1: during rst_fabric_n itself).
  task automatic early_write(input int up_edges, input logic [31:0] data);
    wait (!rst_fabric_n);
    if (up_edges < 0) begin
      @(negedge clk_fabric);
      @(negedge clk_fabric);
    end else begin
      while (!(rst_fabric_n && fabric_up_edges == up_edges)) @(negedge clk_fabric);
    end
    ahb_hsel = 1'b1;
    ahb_haddr = A_SEC_LO;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("write offered %0d clk_fabric edges after rst_fabric_n rose was not ignored", up_edges));
    @(negedge clk_fabric);
    ahb_hwdata = '0;
  endtask

  task automatic test_resets();
    logic [31:0] rdata;
    int resp;
    int length;
    reset_all();
    calibrate('0);
    shadow_init();

    // length of a transfer in fabric cycles
    reg_read(A_KP, rdata);
    length = last_waits + 2;
    $display("AHB transfer takes %0d wait states", last_waits);

    // fabric reset in each cycle of a write and of a read
    /*verilator unroll_disable*/
    for (int i = 0; i <= length + 2; i++) begin
      /*verilator unroll_disable*/
      for (int dir = 0; dir < 2; dir++) begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        old_value = shadow_value[1];
        new_value = ~old_value;
        fork
          ahb_xfer(dir == 0, A_SEC_LO, new_value, 3'd2, rdata, resp);
          begin
            @(negedge clk_fabric);
            repeat (i) @(negedge clk_fabric);
            #0.3;
            fabric_reset_pulse();
          end
        join
        if (dir == 1 && resp == 0 && rdata !== old_value) fail($sformatf("read cut by a fabric reset returned %08h with OKAY", rdata));
        ahb_xfer(1'b0, A_SEC_LO, '0, 3'd2, rdata, resp);
        if (resp != 0) fail($sformatf("first access after a fabric reset answered %0d", resp));
        begin
          logic [31:0] again;
          reg_read(A_SEC_LO, again);
          if (again !== rdata) fail($sformatf("fabric reset in cycle %0d of a %s: first read after it gave %08h, the next %08h",
                                              i, dir == 0 ? "write" : "read", rdata, again));
          rdata = again;
        end
        if (dir == 0) begin
          if (rdata !== old_value && rdata !== new_value) fail($sformatf("write cut by a fabric reset left %08h", rdata));
          shadow_value[1] = rdata;
        end else if (rdata !== old_value) fail("read cut by a fabric reset changed the register");
        /*verilator unroll_disable*/
        for (int j = 0; j < 6; j++) if (j != 1) reg_expect(shadow_addr[j], shadow_value[j], "other registers after a fabric reset");
      end
    end

    // an address phase offered during a fabric reset, or before the fabric side has
    // left it, is not taken
    /*verilator unroll_disable*/
    for (int up_edges = -1; up_edges < FABRIC_EXIT_EDGES; up_edges++) begin
      fork
        fabric_reset_pulse();
        early_write(up_edges, 32'hDEAD_BE00 + 32'(up_edges + 1));
      join
      wait_cycles(40);
      reg_expect(A_SEC_LO, shadow_value[1], $sformatf("write offered %0d clk_fabric edges after rst_fabric_n rose", up_edges));
    end

    // a write as the first access after a fabric reset, in the first cycle after the
    // fabric side leaves reset
    fabric_reset_pulse();
    reg_write(A_ADJ_NS, 32'h0BAD_F00D);
    if (addr_up_edges != FABRIC_EXIT_EDGES)
      fail($sformatf("first write after a fabric reset started %0d clk_fabric edges after rst_fabric_n rose", addr_up_edges));
    reg_expect(A_ADJ_NS, 32'h0BAD_F00D, "write in the first cycle after a fabric reset");
    shadow_value[3] = 32'h0BAD_F00D;

    // a read as the first access after a fabric reset
    fabric_reset_pulse();
    reg_expect(A_ADJ_NS, 32'h0BAD_F00D, "read in the first cycle after a fabric reset");
    if (addr_up_edges != FABRIC_EXIT_EDGES)
      fail($sformatf("first read after a fabric reset started %0d clk_fabric edges after rst_fabric_n rose", addr_up_edges));

    // core reset in each cycle of a write and of a read
    /*verilator unroll_disable*/
    for (int i = 0; i <= length + 2; i++) begin
      /*verilator unroll_disable*/
      for (int dir = 0; dir < 2; dir++) begin
        fork
          ahb_xfer(dir == 0, A_KP, 32'h0000_7E7E, 3'd2, rdata, resp);
          begin
            @(negedge clk_fabric);
            repeat (i) @(negedge clk_fabric);
            #0.7;
            core_reset_pulse();
          end
        join
        if (dir == 1 && resp == 0 && rdata !== shadow_value[4] && rdata !== 32'h0) fail($sformatf("read around a core reset returned %08h with OKAY", rdata));
        clear_core_state();
        write_after_core_reset(A_KI, 32'h0000_0033);
        wait_cycles(30);
        reg_expect(A_KP, 32'h0, "no write is replayed after a core reset");
        reg_expect(A_KI, 32'h33, "write after a core reset");
        shadow_value[4] = 32'h0;
        shadow_value[5] = 32'h33;
        reg_write(A_KP, 32'h0000_A5A5);
        shadow_value[4] = 32'h0000_A5A5;
      end
    end

    // core reset in each cycle of a transfer that another follows at once, so that the
    // second may wait for the first acknowledge to fall
    /*verilator unroll_disable*/
    for (int i = 0; i <= length + 4; i++) begin
      longint first_start;
      first_start = xfer_start_cyc;
      fork
        begin
          ahb_xfer(1'b1, A_KI, 32'h0000_0011, 3'd2, rdata, resp);
          ahb_xfer(1'b1, A_KP, 32'h0000_7E7E, 3'd2, rdata, resp);
        end
        begin
          wait (xfer_start_cyc != first_start);
          repeat (i) @(negedge clk_fabric);
          core_reset_pulse();
        end
      join
      clear_core_state();
      write_after_core_reset(A_KI, 32'h0000_0033);
      wait_cycles(30);
      reg_expect(A_KP, 32'h0, "no write is replayed after a core reset behind another transfer");
      reg_expect(A_KI, 32'h33, "write after a core reset behind another transfer");
    end
    reg_write(A_KP, 32'h0000_A5A5);

    // core resets that start at a falling clk_core edge, at each phase of clk_fabric
    /*verilator unroll_disable*/
    for (int i = 0; i < 12; i++) begin
      repeat (i) @(negedge clk_fabric);
      @(negedge clk_core);
      core_reset_pulse();
      clear_core_state();
      wait_cycles(60);
    end
    write_after_core_reset(A_KP, 32'h0000_A5A5);

    // both together, then each alone in mid-traffic, with an access in the first cycle after
    reset_all();
    calibrate('0);
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      start_traffic();
      wait_cycles(300 + 37 * i);
      traffic_reset(0);
    end
    start_traffic();
    wait_cycles(300);
    traffic_reset(1);
    wait_cycles(300);
    traffic_reset(2);
    start_traffic();
    wait_cycles(500);
    stop_traffic();
  endtask

  task automatic start_traffic();
    rx_activity = 1;
    echo_tx = 1;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      cmpl_mode[p] = 1;
      rel_mode[p] = 1;
      feed_on[p] = 1;
    end
  endtask

  task automatic stop_traffic();
    rx_activity = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) feed_on[p] = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) wait_released(p, 20000);
    echo_tx = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      cmpl_mode[p] = 0;
      rel_mode[p] = 0;
    end
    wait_quiet(2000);
  endtask

  // which: 0 core, 1 fabric, 2 both
  task automatic traffic_reset(input int which);
    logic [31:0] rdata;
    int resp;
    if (which != 1) begin
      rx_activity = 0;
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) cmpl_mode[p] = 0;
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) feed_on[p] = 0;
      quiet_outputs = 1;
      exit_probe = 1;
      fork
        core_reset_pulse();
        if (which == 2) fabric_reset_pulse();
      join
      clear_core_state();
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) desc_out[p].delete();
      // the descriptor still offered is taken after the reset: keep it in the model
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) if (desc_valid[p]) pending[p][desc_data[p][63:59]] = 1;
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) for (int q = 0; q < QUEUE_IDS; q++) if (!(desc_valid[p] && desc_data[p][63:59] == q)) pending[p][q] = 0;
      write_after_core_reset(A_KI, 32'h0000_0044);
      wait_cycles(40);
      exit_probe = 0;
      exit_probe_phase = 1 - exit_probe_phase;
      quiet_outputs = 0;
      calibrate('0);
    end else begin
      fork
        begin
          ahb_xfer(1'b1, A_KI, 32'h0000_0055, 3'd2, rdata, resp);
          ahb_xfer(1'b1, A_KP, 32'h0000_0066, 3'd2, rdata, resp);
          if (resp == 0) ahb_xfer(1'b1, A_KP, 32'h0000_0077, 3'd2, rdata, resp);
        end
        begin
          wait_cycles(3);
          fabric_reset_pulse();
        end
      join
      ahb_xfer(1'b0, A_KI, '0, 3'd2, rdata, resp);
      if (resp != 0 || (rdata !== 32'h55 && rdata !== 32'h44)) fail($sformatf("first read after a fabric reset in mid-traffic: %0d, %08h", resp, rdata));
    end
  endtask

  // X CHECK (four-state simulators only)
  bit xcheck_on = 0;
  always @(negedge clk_core) begin
    if (xcheck_on) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        if ($isunknown(mac_rel_valid[p]) || $isunknown(rxrec_valid[p]) || $isunknown(desc_ready[p]) || $isunknown(cmpl_valid[p]))
          fail($sformatf("port %0d control output unknown", p));
        if (mac_rel_valid[p] === 1'b1 && $isunknown(mac_rel_data[p])) fail($sformatf("port %0d mac_rel_data unknown while valid", p));
        if (rxrec_valid[p] === 1'b1 && $isunknown(rxrec_data[p])) fail($sformatf("port %0d rxrec_data unknown while valid", p));
        if (cmpl_valid[p] === 1'b1 && $isunknown(cmpl_data[p])) fail($sformatf("port %0d cmpl_data unknown while valid", p));
      end
      if ($isunknown(psr_ready)) fail("psr_ready unknown");
    end
  end

  always @(negedge clk_fabric) begin
    if (xcheck_on && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))) fail("AHB control output unknown");
  end

  task automatic test_xcheck();
    reset_all();
    xcheck_on = 1;
    calibrate('0);
    start_traffic();
    wait_cycles(2000);
    stop_traffic();
    test_port_registers();
  endtask

  // MAIN
  initial begin
    longint limit_ns;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (rng == 0) rng = 1;
    $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);
    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "skew": test_skew();
      "queues": test_queues();
      "completions": test_completions();
      "drop_count": test_drop_count();
      "servo": test_servo();
      "registers": test_registers();
      "resets": test_resets();
      "ring": test_ring();
      "xcheck": test_xcheck();
      default: fail($sformatf("unknown test %s", test));
    endcase
    wait_cycles(20);
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      /*verilator unroll_disable*/
      for (int q = 0; q < QUEUES; q++)
        if (sb[p][q].size() > 0 && queue_en[p][q] && rel_mode[p] != 2)
          fail($sformatf("port %0d queue %0d: %0d entries never released", p, q, sb[p][q].size()));
      if (rx_due[p].size() > 0) fail($sformatf("port %0d: RX records missing", p));
      if (cmpl_mode[p] != 2 && cmpl_exp[p].size() > 0) fail($sformatf("port %0d: %0d completions missing", p, cmpl_exp[p].size()));
      $display("port %0d: %0d descriptors, %0d releases, %0d RX records, %0d completions",
               p, desc_accepted[p], releases[p], rx_seen[p], cmpl_seen[p]);
    end
    finished = 1;
    $display("cycles %0d", cyc);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20_000_000.0);
    $display("watchdog: test %s did not finish", test);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
