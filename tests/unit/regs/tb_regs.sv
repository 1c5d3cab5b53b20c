// ============================================================================
// tb_regs.sv : register file unit testbench
// ============================================================================
`timescale 1ns/1ps

module tb_regs;

    localparam real CLK_HALF = 4.34;

    // The bench drives every input DRIVE after a rising edge and samples the
    // bus at the falling edge of s_axil_aclk, where nothing changes, so no
    // result depends on the order of processes at an edge.
    localparam real DRIVE = 1.0;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // Both clocks come from delays, never from a clocked assignment, so every
    // flop of either domain sees the other's values from before the edge.
    // +phase=1 aligns s_axil_aclk with the odd clk edges.
    reg  clk = 1'b0;
    reg  aclk = 1'b0;
    int  phase = 0;
    realtime aclk_start;

    initial begin
        #(CLK_HALF);
        forever begin
            clk = 1'b1;
            #(CLK_HALF);
            clk = 1'b0;
            #(CLK_HALF);
        end
    end

    initial begin
        if (!$value$plusargs("phase=%d", phase)) phase = 0;
        aclk_start = CLK_HALF + phase * 2.0 * CLK_HALF;
        #(aclk_start);
        forever begin
            aclk = 1'b1;
            #(2.0 * CLK_HALF);
            aclk = 1'b0;
            #(2.0 * CLK_HALF);
        end
    end

    // ------------------------------------------------------------------------
    // Synchronized resets
    // ------------------------------------------------------------------------
    // Each reset takes and leaves effect on an edge of its own clock, as the
    // reset synchronizers at the top make it.
    reg core_reset_request = 1'b1;
    reg axil_reset_request = 1'b1;
    reg rst_n = 1'b0;
    reg aresetn = 1'b0;

    always @(posedge clk) rst_n <= ~core_reset_request;
    always @(posedge aclk) aresetn <= ~axil_reset_request;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    reg         awvalid = 0;
    reg  [7:0]  awaddr = 0;
    reg         wvalid = 0;
    reg  [31:0] wdata = 0;
    reg  [3:0]  wstrb = 0;
    reg         bready = 0;
    reg         arvalid = 0;
    reg  [7:0]  araddr = 0;
    reg         rready = 0;
    wire        awready;
    wire        wready;
    wire        bvalid;
    wire [1:0]  bresp;
    wire        arready;
    wire        rvalid;
    wire [31:0] rdata;
    wire [1:0]  rresp;
    wire        irq;
    wire [7:0]  cfg_threshold;
    wire        cfg_drop_failed;

    reg         ev_frame_done = 0;
    reg         ev_fcs_fail = 0;
    reg         ev_phr_error = 0;
    reg         ev_rs_fail = 0;
    reg         cfg_valid = 0;
    reg  [1:0]  cfg_rate = 0;
    reg         cfg_code = 0;
    reg  [9:0]  cfg_length = 0;
    reg         cfg_error = 0;
    reg         core_busy = 0;
    reg         bist_busy = 0;

    weardec_regs dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .s_axil_aclk     (aclk),
        .s_axil_aresetn  (aresetn),
        .s_axil_awvalid  (awvalid),
        .s_axil_awready  (awready),
        .s_axil_awaddr   (awaddr),
        .s_axil_awprot   (3'b000),
        .s_axil_wvalid   (wvalid),
        .s_axil_wready   (wready),
        .s_axil_wdata    (wdata),
        .s_axil_wstrb    (wstrb),
        .s_axil_bvalid   (bvalid),
        .s_axil_bready   (bready),
        .s_axil_bresp    (bresp),
        .s_axil_arvalid  (arvalid),
        .s_axil_arready  (arready),
        .s_axil_araddr   (araddr),
        .s_axil_arprot   (3'b000),
        .s_axil_rvalid   (rvalid),
        .s_axil_rready   (rready),
        .s_axil_rdata    (rdata),
        .s_axil_rresp    (rresp),
        .s_axil_irq      (irq),
        .cfg_threshold   (cfg_threshold),
        .cfg_drop_failed (cfg_drop_failed),
        .ev_frame_done   (ev_frame_done),
        .ev_fcs_fail     (ev_fcs_fail),
        .ev_phr_error    (ev_phr_error),
        .ev_rs_fail      (ev_rs_fail),
        .cfg_valid       (cfg_valid),
        .cfg_rate        (cfg_rate),
        .cfg_code        (cfg_code),
        .cfg_length      (cfg_length),
        .cfg_error       (cfg_error),
        .core_busy       (core_busy),
        .bist_busy       (bist_busy)
    );

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam [7:0] ID          = 8'h00;
    localparam [7:0] CTRL        = 8'h04;
    localparam [7:0] STATUS      = 8'h08;
    localparam [7:0] IRQ_STATUS  = 8'h0C;
    localparam [7:0] IRQ_ENABLE  = 8'h10;
    localparam [7:0] FRAMES      = 8'h14;
    localparam [7:0] FCS_FAILS   = 8'h18;
    localparam [7:0] PHR_ERRORS  = 8'h1C;
    localparam [7:0] RS_FAILS    = 8'h20;
    localparam [7:0] LAST_PHR    = 8'h24;
    localparam [7:0] COUNT_CLEAR = 8'h28;

    localparam [31:0] BLOCK_ID     = 32'h57440003;
    localparam [31:0] STATUS_LIMIT = 32'h4;

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t: %s", $time, message);
    endtask

    task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] want);
        if (seen !== want) fail($sformatf("%s read 0x%08x, expected 0x%08x", what, seen, want));
    endtask

    // ------------------------------------------------------------------------
    // Ready policies
    // ------------------------------------------------------------------------
    // 0 always ready, 1 random, 2 held low
    int bready_mode = 0;
    int rready_mode = 0;

    always @(posedge aclk) begin
        #(DRIVE);
        case (bready_mode)
            0: bready = 1'b1;
            1: bready = 1'($urandom_range(0, 1));
            default: bready = 1'b0;
        endcase
        case (rready_mode)
            0: rready = 1'b1;
            1: rready = 1'($urandom_range(0, 1));
            default: rready = 1'b0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Protocol monitor
    // ------------------------------------------------------------------------
    int      write_fires = 0;
    int      write_responses = 0;
    int      read_fires = 0;
    int      read_responses = 0;
    realtime last_write_fire = 0;
    realtime last_read_fire = 0;
    reg      bvalid_held = 0;
    reg      rvalid_held = 0;
    reg [31:0] rdata_held = 0;

    // Values held over the next rising edge of s_axil_aclk
    reg        aw_fire = 0;
    reg        b_fire = 0;
    reg        ar_fire = 0;
    reg        r_fire = 0;
    reg [31:0] r_data = 0;

    always @(negedge aclk) begin
        aw_fire = awvalid && awready && wvalid;
        b_fire = bvalid && bready;
        ar_fire = arvalid && arready;
        r_fire = rvalid && rready;
        r_data = rdata;
        if (awready !== wready) fail("awready and wready differ");
        if (awready && !(awvalid && wvalid)) fail("awready without both valids");
        if (aw_fire) begin
            write_fires++;
            last_write_fire = $realtime + 2.0 * CLK_HALF;
        end
        if (b_fire) write_responses++;
        if (ar_fire) begin
            read_fires++;
            last_read_fire = $realtime + 2.0 * CLK_HALF;
        end
        if (r_fire) read_responses++;
        if (write_responses > write_fires) fail("write response without a write");
        if (read_responses > read_fires) fail("read response without a read");
        if (bvalid_held && !bvalid && aresetn) fail("bvalid dropped before bready");
        if (rvalid_held && !rvalid && aresetn) fail("rvalid dropped before rready");
        if (rvalid_held && rvalid && rdata !== rdata_held) fail("rdata changed while stalled");
        if (aresetn && (bresp !== 2'b00 || rresp !== 2'b00)) fail("response is not OKAY");
        if (!aresetn && (awready || wready || arready || bvalid || rvalid || irq)) fail("output high during register reset");
        bvalid_held = bvalid & ~bready;
        rvalid_held = rvalid & ~rready;
        rdata_held = rdata;
    end

    // ------------------------------------------------------------------------
    // Bus tasks
    // ------------------------------------------------------------------------
    task automatic aclk_cycles(input int count);
        if (count > 0) begin
            repeat (count) @(posedge aclk);
            #(DRIVE);
        end
    endtask

    task automatic clk_cycles(input int count);
        if (count > 0) begin
            repeat (count) @(posedge clk);
            #(DRIVE);
        end
    endtask

    // Each task starts DRIVE after an s_axil_aclk edge and ends likewise.
    task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes);
        awvalid = 1'b1;
        awaddr = address;
        wvalid = 1'b1;
        wdata = data;
        wstrb = strobes;
        do aclk_cycles(1); while (!aw_fire);
        awvalid = 1'b0;
        wvalid = 1'b0;
        while (!b_fire) aclk_cycles(1);
        aclk_cycles(1);
    endtask

    task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
        arvalid = 1'b1;
        araddr = address;
        do aclk_cycles(1); while (!ar_fire);
        arvalid = 1'b0;
        while (!r_fire) aclk_cycles(1);
        data = r_data;
        aclk_cycles(1);
    endtask

    task automatic check_read(input logic [7:0] address, input logic [31:0] want);
        logic [31:0] data;
        axi_read(address, data);
        expect_equal($sformatf("0x%02x", address), data, want);
    endtask

    // ------------------------------------------------------------------------
    // Core event driver
    // ------------------------------------------------------------------------
    // Starts DRIVE after a clk edge. The events are taken on the next
    // `cycles` clk edges.
    int      events_sent [4];
    realtime last_event [4];

    task automatic pulse_events(input logic [3:0] mask, input int cycles);
        ev_frame_done = mask[0];
        ev_fcs_fail = mask[1];
        ev_phr_error = mask[2];
        ev_rs_fail = mask[3];
        repeat (cycles) begin
            @(posedge clk);
            for (int i = 0; i < 4; i++) begin
                if (mask[i]) begin
                    events_sent[i]++;
                    last_event[i] = $realtime;
                end
            end
        end
        #(DRIVE);
        ev_frame_done = 1'b0;
        ev_fcs_fail = 1'b0;
        ev_phr_error = 1'b0;
        ev_rs_fail = 1'b0;
    endtask

    function automatic bit aclk_aligned(input realtime when);
        real periods = (when - aclk_start) / (4.0 * CLK_HALF);
        return (periods >= -0.01) && ((periods - $floor(periods + 0.01)) < 0.02);
    endfunction

    task automatic check_counters(input int frames, input int fcs, input int phr, input int rs);
        check_read(FRAMES, frames & 32'hFFFF);
        check_read(FCS_FAILS, fcs & 32'hFFFF);
        check_read(PHR_ERRORS, phr & 32'hFFFF);
        check_read(RS_FAILS, rs & 32'hFFFF);
    endtask

    task automatic count_clear;
        axi_write(COUNT_CLEAR, 32'h1, 4'hF);
        aclk_cycles(2);
    endtask

    // ------------------------------------------------------------------------
    // COUNT_LIMIT monitor
    // ------------------------------------------------------------------------
    // STATUS bit 2 must equal, at every falling edge of clk, the limit of the
    // error counters seen at the falling edge before, and 0 in a core reset.
    // Only the first edge of each stretch of mismatches is reported.
    wire [2:0]  core_status = dut.status;
    reg  [15:0] limit_counts [4] = '{16'd0, 16'd0, 16'd0, 16'd0};
    reg         limit_before = 1'b0;
    reg         limit_last = 1'b0;
    reg         limit_wrong = 1'b0;
    int         limit_rises = 0;
    int         limit_falls = 0;

    always @(negedge clk) begin
        logic expected;
        expected = rst_n ? limit_before : 1'b0;
        if (core_status[2] !== expected && !limit_wrong) begin
            fail($sformatf("STATUS.COUNT_LIMIT %b, expected %b one clk cycle after FRAMES %0d FCS_FAILS %0d PHR_ERRORS %0d RS_FAILS %0d",
                           core_status[2], expected, limit_counts[0], limit_counts[1], limit_counts[2], limit_counts[3]));
        end
        limit_wrong = core_status[2] !== expected;
        if (core_status[2] === 1'b1 && !limit_last) limit_rises++;
        if (core_status[2] === 1'b0 && limit_last) limit_falls++;
        limit_last = core_status[2];
        limit_counts = '{dut.frames, dut.fcs_fails, dut.phr_errors, dut.rs_fails};
        limit_before = &dut.fcs_fails | &dut.phr_errors | &dut.rs_fails;
    end

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------
    task automatic test_reset_values;
        $display("test reset_values");
        check_read(ID, BLOCK_ID);
        check_read(CTRL, 32'h00001000);
        check_read(STATUS, 0);
        check_read(IRQ_STATUS, 0);
        check_read(IRQ_ENABLE, 0);
        check_counters(0, 0, 0, 0);
        check_read(LAST_PHR, 0);
        check_read(COUNT_CLEAR, 0);
        check_read(8'h2C, 0);
        check_read(8'h80, 0);
        check_read(8'hFC, 0);
        if (cfg_threshold !== 8'd16 || cfg_drop_failed !== 1'b0) fail("configuration outputs not at reset values");
    endtask

    task automatic test_read_write;
        $display("test read_write");
        axi_write(CTRL, 32'hFFFFFFFF, 4'hF);
        check_read(CTRL, 32'h0000FF01);
        if (cfg_threshold !== 8'hFF || cfg_drop_failed !== 1'b1) fail("CTRL outputs after full write");
        axi_write(CTRL, 32'h00002200, 4'b0010);
        check_read(CTRL, 32'h00002201);
        axi_write(CTRL, 32'h0000FF00, 4'b0001);
        check_read(CTRL, 32'h00002200);
        axi_write(CTRL, 32'h0000FFFF, 4'b0000);
        check_read(CTRL, 32'h00002200);
        axi_write(CTRL, 32'h00005501, 4'b1100);
        check_read(CTRL, 32'h00002200);
        if (cfg_threshold !== 8'h22 || cfg_drop_failed !== 1'b0) fail("CTRL outputs after byte writes");

        axi_write(IRQ_ENABLE, 32'hFFFFFFFF, 4'hF);
        check_read(IRQ_ENABLE, 32'hF);
        axi_write(IRQ_ENABLE, 32'h0, 4'b1110);
        check_read(IRQ_ENABLE, 32'hF);
        axi_write(IRQ_ENABLE, 32'h5, 4'b0001);
        check_read(IRQ_ENABLE, 32'h5);
        axi_write(IRQ_ENABLE, 32'h0, 4'hF);

        // read-only and unlisted addresses
        axi_write(ID, 32'h0, 4'hF);
        axi_write(STATUS, 32'hFFFFFFFF, 4'hF);
        axi_write(IRQ_STATUS, 32'hFFFFFFFF, 4'hF);
        axi_write(FRAMES, 32'hFFFFFFFF, 4'hF);
        axi_write(FCS_FAILS, 32'hFFFFFFFF, 4'hF);
        axi_write(PHR_ERRORS, 32'hFFFFFFFF, 4'hF);
        axi_write(RS_FAILS, 32'hFFFFFFFF, 4'hF);
        axi_write(LAST_PHR, 32'hFFFFFFFF, 4'hF);
        axi_write(8'h2C, 32'hFFFFFFFF, 4'hF);
        axi_write(8'h40, 32'hFFFFFFFF, 4'hF);
        axi_write(8'hFC, 32'hFFFFFFFF, 4'hF);
        check_read(ID, BLOCK_ID);
        check_read(CTRL, 32'h00002200);
        check_read(STATUS, 0);
        check_read(IRQ_STATUS, 0);
        check_read(IRQ_ENABLE, 0);
        check_counters(0, 0, 0, 0);
        check_read(LAST_PHR, 0);
        check_read(8'h2C, 0);
        check_read(8'h40, 0);
        check_read(8'hFC, 0);
        axi_write(CTRL, 32'h00001000, 4'hF);
    endtask

    task automatic test_status_last_phr;
        $display("test status_last_phr");
        core_busy = 1'b1;
        aclk_cycles(2);
        check_read(STATUS, 32'h1);
        bist_busy = 1'b1;
        core_busy = 1'b0;
        aclk_cycles(2);
        check_read(STATUS, 32'h2);
        bist_busy = 1'b0;
        aclk_cycles(2);
        check_read(STATUS, 32'h0);

        cfg_valid = 1'b1;
        cfg_rate = 2'd2;
        cfg_code = 1'b1;
        cfg_length = 10'd1023;
        cfg_error = 1'b0;
        clk_cycles(1);
        cfg_valid = 1'b0;
        cfg_rate = 2'd1;
        cfg_length = 10'd5;
        aclk_cycles(2);
        check_read(LAST_PHR, {15'd0, 1'b0, 3'd0, 10'd1023, 1'b1, 2'd2});
        cfg_valid = 1'b1;
        cfg_rate = 2'd3;
        cfg_code = 1'b0;
        cfg_length = 10'd0;
        cfg_error = 1'b1;
        clk_cycles(1);
        cfg_valid = 1'b0;
        aclk_cycles(2);
        check_read(LAST_PHR, {15'd0, 1'b1, 3'd0, 10'd0, 1'b0, 2'd3});
    endtask

    // Events on both clk phases, counted and flagged
    task automatic test_events;
        int aligned_seen = 0;
        int between_seen = 0;
        $display("test events");
        count_clear();
        axi_write(IRQ_STATUS, 32'hF, 4'hF);
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            for (int offset = 0; offset < 2; offset++) begin
                clk_cycles(offset);
                pulse_events(4'b1 << bit_index, 1);
                if (aclk_aligned(last_event[bit_index])) aligned_seen++;
                else between_seen++;
                aclk_cycles(3);
                check_read(IRQ_STATUS, 32'b1 << bit_index);
                axi_write(IRQ_STATUS, 32'hF, 4'hF);
                check_read(IRQ_STATUS, 0);
            end
        end
        if (aligned_seen != 4 || between_seen != 4) fail($sformatf("events on clk phases: %0d aligned, %0d between", aligned_seen, between_seen));
        check_counters(2, 2, 2, 2);

        // two events on neighbouring clk edges, both orders of phase
        for (int offset = 0; offset < 4; offset++) begin
            int first_bit = offset % 2 == 0 ? 0 : 3;
            int second_bit = 3 - first_bit;
            clk_cycles(offset);
            pulse_events(4'b1 << first_bit, 1);
            pulse_events(4'b1 << second_bit, 1);
            aclk_cycles(3);
            check_read(IRQ_STATUS, (32'b1 << first_bit) | (32'b1 << second_bit));
            axi_write(IRQ_STATUS, 32'hF, 4'hF);
            check_read(IRQ_STATUS, 0);
        end
        check_counters(2 + 4, 2, 2, 2 + 4);

        // every clk cycle, both phases
        pulse_events(4'b1111, 11);
        clk_cycles(1);
        pulse_events(4'b0101, 6);
        aclk_cycles(3);
        check_counters(6 + 11 + 6, 2 + 11, 2 + 11 + 6, 6 + 11);
        check_read(IRQ_STATUS, 32'hF);
        axi_write(IRQ_STATUS, 32'h5, 4'hF);
        check_read(IRQ_STATUS, 32'hA);
        axi_write(IRQ_STATUS, 32'hA, 4'b0000);
        check_read(IRQ_STATUS, 32'hA);
        axi_write(IRQ_STATUS, 32'hA, 4'hF);
        check_read(IRQ_STATUS, 32'h0);
    endtask

    // A clearing write meets one event at clk edge offsets around its edge.
    // The event is taken by the first s_axil_aclk edge after the clk edge
    // that carries it and wins when that is the write's edge, so the bit
    // stays set for every offset of -2 clk cycles or later.
    // With a second event one clk edge earlier, the later one lands on the
    // edge that the register side acknowledges.
    task automatic test_rw1c_collision;
        logic [31:0] data;
        $display("test rw1c_collision");
        for (int event_bit = 0; event_bit < 4; event_bit++) begin
            for (int offset = -8; offset <= 3; offset++) for (int pair = 0; pair < 2; pair++) begin
                int k;
                pulse_events(4'b1 << event_bit, 1);
                aclk_cycles(4);
                fork
                    begin
                        aclk_cycles(4);
                        axi_write(IRQ_STATUS, 32'hF, 4'hF);
                    end
                    begin
                        clk_cycles(11 + offset - pair);
                        if (pair == 1) pulse_events(4'b1 << event_bit, 2);
                        else pulse_events(4'b1 << event_bit, 1);
                    end
                join
                aclk_cycles(4);
                k = $rtoi((last_event[event_bit] - last_write_fire) / (2.0 * CLK_HALF) + (last_event[event_bit] >= last_write_fire ? 0.5 : -0.5));
                axi_read(IRQ_STATUS, data);
                if (k != offset) fail($sformatf("event placed at offset %0d, measured %0d", offset, k));
                if (data[event_bit] !== (k >= -2)) fail($sformatf("RW1C with event at offset %0d: bit %0d is %0d", k, event_bit, data[event_bit]));
                axi_write(IRQ_STATUS, 32'hF, 4'hF);
                aclk_cycles(2);
            end
        end
        check_read(IRQ_STATUS, 0);
    endtask

    task automatic test_irq;
        $display("test irq");
        axi_write(IRQ_STATUS, 32'hF, 4'hF);
        axi_write(IRQ_ENABLE, 32'h2, 4'hF);
        aclk_cycles(2);
        if (irq !== 1'b0) fail("irq high with nothing pending");
        pulse_events(4'b0001, 1);
        aclk_cycles(4);
        if (irq !== 1'b0) fail("irq high for a disabled event");
        pulse_events(4'b0010, 1);
        aclk_cycles(4);
        if (irq !== 1'b1) fail("irq low for an enabled event");
        axi_write(IRQ_STATUS, 32'h2, 4'hF);
        aclk_cycles(2);
        if (irq !== 1'b0) fail("irq high after the clear");
        axi_write(IRQ_ENABLE, 32'h1, 4'hF);
        aclk_cycles(2);
        if (irq !== 1'b1) fail("irq low after enabling a pending event");
        axi_write(IRQ_ENABLE, 32'h0, 4'hF);
        aclk_cycles(2);
        if (irq !== 1'b0) fail("irq high with all disabled");
        axi_write(IRQ_STATUS, 32'hF, 4'hF);
    endtask

    task automatic test_backpressure;
        int issued_writes;
        int issued_reads;
        $display("test backpressure");

        // bready held low: response held, second write not taken
        bready_mode = 2;
        issued_writes = write_fires;
        awvalid = 1'b1;
        wvalid = 1'b1;
        awaddr = CTRL;
        wdata = 32'h00003301;
        wstrb = 4'hF;
        do aclk_cycles(1); while (!aw_fire);
        awvalid = 1'b0;
        wvalid = 1'b0;
        aclk_cycles(2);
        awvalid = 1'b1;
        wvalid = 1'b1;
        awaddr = CTRL;
        wdata = 32'h00004400;
        aclk_cycles(12);
        if (!bvalid) fail("bvalid not held while bready low");
        if (write_fires != issued_writes + 1) fail("write taken while a response was pending");
        if (write_responses != write_fires - 1) fail("response taken while bready low");
        bready_mode = 0;
        do aclk_cycles(1); while (!aw_fire);
        awvalid = 1'b0;
        wvalid = 1'b0;
        aclk_cycles(4);
        if (write_responses != write_fires) fail("responses after bready released");
        check_read(CTRL, 32'h00004400);

        // rready held low: data held, second read not taken
        rready_mode = 2;
        issued_reads = read_fires;
        arvalid = 1'b1;
        araddr = ID;
        do aclk_cycles(1); while (!ar_fire);
        arvalid = 1'b0;
        aclk_cycles(2);
        arvalid = 1'b1;
        araddr = CTRL;
        aclk_cycles(10);
        if (!rvalid || rdata !== BLOCK_ID) fail("rvalid or rdata not held while rready low");
        if (read_fires != issued_reads + 1) fail("read taken while data was pending");
        rready_mode = 0;
        while (!r_fire) aclk_cycles(1);
        aclk_cycles(1);
        while (!ar_fire) aclk_cycles(1);
        aclk_cycles(1);
        arvalid = 1'b0;
        while (!r_fire) aclk_cycles(1);
        expect_equal("CTRL after stalled read", r_data, 32'h00004400);
        aclk_cycles(2);

        // random readies, reads and writes side by side
        axi_write(IRQ_ENABLE, 32'h3, 4'hF);
        bready_mode = 1;
        rready_mode = 1;
        issued_writes = write_fires;
        issued_reads = read_fires;
        fork
            begin
                for (int n = 0; n < 150; n++) begin
                    aclk_cycles($urandom_range(0, 2));
                    if (n % 3 == 0) axi_write(8'h2C, $urandom(), 4'hF);
                    else axi_write(CTRL, $urandom(), 4'hF);
                end
                axi_write(CTRL, 32'h00001000, 4'hF);
            end
            begin
                for (int n = 0; n < 150; n++) begin
                    aclk_cycles($urandom_range(0, 2));
                    case (n % 3)
                        0: check_read(ID, BLOCK_ID);
                        1: check_read(IRQ_ENABLE, 32'h3);
                        default: check_read(8'h30, 0);
                    endcase
                end
            end
        join
        aclk_cycles(4);
        if (write_fires - issued_writes != 151) fail($sformatf("random writes taken %0d", write_fires - issued_writes));
        if (read_fires - issued_reads != 150) fail($sformatf("random reads taken %0d", read_fires - issued_reads));
        if (write_responses != write_fires) fail("write responses lost or repeated");
        if (read_responses != read_fires) fail("read responses lost or repeated");
        bready_mode = 0;
        rready_mode = 0;
        aclk_cycles(2);
        check_read(CTRL, 32'h00001000);
        axi_write(IRQ_ENABLE, 32'h0, 4'hF);
    endtask

    // Write and read of one register on the same edge read the old value
    task automatic test_read_during_write;
        logic [31:0] data;
        $display("test read_during_write");
        axi_write(CTRL, 32'h00007701, 4'hF);
        fork
            axi_write(CTRL, 32'h00008800, 4'hF);
            axi_read(CTRL, data);
        join
        if (last_write_fire != last_read_fire) fail("write and read did not meet on one edge");
        expect_equal("CTRL read during write", data, 32'h00007701);
        check_read(CTRL, 32'h00008800);

        pulse_events(4'b0110, 1);
        aclk_cycles(4);
        fork
            axi_write(IRQ_STATUS, 32'hF, 4'hF);
            axi_read(IRQ_STATUS, data);
        join
        if (last_write_fire != last_read_fire) fail("write and read did not meet on one edge");
        expect_equal("IRQ_STATUS read during clear", data, 32'h6);
        check_read(IRQ_STATUS, 0);
        axi_write(CTRL, 32'h00001000, 4'hF);
    endtask

    task automatic test_count_clear;
        $display("test count_clear");
        count_clear();
        pulse_events(4'b1111, 3);
        aclk_cycles(3);
        check_counters(3, 3, 3, 3);
        axi_write(COUNT_CLEAR, 32'h0, 4'hF);
        axi_write(COUNT_CLEAR, 32'h1, 4'b1110);
        axi_write(COUNT_CLEAR, 32'hFFFFFFFE, 4'hF);
        aclk_cycles(2);
        check_counters(3, 3, 3, 3);
        axi_write(COUNT_CLEAR, 32'h1, 4'b0001);
        aclk_cycles(2);
        check_counters(0, 0, 0, 0);

        // wrap at 65,535
        pulse_events(4'b0001, 65536 + 5);
        pulse_events(4'b1000, 2);
        aclk_cycles(3);
        check_counters(5, 0, 0, 2);
        count_clear();
        check_counters(0, 0, 0, 0);
        axi_write(IRQ_STATUS, 32'hF, 4'hF);
    endtask

    // Error counters stop at 65,535 and FRAMES wraps. The three error
    // counters reach the limit at different times, so each one is seen
    // holding while the others still count.
    task automatic test_saturation;
        $display("test saturation");
        count_clear();
        pulse_events(4'b1111, 65533);
        aclk_cycles(3);
        check_counters(65533, 65533, 65533, 65533);
        check_read(STATUS, 0);

        // FRAMES to 65,535 and over
        pulse_events(4'b0001, 2);
        aclk_cycles(3);
        check_counters(65535, 65533, 65533, 65533);
        check_read(STATUS, 0);
        pulse_events(4'b0001, 1);
        aclk_cycles(3);
        check_counters(0, 65533, 65533, 65533);

        // error counters to the limit one by one
        pulse_events(4'b0010, 2);
        aclk_cycles(3);
        check_counters(0, 65535, 65533, 65533);
        check_read(STATUS, STATUS_LIMIT);
        pulse_events(4'b1111, 1);
        aclk_cycles(3);
        check_counters(1, 65535, 65534, 65534);
        pulse_events(4'b0100, 1);
        aclk_cycles(3);
        check_counters(1, 65535, 65535, 65534);
        pulse_events(4'b1111, 1);
        aclk_cycles(3);
        check_counters(2, 65535, 65535, 65535);
        check_read(STATUS, STATUS_LIMIT);

        // held through further events, together and alone
        pulse_events(4'b1111, 1000);
        aclk_cycles(3);
        check_counters(1002, 65535, 65535, 65535);
        for (int bit_index = 1; bit_index < 4; bit_index++) begin
            pulse_events(4'b1 << bit_index, 3);
            clk_cycles(1);
        end
        aclk_cycles(3);
        check_counters(1002, 65535, 65535, 65535);
        check_read(STATUS, STATUS_LIMIT);

        // COUNT_CLEAR at the limit, then counting again
        count_clear();
        check_counters(0, 0, 0, 0);
        check_read(STATUS, 0);
        pulse_events(4'b1110, 1);
        aclk_cycles(3);
        check_counters(0, 1, 1, 1);
        check_read(STATUS, 0);
        count_clear();

        test_clear_at_limit();
        axi_write(IRQ_STATUS, 32'hF, 4'hF);
    endtask

    // COUNT_CLEAR crosses as a toggle that clk edge-detects, so the clear
    // acts on the first clk edge after the toggle changes. The toggle is
    // sampled at the falling edge, where it is stable.
    realtime clear_edge_time = 0;
    reg      clear_toggle_last = 1'b0;

    always @(negedge clk) begin
        if (dut.clear_toggle !== clear_toggle_last) clear_edge_time = $realtime + CLK_HALF;
        clear_toggle_last = dut.clear_toggle;
    end

    function automatic realtime next_clk_edge(input realtime when);
        real edges = $floor((when - CLK_HALF) / (2.0 * CLK_HALF) + 0.01);
        return CLK_HALF + (edges + 1.0) * 2.0 * CLK_HALF;
    endfunction

    // Events on all four counters on the clk edge before, on and after the
    // clear edge, with the error counters at 65,535. Only an event after the
    // clear is kept.
    task automatic test_clear_at_limit;
        realtime start;
        realtime clear_edge;
        int      lead;
        bit      covered [3];
        $display("test clear_at_limit");

        // clk edges from the start of a clearing write to its clear edge
        count_clear();
        start = $realtime;
        axi_write(COUNT_CLEAR, 32'h1, 4'hF);
        clear_edge = clear_edge_time;
        lead = $rtoi((clear_edge - next_clk_edge(start)) / (2.0 * CLK_HALF) + 0.5);
        aclk_cycles(2);

        foreach (covered[i]) covered[i] = 1'b0;
        for (int target = -1; target <= 1; target++) begin
            int k;
            int kept;
            pulse_events(4'b1110, 65535);
            aclk_cycles(3);
            check_counters(0, 65535, 65535, 65535);
            check_read(STATUS, STATUS_LIMIT);
            fork
                axi_write(COUNT_CLEAR, 32'h1, 4'hF);
                begin
                    clk_cycles(lead + target);
                    pulse_events(4'b1111, 1);
                end
            join
            aclk_cycles(3);
            clear_edge = clear_edge_time;
            k = $rtoi((last_event[1] - clear_edge) / (2.0 * CLK_HALF) + (last_event[1] >= clear_edge ? 0.01 : -0.01));
            if (k != target) begin
                fail($sformatf("event placed %0d clk edges from the clear, measured %0d", target, k));
            end else begin
                covered[target + 1] = 1'b1;
            end
            kept = k > 0 ? 1 : 0;
            check_counters(kept, kept, kept, kept);
            check_read(STATUS, 0);
            count_clear();
        end
        if (!(covered[0] && covered[1] && covered[2])) begin
            fail($sformatf("events before, on and after the clear edge seen: %b%b%b", covered[0], covered[1], covered[2]));
        end
    endtask

    // STATUS.COUNT_LIMIT with each error counter alone at 65,535 and the
    // others one below, with FRAMES at 65,535, after COUNT_CLEAR and in and
    // after a core reset.
    task automatic test_count_limit;
        logic [3:0] mask;
        int         counts [4];
        $display("test count_limit");
        count_clear();
        axi_write(IRQ_STATUS, 32'hF, 4'hF);

        // FRAMES takes no part
        pulse_events(4'b1111, 65534);
        aclk_cycles(3);
        check_counters(65534, 65534, 65534, 65534);
        check_read(STATUS, 0);
        pulse_events(4'b0001, 1);
        aclk_cycles(3);
        check_counters(65535, 65534, 65534, 65534);
        check_read(STATUS, 0);

        // each error counter alone, cleared by COUNT_CLEAR
        for (int bit_index = 1; bit_index < 4; bit_index++) begin
            mask = 4'b1 << bit_index;
            if (bit_index > 1) begin
                pulse_events(4'b1110, 65534);
                aclk_cycles(3);
                check_counters(0, 65534, 65534, 65534);
                check_read(STATUS, 0);
            end
            pulse_events(mask, 1);
            aclk_cycles(3);
            counts = '{bit_index > 1 ? 0 : 65535, 65534, 65534, 65534};
            counts[bit_index] = 65535;
            check_counters(counts[0], counts[1], counts[2], counts[3]);
            check_read(STATUS, STATUS_LIMIT);
            pulse_events(mask, 3);
            aclk_cycles(3);
            check_read(STATUS, STATUS_LIMIT);
            count_clear();
            check_counters(0, 0, 0, 0);
            check_read(STATUS, 0);
        end

        // core reset at the limit
        pulse_events(4'b1110, 65535);
        aclk_cycles(3);
        check_read(STATUS, STATUS_LIMIT);
        core_reset_request = 1'b1;
        aclk_cycles(5);
        check_read(STATUS, 0);
        check_counters(0, 0, 0, 0);
        core_reset_request = 1'b0;
        while (!rst_n) clk_cycles(1);
        aclk_cycles(2);
        check_read(STATUS, 0);
        check_counters(0, 0, 0, 0);
        pulse_events(4'b1110, 1);
        aclk_cycles(3);
        check_counters(0, 1, 1, 1);
        check_read(STATUS, 0);
        count_clear();
        axi_write(IRQ_STATUS, 32'hF, 4'hF);
    endtask

    // Toggle values at each reset assertion, both must be seen
    bit [1:0] commands_at_reset [2];
    bit [1:0] acks_at_reset [2];

    // Each reset alone, with each toggle at 0 and at 1, in mid-traffic, and
    // an access right after release. Frame events go in one by one before
    // the register reset until the acknowledgement toggle stands at acks,
    // since a burst of events is acknowledged a number of times that
    // depends on the clock phase.
    task automatic test_resets;
        int frames_expected;
        $display("test resets");
        commands_at_reset[0] = 0;
        commands_at_reset[1] = 0;
        acks_at_reset[0] = 0;
        acks_at_reset[1] = 0;
        for (int commands = 0; commands < 4; commands++) begin
            for (int acks = 0; acks < 2; acks++) begin
                // s_axil_aresetn alone
                count_clear();
                for (int n = 0; n < commands; n++) count_clear();
                frames_expected = 0;
                do begin
                    pulse_events(4'b0001, 1);
                    aclk_cycles(4);
                    frames_expected++;
                end while (dut.ack_toggle !== 1'(acks));
                axi_write(CTRL, 32'h00000901, 4'hF);
                axi_write(IRQ_ENABLE, 32'hF, 4'hF);
                check_read(FRAMES, frames_expected);
                commands_at_reset[0][dut.clear_toggle] = 1'b1;
                acks_at_reset[0][dut.ack_toggle] = 1'b1;
                fork
                    begin
                        // a read is offered as the reset is asserted
                        axil_reset_request = 1'b1;
                        arvalid = 1'b1;
                        araddr = ID;
                        aclk_cycles(6);
                        if (cfg_threshold !== 8'd16 || cfg_drop_failed !== 1'b0) fail("CTRL not at default during register reset");
                        // both channels offered from the first cycle after release
                        awvalid = 1'b1;
                        wvalid = 1'b1;
                        awaddr = IRQ_ENABLE;
                        wdata = 32'h4;
                        wstrb = 4'hF;
                        araddr = IRQ_ENABLE;
                        axil_reset_request = 1'b0;
                    end
                    begin
                        clk_cycles(1);
                        pulse_events(4'b1111, 10);
                    end
                join
                frames_expected += 10;
                while (!aresetn) aclk_cycles(1);
                do aclk_cycles(1); while (!aw_fire);
                if (!ar_fire) fail("read not taken with the write after release");
                if (write_fires != write_responses + 1) fail("write response count after register reset");
                awvalid = 1'b0;
                wvalid = 1'b0;
                arvalid = 1'b0;
                while (!r_fire) aclk_cycles(1);
                expect_equal("IRQ_ENABLE read with the first write", r_data, 32'h0);
                while (!b_fire) aclk_cycles(1);
                aclk_cycles(3);
                check_read(IRQ_ENABLE, 32'h4);
                check_read(CTRL, 32'h00001000);
                check_read(IRQ_STATUS, 0);
                check_read(FRAMES, frames_expected);
                pulse_events(4'b0100, 1);
                aclk_cycles(4);
                check_read(IRQ_STATUS, 32'h4);
                check_read(PHR_ERRORS, 10 + 1);
                if (irq !== 1'b1) fail("irq after register reset");
                axi_write(IRQ_STATUS, 32'hF, 4'hF);

                // rst_n alone
                count_clear();
                for (int n = 0; n < commands; n++) count_clear();
                for (int n = 0; n < acks + 1; n++) begin
                    pulse_events(4'b0001, 1);
                    aclk_cycles(4);
                end
                axi_write(CTRL, 32'h00000701, 4'hF);
                cfg_valid = 1'b1;
                cfg_length = 10'd77;
                clk_cycles(1);
                cfg_valid = 1'b0;
                core_busy = 1'b1;
                axi_write(IRQ_STATUS, 32'hF, 4'hF);
                commands_at_reset[1][dut.clear_toggle] = 1'b1;
                acks_at_reset[1][dut.ack_toggle] = 1'b1;
                pulse_events(4'b0010, 1);
                core_reset_request = 1'b1;
                core_busy = 1'b0;
                aclk_cycles(5);
                check_read(FRAMES, 0);
                check_read(LAST_PHR, 0);
                check_read(STATUS, 0);
                core_reset_request = 1'b0;
                while (!rst_n) clk_cycles(1);
                // events from the first cycle after release
                pulse_events(4'b1001, 10);
                aclk_cycles(4);
                check_read(FRAMES, 10);
                check_read(RS_FAILS, 10);
                check_read(IRQ_STATUS, 32'hB);
                check_read(CTRL, 32'h00000701);
                check_read(IRQ_ENABLE, 32'h4);
                axi_write(IRQ_STATUS, 32'hF, 4'hF);
                pulse_events(4'b1000, 1);
                aclk_cycles(4);
                check_read(IRQ_STATUS, 32'h8);
                axi_write(IRQ_STATUS, 32'hF, 4'hF);
                axi_write(IRQ_ENABLE, 32'h0, 4'hF);
                axi_write(CTRL, 32'h00001000, 4'hF);
            end
        end
        for (int side = 0; side < 2; side++) begin
            if (commands_at_reset[side] != 2'b11 || acks_at_reset[side] != 2'b11)
                fail($sformatf("reset of side %0d missed a toggle value: commands %b acks %b", side, commands_at_reset[side], acks_at_reset[side]));
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    // Every test starts from a reset of both sides with the bench inputs
    // idle, so no test depends on the ones before it.
    task automatic restart;
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        bready_mode = 0;
        rready_mode = 0;
        ev_frame_done = 1'b0;
        ev_fcs_fail = 1'b0;
        ev_phr_error = 1'b0;
        ev_rs_fail = 1'b0;
        cfg_valid = 1'b0;
        core_busy = 1'b0;
        bist_busy = 1'b0;
        core_reset_request = 1'b1;
        axil_reset_request = 1'b1;
        aclk_cycles(6);
        core_reset_request = 1'b0;
        axil_reset_request = 1'b0;
        while (!(rst_n && aresetn)) aclk_cycles(1);
        aclk_cycles(1);
    endtask

    task automatic run_test(input string name);
        restart();
        case (name)
            "reset_values":      test_reset_values();
            "read_write":        test_read_write();
            "status":            test_status_last_phr();
            "events":            test_events();
            "rw1c":              test_rw1c_collision();
            "irq":               test_irq();
            "backpressure":      test_backpressure();
            "read_during_write": test_read_during_write();
            "count_clear":       test_count_clear();
            "saturation":        test_saturation();
            "resets":            test_resets();
            "count_limit":       test_count_limit();
            default:             fail($sformatf("no test named %s", name));
        endcase
    endtask

    string order [$] = '{"reset_values", "read_write", "status", "events", "rw1c", "irq", "backpressure",
                         "read_during_write", "count_clear", "saturation", "resets", "count_limit"};

    initial begin
        string only;
        int    tests_run = 0;
        if (!$value$plusargs("test=%s", only)) only = "all";
        foreach (order[i]) begin
            if (only == "all" || only == order[i]) begin
                run_test(order[i]);
                tests_run++;
            end
        end
        if (tests_run == 0) fail($sformatf("no test named %s", only));
        aclk_cycles(4);
        if (only == "all" && (limit_rises == 0 || limit_falls == 0)) begin
            fail($sformatf("STATUS.COUNT_LIMIT rose %0d and fell %0d times, both needed", limit_rises, limit_falls));
        end
        if (errors == 0) $display("PASS tb_regs phase %0d", phase);
        else $display("FAIL tb_regs phase %0d: %0d errors", phase, errors);
        if (errors != 0) $fatal(1, "tb_regs failed");
        $finish;
    end

    // Watchdog
    initial begin
        #(20ms);
        $fatal(1, "watchdog");
    end

endmodule
