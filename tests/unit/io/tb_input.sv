// ============================================================================
// tb_input.sv : input stage and header path unit bench
// ============================================================================
`timescale 1ns/10ps
module tb_input;

    localparam MAX_BEATS   = 131072;
    localparam MAX_PACKETS = 256;
    localparam DEADLINE    = 7;

    reg         clk = 1'b0;
    reg         rst_n;
    reg         sym_valid = 1'b0;
    wire        sym_ready;
    reg         sym_start = 1'b0;
    reg  [5:0]  sym_soft0 = 6'd0;
    reg  [5:0]  sym_soft1 = 6'd0;
    reg         sb_ready = 1'b0;
    reg         bist_hold = 1'b0;

    wire        phr_valid;
    wire [5:0]  phr_soft0;
    wire [5:0]  phr_soft1;
    wire        phr_last;
    wire        cfg_valid;
    wire [1:0]  cfg_rate;
    wire        cfg_code;
    wire [9:0]  cfg_length;
    wire        cfg_error;
    wire        sb_valid;
    wire        sb_desc;
    wire [11:0] sb_data;
    wire        sb_last;
    wire        idle;
    wire        header_idle;

    wire        sb0_a_men, sb0_a_wen, sb0_a_ren, sb0_b_men, sb0_b_wen, sb0_b_ren;
    wire        sb1_a_men, sb1_a_wen, sb1_a_ren, sb1_b_men, sb1_b_wen, sb1_b_ren;
    wire [8:0]  sb0_a_addr, sb0_b_addr, sb1_a_addr, sb1_b_addr;
    wire [31:0] sb0_a_din, sb0_a_bm, sb0_a_dout, sb0_b_din, sb0_b_bm, sb0_b_dout;
    wire [31:0] sb1_a_din, sb1_a_bm, sb1_a_dout, sb1_b_din, sb1_b_bm, sb1_b_dout;

    always #4.34 clk = ~clk;

    // ------------------------------------------------------------------------
    // Units and memories
    // ------------------------------------------------------------------------
    weardec_input dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .idle       (idle),
        .sym_valid  (sym_valid),
        .sym_ready  (sym_ready),
        .sym_start  (sym_start),
        .sym_soft0  (sym_soft0),
        .sym_soft1  (sym_soft1),
        .phr_valid  (phr_valid),
        .phr_soft0  (phr_soft0),
        .phr_soft1  (phr_soft1),
        .phr_last   (phr_last),
        .hdr_valid  (cfg_valid),
        .hdr_code   (cfg_code),
        .hdr_length (cfg_length),
        .hdr_error  (cfg_error),
        .sb_valid   (sb_valid),
        .sb_desc    (sb_desc),
        .sb_data    (sb_data),
        .sb_last    (sb_last),
        .sb_ready   (sb_ready),
        .bist_hold  (bist_hold),
        .sb0_a_men  (sb0_a_men),
        .sb0_a_wen  (sb0_a_wen),
        .sb0_a_ren  (sb0_a_ren),
        .sb0_a_addr (sb0_a_addr),
        .sb0_a_din  (sb0_a_din),
        .sb0_a_bm   (sb0_a_bm),
        .sb0_a_dout (sb0_a_dout),
        .sb0_b_men  (sb0_b_men),
        .sb0_b_wen  (sb0_b_wen),
        .sb0_b_ren  (sb0_b_ren),
        .sb0_b_addr (sb0_b_addr),
        .sb0_b_din  (sb0_b_din),
        .sb0_b_bm   (sb0_b_bm),
        .sb0_b_dout (sb0_b_dout),
        .sb1_a_men  (sb1_a_men),
        .sb1_a_wen  (sb1_a_wen),
        .sb1_a_ren  (sb1_a_ren),
        .sb1_a_addr (sb1_a_addr),
        .sb1_a_din  (sb1_a_din),
        .sb1_a_bm   (sb1_a_bm),
        .sb1_a_dout (sb1_a_dout),
        .sb1_b_men  (sb1_b_men),
        .sb1_b_wen  (sb1_b_wen),
        .sb1_b_ren  (sb1_b_ren),
        .sb1_b_addr (sb1_b_addr),
        .sb1_b_din  (sb1_b_din),
        .sb1_b_bm   (sb1_b_bm),
        .sb1_b_dout (sb1_b_dout)
    );

    weardec_header header (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .phr_valid  (phr_valid),
        .phr_soft0  (phr_soft0),
        .phr_soft1  (phr_soft1),
        .phr_last   (phr_last),
        .cfg_valid  (cfg_valid),
        .cfg_rate   (cfg_rate),
        .cfg_code   (cfg_code),
        .cfg_length (cfg_length),
        .cfg_error  (cfg_error),
        .idle       (header_idle)
    );

    weardec_sram_2p_512x32 sb0 (
        .clk (clk), .scan_en (1'b0),
        .a_men (sb0_a_men), .a_wen (sb0_a_wen), .a_ren (sb0_a_ren), .a_addr (sb0_a_addr),
        .a_din (sb0_a_din), .a_bm (sb0_a_bm), .a_dout (sb0_a_dout),
        .a_bist_en (1'b0), .a_bist_men (1'b0), .a_bist_wen (1'b0), .a_bist_ren (1'b0),
        .a_bist_addr (9'd0), .a_bist_din (32'd0), .a_bist_bm (32'd0),
        .b_men (sb0_b_men), .b_wen (sb0_b_wen), .b_ren (sb0_b_ren), .b_addr (sb0_b_addr),
        .b_din (sb0_b_din), .b_bm (sb0_b_bm), .b_dout (sb0_b_dout),
        .b_bist_en (1'b0), .b_bist_men (1'b0), .b_bist_wen (1'b0), .b_bist_ren (1'b0),
        .b_bist_addr (9'd0), .b_bist_din (32'd0), .b_bist_bm (32'd0)
    );

    weardec_sram_2p_512x32 sb1 (
        .clk (clk), .scan_en (1'b0),
        .a_men (sb1_a_men), .a_wen (sb1_a_wen), .a_ren (sb1_a_ren), .a_addr (sb1_a_addr),
        .a_din (sb1_a_din), .a_bm (sb1_a_bm), .a_dout (sb1_a_dout),
        .a_bist_en (1'b0), .a_bist_men (1'b0), .a_bist_wen (1'b0), .a_bist_ren (1'b0),
        .a_bist_addr (9'd0), .a_bist_din (32'd0), .a_bist_bm (32'd0),
        .b_men (sb1_b_men), .b_wen (sb1_b_wen), .b_ren (sb1_b_ren), .b_addr (sb1_b_addr),
        .b_din (sb1_b_din), .b_bm (sb1_b_bm), .b_dout (sb1_b_dout),
        .b_bist_en (1'b0), .b_bist_men (1'b0), .b_bist_wen (1'b0), .b_bist_ren (1'b0),
        .b_bist_addr (9'd0), .b_bist_din (32'd0), .b_bist_bm (32'd0)
    );

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------
    reg [15:0] beats    [0:MAX_BEATS-1];
    reg [15:0] stream   [0:MAX_BEATS-1];
    reg [15:0] expected [0:MAX_PACKETS-1];
    integer beat_count;
    integer stream_count;
    integer packet_count;

    integer errors = 0;
    integer cycle = 0;
    integer seed;
    integer checking = 1;
    integer beat_index = 0;
    integer stream_index = 0;
    integer cfg_index = 0;
    integer pending_phr = 0;
    integer phr_edges [0:MAX_PACKETS-1];
    integer worst_latency = 0;
    integer latency_count [0:15];
    integer hold_idle_cycles = 0;
    integer ready_low_cycles = 0;
    integer max_used = 0;
    integer valid_mode = 0;
    integer ready_mode = 0;
    integer limit_beats;

    reg        accepted_previous = 1'b0;
    reg        bist_previous = 1'b0;
    reg        expect_ready_low = 1'b0;
    reg        stalled = 1'b0;
    reg [14:0] stalled_word;

    task fail(input [8*64-1:0] what);
        begin
            $display("ERROR cycle %0d: %0s", cycle, what);
            errors = errors + 1;
            if (errors >= 20) $fatal(1, "stopped after %0d errors", errors);
        end
    endtask

    // ------------------------------------------------------------------------
    // Checks at each edge
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n) begin

            // beats taken
            if (sym_valid && sym_ready) begin
                if (beats[beat_index][13] && checking) begin
                    phr_edges[pending_phr] = cycle;
                    pending_phr = pending_phr + 1;
                end
                beat_index = beat_index + 1;
            end

            // reconfiguration result and deadline
            if (cfg_valid && checking) begin
                if (cfg_index >= pending_phr) begin
                    fail("cfg_valid with no PHR taken");
                end else begin
                    if ({cfg_error, cfg_length, cfg_code, cfg_rate} !== expected[cfg_index][13:0]) begin
                        $display("packet %0d: cfg %h expected %h", cfg_index, {cfg_error, cfg_length, cfg_code, cfg_rate}, expected[cfg_index][13:0]);
                        fail("cfg word");
                    end
                    if (cycle - 1 - phr_edges[cfg_index] > DEADLINE) fail("header deadline missed");
                    if (cycle - 1 - phr_edges[cfg_index] > worst_latency) worst_latency = cycle - 1 - phr_edges[cfg_index];
                    latency_count[cycle - 1 - phr_edges[cfg_index]] = latency_count[cycle - 1 - phr_edges[cfg_index]] + 1;
                    cfg_index = cfg_index + 1;
                end
            end

            // soft-beat stream
            if (stalled && (!sb_valid || {sb_desc, sb_last, sb_data} !== stalled_word[13:0])) fail("sb_* changed while stalled");
            if (sb_valid && sb_ready && checking) begin
                if (stream_index >= stream_count) begin
                    fail("sb word beyond the expected stream");
                end else if ({sb_desc, sb_last, sb_data} !== stream[stream_index][13:0]) begin
                    $display("word %0d: sb %h expected %h", stream_index, {sb_desc, sb_last, sb_data}, stream[stream_index][13:0]);
                    fail("sb word");
                end
                stream_index = stream_index + 1;
            end
            stalled = sb_valid & ~sb_ready;
            stalled_word = {1'b0, sb_desc, sb_last, sb_data};

            // buffer bounds
            if (dut.u_skid.skid_count > 2) fail("skid count above 2");
            if (dut.u_skid.skid_count == 2 && dut.u_skid.input_valid && !dut.u_skid.taken) fail("skid overflow");
            if (dut.u_fifo.used > 1024) fail("FIFO overflow");
            if (dut.u_fifo.used > max_used) max_used = dut.u_fifo.used;

            // BIST hold
            if (expect_ready_low && sym_ready) fail("sym_ready high with a BIST request between packets");
            expect_ready_low = bist_hold & (dut.state_next == 2'd0);
            if (idle && bist_previous && ((sym_valid && sym_ready) || accepted_previous)) fail("beat taken while idle under a BIST request");
            if (idle && bist_hold) hold_idle_cycles = hold_idle_cycles + 1;
            accepted_previous = sym_valid & sym_ready;
            bist_previous = bist_hold;
            if (!sym_ready) ready_low_cycles = ready_low_cycles + 1;
        end else begin
            stalled = 1'b0;
            if (sym_ready || sb_valid || cfg_valid || phr_valid) fail("outputs active in reset");
        end
    end

    // ------------------------------------------------------------------------
    // Beat source and stream sink
    // ------------------------------------------------------------------------
    always @(negedge clk) begin
        if (beat_index < limit_beats && (valid_mode == 0 || ($urandom % 4) < valid_mode)) begin
            sym_valid <= 1'b1;
            sym_start <= beats[beat_index][12];
            sym_soft1 <= beats[beat_index][11:6];
            sym_soft0 <= beats[beat_index][5:0];
        end else if (!(sym_valid && !sym_ready)) begin
            sym_valid <= 1'b0;
            sym_start <= $urandom;
            sym_soft1 <= $urandom;
            sym_soft0 <= $urandom;
        end
        if (sym_valid && !sym_ready && beat_index < limit_beats) begin
            sym_valid <= 1'b1;
        end
        case (ready_mode)
            0: sb_ready <= 1'b1;
            1: sb_ready <= ($urandom % 4) != 0;
            2: sb_ready <= ($urandom % 8) == 0;
            default: sb_ready <= 1'b0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer index;
    integer phase;
    reg [8*256-1:0] folder;

    initial begin
        if (!$value$plusargs("folder=%s", folder)) folder = ".";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        for (index = 0; index < MAX_BEATS; index = index + 1) begin
            beats[index] = 16'hffff;
            stream[index] = 16'hffff;
        end
        for (index = 0; index < MAX_PACKETS; index = index + 1) expected[index] = 16'hffff;
        for (index = 0; index < 16; index = index + 1) latency_count[index] = 0;
        $readmemh({folder, "/input_beats.hex"}, beats);
        $readmemh({folder, "/input_stream.hex"}, stream);
        $readmemh({folder, "/input_cfg.hex"}, expected);
        beat_count = 0;
        while (beat_count < MAX_BEATS && beats[beat_count] !== 16'hffff) beat_count = beat_count + 1;
        stream_count = 0;
        while (stream_count < MAX_BEATS && stream[stream_count] !== 16'hffff) stream_count = stream_count + 1;
        packet_count = 0;
        while (packet_count < MAX_PACKETS && expected[packet_count] !== 16'hffff) packet_count = packet_count + 1;
        if (beat_count == 0 || stream_count == 0 || packet_count == 0) $fatal(1, "no input cases read");
        if ($test$plusargs("corrupt")) stream[stream_count / 2] = stream[stream_count / 2] ^ 16'h0001;
        limit_beats = beat_count;

        // pass 1: random gaps and stalls, BIST requests in between
        #1 rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        phase = 0;
        while (stream_index < stream_count || beat_index < beat_count || !idle) begin
            repeat (500) @(negedge clk);
            phase = phase + 1;
            valid_mode = $urandom % 4;
            ready_mode = $urandom % 3;
            if (phase % 7 == 3) ready_mode = 3;
            bist_hold = (phase % 11 >= 5) && (phase % 11 <= 8);
            if (bist_hold) ready_mode = 0;
            if (phase > 2000) begin
                fail("pass 1 did not finish");
                stream_index = stream_count;
                beat_index = beat_count;
            end
        end
        bist_hold = 1'b0;
        if (cfg_index != packet_count) fail("PHR results missing");

        // pass 2: core reset in mid-traffic
        checking = 0;
        beat_index = 0;
        valid_mode = 0;
        ready_mode = 1;
        repeat (3000) @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        beat_index = 0;

        // pass 3: the whole sequence again from the reset, beat offered in
        // the first cycle after release
        checking = 1;
        stream_index = 0;
        cfg_index = 0;
        pending_phr = 0;
        valid_mode = 0;
        phase = 0;
        while (stream_index < stream_count || beat_index < beat_count || !idle) begin
            repeat (500) @(negedge clk);
            phase = phase + 1;
            valid_mode = $urandom % 4;
            ready_mode = $urandom % 3;
            if (phase > 2000) begin
                fail("pass 3 did not finish");
                stream_index = stream_count;
                beat_index = beat_count;
            end
        end
        if (cfg_index != packet_count) fail("PHR results missing after reset");
        if (hold_idle_cycles == 0) fail("idle never seen under a BIST request");

        $display("input: beats %0d, stream words %0d, packets %0d, cycles %0d", beat_count, stream_count, packet_count, cycle);
        $display("input: header latency worst %0d edges (deadline %0d); edges 4..8 seen %0d %0d %0d %0d %0d",
                 worst_latency, DEADLINE, latency_count[4], latency_count[5], latency_count[6], latency_count[7], latency_count[8]);
        $display("input: FIFO peak %0d words, sym_ready low %0d cycles, idle under BIST request %0d cycles", max_used, ready_low_cycles, hold_idle_cycles);
        if (errors != 0) $fatal(1, "input bench: %0d errors", errors);
        $finish;
    end

endmodule
