`timescale 1ns/1ps

module tsu_port_reset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 12;
  localparam int TIMEOUT_CYCLES = 60;
  localparam logic [47:0] SECONDS = 48'h0000_1234_A5A5;
  localparam logic [4:0] QUEUE = 5'd2;
  localparam logic [15:0] DESC_HANDLE = 16'h1234;
  localparam logic [15:0] TX_HANDLE = 16'hBEEF;

  // RUN CONTROL
  string test;
  real period_ns;
  int errors = 0;
  int max_errors = 20;
  longint cyc = 0;

  // CLOCK
  logic clk_core = 1'b0;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) cyc <= cyc + 1;

  // DUT PORTS
  logic          rst_n = 1'b0;
  logic [95:0]   tb_time = '0;
  logic          reg_wr_valid = 1'b0;
  logic [7:0]    reg_wr_addr = '0;
  logic [31:0]   reg_wr_data = '0;
  logic          desc_valid = 1'b0;
  logic          desc_ready;
  logic [63:0]   desc_data = '0;
  logic          cmpl_valid;
  logic          cmpl_ready = 1'b0;
  logic [127:0]  cmpl_data;
  logic          smp_valid;
  logic [64:0]   smp_data;
  logic          evt_desc_drop;
  logic          evt_cmpl_drop;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;
  logic          mac_rx_sof = 1'b0;
  logic          mac_rx_event = 1'b0;
  logic          mac_tx_sof = 1'b0;
  logic [23:0]   mac_tx_tag = '0;
  logic          mac_rel_valid;
  logic          mac_rel_ready = 1'b0;
  logic [23:0]   mac_rel_data;
  logic          rxrec_valid;
  logic [95:0]   rxrec_data;

  tsu_port dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .tb_time       (tb_time),
    .reg_wr_valid  (reg_wr_valid),
    .reg_wr_addr   (reg_wr_addr),
    .reg_wr_data   (reg_wr_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .cmpl_valid    (cmpl_valid),
    .cmpl_ready    (cmpl_ready),
    .cmpl_data     (cmpl_data),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .evt_desc_drop (evt_desc_drop),
    .evt_cmpl_drop (evt_cmpl_drop),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mac_rx_sof    (mac_rx_sof),
    .mac_rx_event  (mac_rx_event),
    .mac_tx_sof    (mac_tx_sof),
    .mac_tx_tag    (mac_tx_tag),
    .mac_rel_valid (mac_rel_valid),
    .mac_rel_ready (mac_rel_ready),
    .mac_rel_data  (mac_rel_data),
    .rxrec_valid   (rxrec_valid),
    .rxrec_data    (rxrec_data)
  );

  // REPORTING
  task automatic fail(input string msg);
    errors++;
    if (errors <= max_errors) $display("ERROR cycle %0d: %s", cyc, msg);
  endtask

  // TIME BUS
  // Seconds and nanoseconds both start nonzero so that every stamp has set
  // bits in each field of a sample.
  logic [31:0] nanoseconds = 32'd5000;

  always @(negedge clk_core) begin
    nanoseconds <= nanoseconds + 32'd1;
    tb_time <= {SECONDS, nanoseconds, 16'h8000};
  end

  // OUTPUTS IN RESET
  // Every output is registered with a synchronous reset, so it is 0 from the
  // first rising edge that samples rst_n low until the edge that samples it
  // high. Inputs are driven and outputs sampled at the falling edge.
  logic reset_acted = 1'b0;

  always @(posedge clk_core) reset_acted <= !rst_n;

  always @(negedge clk_core) begin
    if (reset_acted) begin
      if (desc_ready !== 1'b0) fail($sformatf("desc_ready is %b in reset", desc_ready));
      if (cmpl_valid !== 1'b0) fail($sformatf("cmpl_valid is %b in reset", cmpl_valid));
      if (cmpl_data !== '0) fail($sformatf("cmpl_data is %h in reset", cmpl_data));
      if (smp_valid !== 1'b0) fail($sformatf("smp_valid is %b in reset", smp_valid));
      if (smp_data !== '0) fail($sformatf("smp_data is %h in reset", smp_data));
      if (evt_desc_drop !== 1'b0) fail($sformatf("evt_desc_drop is %b in reset", evt_desc_drop));
      if (evt_cmpl_drop !== 1'b0) fail($sformatf("evt_cmpl_drop is %b in reset", evt_cmpl_drop));
      if (scan_out !== '0) fail($sformatf("scan_out is %h in reset", scan_out));
      if (mac_rel_valid !== 1'b0) fail($sformatf("mac_rel_valid is %b in reset", mac_rel_valid));
      if (mac_rel_data !== '0) fail($sformatf("mac_rel_data is %h in reset", mac_rel_data));
      if (rxrec_valid !== 1'b0) fail($sformatf("rxrec_valid is %b in reset", rxrec_valid));
      if (rxrec_data !== '0) fail($sformatf("rxrec_data is %h in reset", rxrec_data));
    end
  end

  // SAMPLES AND RECORDS
  // Samples are compared on kind, tag and seconds. smp_data keeps its reset
  // value of 0 after a reset until the first sample is loaded.
  logic [32:0] sample_due[$];              // {kind, tag, seconds[15:0]}
  logic [15:0] record_due[$];              // RX tag
  bit          sample_seen = 1'b0;         // a sample has left since the last reset
  int          samples = 0;
  int          records = 0;

  always @(negedge clk_core) begin
    if (reset_acted) begin
      sample_seen = 1'b0;
    end else begin
      if (smp_valid === 1'b1) begin
        samples++;
        sample_seen = 1'b1;
        if (sample_due.size() == 0) begin
          fail($sformatf("sample %h not expected", smp_data));
        end else begin
          logic [32:0] due;
          due = sample_due.pop_front();
          if (smp_data[64:32] !== due) fail($sformatf("sample %h, expected kind, tag and seconds %h", smp_data, due));
          if (smp_data[31:0] == 32'd0) fail("sample has no nanoseconds");
        end
      end else if (smp_valid !== 1'b0) begin
        fail($sformatf("smp_valid is %b", smp_valid));
      end else if (!sample_seen && smp_data !== '0) begin
        fail($sformatf("smp_data is %h after reset before any sample", smp_data));
      end

      if (rxrec_valid === 1'b1) begin
        records++;
        if (record_due.size() == 0) begin
          fail($sformatf("RX record %h not expected", rxrec_data));
        end else begin
          logic [15:0] tag;
          tag = record_due.pop_front();
          if (rxrec_data[95:32] !== {tag, SECONDS}) fail($sformatf("RX record %h, expected tag %h", rxrec_data, tag));
        end
      end else if (rxrec_valid !== 1'b0) begin
        fail($sformatf("rxrec_valid is %b", rxrec_valid));
      end
    end
  end

  // STIMULUS
  logic [15:0] rx_tag = 16'd0;

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk_core);
  endtask

  // one frame start in the current cycle, back to idle in the next
  task automatic rx_frame(input bit event_frame);
    mac_rx_sof = 1'b1;
    mac_rx_event = event_frame;
    record_due.push_back(rx_tag);
    if (event_frame) sample_due.push_back({1'b0, rx_tag, SECONDS[15:0]});
    rx_tag++;
    @(negedge clk_core);
    mac_rx_sof = 1'b0;
    mac_rx_event = 1'b0;
  endtask

  task automatic tx_frame(input logic [15:0] handle);
    mac_tx_sof = 1'b1;
    mac_tx_tag = {3'b001, QUEUE, handle};
    sample_due.push_back({1'b1, handle, SECONDS[15:0]});
    @(negedge clk_core);
    mac_tx_sof = 1'b0;
    mac_tx_tag = '0;
  endtask

  task automatic enqueue(input logic [63:0] word);
    int waited;
    desc_valid = 1'b1;
    desc_data = word;
    waited = 0;
    while (desc_ready !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      @(negedge clk_core);
      waited++;
    end
    if (desc_ready !== 1'b1) fail("descriptor not taken");
    @(negedge clk_core);
    desc_valid = 1'b0;
    desc_data = '0;
  endtask

  task automatic check_drained(input string phase);
    if (sample_due.size() != 0) fail($sformatf("%s: %0d samples missing", phase, sample_due.size()));
    if (record_due.size() != 0) fail($sformatf("%s: %0d RX records missing", phase, record_due.size()));
    sample_due.delete();
    record_due.delete();
  endtask

  // Inputs are active in every reset cycle, the last included, and must all
  // be ignored. The register writes would turn both sample kinds off.
  task automatic reset_with_traffic();
    rst_n = 1'b0;
    cmpl_ready = 1'b1;
    mac_rel_ready = 1'b1;
    desc_data = {QUEUE, 3'b000, DESC_HANDLE, 40'd0};
    for (int i = 0; i < RESET_CYCLES; i++) begin
      mac_rx_sof = i[0];
      mac_rx_event = 1'b1;
      mac_tx_sof = !i[0];
      mac_tx_tag = {3'b001, QUEUE, TX_HANDLE};
      desc_valid = 1'b1;
      reg_wr_valid = 1'b1;
      reg_wr_addr = 8'd3;
      reg_wr_data = 32'd0;
      @(negedge clk_core);
    end
    rst_n = 1'b1;
    mac_rx_sof = 1'b0;
    mac_rx_event = 1'b0;
    mac_tx_sof = 1'b0;
    mac_tx_tag = '0;
    desc_valid = 1'b0;
    desc_data = '0;
    reg_wr_valid = 1'b0;
    reg_wr_addr = '0;
    cmpl_ready = 1'b0;
    mac_rel_ready = 1'b0;
    rx_tag = 16'd0;
  endtask

  // completions lost, queues emptied, no sample or record left over
  task automatic check_quiet(input int n);
    repeat (n) begin
      if (cmpl_valid !== 1'b0) fail("completion after reset");
      if (mac_rel_valid !== 1'b0) fail("release after reset");
      if (evt_desc_drop !== 1'b0 || evt_cmpl_drop !== 1'b0) fail("drop event after reset");
      @(negedge clk_core);
    end
  endtask

  task automatic fill_outputs();
    int waited;
    rx_frame(1'b1);
    @(negedge clk_core);
    rx_frame(1'b0);
    @(negedge clk_core);
    enqueue({QUEUE, 3'b000, DESC_HANDLE, {SECONDS[9:0], 30'd100}});
    tx_frame(TX_HANDLE);
    waited = 0;
    while (!(cmpl_valid === 1'b1 && mac_rel_valid === 1'b1) && waited < TIMEOUT_CYCLES) begin
      @(negedge clk_core);
      waited++;
    end
    if (cmpl_valid !== 1'b1) fail("no completion");
    else if (cmpl_data[31:8] !== {TX_HANDLE, QUEUE, 3'b001} || cmpl_data[127:80] !== SECONDS)
      fail($sformatf("completion %h", cmpl_data));
    else if (cmpl_data[7:0] !== 8'h00)
      fail($sformatf("completion status %02h with no drop since reset", cmpl_data[7:0]));
    if (mac_rel_valid !== 1'b1) fail("no release");
    else if (mac_rel_data !== {3'b000, QUEUE, DESC_HANDLE}) fail($sformatf("release %h", mac_rel_data));
    wait_cycles(SETTLE_CYCLES);
    check_drained("before reset");
    if (smp_data[64] !== 1'b1) fail("the last sample before reset is not the TX sample");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "port_reset";
    $display("test %s period %0.3f ns", test, period_ns);
    if (test != "port_reset") fail($sformatf("unknown test %s", test));
    @(negedge clk_core);

    // first reset, then idle
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    check_quiet(SETTLE_CYCLES);

    // outputs nonzero, then a reset with frames in flight
    fill_outputs();
    rx_frame(1'b1);
    tx_frame(TX_HANDLE);
    sample_due.delete();
    record_due.delete();
    reset_with_traffic();
    check_quiet(SETTLE_CYCLES);
    check_drained("after reset");

    // samples again, with tags from 0
    fill_outputs();

    // a frame start in the first cycle after reset
    reset_with_traffic();
    rx_frame(1'b1);
    wait_cycles(SETTLE_CYCLES);
    check_drained("first cycle after reset");

    $display("%0d samples, %0d RX records", samples, records);
    $display("cycles %0d", cyc);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

  // WATCHDOG
  initial begin
    #(20_000.0);
    $display("watchdog: test %s did not finish", test);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
