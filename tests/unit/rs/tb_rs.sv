// ============================================================================
// tb_rs.sv : unit testbench of the RS decoder
// ============================================================================
`timescale 1ns/1ps

module tb_rs;

    localparam MAX_WORDS = 64 * 1024;

    // ------------------------------------------------------------------------
    // Run options
    // ------------------------------------------------------------------------
    // +case=PREFIX  case files PREFIX_cw.hex, PREFIX_exp.hex, PREFIX_meta.hex
    // +ready=M      0 always ready, 1 random, 2 random bursts
    // +gap=N        up to N idle cycles before each codeword is written
    // +period=N     the ring must turn one codeword per N cycles or faster
    // +reset=N      core reset after N released codewords, then go on
    // +seed=N       random seed
    string     case_prefix;
    integer    ready_mode;
    integer    gap_limit;
    integer    period_limit;
    integer    reset_after;
    integer    seed;

    reg [15:0] cw_file  [0:MAX_WORDS-1];
    reg [15:0] exp_file [0:MAX_WORDS-1];
    reg [31:0] meta_file [0:2];
    integer    codewords;

    // ------------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------------
    reg clk = 1'b0;
    reg rst_n = 1'b0;
    longint cycle = 0;

    always #4.34 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Decoder and ring memories
    // ------------------------------------------------------------------------
    wire        idle;
    reg         cw_done;
    reg  [5:0]  cw_nsym;
    reg  [2:0]  cw_firstbits;
    reg         cw_last;
    wire        cw_release;
    wire        cw0_b_men;
    wire        cw0_b_wen;
    wire        cw0_b_ren;
    wire [7:0]  cw0_b_addr;
    wire [31:0] cw0_b_din;
    wire [31:0] cw0_b_bm;
    wire [31:0] cw0_b_dout;
    wire        cw1_b_men;
    wire        cw1_b_wen;
    wire        cw1_b_ren;
    wire [7:0]  cw1_b_addr;
    wire [31:0] cw1_b_din;
    wire [31:0] cw1_b_bm;
    wire [31:0] cw1_b_dout;
    wire        dq_valid;
    reg         dq_ready;
    wire [5:0]  dq_symbol;
    wire [2:0]  dq_nbits;
    wire        dq_fail;
    wire        dq_last;
    wire        ev_rs_fail;

    reg  [1:0]  a_men;
    reg  [7:0]  a_addr;
    reg  [31:0] a_din;
    wire [31:0] a_dout0;
    wire [31:0] a_dout1;

    weardec_rs dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .idle         (idle),
        .cw_done      (cw_done),
        .cw_nsym      (cw_nsym),
        .cw_firstbits (cw_firstbits),
        .cw_last      (cw_last),
        .cw_release   (cw_release),
        .cw0_b_men    (cw0_b_men),
        .cw0_b_wen    (cw0_b_wen),
        .cw0_b_ren    (cw0_b_ren),
        .cw0_b_addr   (cw0_b_addr),
        .cw0_b_din    (cw0_b_din),
        .cw0_b_bm     (cw0_b_bm),
        .cw0_b_dout   (cw0_b_dout),
        .cw1_b_men    (cw1_b_men),
        .cw1_b_wen    (cw1_b_wen),
        .cw1_b_ren    (cw1_b_ren),
        .cw1_b_addr   (cw1_b_addr),
        .cw1_b_din    (cw1_b_din),
        .cw1_b_bm     (cw1_b_bm),
        .cw1_b_dout   (cw1_b_dout),
        .dq_valid     (dq_valid),
        .dq_ready     (dq_ready),
        .dq_symbol    (dq_symbol),
        .dq_nbits     (dq_nbits),
        .dq_fail      (dq_fail),
        .dq_last      (dq_last),
        .ev_rs_fail   (ev_rs_fail)
    );

    weardec_sram_2p_256x32 u_cw0 (
        .clk         (clk),
        .scan_en     (1'b0),
        .a_men       (a_men[0]),
        .a_wen       (a_men[0]),
        .a_ren       (1'b0),
        .a_addr      (a_addr),
        .a_din       (a_din),
        .a_bm        (32'hffffffff),
        .a_dout      (a_dout0),
        .a_bist_en   (1'b0),
        .a_bist_men  (1'b0),
        .a_bist_wen  (1'b0),
        .a_bist_ren  (1'b0),
        .a_bist_addr (8'd0),
        .a_bist_din  (32'd0),
        .a_bist_bm   (32'd0),
        .b_men       (cw0_b_men),
        .b_wen       (cw0_b_wen),
        .b_ren       (cw0_b_ren),
        .b_addr      (cw0_b_addr),
        .b_din       (cw0_b_din),
        .b_bm        (cw0_b_bm),
        .b_dout      (cw0_b_dout),
        .b_bist_en   (1'b0),
        .b_bist_men  (1'b0),
        .b_bist_wen  (1'b0),
        .b_bist_ren  (1'b0),
        .b_bist_addr (8'd0),
        .b_bist_din  (32'd0),
        .b_bist_bm   (32'd0)
    );

    weardec_sram_2p_256x32 u_cw1 (
        .clk         (clk),
        .scan_en     (1'b0),
        .a_men       (a_men[1]),
        .a_wen       (a_men[1]),
        .a_ren       (1'b0),
        .a_addr      (a_addr),
        .a_din       (a_din),
        .a_bm        (32'hffffffff),
        .a_dout      (a_dout1),
        .a_bist_en   (1'b0),
        .a_bist_men  (1'b0),
        .a_bist_wen  (1'b0),
        .a_bist_ren  (1'b0),
        .a_bist_addr (8'd0),
        .a_bist_din  (32'd0),
        .a_bist_bm   (32'd0),
        .b_men       (cw1_b_men),
        .b_wen       (cw1_b_wen),
        .b_ren       (cw1_b_ren),
        .b_addr      (cw1_b_addr),
        .b_din       (cw1_b_din),
        .b_bm        (cw1_b_bm),
        .b_dout      (cw1_b_dout),
        .b_bist_en   (1'b0),
        .b_bist_men  (1'b0),
        .b_bist_wen  (1'b0),
        .b_bist_ren  (1'b0),
        .b_bist_addr (8'd0),
        .b_bist_din  (32'd0),
        .b_bist_bm   (32'd0)
    );

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------
    integer errors = 0;
    integer written = 0;
    integer done_count = 0;
    integer release_count = 0;
    integer checked_codewords = 0;
    integer checked_symbols = 0;
    integer symbol_index = 0;
    integer fail_events = 0;
    integer expected_fails = 0;
    integer base = 0;
    integer resets = 0;
    longint release_time [0:1023];
    longint last_progress = 0;

    function automatic integer nsym_of(input integer index);
        nsym_of = cw_file[64 * index][5:0];
    endfunction

    task automatic fault(input string message);
        errors = errors + 1;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Codeword writer, standing in for the Viterbi on port A
    // ------------------------------------------------------------------------
    integer write_state = 0;
    integer write_position = 0;
    integer write_gap = 0;
    integer write_slot = 0;

    always @(posedge clk) begin
        a_men   <= 2'b00;
        cw_done <= 1'b0;
        if (!rst_n) begin
            write_state <= 0;
            written     <= base;
        end else begin
            case (write_state)
                0 : begin
                    if (written < codewords && written - base - release_count < 8) begin
                        write_slot     <= (written - base) % 8;
                        write_position <= 0;
                        write_gap      <= gap_limit > 0 ? $urandom_range(gap_limit, 0) : 0;
                        write_state    <= 1;
                    end
                end
                1 : begin
                    if (write_gap > 0) begin
                        write_gap <= write_gap - 1;
                    end else begin
                        write_state <= 2;
                    end
                end
                2 : begin
                    a_men[write_slot / 4] <= 1'b1;
                    a_addr <= 8'((write_slot % 4) * 64 + write_position);
                    // unused bits and unsent positions carry noise
                    a_din <= {$urandom, 7'b0} | 32'($urandom_range(127, 0));
                    if (write_position < nsym_of(written)) begin
                        a_din[6:0] <= cw_file[64 * written + 1 + write_position][6:0];
                    end
                    if (write_position == 62) begin
                        write_state <= 3;
                    end
                    write_position <= write_position + 1;
                end
                default : begin
                    cw_done      <= 1'b1;
                    cw_nsym      <= cw_file[64 * written][5:0];
                    cw_firstbits <= cw_file[64 * written][8:6];
                    cw_last      <= cw_file[64 * written][9];
                    written      <= written + 1;
                    write_state  <= 0;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Stream consumer
    // ------------------------------------------------------------------------
    integer burst = 0;

    always @(posedge clk) begin
        case (ready_mode)
            0 : dq_ready <= 1'b1;
            1 : dq_ready <= $urandom_range(1, 0) == 1;
            default : begin
                if (burst == 0) begin
                    dq_ready <= ~dq_ready;
                    burst    <= $urandom_range(40, 1);
                end else begin
                    burst <= burst - 1;
                end
            end
        endcase
    end

    wire [10:0] payload = {dq_fail, dq_last, dq_nbits, dq_symbol};
    reg         stalled = 1'b0;
    reg  [10:0] stalled_payload;

    always @(posedge clk) begin
        if (rst_n) begin
            // a stalled symbol stays, unchanged
            if (stalled && (!dq_valid || payload !== stalled_payload)) begin
                fault($sformatf("stream changed under back-pressure, %03x to %03x",
                                stalled_payload, payload));
            end
            stalled         <= dq_valid & ~dq_ready;
            stalled_payload <= payload;

            if (dq_valid && dq_ready) begin
                if (checked_codewords >= codewords) begin
                    fault("symbol after the last codeword");
                end else begin
                    if (payload !== exp_file[64 * checked_codewords + 1 + symbol_index][10:0]) begin
                        fault($sformatf("codeword %0d symbol %0d: got %03x, expected %03x",
                                        checked_codewords, symbol_index, payload,
                                        exp_file[64 * checked_codewords + 1 + symbol_index][10:0]));
                    end
                    checked_symbols <= checked_symbols + 1;
                    last_progress   <= cycle;
                    if (symbol_index == nsym_of(checked_codewords) - 9) begin
                        symbol_index      <= 0;
                        checked_codewords <= checked_codewords + 1;
                    end else begin
                        symbol_index <= symbol_index + 1;
                    end
                end
            end
        end else begin
            stalled           <= 1'b0;
            checked_codewords <= base;
            symbol_index      <= 0;
        end
    end

    // ------------------------------------------------------------------------
    // Ring and port B rules
    // ------------------------------------------------------------------------
    integer slot;
    integer distance;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_count    <= 0;
            release_count <= 0;
            fail_events   <= 0;
        end else begin
            if (cw_done) begin
                done_count <= done_count + 1;
                if (done_count - release_count >= 8) begin
                    fault("more than 8 codewords held");
                end
            end
            if (cw_release) begin
                if (release_count >= done_count) begin
                    fault("release with no slot held");
                end
                if (release_count < 1024) begin
                    release_time[release_count] = cycle;
                end
                release_count <= release_count + 1;
            end
            if (ev_rs_fail) begin
                fail_events <= fail_events + 1;
            end
            if (done_count != release_count && idle) begin
                fault("idle while a slot is held");
            end
            if (dq_valid && idle) begin
                fault("idle while a symbol waits on the stream");
            end
            if ($isunknown({idle, cw_release, cw0_b_men, cw0_b_ren, cw1_b_men, cw1_b_ren,
                            dq_valid, ev_rs_fail})) begin
                fault("control output unknown");
            end
            if ((cw0_b_men && $isunknown({cw0_b_wen, cw0_b_addr}))
                || (cw1_b_men && $isunknown({cw1_b_wen, cw1_b_addr}))
                || (dq_valid && $isunknown(payload))) begin
                fault("address or symbol unknown");
            end

            for (int memory = 0; memory < 2; memory++) begin
                if ((memory == 0 ? cw0_b_men : cw1_b_men)) begin
                    slot = memory * 4 + (memory == 0 ? cw0_b_addr[7:6] : cw1_b_addr[7:6]);
                    distance = (slot - release_count % 8 + 8) % 8;
                    if ((memory == 0 ? cw0_b_wen : cw1_b_wen)) begin
                        fault("write on port B");
                    end
                    if (distance >= done_count - release_count) begin
                        fault($sformatf("read of slot %0d, which is not held", slot));
                    end else if ((memory == 0 ? cw0_b_addr[5:0] : cw1_b_addr[5:0])
                                 >= nsym_of(base + release_count + distance)) begin
                        fault($sformatf("read of unsent position in slot %0d", slot));
                    end
                end
            end
            if (cw0_b_men && cw1_b_men) begin
                fault("both memories read in one cycle");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    integer measured;

    initial begin
        if (!$value$plusargs("case=%s", case_prefix)) begin
            $fatal(1, "no +case given");
        end
        if (!$value$plusargs("ready=%d", ready_mode)) ready_mode = 0;
        if (!$value$plusargs("gap=%d", gap_limit)) gap_limit = 0;
        if (!$value$plusargs("period=%d", period_limit)) period_limit = 0;
        if (!$value$plusargs("reset=%d", reset_after)) reset_after = -1;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));

        $readmemh({case_prefix, "_cw.hex"}, cw_file);
        $readmemh({case_prefix, "_exp.hex"}, exp_file);
        $readmemh({case_prefix, "_meta.hex"}, meta_file);
        codewords = meta_file[0];
        if (codewords <= 0 || codewords * 64 > MAX_WORDS) begin
            $fatal(1, "case %s unreadable", case_prefix);
        end
        for (int index = 0; index < codewords; index++) begin
            expected_fails += exp_file[64 * index][0];
        end

        a_men    = 2'b00;
        cw_done  = 1'b0;
        dq_ready = 1'b0;
        repeat (5) @(posedge clk);
        #1 rst_n = 1'b1;

        if (reset_after >= 0) begin
            wait (release_count == reset_after && release_count > 0);
            repeat ($urandom_range(40, 0)) @(posedge clk);
            core_reset();
        end

        while (checked_codewords < codewords) begin
            @(posedge clk);
            if (cycle - last_progress > 20000) begin
                fault($sformatf("no progress, %0d of %0d codewords checked",
                                checked_codewords, codewords));
                finish();
            end
        end
        repeat (20) @(posedge clk);
        if (!idle) begin
            fault("not idle after the last codeword");
        end
        if (fail_events != expected_fails) begin
            fault($sformatf("%0d failure events, expected %0d", fail_events, expected_fails));
        end
        if (period_limit > 0) begin
            // steady state: the ring is full from the ninth codeword on
            measured = (release_time[codewords - 1] - release_time[8]) / (codewords - 9);
            $display("FIGURE rs_cycles_per_codeword %0d", measured);
            if (measured > period_limit) begin
                fault($sformatf("%0d cycles per codeword, limit %0d", measured, period_limit));
            end
        end
        finish();
    end

    // A reset drops whatever the ring holds. The writer and the checker then
    // start again from the codeword being written, in slot 0, and failure
    // events are counted from there.
    task automatic core_reset();
        #1 rst_n = 1'b0;
        base = written;
        expected_fails = 0;
        for (int index = base; index < codewords; index++) begin
            expected_fails += exp_file[64 * index][0];
        end
        resets = resets + 1;
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;
    endtask

    task automatic finish();
        $display("RESULT case=%s codewords=%0d symbols=%0d fail_events=%0d resets=%0d errors=%0d",
                 case_prefix, checked_codewords, checked_symbols, fail_events, resets, errors);
        if (errors != 0) begin
            $fatal(1, "FAIL");
        end
        $display("PASS");
        $finish;
    endtask

endmodule
