`timescale 1ns/1ps

// Port-level cases of tsu_top for the servo samples, the time bus at a second boundary and the AHB read data.
module top_port_cases_tb;

    localparam int PORTS = 4;

    // register map
    localparam logic [15:0] A_ID = 16'h000;
    localparam logic [15:0] A_CTRL = 16'h004;
    localparam logic [15:0] A_STEP_FRAC = 16'h00C;
    localparam logic [15:0] A_SEC_HI = 16'h014;
    localparam logic [15:0] A_SEC_LO = 16'h018;
    localparam logic [15:0] A_TIME_NS = 16'h01C;
    localparam logic [15:0] A_TIME_CMD = 16'h024;
    localparam logic [15:0] A_OFFSET = 16'h048;
    localparam logic [15:0] A_DELAY = 16'h04C;
    localparam logic [15:0] A_COUNT = 16'h054;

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

    // Each reset is held for 20 clk_core cycles, longer than 16 of clk_core
    // and 8 of clk_fabric, and changes off every clock edge.
    task automatic core_reset();
        #0.013;
        rst_core_n = 1'b0;
        repeat (20) @(posedge clk_core);
        #0.05;
        rst_core_n = 1'b1;
    endtask

    task automatic both_resets();
        #0.013;
        rst_core_n = 1'b0;
        rst_fabric_n = 1'b0;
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

    // PORT MONITORS
    // Seen at the falling edge of clk_core, in the cycle that the bench counts.
    typedef struct {
        longint      cycle;
        logic [95:0] data;
    } rx_seen_t;

    typedef struct {
        longint      cycle;
        logic [23:0] data;
    } rel_seen_t;

    rx_seen_t     rx_seen [PORTS][$];
    rel_seen_t    rel_seen [PORTS][$];
    logic [127:0] cmpl_seen [PORTS][$];

    always @(negedge clk_core) begin
        for (int p = 0; p < PORTS; p++) begin
            if (rxrec_valid[p] === 1'b1) begin
                rx_seen[p].push_back('{cycle, rxrec_data[p]});
            end
            if (mac_rel_valid[p] === 1'b1 && mac_rel_ready[p] === 1'b1) begin
                rel_seen[p].push_back('{cycle, mac_rel_data[p]});
            end
            if (cmpl_valid[p] === 1'b1 && cmpl_ready[p] === 1'b1) begin
                cmpl_seen[p].push_back(cmpl_data[p]);
            end
        end
    end

    function automatic logic [79:0] shift_ns(input logic [47:0] sec, input logic [31:0] ns, input int delta);
        longint total;

        total = longint'(ns) + delta;
        if (total < 0) return {sec - 48'd1, 32'(total + 1000000000)};
        if (total >= 1000000000) return {sec + 48'd1, 32'(total - 1000000000)};
        return {sec, 32'(total)};
    endfunction

    task automatic send_record(input int port, input bit kind, input logic [15:0] tag, input logic [79:0] time_value);
        psr_valid = 1'b1;
        psr_data = {2'(port), kind, tag, time_value, 64'h0};
        forever begin
            if (psr_ready === 1'b1) begin
                @(negedge clk_core);
                break;
            end
            @(negedge clk_core);
        end
        psr_valid = 1'b0;
    endtask

    // SERVO SAMPLES IN ONE CYCLE
    // On each port with the servo selecting it: a Sync alone gives the mean
    // path time ms of 700 ns. Then RX and TX event frames start in one cycle.
    // The delay response for the TX frame (900 ns after its stamp) gives
    // delay = (700 + 900) / 2, and the origin record for the RX frame (600 ns
    // before its stamp) gives offset = 600 - 800. Both counts must move, so
    // neither sample of the pair may be lost.
    task automatic frame_start(input int p, input bit rx, input bit tx, input logic [15:0] handle);
        @(negedge clk_core);
        mac_rx_sof[p] = rx;
        mac_rx_event[p] = rx;
        mac_tx_sof[p] = tx;
        mac_tx_tag[p] = {3'b001, 5'd0, handle};
        @(negedge clk_core);
        mac_rx_sof[p] = 1'b0;
        mac_rx_event[p] = 1'b0;
        mac_tx_sof[p] = 1'b0;
        wait_cycles(12);
    endtask

    task automatic test_samples();
        logic [31:0]  count_before;
        logic [31:0]  count_after;
        logic [95:0]  sync_record;
        logic [95:0]  pair_record;
        logic [127:0] completion;
        logic [15:0]  handle;

        both_resets();
        for (int p = 0; p < PORTS; p++) begin
            handle = 16'hC35A ^ 16'(p);
            reg_write(A_CTRL, 32'h8);
            reg_write(A_CTRL, 32'h1 | (32'(p) << 1));
            reg_read(A_COUNT, count_before);

            rx_seen[p].delete();
            frame_start(p, 1'b1, 1'b0, 16'h0);
            if (rx_seen[p].size() != 1) begin
                fail($sformatf("port %0d: %0d RX records for one frame start", p, rx_seen[p].size()));
                continue;
            end
            sync_record = rx_seen[p][0].data;
            send_record(p, 1'b0, sync_record[95:80], shift_ns(sync_record[79:32], sync_record[31:0], -700));
            wait_cycles(40);

            rx_seen[p].delete();
            cmpl_seen[p].delete();
            frame_start(p, 1'b1, 1'b1, handle);
            if (rx_seen[p].size() != 1 || cmpl_seen[p].size() != 1) begin
                fail($sformatf("port %0d: %0d RX records and %0d completions for one pair of frame starts",
                               p, rx_seen[p].size(), cmpl_seen[p].size()));
                continue;
            end
            pair_record = rx_seen[p][0].data;
            completion = cmpl_seen[p][0];
            if (completion[31:16] !== handle) begin
                fail($sformatf("port %0d: completion handle %04h, expected %04h", p, completion[31:16], handle));
            end
            send_record(p, 1'b1, handle, shift_ns(completion[127:80], completion[79:48], 900));
            wait_cycles(40);
            send_record(p, 1'b0, pair_record[95:80], shift_ns(pair_record[79:32], pair_record[31:0], -600));
            wait_cycles(40);

            reg_read(A_COUNT, count_after);
            if (count_after[15:0] != count_before[15:0] + 16'd2) begin
                fail($sformatf("port %0d: %0d offsets computed, expected 2 (the RX sample of the pair lost)",
                               p, 16'(count_after[15:0] - count_before[15:0])));
            end
            if (count_after[31:16] != count_before[31:16] + 16'd1) begin
                fail($sformatf("port %0d: %0d path delays computed, expected 1 (the TX sample of the pair lost)",
                               p, 16'(count_after[31:16] - count_before[31:16])));
            end
            reg_expect(A_DELAY, 32'd800, $sformatf("port %0d, delay from the TX sample of the pair", p));
            reg_expect(A_OFFSET, -32'sd200, $sformatf("port %0d, offset from the RX sample of the pair", p));
            $display("port %0d: SERVO_COUNT %08h before, %08h after the pair", p, count_before, count_after);
        end
        reg_write(A_CTRL, 32'h8);
    endtask

    // RELEASE AT A SECOND BOUNDARY
    // The time is set 2 us before a second ends, and every port gets one
    // descriptor into an empty queue with a deadline in the first nanoseconds
    // of the next second. RX frames start on ports 0 and 1 in turn, one in every
    // cycle, so the stamps give the first cycle k whose time reaches the
    // deadline (a frame start in cycle j is stamped with T(j+1), and its record
    // comes in cycle j+4). With no other entry eligible, mac_rel_valid must
    // rise in cycle k+4 or k+5 on every port.
    localparam logic [29:0] NS_BEFORE_END = 30'd999_998_000;
    localparam logic [4:0]  BOUNDARY_QUEUE = 5'd5;

    bit stamp_frames = 1'b0;

    initial begin
        bit stamping;

        stamping = 1'b0;
        forever begin
            @(negedge clk_core);
            if (stamp_frames) begin
                mac_rx_sof[0] = cycle % 2 == 0;
                mac_rx_sof[1] = cycle % 2 == 1;
                stamping = 1'b1;
            end else if (stamping) begin
                mac_rx_sof[0] = 1'b0;
                mac_rx_sof[1] = 1'b0;
                stamping = 1'b0;
            end
        end
    end

    task automatic send_descriptor(input int p, input logic [63:0] data);
        @(negedge clk_core);
        desc_valid[p] = 1'b1;
        desc_data[p] = data;
        do begin
            @(negedge clk_core);
        end while (desc_ready[p] !== 1'b1);
        desc_valid[p] = 1'b0;
    endtask

    task automatic test_boundary();
        logic [47:0] sec;
        logic [47:0] next_sec;
        logic [29:0] deadline_ns;
        logic [15:0] handle;
        longint      reached;
        longint      start;
        bit          all_released;

        both_resets();
        for (int round = 0; round < 3; round++) begin
            sec = 48'h0000_5A5A_0100 + 48'(round * 7);
            next_sec = sec + 48'd1;
            deadline_ns = round == 2 ? 30'd1 : 30'd0;
            reg_write(A_SEC_HI, 32'(sec[47:32]));
            reg_write(A_SEC_LO, sec[31:0]);
            reg_write(A_TIME_NS, 32'(NS_BEFORE_END));
            reg_write(A_TIME_CMD, 32'h1);
            wait_cycles(20);

            for (int p = 0; p < PORTS; p++) begin
                rel_seen[p].delete();
                rx_seen[p].delete();
                handle = 16'hB000 + 16'(16 * round + p);
                send_descriptor(p, {BOUNDARY_QUEUE, 3'b000, handle, next_sec[9:0], deadline_ns});
            end
            stamp_frames = 1'b1;
            start = cycle;
            do begin
                wait_cycles(1);
                all_released = 1'b1;
                for (int p = 0; p < PORTS; p++) begin
                    if (rel_seen[p].size() == 0) all_released = 1'b0;
                end
            end while (!all_released && cycle < start + 4000);
            wait_cycles(8);
            stamp_frames = 1'b0;
            wait_cycles(8);

            // the first stamp that reaches the deadline, with the cycle before it stamped too
            reached = -1;
            for (int p = 0; p < 2; p++) begin
                foreach (rx_seen[p][m]) begin
                    if (rx_seen[p][m].data[79:32] == next_sec && rx_seen[p][m].data[31:0] >= 32'(deadline_ns)
                        && (reached < 0 || rx_seen[p][m].cycle - 3 < reached)) begin
                        reached = rx_seen[p][m].cycle - 3;
                    end
                end
            end
            if (reached < 0) begin
                fail($sformatf("round %0d: no RX stamp reached the deadline", round));
                continue;
            end
            begin
                bit before_seen = 1'b0;
                for (int p = 0; p < 2; p++) begin
                    foreach (rx_seen[p][m]) begin
                        if (rx_seen[p][m].cycle - 3 == reached - 1) begin
                            before_seen = 1'b1;
                            if ({rx_seen[p][m].data[79:32], rx_seen[p][m].data[31:0]} >= {next_sec, 32'(deadline_ns)}) begin
                                fail($sformatf("round %0d: stamps out of order around the deadline", round));
                            end
                        end
                    end
                end
                if (!before_seen) begin
                    fail($sformatf("round %0d: cycle %0d before the deadline was not stamped", round, reached - 1));
                end
            end

            for (int p = 0; p < PORTS; p++) begin
                handle = 16'hB000 + 16'(16 * round + p);
                if (rel_seen[p].size() != 1) begin
                    fail($sformatf("round %0d: port %0d released %0d descriptors, expected 1", round, p, rel_seen[p].size()));
                    continue;
                end
                if (rel_seen[p][0].data !== {3'b000, BOUNDARY_QUEUE, handle}) begin
                    fail($sformatf("round %0d: port %0d released %06h, expected %06h", round, p, rel_seen[p][0].data,
                                   {3'b000, BOUNDARY_QUEUE, handle}));
                end
                if (rel_seen[p][0].cycle < reached + 4 || rel_seen[p][0].cycle > reached + 5) begin
                    fail($sformatf("round %0d: port %0d released in cycle k+%0d for a deadline of %0d ns into second %0d first reached in cycle k, expected k+4 or k+5",
                                   round, p, rel_seen[p][0].cycle - reached, deadline_ns, next_sec));
                end
            end
            $display("round %0d: deadline %0d ns into second %0d reached in cycle %0d, released in cycles %0d %0d %0d %0d",
                     round, deadline_ns, next_sec, reached, rel_seen[0].size() > 0 ? rel_seen[0][0].cycle : -1,
                     rel_seen[1].size() > 0 ? rel_seen[1][0].cycle : -1, rel_seen[2].size() > 0 ? rel_seen[2][0].cycle : -1,
                     rel_seen[3].size() > 0 ? rel_seen[3][0].cycle : -1);
        end
    endtask

    // READ DATA THROUGH A FABRIC RESET ALONE
    // A read leaves its data on ahb_hrdata. A fabric reset alone then clears
    // it: from the second clk_fabric edge after rst_fabric_n falls, through
    // the reset, until the next transfer is answered, ahb_hrdata is 0. That
    // transfer is a read whose address phase falls on the first clk_fabric
    // edge after the fabric side has left reset.
    bit rdata_zero = 1'b0;

    always @(negedge clk_fabric) begin
        if (rdata_zero && ahb_hrdata !== 32'h0) begin
            fail($sformatf("ahb_hrdata %08h after a fabric reset, expected 0", ahb_hrdata));
        end
    end

    task automatic test_fabric_rdata();
        logic [15:0] address;
        logic [31:0] expected;
        int          waits;

        both_resets();
        for (int round = 0; round < 2; round++) begin
            address = round == 0 ? A_ID : A_STEP_FRAC;
            expected = round == 0 ? 32'h5453_0002 : 32'h2D2D_2D2D;
            reg_expect(address, expected, "before the fabric reset");
            wait_cycles(10);
            if (ahb_hrdata !== expected) begin
                fail($sformatf("ahb_hrdata %08h after the read of %03h, expected %08h", ahb_hrdata, address, expected));
            end

            @(posedge clk_fabric);
            #0.013;
            rst_fabric_n = 1'b0;
            repeat (2) @(posedge clk_fabric);
            rdata_zero = 1'b1;
            repeat (20) @(posedge clk_core);
            #0.05;
            rst_fabric_n = 1'b1;

            // the fabric side leaves reset on the third rising edge after the
            // release, so the address phase is driven after it
            repeat (3) @(posedge clk_fabric);
            @(negedge clk_fabric);
            ahb_hsel = 1'b1;
            ahb_haddr = address;
            ahb_htrans = 2'b10;
            ahb_hwrite = 1'b0;
            ahb_hsize = 3'd2;
            @(posedge clk_fabric);
            #0.1;
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            waits = 0;
            do begin
                @(posedge clk_fabric);
                #0.1;
                waits++;
            end while (ahb_hreadyout !== 1'b1 && waits < 400);
            rdata_zero = 1'b0;
            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== expected) begin
                fail($sformatf("first read of %03h after the fabric reset: hreadyout %b hresp %b hrdata %08h, expected %08h",
                               address, ahb_hreadyout, ahb_hresp, ahb_hrdata, expected));
            end
            $display("round %0d: read of %03h answered %08h after the fabric reset, %0d wait states", round, address,
                     ahb_hrdata, waits);
            wait_cycles(20);
        end
    endtask

    // MAIN
    initial begin
        if (!$value$plusargs("test=%s", test)) test = "samples";
        $display("test %s period %0.3f ns", test, period_ns);
        case (test)
            "samples": test_samples();
            "boundary": test_boundary();
            "fabric_rdata": test_fabric_rdata();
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
        #(2_000_000.0);
        $display("watchdog: test %s did not finish", test);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
