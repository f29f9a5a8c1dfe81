`timescale 1ns/1ps

// Four-state runs of tsu_top around its resets, with the servo and the event counters busy.
module top_reset_x_tb;

    localparam int PORTS = 4;

    // register map
    localparam logic [15:0] A_ID = 16'h000;
    localparam logic [15:0] A_CTRL = 16'h004;
    localparam logic [15:0] A_WEIGHT = 16'h010;
    localparam logic [15:0] A_KP = 16'h040;
    localparam logic [15:0] A_KI = 16'h044;
    localparam logic [15:0] A_OFFSET = 16'h048;
    localparam logic [15:0] A_DELAY = 16'h04C;
    localparam logic [15:0] A_RATE = 16'h050;
    localparam logic [15:0] A_COUNT = 16'h054;
    localparam logic [15:0] A_DESC_DROP = 16'h200;
    localparam logic [15:0] A_CMPL_DROP = 16'h204;

    // every readable word of the map: timer and servo words, partition copies, drop counters
    localparam int READ_WORDS = 20 + 16 + 8;

    function automatic logic [15:0] map_word(input int n);
        if (n < 14) return 16'(4 * n);
        if (n < 20) return 16'h040 + 16'(4 * (n - 14));
        if (n < 36) return 16'h100 + 16'(16'h40 * ((n - 20) / 4)) + 16'(4 * ((n - 20) % 4));
        return 16'h200 + 16'(4 * (n - 36));
    endfunction

    // RUN CONTROL
    longint cycle = 0;
    string test;
    real   period_ns = 1.176;
    int    errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 40) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // CLOCKS AND RESETS
    logic   clk_core = 1'b0;
    logic   clk_fabric = 1'b0;
    logic   rst_core_n = 1'b0;
    logic   rst_fabric_n = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk_core = ~clk_core;
        end
    end

    // fabric clock at 500 MHz, off the core clock's edges
    initial begin
        #0.37;
        forever begin
            #1.0;
            clk_fabric = ~clk_fabric;
        end
    end

    always @(posedge clk_core) cycle <= cycle + 1;

    task automatic wait_cycles(input int n);
        repeat (n) @(negedge clk_core);
    endtask

    int queue_held = 0;  // entries in queue 31 of each port

    // Each reset is held for 20 clk_core cycles, longer than 16 of clk_core
    // and 8 of clk_fabric, and changes off every clock edge.
    task automatic core_reset();
        #0.013;
        rst_core_n = 1'b0;
        queue_held = 0;
        repeat (20) @(posedge clk_core);
        #0.05;
        rst_core_n = 1'b1;
    endtask

    task automatic both_resets();
        #0.013;
        rst_core_n = 1'b0;
        rst_fabric_n = 1'b0;
        queue_held = 0;
        repeat (20) @(posedge clk_core);
        #0.05;
        rst_core_n = 1'b1;
        rst_fabric_n = 1'b1;
        wait_cycles(40);
    endtask

    // DUT PORTS
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [39:0] scan_in = '0;
    logic [39:0] scan_out;

    logic         mac_rx_sof [PORTS];
    logic         mac_rx_event [PORTS];
    logic         mac_tx_sof [PORTS];
    logic [23:0]  mac_tx_tag [PORTS];
    logic         mac_rel_valid [PORTS];
    logic         mac_rel_ready [PORTS];
    logic [23:0]  mac_rel_data [PORTS];
    logic         rxrec_valid [PORTS];
    logic [95:0]  rxrec_data [PORTS];
    logic         desc_valid [PORTS];
    logic         desc_ready [PORTS];
    logic [63:0]  desc_data [PORTS];
    logic         cmpl_valid [PORTS];
    logic         cmpl_ready [PORTS];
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
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;

    initial begin
        for (int p = 0; p < PORTS; p++) begin
            mac_rx_sof[p] = 1'b0;
            mac_rx_event[p] = 1'b0;
            mac_tx_sof[p] = 1'b0;
            mac_tx_tag[p] = '0;
            mac_rel_ready[p] = 1'b1;
            desc_valid[p] = 1'b0;
            desc_data[p] = '0;
            cmpl_ready[p] = 1'b1;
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
        .ahb_hready      (ahb_hreadyout),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hresp       (ahb_hresp)
    );

    // UNKNOWN OUTPUTS
    // From the end of the first reset on, in every cycle, resets included.
    bit xcheck_on = 1'b0;

    always @(negedge clk_core) begin
        if (xcheck_on) begin
            for (int p = 0; p < PORTS; p++) begin
                if ($isunknown({mac_rel_valid[p], rxrec_valid[p], desc_ready[p], cmpl_valid[p]})) begin
                    fail($sformatf("port %0d control output unknown", p));
                end
                if (mac_rel_valid[p] === 1'b1 && $isunknown(mac_rel_data[p])) begin
                    fail($sformatf("port %0d mac_rel_data unknown while valid", p));
                end
                if (rxrec_valid[p] === 1'b1 && $isunknown(rxrec_data[p])) begin
                    fail($sformatf("port %0d rxrec_data unknown while valid", p));
                end
                if (cmpl_valid[p] === 1'b1 && $isunknown(cmpl_data[p])) begin
                    fail($sformatf("port %0d cmpl_data unknown while valid", p));
                end
            end
            if ($isunknown(psr_ready)) begin
                fail("psr_ready unknown");
            end
        end
    end

    always @(negedge clk_fabric) begin
        if (xcheck_on && $isunknown({ahb_hreadyout, ahb_hresp})) begin
            fail("AHB control output unknown");
        end
    end

    // Steering pulses are counted to show that the filter's output reached the
    // timer; they are not outputs of tsu_top.
    longint unsigned pulses = 0;

    always @(posedge clk_core) begin
        if (dut.u_servo.pulse_inc === 1'b1 || dut.u_servo.pulse_dec === 1'b1) begin
            pulses++;
        end
    end

    // AHB-LITE MASTER
    // resp: 0 OKAY, 1 ERROR
    task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output int resp);
        int waits;

        @(negedge clk_fabric);
        while (ahb_hreadyout !== 1'b1) begin
            @(negedge clk_fabric);
        end
        ahb_hsel = 1'b1;
        ahb_haddr = address;
        ahb_htrans = 2'b10;
        ahb_hwrite = write;
        ahb_hsize = 3'd2;
        @(negedge clk_fabric);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = write ? wdata : 32'h0;
        waits = 0;
        while (ahb_hreadyout !== 1'b1 && waits < 400) begin
            @(negedge clk_fabric);
            waits++;
        end
        if (waits >= 400) begin
            fail($sformatf("AHB transfer to %03h never completed", address));
        end
        rdata = ahb_hrdata;
        resp = ahb_hresp === 1'b1 ? 1 : 0;
        if (!write && $isunknown(rdata)) begin
            fail($sformatf("read of %03h returns unknown data %08h", address, rdata));
        end
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused;
        int          resp;

        ahb_transfer(1'b1, address, data, unused, resp);
        if (resp != 0) begin
            fail($sformatf("write to %03h answered ERROR", address));
        end
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
        int resp;

        ahb_transfer(1'b0, address, 32'h0, data, resp);
        if (resp != 0) begin
            fail($sformatf("read of %03h answered ERROR", address));
        end
    endtask

    task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;

        reg_read(address, data);
        if (data !== expected) begin
            fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
        end
    endtask

    task automatic read_map(input string what);
        logic [31:0] data;

        for (int n = 0; n < READ_WORDS; n++) begin
            reg_read(map_word(n), data);
        end
        $display("cycle %0d: %0d words read, %s", cycle, READ_WORDS, what);
    endtask

    // TRAFFIC
    // Each port has a frame process: RX frames on ports 1 to 3 and TX frames
    // on every port at the gaps given, and the servo's event frames on port 0
    // when asked for. Frame starts are at least two cycles apart.
    int          rx_gap [PORTS];               // 0: none
    int          tx_gap [PORTS];               // 0: none
    bit          rx_event_request = 1'b0;
    bit          tx_event_request = 1'b0;
    logic [15:0] tx_event_handle;
    logic [15:0] tx_handle [PORTS];

    initial begin
        for (int p = 0; p < PORTS; p++) begin
            rx_gap[p] = 0;
            tx_gap[p] = 0;
            tx_handle[p] = 16'h0;
        end
    end

    for (genvar p = 0; p < PORTS; p++) begin : g_frames
        initial begin
            int rx_since;
            int tx_since;

            rx_since = 0;
            tx_since = 0;
            forever begin
                @(negedge clk_core);
                mac_rx_sof[p] = 1'b0;
                mac_rx_event[p] = 1'b0;
                mac_tx_sof[p] = 1'b0;
                rx_since++;
                tx_since++;

                if (p == 0 && rx_event_request && rx_since >= 2) begin
                    rx_since = 0;
                    rx_event_request = 1'b0;
                    mac_rx_sof[p] = 1'b1;
                    mac_rx_event[p] = 1'b1;
                end else if (p != 0 && rx_gap[p] > 0 && rx_since >= rx_gap[p]) begin
                    rx_since = 0;
                    mac_rx_sof[p] = 1'b1;
                end

                if (p == 0 && tx_event_request && tx_since >= 2) begin
                    tx_since = 0;
                    tx_event_request = 1'b0;
                    mac_tx_sof[p] = 1'b1;
                    mac_tx_tag[p] = {3'b001, 5'd0, tx_event_handle};
                end else if (tx_gap[p] > 0 && tx_since >= tx_gap[p]) begin
                    tx_since = 0;
                    mac_tx_sof[p] = 1'b1;
                    mac_tx_tag[p] = {3'b000, 5'd1, tx_handle[p]};
                    tx_handle[p]++;
                end
            end
        end
    end

    // DESCRIPTOR DROPS
    // Queue 31 of every port is filled with entries whose deadline lies 256 s
    // ahead, which no run reaches, so that each descriptor after its 34th is
    // dropped as the queue is full. A core reset empties the queue.
    localparam int QUEUE_DEPTH = 34;
    localparam logic [39:0] HELD_DEADLINE = {10'd256, 30'd0};

    task automatic drop_descriptors(input int count);
        int total;

        total = QUEUE_DEPTH - queue_held + count;
        queue_held = QUEUE_DEPTH;
        for (int n = 0; n < total; n++) begin
            @(negedge clk_core);
            for (int p = 0; p < PORTS; p++) begin
                desc_valid[p] = 1'b1;
                desc_data[p] = {5'd31, 3'b000, 16'(16'hE000 + n), HELD_DEADLINE};
            end
            do begin
                @(negedge clk_core);
            end while (desc_ready[0] !== 1'b1 || desc_ready[1] !== 1'b1 || desc_ready[2] !== 1'b1
                       || desc_ready[3] !== 1'b1);
            @(negedge clk_core);
            for (int p = 0; p < PORTS; p++) begin
                desc_valid[p] = 1'b0;
            end
        end
    endtask

    // SERVO ROUND
    // An RX event frame on port 0 and its origin record 700 ns earlier, then a
    // TX event frame and its delay response record 900 ns after the RX stamp.
    logic [95:0] rx_last;
    longint      rx_last_cycle = -1;

    always @(negedge clk_core) begin
        if (rxrec_valid[0] === 1'b1) begin
            rx_last = rxrec_data[0];
            rx_last_cycle = cycle;
        end
    end

    task automatic send_record(input bit kind, input logic [15:0] tag, input logic [47:0] sec, input logic [31:0] ns,
                               input logic [63:0] correction);
        psr_valid = 1'b1;
        psr_data = {2'd0, kind, tag, sec, ns, correction};
        forever begin
            if (psr_ready === 1'b1) begin
                @(negedge clk_core);
                break;
            end
            @(negedge clk_core);
        end
        psr_valid = 1'b0;
    endtask

    function automatic logic [79:0] shift_ns(input logic [47:0] sec, input logic [31:0] ns, input int delta);
        longint total;

        total = longint'(ns) + delta;
        if (total < 0) return {sec - 48'd1, 32'(total + 1000000000)};
        if (total >= 1000000000) return {sec + 48'd1, 32'(total - 1000000000)};
        return {sec, 32'(total)};
    endfunction

    task automatic servo_round(input logic [15:0] handle);
        longint      sent;
        logic [15:0] tag;
        logic [79:0] time_value;

        sent = cycle;
        rx_event_request = 1'b1;
        wait (!rx_event_request);
        wait_cycles(7);
        if (rx_last_cycle <= sent) begin
            fail("no RX record for the servo's event frame");
            return;
        end
        tag = rx_last[95:80];
        time_value = shift_ns(rx_last[79:32], rx_last[31:0], -700);
        send_record(1'b0, tag, time_value[79:32], time_value[31:0], 64'h0000_0000_0064_0000);

        tx_event_handle = handle;
        tx_event_request = 1'b1;
        wait (!tx_event_request);
        wait_cycles(12);
        time_value = shift_ns(rx_last[79:32], rx_last[31:0], 900);
        send_record(1'b1, handle, time_value[79:32], time_value[31:0], 64'h0);
        wait_cycles(20);
    endtask

    task automatic servo_start();
        reg_write(A_WEIGHT, 32'h0010_0000);
        reg_write(A_KP, 32'd65535);
        reg_write(A_KI, 32'd64);
        reg_write(A_CTRL, 32'h1);
    endtask

    // SERVO ENABLED AFTER RESET
    task automatic test_servo_x();
        logic [31:0] data;

        both_resets();
        xcheck_on = 1'b1;
        read_map("after reset");
        reg_expect(A_OFFSET, 32'h0, "after reset");
        reg_expect(A_DELAY, 32'h0, "after reset");
        reg_expect(A_RATE, 32'h0, "after reset");
        reg_expect(A_COUNT, 32'h0, "after reset");
        for (int p = 0; p < PORTS; p++) begin
            reg_expect(A_DESC_DROP + 16'(8 * p), 32'h0, "after reset");
            reg_expect(A_CMPL_DROP + 16'(8 * p), 32'h0, "after reset");
        end

        servo_start();
        for (int p = 0; p < PORTS; p++) begin
            rx_gap[p] = 5;
            tx_gap[p] = 6;
        end
        for (int n = 0; n < 12; n++) begin
            servo_round(16'h5000 + 16'(n));
            if (n % 4 == 3) begin
                drop_descriptors(2);
                read_map($sformatf("after servo round %0d", n));
            end
        end
        wait_cycles(200);
        read_map("with the servo running");

        reg_read(A_COUNT, data);
        if (data[15:0] == 16'd0 || data[31:16] == 16'd0) begin
            fail($sformatf("the servo computed no offset or no delay: SERVO_COUNT %08h", data));
        end
        reg_read(A_RATE, data);
        if (data == 32'd0) begin
            fail("the servo's rate stayed 0");
        end
        reg_read(A_DESC_DROP, data);
        if (data == 32'd0) begin
            fail("no descriptor drop counted");
        end
        if (pulses == 0) begin
            fail("no steering pulse");
        end
        $display("servo: SERVO_COUNT read, %0d steering pulses", pulses);
    endtask

    // FIRST READ AFTER A CORE RESET ALONE
    // For each counter in turn: drops and servo rounds until every counter
    // reads non-zero, then traffic without drops, a core reset in its middle
    // and, from the first fabric cycle after rst_core_n rises, a read of that
    // counter. Reads answered ERROR, which the core reset can cause for a few
    // cycles, are repeated; the first answered OKAY must give the reset value.
    localparam int COUNTERS = 12;

    function automatic logic [15:0] counter_word(input int n);
        if (n < 4) return A_CMPL_DROP + 16'(8 * n);
        if (n < 8) return A_DESC_DROP + 16'(8 * (n - 4));
        return A_OFFSET + 16'(4 * (n - 8));
    endfunction

    task automatic busy_counters(input int round);
        logic [31:0] data;

        // ring full and frames dropped on every port
        for (int p = 0; p < PORTS; p++) begin
            cmpl_ready[p] = 1'b0;
            tx_gap[p] = 2;
            rx_gap[p] = 3;
        end
        servo_start();
        for (int n = 0; n < 3; n++) begin
            servo_round(16'h6000 + 16'(16 * round + n));
        end
        drop_descriptors(3);
        wait_cycles(700);

        for (int n = 0; n < COUNTERS; n++) begin
            reg_read(counter_word(n), data);
            if (data == 32'd0) begin
                fail($sformatf("round %0d: register %03h reads 0 before the reset", round, counter_word(n)));
            end
        end

        // traffic goes on, with the ring draining and no drops
        for (int p = 0; p < PORTS; p++) begin
            cmpl_ready[p] = 1'b1;
            tx_gap[p] = 5;
        end
        wait_cycles(1500);
    endtask

    task automatic test_reset_read();
        logic [31:0] data;
        int          resp;
        int          refused;

        both_resets();
        xcheck_on = 1'b1;
        for (int round = 0; round < COUNTERS; round++) begin
            busy_counters(round);
            core_reset();
            refused = 0;
            forever begin
                ahb_transfer(1'b0, counter_word(round), 32'h0, data, resp);
                if (resp == 0) break;
                refused++;
                if (refused > 20) begin
                    fail("reads answered ERROR long after the core reset");
                    break;
                end
            end
            $display("round %0d: register %03h reads %08h in the first access answered OKAY after the core reset (%0d answered ERROR)",
                     round, counter_word(round), data, refused);
            if (data !== 32'h0) begin
                fail($sformatf("register %03h reads %08h in the first access after a core reset, expected 0",
                               counter_word(round), data));
            end
            for (int n = 0; n < COUNTERS; n++) begin
                reg_expect(counter_word(n), 32'h0, $sformatf("round %0d, after the core reset", round));
            end
        end
    endtask

    // MAIN
    initial begin
        if (!$value$plusargs("test=%s", test)) test = "servo_x";
        $display("test %s period %0.3f ns", test, period_ns);
        case (test)
            "servo_x": test_servo_x();
            "reset_read": test_reset_read();
            default: fail($sformatf("unknown test %s", test));
        endcase
        wait_cycles(20);
        $display("cycles %0d", cycle);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

    // WATCHDOG
    initial begin
        #(5_000_000.0);
        $display("watchdog: test %s did not finish", test);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
