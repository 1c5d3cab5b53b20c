// ============================================================================
// tb_top.sv : top-level integration bench
// ============================================================================
`timescale 1ns/1ps

module tb_top;

    localparam real CLK_HALF = 4.34;
    localparam real TCK_HALF = 25.0;

    // The bench drives every input DRIVE after a rising edge of its clock and
    // samples at the falling edge, where no register of the design changes.
    localparam real DRIVE = 1.0;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    reg clk = 1'b0;
    reg aclk = 1'b0;
    reg tck = 1'b0;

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
        #(CLK_HALF);
        forever begin
            aclk = 1'b1;
            #(2.0 * CLK_HALF);
            aclk = 1'b0;
            #(2.0 * CLK_HALF);
        end
    end

    initial begin
        #(3.3);
        forever begin
            tck = 1'b1;
            #(TCK_HALF);
            tck = 1'b0;
            #(TCK_HALF);
        end
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    reg         rst_n = 1'b0;
    reg         aresetn = 1'b0;
    reg         trst_n = 1'b0;
    reg         sym_valid = 0;
    reg         sym_start = 0;
    reg  [5:0]  sym_soft0 = 0;
    reg  [5:0]  sym_soft1 = 0;
    reg         m_axis_tready = 1;
    reg         awvalid = 0;
    reg  [7:0]  awaddr = 0;
    reg         wvalid = 0;
    reg  [31:0] wdata = 0;
    reg  [3:0]  wstrb = 0;
    reg         bready = 1;
    reg         arvalid = 0;
    reg  [7:0]  araddr = 0;
    reg         rready = 1;
    reg         tms = 1;
    reg         tdi = 0;

    wire        sym_ready;
    wire        cfg_valid;
    wire [1:0]  cfg_rate;
    wire        cfg_code;
    wire [9:0]  cfg_length;
    wire        cfg_error;
    wire        m_axis_tvalid;
    wire [31:0] m_axis_tdata;
    wire [3:0]  m_axis_tkeep;
    wire        m_axis_tlast;
    wire [1:0]  m_axis_tuser;
    wire        awready;
    wire        wready;
    wire        bvalid;
    wire [1:0]  bresp;
    wire        arready;
    wire        rvalid;
    wire [31:0] rdata;
    wire [1:0]  rresp;
    wire        irq;
    wire        tdo;
    wire [15:0] scan_out;

    weardec dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .sym_valid      (sym_valid),
        .sym_ready      (sym_ready),
        .sym_start      (sym_start),
        .sym_soft0      (sym_soft0),
        .sym_soft1      (sym_soft1),
        .cfg_valid      (cfg_valid),
        .cfg_rate       (cfg_rate),
        .cfg_code       (cfg_code),
        .cfg_length     (cfg_length),
        .cfg_error      (cfg_error),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tuser   (m_axis_tuser),
        .s_axil_aclk    (aclk),
        .s_axil_aresetn (aresetn),
        .s_axil_awvalid (awvalid),
        .s_axil_awready (awready),
        .s_axil_awaddr  (awaddr),
        .s_axil_awprot  (3'b000),
        .s_axil_wvalid  (wvalid),
        .s_axil_wready  (wready),
        .s_axil_wdata   (wdata),
        .s_axil_wstrb   (wstrb),
        .s_axil_bvalid  (bvalid),
        .s_axil_bready  (bready),
        .s_axil_bresp   (bresp),
        .s_axil_arvalid (arvalid),
        .s_axil_arready (arready),
        .s_axil_araddr  (araddr),
        .s_axil_arprot  (3'b000),
        .s_axil_rvalid  (rvalid),
        .s_axil_rready  (rready),
        .s_axil_rdata   (rdata),
        .s_axil_rresp   (rresp),
        .s_axil_irq     (irq),
        .tck            (tck),
        .trst_n         (trst_n),
        .tms            (tms),
        .tdi            (tdi),
        .tdo            (tdo),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (16'h0),
        .scan_out       (scan_out)
    );

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t: %s", $time, message);
    endtask

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------
    logic [15:0] beats [65536];
    logic [15:0] packets [1024];
    logic [39:0] stream [16384];
    logic [31:0] meta [9];
    int          beat_count;
    int          packet_count;
    int          stream_count;
    string       case_name;

    initial begin
        string folder;
        int    file;
        if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
        if (!$value$plusargs("case=%s", case_name)) case_name = "phr";
        $readmemh({folder, "/", case_name, "_meta.hex"}, meta);
        if (meta[0] === 32'bx) $fatal(1, "case files not found in %s", folder);
        beat_count = meta[0];
        packet_count = meta[1];
        stream_count = meta[2];
        $readmemh({folder, "/", case_name, "_beats.hex"}, beats);
        $readmemh({folder, "/", case_name, "_cfg.hex"}, packets);
        $readmemh({folder, "/", case_name, "_stream.hex"}, stream);
    end

    // ------------------------------------------------------------------------
    // Port monitors
    // ------------------------------------------------------------------------
    int        packets_seen = 0;
    int        stream_seen = 0;
    int        beats_taken = 0;
    reg        aw_fire = 0;
    reg        b_fire = 0;
    reg        ar_fire = 0;
    reg        r_fire = 0;
    reg [31:0] r_data = 0;
    reg        sym_fire = 0;

    logic [13:0] cfg_seen;
    logic [39:0] beat_expected;
    logic [31:0] lanes;

    always @(negedge clk) begin
        sym_fire = sym_valid && sym_ready;
        if (sym_fire) beats_taken++;
        if (cfg_valid) begin
            cfg_seen = {cfg_error, cfg_length, cfg_code, cfg_rate};
            if (cfg_seen !== packets[packets_seen % packet_count][13:0])
                fail($sformatf("packet %0d: cfg 0x%04x, expected 0x%04x", packets_seen, cfg_seen, packets[packets_seen % packet_count][13:0]));
            packets_seen++;
        end
        if (m_axis_tvalid && m_axis_tready) begin
            beat_expected = stream[stream_seen % stream_count];
            lanes = {{8{m_axis_tkeep[3]}}, {8{m_axis_tkeep[2]}}, {8{m_axis_tkeep[1]}}, {8{m_axis_tkeep[0]}}};
            if ({m_axis_tuser, m_axis_tlast, m_axis_tkeep} !== beat_expected[38:32] || (m_axis_tdata & lanes) !== beat_expected[31:0])
                fail($sformatf("stream beat %0d: 0x%02x_%08x, expected 0x%02x_%08x", stream_seen, {m_axis_tuser, m_axis_tlast, m_axis_tkeep}, m_axis_tdata & lanes, beat_expected[38:32], beat_expected[31:0]));
            stream_seen++;
        end
        if (scan_out !== 16'h0) fail("scan_out not 0");
        if (!core_rst_seen && (sym_ready || cfg_valid || m_axis_tvalid)) fail("core port active during core reset");
    end

    always @(negedge aclk) begin
        aw_fire = awvalid && awready && wvalid;
        b_fire = bvalid && bready;
        ar_fire = arvalid && arready;
        r_fire = rvalid && rready;
        r_data = rdata;
        if (!axil_rst_seen && (awready || wready || arready || bvalid || rvalid || irq)) fail("AXI4-Lite port active during register reset");
    end

    // Synchronized resets, as seen inside
    wire core_rst_seen = dut.core_rst_n;
    wire axil_rst_seen = dut.axil_rst_n;

    // ------------------------------------------------------------------------
    // Command probe
    // ------------------------------------------------------------------------
    // Every counter clear inside must follow a COUNT_CLEAR write.
    int clears_written = 0;
    int clears_done = 0;

    always @(posedge clk) begin
        if (dut.u_regs.u_core.count_clear) begin
            clears_done++;
            if (clears_done > clears_written) fail("counter clear without a COUNT_CLEAR write");
        end
    end

    // ------------------------------------------------------------------------
    // Tasks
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

    task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
        awvalid = 1'b1;
        awaddr = address;
        wvalid = 1'b1;
        wdata = data;
        wstrb = 4'hF;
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
        if (data !== want) fail($sformatf("register 0x%02x read 0x%08x, expected 0x%08x", address, data, want));
    endtask

    task automatic count_clear;
        clears_written++;
        axi_write(8'h28, 32'h1);
        aclk_cycles(2);
    endtask

    // Offers the case's beats from `first` to `last`, or until stop_beats
    bit stop_beats = 0;

    task automatic send_beats(input int first, input int last);
        int index = first;
        clk_cycles(1);
        while (index <= last && !stop_beats) begin
            sym_valid = 1'b1;
            sym_start = beats[index][12];
            sym_soft1 = beats[index][11:6];
            sym_soft0 = beats[index][5:0];
            clk_cycles(1);
            if (sym_fire) index++;
        end
        sym_valid = 1'b0;
        sym_start = 1'b0;
    endtask

    task automatic wait_drained;
        int quiet = 0;
        while (quiet < 400) begin
            clk_cycles(1);
            if (m_axis_tvalid || !dut.core_idle) quiet = 0;
            else quiet++;
        end
    endtask

    task automatic check_counters(input int scale);
        check_read(8'h14, scale * meta[5]);
        check_read(8'h18, scale * meta[6]);
        check_read(8'h1C, scale * meta[7]);
        check_read(8'h20, scale * meta[8]);
    endtask

    task automatic run_case;
        int packets_before = packets_seen;
        int stream_before = stream_seen;
        send_beats(0, beat_count - 1);
        wait_drained();
        if (packets_seen - packets_before != packet_count) fail($sformatf("%0d packets, expected %0d", packets_seen - packets_before, packet_count));
        if (stream_seen - stream_before != stream_count) fail($sformatf("%0d stream beats, expected %0d", stream_seen - stream_before, stream_count));
    endtask

    // Shifts `bits` through the selected register from Run-Test/Idle and
    // returns to Run-Test/Idle
    task automatic tap_shift_dr(input int bits, output logic [127:0] captured);
        captured = 0;
        tap_step(1'b1);
        tap_step(1'b0);
        tap_step(1'b0);
        for (int i = 0; i < bits; i++) begin
            tap_step(i == bits - 1);
            captured[i] = tdo_sampled;
        end
        tap_step(1'b1);
        tap_step(1'b0);
    endtask

    // tdo changes on the falling edge and is sampled before the rising one
    logic tdo_sampled;

    task automatic tap_step(input logic mode);
        @(negedge tck);
        #(TCK_HALF / 2.0);
        tms = mode;
        tdo_sampled = tdo;
        @(posedge tck);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        logic [127:0] idcode;
        logic [31:0]  data;

        // power-on, tms held high through the TAP reset
        #(100);
        trst_n = 1'b1;
        clk_cycles(3);
        rst_n = 1'b1;
        aresetn = 1'b1;
        while (!(core_rst_seen && axil_rst_seen)) clk_cycles(1);
        aclk_cycles(1);

        $display("test registers");
        check_read(8'h00, 32'h57440003);
        check_read(8'h04, 32'h00001000);
        check_read(8'h08, 32'h0);
        if (dut.cfg_threshold !== meta[3][7:0]) axi_write(8'h04, {16'd0, meta[3][7:0], 7'd0, meta[4][0]});
        axi_write(8'h10, 32'hF);

        $display("test tap");
        tap_step(1'b0);
        tap_shift_dr(32, idcode);
        if (idcode[31:0] !== 32'h35744001) fail($sformatf("IDCODE 0x%08x", idcode[31:0]));

        $display("test case %s", case_name);
        run_case();
        check_counters(1);
        check_read(8'h24, {15'd0, packets[packet_count - 1][13], 3'd0, packets[packet_count - 1][12:3], packets[packet_count - 1][2], packets[packet_count - 1][1:0]});
        axi_read(8'h0C, data);
        if (data[0] !== (meta[5] != 0) || data[1] !== (meta[6] != 0) || data[2] !== (meta[7] != 0) || data[3] !== (meta[8] != 0))
            fail($sformatf("IRQ_STATUS 0x%x after the case", data));
        if (irq !== (data[3:0] != 0)) fail("s_axil_irq does not follow IRQ_STATUS");
        axi_write(8'h0C, 32'hF);

        // Each reset alone, asserted between clock edges, after odd and even
        // counts of COUNT_CLEAR
        for (int parity = 0; parity < 2; parity++) begin
            $display("test resets after %0d clears", parity + 1);
            for (int n = 0; n <= parity; n++) count_clear();
            run_case();
            check_counters(1);

            // register reset alone, with a read offered
            arvalid = 1'b1;
            araddr = 8'h00;
            #(3.1);
            aresetn = 1'b0;
            #(7.0 * 4.0 * CLK_HALF);
            if (dut.cfg_threshold !== 8'd16 || dut.cfg_drop_failed !== 1'b0) fail("CTRL not at its default during register reset");
            #(2.7);
            aresetn = 1'b1;
            araddr = 8'h1C;
            aclk_cycles(1);
            while (!ar_fire) aclk_cycles(1);
            arvalid = 1'b0;
            while (!r_fire) aclk_cycles(1);
            if (r_data !== meta[7]) fail($sformatf("PHR_ERRORS %0d after register reset, expected %0d", r_data, meta[7]));
            check_counters(1);
            check_read(8'h04, 32'h00001000);
            check_read(8'h0C, 32'h0);
            if (meta[3] != 16 || meta[4] != 0) axi_write(8'h04, {16'd0, meta[3][7:0], 7'd0, meta[4][0]});
            run_case();
            check_counters(2);

            // core reset alone, in mid-traffic, with the toggle as left by
            // this loop's clears
            for (int n = 0; n <= parity; n++) count_clear();
            if (dut.u_regs.clear_toggle !== !parity[0]) fail("COUNT_CLEAR toggle not at the intended value");
            fork
                send_beats(0, beat_count / 3);
                begin
                    clk_cycles(beat_count / 4);
                    #(2.2);
                    rst_n = 1'b0;
                    stop_beats = 1'b1;
                end
            join
            stop_beats = 1'b0;
            clk_cycles(8);
            check_counters(0);
            check_read(8'h08, 32'h0);
            check_read(8'h24, 32'h0);
            #(1.9);
            rst_n = 1'b1;
            while (!core_rst_seen) clk_cycles(1);
            // the stream must stay idle and the counters at 0
            repeat (200) begin
                clk_cycles(1);
                if (m_axis_tvalid) fail("stream beat after core reset without a new frame");
            end
            check_counters(0);
            packets_seen = 0;
            stream_seen = 0;
            run_case();
            check_counters(1);
            axi_write(8'h0C, 32'hF);
        end

        if (clears_done != clears_written) fail($sformatf("%0d counter clears for %0d COUNT_CLEAR writes", clears_done, clears_written));
        clk_cycles(10);
        if (errors == 0) $display("PASS tb_top %s", case_name);
        else $display("FAIL tb_top %s: %0d errors", case_name, errors);
        if (errors != 0) $fatal(1, "tb_top failed");
        $finish;
    end

    // Watchdog
    initial begin
        #(5ms);
        $fatal(1, "watchdog");
    end

endmodule
