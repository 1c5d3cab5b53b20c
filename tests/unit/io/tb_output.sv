// ============================================================================
// tb_output.sv : output stage unit bench
// ============================================================================
`timescale 1ns/10ps
module tb_output;

    localparam MAX_SYMBOLS = 65536;
    localparam MAX_BEATS   = 65536;
    localparam MAX_FRAMES  = 256;

    reg         clk = 1'b0;
    reg         rst_n;
    reg         dq_valid = 1'b0;
    reg  [5:0]  dq_symbol = 6'd0;
    reg  [2:0]  dq_nbits = 3'd1;
    reg         dq_fail = 1'b0;
    reg         dq_last = 1'b0;
    wire        dq_ready;
    reg         cfg_drop_failed = 1'b0;
    reg         m_axis_tready = 1'b0;
    wire        m_axis_tvalid;
    wire [31:0] m_axis_tdata;
    wire [3:0]  m_axis_tkeep;
    wire        m_axis_tlast;
    wire [1:0]  m_axis_tuser;
    wire        ev_frame_done;
    wire        ev_fcs_fail;
    wire        idle;

    wire        fb0_a_men, fb0_a_wen, fb0_a_ren, fb0_b_men, fb0_b_wen, fb0_b_ren;
    wire        fb1_a_men, fb1_a_wen, fb1_a_ren, fb1_b_men, fb1_b_wen, fb1_b_ren;
    wire [8:0]  fb0_a_addr, fb0_b_addr, fb1_a_addr, fb1_b_addr;
    wire [15:0] fb0_a_din, fb0_a_bm, fb0_a_dout, fb0_b_din, fb0_b_bm, fb0_b_dout;
    wire [15:0] fb1_a_din, fb1_a_bm, fb1_a_dout, fb1_b_din, fb1_b_bm, fb1_b_dout;

    always #4.34 clk = ~clk;

    // ------------------------------------------------------------------------
    // Unit and memories
    // ------------------------------------------------------------------------
    weardec_output dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .idle            (idle),
        .dq_valid        (dq_valid),
        .dq_symbol       (dq_symbol),
        .dq_nbits        (dq_nbits),
        .dq_fail         (dq_fail),
        .dq_last         (dq_last),
        .dq_ready        (dq_ready),
        .cfg_drop_failed (cfg_drop_failed),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tkeep    (m_axis_tkeep),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tuser    (m_axis_tuser),
        .ev_frame_done   (ev_frame_done),
        .ev_fcs_fail     (ev_fcs_fail),
        .fb0_a_men (fb0_a_men), .fb0_a_wen (fb0_a_wen), .fb0_a_ren (fb0_a_ren), .fb0_a_addr (fb0_a_addr),
        .fb0_a_din (fb0_a_din), .fb0_a_bm (fb0_a_bm), .fb0_a_dout (fb0_a_dout),
        .fb0_b_men (fb0_b_men), .fb0_b_wen (fb0_b_wen), .fb0_b_ren (fb0_b_ren), .fb0_b_addr (fb0_b_addr),
        .fb0_b_din (fb0_b_din), .fb0_b_bm (fb0_b_bm), .fb0_b_dout (fb0_b_dout),
        .fb1_a_men (fb1_a_men), .fb1_a_wen (fb1_a_wen), .fb1_a_ren (fb1_a_ren), .fb1_a_addr (fb1_a_addr),
        .fb1_a_din (fb1_a_din), .fb1_a_bm (fb1_a_bm), .fb1_a_dout (fb1_a_dout),
        .fb1_b_men (fb1_b_men), .fb1_b_wen (fb1_b_wen), .fb1_b_ren (fb1_b_ren), .fb1_b_addr (fb1_b_addr),
        .fb1_b_din (fb1_b_din), .fb1_b_bm (fb1_b_bm), .fb1_b_dout (fb1_b_dout)
    );

    weardec_sram_2p_512x16 fb0 (
        .clk (clk), .scan_en (1'b0),
        .a_men (fb0_a_men), .a_wen (fb0_a_wen), .a_ren (fb0_a_ren), .a_addr (fb0_a_addr),
        .a_din (fb0_a_din), .a_bm (fb0_a_bm), .a_dout (fb0_a_dout),
        .a_bist_en (1'b0), .a_bist_men (1'b0), .a_bist_wen (1'b0), .a_bist_ren (1'b0),
        .a_bist_addr (9'd0), .a_bist_din (16'd0), .a_bist_bm (16'd0),
        .b_men (fb0_b_men), .b_wen (fb0_b_wen), .b_ren (fb0_b_ren), .b_addr (fb0_b_addr),
        .b_din (fb0_b_din), .b_bm (fb0_b_bm), .b_dout (fb0_b_dout),
        .b_bist_en (1'b0), .b_bist_men (1'b0), .b_bist_wen (1'b0), .b_bist_ren (1'b0),
        .b_bist_addr (9'd0), .b_bist_din (16'd0), .b_bist_bm (16'd0)
    );

    weardec_sram_2p_512x16 fb1 (
        .clk (clk), .scan_en (1'b0),
        .a_men (fb1_a_men), .a_wen (fb1_a_wen), .a_ren (fb1_a_ren), .a_addr (fb1_a_addr),
        .a_din (fb1_a_din), .a_bm (fb1_a_bm), .a_dout (fb1_a_dout),
        .a_bist_en (1'b0), .a_bist_men (1'b0), .a_bist_wen (1'b0), .a_bist_ren (1'b0),
        .a_bist_addr (9'd0), .a_bist_din (16'd0), .a_bist_bm (16'd0),
        .b_men (fb1_b_men), .b_wen (fb1_b_wen), .b_ren (fb1_b_ren), .b_addr (fb1_b_addr),
        .b_din (fb1_b_din), .b_bm (fb1_b_bm), .b_dout (fb1_b_dout),
        .b_bist_en (1'b0), .b_bist_men (1'b0), .b_bist_wen (1'b0), .b_bist_ren (1'b0),
        .b_bist_addr (9'd0), .b_bist_din (16'd0), .b_bist_bm (16'd0)
    );

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------
    reg [15:0] symbols [0:MAX_SYMBOLS-1];
    reg [39:0] stream  [0:MAX_BEATS-1];
    reg [3:0]  drops   [0:MAX_FRAMES-1];
    reg [31:0] events  [0:1];
    integer symbol_count;
    integer beat_count;
    integer frame_count;

    integer errors = 0;
    integer cycle = 0;
    integer seed;
    integer mode;
    integer checking = 1;
    integer symbol_index = 0;
    integer beat_index = 0;
    integer frame_index = 0;
    integer symbols_in_frame = 0;
    integer done_count = 0;
    integer fail_count = 0;
    integer overlap_cycles = 0;
    integer busy_idle_errors = 0;
    integer valid_mode = 0;
    integer ready_mode = 0;
    integer limit_symbols;

    reg        stalled = 1'b0;
    reg [38:0] stalled_beat;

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

            // symbols taken
            if (dq_valid && dq_ready) begin
                symbol_index = symbol_index + 1;
                symbols_in_frame = symbols_in_frame + 1;
                if (dq_last) begin
                    symbols_in_frame = 0;
                    frame_index = frame_index + 1;
                end
            end

            // stream beats
            if (stalled && (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata} !== stalled_beat)) fail("stream changed while stalled");
            if (m_axis_tvalid && m_axis_tready && checking) begin
                if (beat_index >= beat_count) begin
                    fail("beat beyond the expected stream");
                end else if ({m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata} !== stream[beat_index][38:0]) begin
                    $display("beat %0d: %h expected %h", beat_index, {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata}, stream[beat_index][38:0]);
                    fail("stream beat");
                end
                beat_index = beat_index + 1;
            end
            stalled = m_axis_tvalid & ~m_axis_tready;
            stalled_beat = {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata};

            // events
            if (checking) begin
                if (ev_frame_done) done_count = done_count + 1;
                if (ev_fcs_fail) fail_count = fail_count + 1;
                if (ev_fcs_fail && !ev_frame_done) fail("ev_fcs_fail without ev_frame_done");
            end

            // one buffer written while the other is read
            if ((fb0_a_men && fb1_b_men) || (fb1_a_men && fb0_b_men)) overlap_cycles = overlap_cycles + 1;
            if (idle && (m_axis_tvalid || fb0_a_men || fb1_a_men || fb0_b_men || fb1_b_men)) fail("idle with a frame held");
        end else begin
            stalled = 1'b0;
            if (dq_ready || m_axis_tvalid || ev_frame_done || ev_fcs_fail || m_axis_tdata != 0 || m_axis_tlast || m_axis_tuser != 0 || m_axis_tkeep != 0) fail("outputs active in reset");
        end
    end

    // ------------------------------------------------------------------------
    // Symbol source and stream sink
    // ------------------------------------------------------------------------
    always @(negedge clk) begin
        if (symbol_index < limit_symbols && (valid_mode == 0 || ($urandom % 4) < valid_mode || (dq_valid && !dq_ready))) begin
            dq_valid <= 1'b1;
            dq_last <= symbols[symbol_index][10];
            dq_fail <= symbols[symbol_index][9];
            dq_nbits <= symbols[symbol_index][8:6];
            dq_symbol <= symbols[symbol_index][5:0] | (($urandom % 2) ? (6'h3f << symbols[symbol_index][8:6]) : 6'd0);
            if (dq_valid && !dq_ready) dq_symbol <= dq_symbol;
        end else begin
            dq_valid <= 1'b0;
            dq_symbol <= $urandom;
            dq_last <= $urandom;
        end

        // drop setting: the frame's own before its first octet, the other one after
        case (mode)
            0: cfg_drop_failed <= 1'b0;
            1: cfg_drop_failed <= 1'b1;
            default: begin
                if (symbols_in_frame <= 2 || symbols_in_frame == 0) cfg_drop_failed <= drops[frame_index][0];
                else cfg_drop_failed <= ~drops[frame_index][0];
            end
        endcase

        case (ready_mode)
            0: m_axis_tready <= 1'b1;
            1: m_axis_tready <= ($urandom % 2) != 0;
            2: m_axis_tready <= ($urandom % 10) == 0;
            default: m_axis_tready <= 1'b0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer index;
    integer phase;
    integer frames_at_reset;
    reg [8*256-1:0] folder;
    reg [8*32-1:0]  name;

    task run_pass(input integer pass);
        begin
            phase = 0;
            while (beat_index < beat_count || symbol_index < symbol_count || !idle) begin
                repeat (300) @(negedge clk);
                phase = phase + 1;
                valid_mode = $urandom % 4;
                ready_mode = $urandom % 3;
                if (phase % 9 == 4) ready_mode = 3;
                if (phase > 3000) begin
                    $display("pass %0d stuck at symbol %0d of %0d, beat %0d of %0d", pass, symbol_index, symbol_count, beat_index, beat_count);
                    fail("pass did not finish");
                    beat_index = beat_count;
                    symbol_index = symbol_count;
                end
            end
            repeat (5) @(negedge clk);
            if (done_count != events[0]) begin
                $display("frames done %0d expected %0d", done_count, events[0]);
                fail("frame count");
            end
            if (fail_count != events[1]) begin
                $display("FCS failures %0d expected %0d", fail_count, events[1]);
                fail("FCS failure count");
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("folder=%s", folder)) folder = ".";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("mode=%d", mode)) mode = 0;
        void'($urandom(seed));
        for (index = 0; index < MAX_SYMBOLS; index = index + 1) symbols[index] = 16'hffff;
        for (index = 0; index < MAX_BEATS; index = index + 1) stream[index] = {40{1'b1}};
        for (index = 0; index < MAX_FRAMES; index = index + 1) drops[index] = 4'hf;
        $readmemh({folder, "/output_dq.hex"}, symbols);
        $readmemh({folder, "/output_drop.hex"}, drops);
        $sformat(name, "/output_stream_%0d.hex", mode);
        $readmemh({folder, name}, stream);
        $sformat(name, "/output_events_%0d.hex", mode);
        $readmemh({folder, name}, events);
        symbol_count = 0;
        while (symbol_count < MAX_SYMBOLS && symbols[symbol_count] !== 16'hffff) symbol_count = symbol_count + 1;
        beat_count = 0;
        while (beat_count < MAX_BEATS && stream[beat_count] !== {40{1'b1}}) beat_count = beat_count + 1;
        frame_count = 0;
        while (frame_count < MAX_FRAMES && drops[frame_count] !== 4'hf) frame_count = frame_count + 1;
        if (symbol_count == 0 || beat_count == 0 || frame_count == 0) $fatal(1, "no output cases read");
        if ($test$plusargs("corrupt")) stream[beat_count / 2] = stream[beat_count / 2] ^ 40'h1;
        limit_symbols = symbol_count;

        // pass 1: random gaps and stalls
        #1 rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        run_pass(1);

        // pass 2: core reset in mid-stream
        checking = 0;
        symbol_index = 0;
        frame_index = 0;
        symbols_in_frame = 0;
        valid_mode = 0;
        ready_mode = 1;
        repeat (2500) @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        if (m_axis_tvalid !== 1'b0 || dq_ready !== 1'b0) fail("stream or dq_ready active in reset");
        rst_n = 1'b1;
        symbol_index = 0;
        frame_index = 0;
        symbols_in_frame = 0;
        @(negedge clk);
        if (m_axis_tvalid !== 1'b0) fail("stream active after reset");

        // pass 3: the whole sequence again from the reset
        checking = 1;
        beat_index = 0;
        done_count = 0;
        fail_count = 0;
        run_pass(3);

        if (overlap_cycles == 0) fail("no frame written while the other streamed");
        $display("output: mode %0d, symbols %0d, frames %0d, beats %0d, cycles %0d", mode, symbol_count, frame_count, beat_count, cycle);
        $display("output: frames done %0d, FCS failures %0d, cycles writing one buffer while streaming the other %0d", done_count, fail_count, overlap_cycles);
        if (errors != 0) $fatal(1, "output bench: %0d errors", errors);
        $finish;
    end

endmodule
