// ============================================================================
// tb_viterbi.sv : unit testbench of the payload Viterbi
// ============================================================================
`timescale 1ns / 1ps

module tb_viterbi;

    parameter ACS_UNITS = 64;

    localparam integer MAX_WORDS = 65536;

    // ------------------------------------------------------------------------
    // Clock, reset and options
    // ------------------------------------------------------------------------
    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4.34 clk = ~clk;

    reg  [21:0] stimulus [0:MAX_WORDS - 1];
    integer     words;
    integer     gap_percent;
    integer     release_min;
    integer     release_max;
    integer     max_cycles;
    integer     seed;
    integer     cycle;
    string      stimulus_file;

    initial begin
        if (!$value$plusargs("stim=%s", stimulus_file)) begin
            $fatal(1, "no +stim");
        end
        if (!$value$plusargs("words=%d", words)) begin
            $fatal(1, "no +words");
        end
        if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
        if (!$value$plusargs("release_min=%d", release_min)) release_min = 4;
        if (!$value$plusargs("release_max=%d", release_max)) release_max = 40;
        if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 400000;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        $readmemh(stimulus_file, stimulus);
    end

    // ------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------
    wire        idle;
    reg         sb_valid;
    reg         sb_desc;
    reg  [11:0] sb_data;
    reg         sb_last;
    wire        sb_ready;
    reg  [7:0]  cfg_threshold;
    wire        cw_done;
    wire [5:0]  cw_nsym;
    wire [2:0]  cw_firstbits;
    wire        cw_last;
    reg         cw_release;

    wire [3:0]  sv_men;
    wire [3:0]  sv_wen;
    wire [3:0]  sv_ren;
    wire [7:0]  sv_addr [0:3];
    wire [63:0] sv_din [0:3];
    wire [63:0] sv_bm [0:3];
    wire [63:0] sv_dout [0:3];
    wire [1:0]  cw_a_men;
    wire [1:0]  cw_a_wen;
    wire [1:0]  cw_a_ren;
    wire [7:0]  cw_a_addr [0:1];
    wire [31:0] cw_a_din [0:1];
    wire [31:0] cw_a_bm [0:1];
    wire [31:0] cw_a_dout [0:1];
    reg  [1:0]  cw_b_men;
    reg  [1:0]  cw_b_wen;
    reg  [1:0]  cw_b_ren;
    reg  [7:0]  cw_b_addr;
    reg  [31:0] cw_b_din;
    wire [31:0] cw_b_dout [0:1];

    weardec_viterbi #(
        .ACS_UNITS (ACS_UNITS)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .idle          (idle),
        .sb_valid      (sb_valid),
        .sb_desc       (sb_desc),
        .sb_data       (sb_data),
        .sb_last       (sb_last),
        .sb_ready      (sb_ready),
        .cfg_threshold (cfg_threshold),
        .cw_done       (cw_done),
        .cw_nsym       (cw_nsym),
        .cw_firstbits  (cw_firstbits),
        .cw_last       (cw_last),
        .cw_release    (cw_release),
        .sv0_a_men (sv_men[0]), .sv0_a_wen (sv_wen[0]), .sv0_a_ren (sv_ren[0]), .sv0_a_addr (sv_addr[0]),
        .sv0_a_din (sv_din[0]), .sv0_a_bm (sv_bm[0]), .sv0_a_dout (sv_dout[0]),
        .sv1_a_men (sv_men[1]), .sv1_a_wen (sv_wen[1]), .sv1_a_ren (sv_ren[1]), .sv1_a_addr (sv_addr[1]),
        .sv1_a_din (sv_din[1]), .sv1_a_bm (sv_bm[1]), .sv1_a_dout (sv_dout[1]),
        .sv2_a_men (sv_men[2]), .sv2_a_wen (sv_wen[2]), .sv2_a_ren (sv_ren[2]), .sv2_a_addr (sv_addr[2]),
        .sv2_a_din (sv_din[2]), .sv2_a_bm (sv_bm[2]), .sv2_a_dout (sv_dout[2]),
        .sv3_a_men (sv_men[3]), .sv3_a_wen (sv_wen[3]), .sv3_a_ren (sv_ren[3]), .sv3_a_addr (sv_addr[3]),
        .sv3_a_din (sv_din[3]), .sv3_a_bm (sv_bm[3]), .sv3_a_dout (sv_dout[3]),
        .cw0_a_men (cw_a_men[0]), .cw0_a_wen (cw_a_wen[0]), .cw0_a_ren (cw_a_ren[0]), .cw0_a_addr (cw_a_addr[0]),
        .cw0_a_din (cw_a_din[0]), .cw0_a_bm (cw_a_bm[0]), .cw0_a_dout (cw_a_dout[0]),
        .cw1_a_men (cw_a_men[1]), .cw1_a_wen (cw_a_wen[1]), .cw1_a_ren (cw_a_ren[1]), .cw1_a_addr (cw_a_addr[1]),
        .cw1_a_din (cw_a_din[1]), .cw1_a_bm (cw_a_bm[1]), .cw1_a_dout (cw_a_dout[1])
    );

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_sv
            weardec_sram_1p_256x64 u_sv (
                .clk (clk), .scan_en (1'b0),
                .a_men (sv_men[m]), .a_wen (sv_wen[m]), .a_ren (sv_ren[m]), .a_addr (sv_addr[m]),
                .a_din (sv_din[m]), .a_bm (sv_bm[m]), .a_dout (sv_dout[m]),
                .a_bist_en (1'b0), .a_bist_men (1'b0), .a_bist_wen (1'b0), .a_bist_ren (1'b0),
                .a_bist_addr (8'd0), .a_bist_din (64'd0), .a_bist_bm (64'd0)
            );
        end
        for (m = 0; m < 2; m = m + 1) begin : g_cw
            weardec_sram_2p_256x32 u_cw (
                .clk (clk), .scan_en (1'b0),
                .a_men (cw_a_men[m]), .a_wen (cw_a_wen[m]), .a_ren (cw_a_ren[m]), .a_addr (cw_a_addr[m]),
                .a_din (cw_a_din[m]), .a_bm (cw_a_bm[m]), .a_dout (cw_a_dout[m]),
                .a_bist_en (1'b0), .a_bist_men (1'b0), .a_bist_wen (1'b0), .a_bist_ren (1'b0),
                .a_bist_addr (8'd0), .a_bist_din (32'd0), .a_bist_bm (32'd0),
                .b_men (cw_b_men[m]), .b_wen (cw_b_wen[m]), .b_ren (cw_b_ren[m]), .b_addr (cw_b_addr),
                .b_din (cw_b_din), .b_bm (32'hffffffff), .b_dout (cw_b_dout[m]),
                .b_bist_en (1'b0), .b_bist_men (1'b0), .b_bist_wen (1'b0), .b_bist_ren (1'b0),
                .b_bist_addr (8'd0), .b_bist_din (32'd0), .b_bist_bm (32'd0)
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Soft-beat source
    // ------------------------------------------------------------------------
    integer sent;
    integer first_payload_cycle;
    integer last_payload_cycle;
    integer steps;
    integer errors;

    always @(posedge clk) begin
        if (!rst_n) begin
            sb_valid <= 1'b0;
            sb_desc <= 1'b0;
            sb_data <= 12'd0;
            sb_last <= 1'b0;
            cfg_threshold <= 8'd0;
            sent = 0;
        end else begin
            if (sb_valid && sb_ready) begin
                if (!sb_desc) begin
                    steps = steps + 1;
                    if (first_payload_cycle < 0) first_payload_cycle = cycle;
                    last_payload_cycle = cycle;
                end
                sent = sent + 1;

                // threshold changes after the first payload step, to show
                // that it is sampled once per frame
                if (!sb_desc && dut.step == 14'd0) begin
                    cfg_threshold <= ~cfg_threshold;
                end
            end
            if (sent < words && (sb_valid && !sb_ready || $urandom_range(99) >= gap_percent)) begin
                sb_valid <= 1'b1;
                sb_desc <= stimulus[sent][13];
                sb_last <= stimulus[sent][12];
                sb_data <= stimulus[sent][11:0];
                if (stimulus[sent][13]) begin
                    cfg_threshold <= stimulus[sent][21:14];
                end
            end else begin
                sb_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ring reader standing in for the RS decoder
    // ------------------------------------------------------------------------
    // Reads each complete slot in order through port B, holds it for a
    // random time, reads it again to see that nothing overwrote it, fills it
    // with random words as stale contents, then releases it.
    localparam [2:0] READ_IDLE  = 3'd0;
    localparam [2:0] READ_FIRST = 3'd1;
    localparam [2:0] READ_HOLD  = 3'd2;
    localparam [2:0] READ_AGAIN = 3'd3;
    localparam [2:0] READ_SCRUB = 3'd4;

    reg  [2:0]  reader_state;
    reg  [31:0] captured [0:62];
    integer     pending;
    integer     slot;
    integer     count;
    integer     hold;
    integer     done_count;
    integer     last_done_cycle;
    reg  [5:0]  info_nsym [0:7];
    reg  [2:0]  info_firstbits [0:7];
    reg         info_last [0:7];
    integer     done_slot;
    reg  [31:0] word;
    string      line;

    always @(posedge clk) begin
        if (!rst_n) begin
            reader_state <= READ_IDLE;
            cw_b_men <= 2'b00;
            cw_b_wen <= 2'b00;
            cw_b_ren <= 2'b00;
            cw_b_addr <= 8'd0;
            cw_b_din <= 32'd0;
            cw_release <= 1'b0;
            pending = 0;
            slot = 0;
            done_slot = 0;
        end else begin
            cw_release <= 1'b0;
            if (cw_done) begin
                info_nsym[done_slot] = cw_nsym;
                info_firstbits[done_slot] = cw_firstbits;
                info_last[done_slot] = cw_last;
                done_slot = (done_slot + 1) % 8;
                pending = pending + 1;
                done_count = done_count + 1;
                last_done_cycle = cycle;
            end
            case (reader_state)
                READ_IDLE: begin
                    cw_b_men <= 2'b00;
                    if (pending > 0) begin
                        reader_state <= READ_FIRST;
                        count = 0;
                    end
                end
                READ_FIRST, READ_AGAIN: begin
                    if (count >= 2) begin
                        word = cw_b_dout[slot / 4];
                        if (reader_state == READ_FIRST) begin
                            captured[count - 2] = word;
                        end else if (captured[count - 2] !== word) begin
                            $display("ERROR slot %0d position %0d changed while held: %08x to %08x",
                                     slot, count - 2, captured[count - 2], word);
                            errors = errors + 1;
                        end
                    end
                    if (count < 63) begin
                        cw_b_men <= (slot < 4) ? 2'b01 : 2'b10;
                        cw_b_ren <= (slot < 4) ? 2'b01 : 2'b10;
                        cw_b_wen <= 2'b00;
                        cw_b_addr <= 8'((slot % 4) * 64 + count);
                    end else begin
                        cw_b_men <= 2'b00;
                        cw_b_ren <= 2'b00;
                    end
                    count = count + 1;
                    if (count == 65) begin
                        if (reader_state == READ_FIRST) begin
                            line = $sformatf("CW %0d %0d %0d", info_nsym[slot], info_firstbits[slot], info_last[slot]);
                            for (int p = 0; p < 63; p++) begin
                                line = {line, $sformatf(" %02x", captured[p])};
                                if (captured[p][31:8] != 24'd0) begin
                                    line = {line, "!"};
                                end
                            end
                            $display("%s", line);
                            hold = release_min + $urandom_range(release_max - release_min);
                            reader_state <= READ_HOLD;
                        end else begin
                            count = 0;
                            reader_state <= READ_SCRUB;
                        end
                    end
                end
                READ_HOLD: begin
                    hold = hold - 1;
                    if (hold <= 0) begin
                        count = 0;
                        reader_state <= READ_AGAIN;
                    end
                end
                default: begin
                    if (count < 64) begin
                        cw_b_men <= (slot < 4) ? 2'b01 : 2'b10;
                        cw_b_wen <= (slot < 4) ? 2'b01 : 2'b10;
                        cw_b_ren <= 2'b00;
                        cw_b_addr <= 8'((slot % 4) * 64 + count);
                        cw_b_din <= $urandom;
                        count = count + 1;
                    end else begin
                        cw_b_men <= 2'b00;
                        cw_b_wen <= 2'b00;
                        cw_release <= 1'b1;
                        pending = pending - 1;
                        slot = (slot + 1) % 8;
                        reader_state <= READ_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // Control outputs are never unknown after reset, the survivor word of a
    // K=3 step has bits 4 to 63 at 0, and a read and a write never meet on
    // one bank.
    always @(posedge clk) begin
        if (rst_n) begin
            if ($isunknown({idle, sb_ready, cw_done, sv_men, sv_wen, sv_ren, cw_a_men, cw_a_wen, cw_a_ren})
                || (cw_done && $isunknown({cw_nsym, cw_firstbits, cw_last}))) begin
                $display("ERROR unknown control output at cycle %0d", cycle);
                errors = errors + 1;
            end
            for (int b = 0; b < 4; b++) begin
                if (sv_men[b] && sv_wen[b] && sv_ren[b]) begin
                    $display("ERROR bank %0d written and read in one cycle", b);
                    errors = errors + 1;
                end
                if (sv_men[b] && sv_wen[b] && !dut.k7 && ((sv_din[b] & sv_bm[b]) >> 4) != 64'd0) begin
                    $display("ERROR bank %0d K=3 decisions above state 3", b);
                    errors = errors + 1;
                end
            end
            if (sb_valid && sb_ready && !sb_desc && (sb_last != (dut.step == dut.total_steps - 14'd1))) begin
                $display("ERROR sb_last does not match the counted frame end at step %0d", dut.step);
                errors = errors + 1;
            end
        end
    end

    // The clock-gated units of states 4 to 63 never move in a K=3 frame.
    reg [719:0] high_metrics;
    reg         high_still;

    always @(posedge clk) begin
        if (rst_n && high_still && dut.metrics[767:48] !== high_metrics) begin
            $display("ERROR metrics above state 3 changed in a K=3 frame at cycle %0d", cycle);
            errors = errors + 1;
        end
        high_metrics <= dut.metrics[767:48];
        high_still <= rst_n && !dut.k7 && !dut.u_array.k7_copy[16];
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    integer idle_cycles;
    integer stall_slot;
    integer stall_bank;

    initial begin
        cycle = 0;
        steps = 0;
        errors = 0;
        done_count = 0;
        idle_cycles = 0;
        stall_slot = 0;
        stall_bank = 0;
        first_payload_cycle = -1;
        last_payload_cycle = 0;
        last_done_cycle = 0;
        repeat (4) @(posedge clk);
        rst_n = 1'b1;

        // stale ring contents before the first frame
        for (int a = 0; a < 256; a++) begin
            g_cw[0].u_cw.u_ram.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = $urandom;
            g_cw[1].u_cw.u_ram.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = $urandom;
        end

        while (cycle < max_cycles) begin
            @(posedge clk);
            cycle = cycle + 1;
            if (dut.slot_wait && sb_valid) stall_slot = stall_slot + 1;
            if (dut.bank_wait && sb_valid) stall_bank = stall_bank + 1;
            if (sent == words && idle && pending == 0 && reader_state == READ_IDLE) begin
                idle_cycles = idle_cycles + 1;
                if (idle_cycles == 50) break;
            end else begin
                idle_cycles = 0;
            end
        end
        if (cycle >= max_cycles) begin
            $display("ERROR watchdog at cycle %0d: %0d of %0d words sent, %0d codewords done",
                     cycle, sent, words, done_count);
            errors = errors + 1;
        end
        $display("STAT steps %0d codewords %0d cycles %0d", steps, done_count, cycle);
        $display("STAT payload_cycles %0d done_cycles %0d", last_payload_cycle - first_payload_cycle + 1,
                 last_done_cycle - first_payload_cycle + 1);
        $display("STAT stall_slot %0d stall_bank %0d", stall_slot, stall_bank);
        $display("FIGURE msteps_per_s %0.2f",
                 steps * 1000.0 / ((last_payload_cycle - first_payload_cycle + 1) * 8.68));
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
