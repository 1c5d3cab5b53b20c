// ============================================================================
// weardec_viterbi.v : payload Viterbi decoder with erasure marking
// ============================================================================
module weardec_viterbi #(
    parameter ACS_UNITS = 64
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    output wire        idle,

    input  wire        sb_valid,
    input  wire        sb_desc,
    input  wire [11:0] sb_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        sb_last,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        sb_ready,
    input  wire [7:0]  cfg_threshold,

    output reg         cw_done,
    output reg  [5:0]  cw_nsym,
    output reg  [2:0]  cw_firstbits,
    output reg         cw_last,
    input  wire        cw_release,

    output wire        sv0_a_men,
    output wire        sv0_a_wen,
    output wire        sv0_a_ren,
    output wire [7:0]  sv0_a_addr,
    output wire [63:0] sv0_a_din,
    output wire [63:0] sv0_a_bm,
    input  wire [63:0] sv0_a_dout,
    output wire        sv1_a_men,
    output wire        sv1_a_wen,
    output wire        sv1_a_ren,
    output wire [7:0]  sv1_a_addr,
    output wire [63:0] sv1_a_din,
    output wire [63:0] sv1_a_bm,
    input  wire [63:0] sv1_a_dout,
    output wire        sv2_a_men,
    output wire        sv2_a_wen,
    output wire        sv2_a_ren,
    output wire [7:0]  sv2_a_addr,
    output wire [63:0] sv2_a_din,
    output wire [63:0] sv2_a_bm,
    input  wire [63:0] sv2_a_dout,
    output wire        sv3_a_men,
    output wire        sv3_a_wen,
    output wire        sv3_a_ren,
    output wire [7:0]  sv3_a_addr,
    output wire [63:0] sv3_a_din,
    output wire [63:0] sv3_a_bm,
    input  wire [63:0] sv3_a_dout,

    output wire        cw0_a_men,
    output wire        cw0_a_wen,
    output wire        cw0_a_ren,
    output wire [7:0]  cw0_a_addr,
    output wire [31:0] cw0_a_din,
    output wire [31:0] cw0_a_bm,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] cw0_a_dout,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        cw1_a_men,
    output wire        cw1_a_wen,
    output wire        cw1_a_ren,
    output wire [7:0]  cw1_a_addr,
    output wire [31:0] cw1_a_din,
    output wire [31:0] cw1_a_bm,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] cw1_a_dout
    /* verilator lint_on UNUSEDSIGNAL */
);

    // The frame end is counted from the descriptor's length, so sb_last
    // carries no information here. Port A of the ring is only written.

    localparam [2:0] FRAME_DESCRIPTOR = 3'd0;
    localparam [2:0] FRAME_GEOMETRY   = 3'd1;
    localparam [2:0] FRAME_INIT       = 3'd2;
    localparam [2:0] FRAME_RUN        = 3'd3;
    localparam [2:0] FRAME_DRAIN      = 3'd4;

    localparam [1:0] DECODE_IDLE = 2'd0;
    localparam [1:0] DECODE_FILL = 2'd1;
    localparam [1:0] DECODE_PASS = 2'd2;

    // ========================================================================
    // Frame control
    // ========================================================================
    reg  [2:0]  frame_state;
    reg         geometry_started;
    reg  [13:0] step;
    reg  [13:0] final_step;
    reg  [7:0]  threshold;
    reg         accepted;
    wire        geometry_busy;
    wire        k7;
    wire [4:0]  codewords;
    wire [5:0]  last_symbols;
    wire [2:0]  first_bits;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] data_steps;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [13:0] total_steps;
    wire        descriptor_take;
    wire        beat_take;
    wire        last_step;
    wire        block_start;
    wire        block_end;
    wire        pace;
    wire        bank_wait;
    wire        slot_wait;
    wire        frame_closed;

    weardec_viterbi_geometry u_geometry (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (descriptor_take),
        .code         (sb_data[10]),
        .length       (sb_data[9:0]),
        .busy         (geometry_busy),
        .k7           (k7),
        .codewords    (codewords),
        .last_symbols (last_symbols),
        .first_bits   (first_bits),
        .data_steps   (data_steps),
        .total_steps  (total_steps)
    );

    // At 32 units a beat is taken at most every other cycle.
    assign pace = (ACS_UNITS == 64) | ~accepted;

    assign block_start = (step[7:0] == 8'd0);
    assign last_step = (step == final_step);
    assign block_end = (step[7:0] == 8'hff) | last_step;

    assign sb_ready = (frame_state == FRAME_DESCRIPTOR) |
                      ((frame_state == FRAME_RUN) & pace & ~bank_wait & ~slot_wait);
    assign descriptor_take = (frame_state == FRAME_DESCRIPTOR) & sb_valid & sb_desc;
    assign beat_take = (frame_state == FRAME_RUN) & sb_valid & sb_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_state <= FRAME_DESCRIPTOR;
            geometry_started <= 1'b0;
            step <= 14'd0;
            final_step <= 14'd0;
            threshold <= 8'd0;
            accepted <= 1'b0;
        end else begin
            accepted <= beat_take;
            case (frame_state)
                FRAME_DESCRIPTOR: begin
                    if (descriptor_take) begin
                        frame_state <= FRAME_GEOMETRY;
                        geometry_started <= 1'b0;
                    end
                end
                FRAME_GEOMETRY: begin
                    geometry_started <= 1'b1;
                    if (geometry_started && !geometry_busy) begin
                        frame_state <= FRAME_INIT;
                    end
                end
                FRAME_INIT: begin
                    frame_state <= FRAME_RUN;
                    step <= 14'd0;
                    final_step <= total_steps - 14'd1;
                end
                FRAME_RUN: begin
                    if (beat_take) begin
                        step <= step + 14'd1;
                        if (step == 14'd0) begin
                            threshold <= cfg_threshold;
                        end
                        if (last_step) begin
                            frame_state <= FRAME_DRAIN;
                        end
                    end
                end
                default: begin
                    if (frame_closed) begin
                        frame_state <= FRAME_DESCRIPTOR;
                    end
                end
            endcase
        end
    end

    // ========================================================================
    // Codeword position at the array input
    // ========================================================================
    wire [5:0] input_position;
    wire [2:0] input_sent_bit;
    wire       input_tail;
    wire       input_last;
    wire [2:0] input_width;
    wire       input_start;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0] input_codeword;
    wire       input_symbol_end;
    wire       input_end;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [2:0] input_bit;
    wire       frame_init;

    assign frame_init = (frame_state == FRAME_INIT);

    weardec_viterbi_position u_input_position (
        .clk            (clk),
        .rst_n          (rst_n),
        .clear          (frame_init),
        .advance        (beat_take),
        .codewords      (codewords),
        .last_symbols   (last_symbols),
        .first_bits     (first_bits),
        .codeword       (input_codeword),
        .position       (input_position),
        .sent_bit       (input_sent_bit),
        .tail           (input_tail),
        .last_codeword  (input_last),
        .width          (input_width),
        .symbol_end     (input_symbol_end),
        .codeword_start (input_start),
        .codeword_end   (input_end)
    );

    // bit index counted from the symbol's last sent bit
    assign input_bit = input_width - 3'd1 - input_sent_bit;

    // ========================================================================
    // Codeword slots
    // ========================================================================
    reg  [3:0] taken;
    reg  [3:0] released;
    reg  [3:0] current_sequence;
    reg  [9:0] slot_info [0:7];
    wire [3:0] in_use;
    wire [3:0] input_sequence;

    assign in_use = taken - released;
    assign slot_wait = input_start & (in_use == 4'd8);
    assign input_sequence = input_start ? taken : current_sequence;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken <= 4'd0;
            released <= 4'd0;
            current_sequence <= 4'd0;
        end else begin
            if (beat_take && input_start) begin
                taken <= taken + 4'd1;
                current_sequence <= taken;
            end
            if (cw_release) begin
                released <= released + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (beat_take && input_start) begin
            slot_info[taken[2:0]] <= {input_last,
                                      input_last ? last_symbols : 6'd63,
                                      input_last ? first_bits : 3'd6};
        end
    end

    // ========================================================================
    // Survivor blocks
    // ========================================================================
    // Per bank: the block's last step, its last data bit with the codeword
    // holding it, and its place in the frame.
    reg  [3:0]  bank_busy;
    reg  [3:0]  merge_queue;
    reg  [3:0]  decode_queue;
    reg  [3:0]  start_ready;
    reg  [1:0]  write_bank;
    reg         snap_valid;
    reg  [7:0]  snap_address;
    reg  [3:0]  snap_sequence;
    reg         snap_last;
    reg  [5:0]  snap_position;
    reg  [2:0]  snap_bit;
    reg  [7:0]  info_top      [0:3];
    reg         info_first    [0:3];
    reg         info_final    [0:3];
    reg         info_k7       [0:3];
    reg         info_has_data [0:3];
    reg  [7:0]  info_data_top [0:3];
    reg  [3:0]  info_sequence [0:3];
    reg         info_last     [0:3];
    reg  [5:0]  info_position [0:3];
    reg  [2:0]  info_bit      [0:3];
    reg  [5:0]  info_symbols  [0:3];
    reg  [2:0]  info_first_bits [0:3];
    reg  [5:0]  info_start    [0:3];
    wire        input_data;

    assign input_data = ~input_tail;
    assign bank_wait = block_start & bank_busy[write_bank];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bank <= 2'd0;
            snap_valid <= 1'b0;
        end else if (beat_take) begin
            if (block_end) begin
                write_bank <= write_bank + 2'd1;
            end
            if (input_data) begin
                snap_valid <= 1'b1;
            end else if (block_start) begin
                snap_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (beat_take && input_data) begin
            snap_address <= step[7:0];
            snap_sequence <= input_sequence;
            snap_last <= input_last;
            snap_position <= input_position;
            snap_bit <= input_bit;
        end
        if (beat_take && block_start) begin
            info_first[write_bank] <= (step == 14'd0);
        end
        if (beat_take && block_end) begin
            info_top[write_bank] <= step[7:0];
            info_final[write_bank] <= last_step;
            info_k7[write_bank] <= k7;
            info_symbols[write_bank] <= last_symbols;
            info_first_bits[write_bank] <= first_bits;
            info_has_data[write_bank] <= input_data | (snap_valid & ~block_start);
            if (input_data) begin
                info_data_top[write_bank] <= step[7:0];
                info_sequence[write_bank] <= input_sequence;
                info_last[write_bank] <= input_last;
                info_position[write_bank] <= input_position;
                info_bit[write_bank] <= input_bit;
            end else begin
                info_data_top[write_bank] <= snap_address;
                info_sequence[write_bank] <= snap_sequence;
                info_last[write_bank] <= snap_last;
                info_position[write_bank] <= snap_position;
                info_bit[write_bank] <= snap_bit;
            end
        end
    end

    // ========================================================================
    // Branch metrics
    // ========================================================================
    // d(v,0) = 31 - v and d(v,1) = v + 32 are v with bits 4:0 or bit 5
    // inverted.
    reg         beat_valid;
    reg  [11:0] beat_soft;
    reg  [7:0]  beat_address;
    reg  [1:0]  beat_bank;
    reg         beat_end;
    reg         branch_valid;
    wire [27:0] branch_next;
    reg  [7:0]  branch_address;
    reg  [1:0]  branch_bank;
    reg         branch_end;
    wire [6:0]  distance00;
    wire [6:0]  distance01;
    wire [6:0]  distance10;
    wire [6:0]  distance11;

    assign distance00 = {1'b0, beat_soft[5:0] ^ 6'h1f};
    assign distance01 = {1'b0, beat_soft[5:0] ^ 6'h20};
    assign distance10 = {1'b0, beat_soft[11:6] ^ 6'h1f};
    assign distance11 = {1'b0, beat_soft[11:6] ^ 6'h20};

    // branch metrics, registered in the array
    assign branch_next = {distance01 + distance11,
                          distance01 + distance10,
                          distance00 + distance11,
                          distance00 + distance10};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            branch_valid <= 1'b0;
        end else begin
            beat_valid <= beat_take;
            branch_valid <= beat_valid;
        end
    end

    always @(posedge clk) begin
        if (beat_take) begin
            beat_soft <= sb_data;
            beat_address <= step[7:0];
            beat_bank <= write_bank;
            beat_end <= block_end;
        end
        if (beat_valid) begin
            branch_address <= beat_address;
            branch_bank <= beat_bank;
            branch_end <= beat_end;
        end
    end

    // ========================================================================
    // ACS array and best state
    // ========================================================================
    wire [767:0] metrics;
    wire [511:0] margins;
    wire         metrics_valid;
    wire         decision_valid;
    wire         decision_final;
    wire [63:0]  decision_word;
    wire [63:0]  decision_mask;
    wire         margin_valid;
    wire [7:0]   margin;
    reg  [7:0]   decision_address;
    reg  [1:0]   decision_bank;
    reg          decision_end;

    weardec_viterbi_array #(
        .ACS_UNITS (ACS_UNITS)
    ) u_array (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .k7             (k7),
        .init           (frame_init),
        .step_valid     (branch_valid),
        .branch_load    (beat_valid),
        .branch_next    (branch_next),
        .metrics        (metrics),
        .margins        (margins),
        .metrics_valid  (metrics_valid),
        .decision_valid (decision_valid),
        .decision_final (decision_final),
        .decision_word  (decision_word),
        .decision_mask  (decision_mask)
    );

    always @(posedge clk) begin
        if (branch_valid) begin
            decision_address <= branch_address;
            decision_bank <= branch_bank;
            decision_end <= branch_end;
        end
    end

    weardec_viterbi_min_tree u_min_tree (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (metrics_valid),
        .k7         (k7),
        .metrics    (metrics),
        .margins    (margins),
        .out_valid  (margin_valid),
        .out_margin (margin)
    );

    // ========================================================================
    // Erasure lists
    // ========================================================================
    wire [2:0]  list_slot;
    wire [55:0] list;
    wire [3:0]  closed;

    weardec_viterbi_erasure u_erasure (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (frame_init),
        .k7           (k7),
        .codewords    (codewords),
        .last_symbols (last_symbols),
        .first_bits   (first_bits),
        .threshold    (threshold),
        .margin_valid (margin_valid),
        .margin       (margin),
        .read_slot    (list_slot),
        .read_list    (list),
        .closed       (closed),
        .frame_closed (frame_closed)
    );

    // ========================================================================
    // Survivor banks
    // ========================================================================
    wire         merge_busy;
    wire         merge_read;
    wire [1:0]   merge_bank;
    wire [7:0]   merge_address;
    wire         merge_done;
    wire [5:0]   merge_state;
    wire         decode_busy;
    wire         decode_read;
    wire [1:0]   decode_bank;
    wire [7:0]   decode_address;
    wire         decode_done;
    wire         bit_valid;
    wire         bit_value;
    wire [7:0]   bit_address;
    wire [3:0]   bank_write;
    wire [3:0]   bank_merge;
    wire [3:0]   bank_decode;
    wire [3:0]   bank_men;
    wire [3:0]   bank_ren;
    wire [31:0]  bank_address;
    wire [255:0] bank_dout;
    reg  [3:0]   bank_read;
    reg  [255:0] bank_word;

    assign bank_dout = {sv3_a_dout, sv2_a_dout, sv1_a_dout, sv0_a_dout};

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            assign bank_write[b] = decision_valid & (decision_bank == b);
            assign bank_merge[b] = merge_read & (merge_bank == b);
            assign bank_decode[b] = decode_read & (decode_bank == b);
            assign bank_men[b] = bank_write[b] | bank_merge[b] | bank_decode[b];
            assign bank_ren[b] = bank_merge[b] | bank_decode[b];
            assign bank_address[8 * b +: 8] = bank_write[b] ? decision_address :
                                              bank_merge[b] ? merge_address : decode_address;

            // DOUT goes straight into its register
            always @(posedge clk) begin
                if (bank_read[b]) begin
                    bank_word[64 * b +: 64] <= bank_dout[64 * b +: 64];
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read <= 4'd0;
        end else begin
            bank_read <= bank_ren;
        end
    end

    assign sv0_a_men = bank_men[0];
    assign sv0_a_wen = bank_write[0];
    assign sv0_a_ren = bank_ren[0];
    assign sv0_a_addr = bank_address[7:0];
    assign sv0_a_din = decision_word;
    assign sv0_a_bm = decision_mask;
    assign sv1_a_men = bank_men[1];
    assign sv1_a_wen = bank_write[1];
    assign sv1_a_ren = bank_ren[1];
    assign sv1_a_addr = bank_address[15:8];
    assign sv1_a_din = decision_word;
    assign sv1_a_bm = decision_mask;
    assign sv2_a_men = bank_men[2];
    assign sv2_a_wen = bank_write[2];
    assign sv2_a_ren = bank_ren[2];
    assign sv2_a_addr = bank_address[23:16];
    assign sv2_a_din = decision_word;
    assign sv2_a_bm = decision_mask;
    assign sv3_a_men = bank_men[3];
    assign sv3_a_wen = bank_write[3];
    assign sv3_a_ren = bank_ren[3];
    assign sv3_a_addr = bank_address[31:24];
    assign sv3_a_din = decision_word;
    assign sv3_a_bm = decision_mask;

    // ========================================================================
    // Merge pointer
    // ========================================================================
    // Block k+1 is traced from state 0 to find where block k's decode pass
    // starts. The first block of a frame has no block before it.
    reg  [1:0] merge_pointer;
    reg        merge_running;
    wire       merge_start;
    wire       merge_skip;

    assign merge_skip = ~merge_running & merge_queue[merge_pointer] & info_first[merge_pointer];
    assign merge_start = ~merge_running & merge_queue[merge_pointer] & ~info_first[merge_pointer];

    weardec_viterbi_traceback u_merge (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (merge_start),
        .start_bank   (merge_pointer),
        .start_top    (info_top[merge_pointer]),
        .start_state  (6'd0),
        .start_k7     (info_k7[merge_pointer]),
        .busy         (merge_busy),
        .read_enable  (merge_read),
        .read_bank    (merge_bank),
        .read_address (merge_address),
        .words        (bank_word),
        /* verilator lint_off PINCONNECTEMPTY */
        .bit_valid    (),
        .bit_value    (),
        .bit_address  (),
        /* verilator lint_on PINCONNECTEMPTY */
        .done         (merge_done),
        .final_state  (merge_state)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_pointer <= 2'd0;
            merge_running <= 1'b0;
        end else begin
            if (merge_start) begin
                merge_running <= 1'b1;
            end
            if (merge_skip || merge_done) begin
                merge_pointer <= merge_pointer + 2'd1;
                merge_running <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (merge_done) begin
            info_start[merge_pointer - 2'd1] <= merge_state;
        end
    end

    // ========================================================================
    // Decode pointer
    // ========================================================================
    reg  [1:0] decode_pointer;
    reg  [1:0] decode_state;
    wire       decode_ready;
    wire       lists_closed;
    wire       fill_needed;
    wire       fill_start;
    wire       pass_start;
    wire       ring_busy;
    wire       ring_written;
    wire [3:0] lists_ahead;
    wire [3:0] pass_sequence;
    wire       pass_closes;

    // A pass writes whole words with flags, so every list up to the
    // codeword of its last data bit must be closed.
    assign pass_sequence = info_sequence[decode_pointer];
    assign lists_ahead = closed - pass_sequence;
    assign lists_closed = ~info_has_data[decode_pointer] | (lists_ahead != 4'd0);
    assign decode_ready = (decode_state == DECODE_IDLE) &
                          decode_queue[decode_pointer] & ~merge_queue[decode_pointer] &
                          (info_final[decode_pointer] | start_ready[decode_pointer]) &
                          lists_closed;

    // Unsent positions of a short codeword are cleared before its pass.
    assign fill_needed = info_has_data[decode_pointer] & info_last[decode_pointer] &
                         (info_symbols[decode_pointer] != 6'd63);
    assign fill_start = decode_ready & fill_needed;
    assign pass_start = (decode_ready & ~fill_needed) |
                        ((decode_state == DECODE_FILL) & ~ring_busy);
    assign pass_closes = (info_position[decode_pointer] == 6'd0) & (info_bit[decode_pointer] == 3'd0);

    weardec_viterbi_traceback u_decode (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (pass_start),
        .start_bank   (decode_pointer),
        .start_top    (info_top[decode_pointer]),
        .start_state  (info_final[decode_pointer] ? 6'd0 : info_start[decode_pointer]),
        .start_k7     (info_k7[decode_pointer]),
        .busy         (decode_busy),
        .read_enable  (decode_read),
        .read_bank    (decode_bank),
        .read_address (decode_address),
        .words        (bank_word),
        .bit_valid    (bit_valid),
        .bit_value    (bit_value),
        .bit_address  (bit_address),
        .done         (decode_done),
        /* verilator lint_off PINCONNECTEMPTY */
        .final_state  ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    weardec_viterbi_ring u_ring (
        .clk           (clk),
        .rst_n         (rst_n),
        .fill_start    (fill_start),
        .fill_slot     (pass_sequence[2:0]),
        .fill_position (info_symbols[decode_pointer]),
        .pass_start    (pass_start),
        .has_data      (info_has_data[decode_pointer]),
        .data_top      (info_data_top[decode_pointer]),
        .top_sequence  (pass_sequence),
        .top_last      (info_last[decode_pointer]),
        .top_position  (info_position[decode_pointer]),
        .top_bit       (info_bit[decode_pointer]),
        .last_symbols  (info_symbols[decode_pointer]),
        .first_bits    (info_first_bits[decode_pointer]),
        .bit_valid     (bit_valid),
        .bit_value     (bit_value),
        .bit_address   (bit_address),
        .pass_done     (decode_done),
        .list_slot     (list_slot),
        .list          (list),
        .busy          (ring_busy),
        .written       (ring_written),
        .cw0_a_men     (cw0_a_men),
        .cw0_a_wen     (cw0_a_wen),
        .cw0_a_ren     (cw0_a_ren),
        .cw0_a_addr    (cw0_a_addr),
        .cw0_a_din     (cw0_a_din),
        .cw0_a_bm      (cw0_a_bm),
        .cw1_a_men     (cw1_a_men),
        .cw1_a_wen     (cw1_a_wen),
        .cw1_a_ren     (cw1_a_ren),
        .cw1_a_addr    (cw1_a_addr),
        .cw1_a_din     (cw1_a_din),
        .cw1_a_bm      (cw1_a_bm)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decode_pointer <= 2'd0;
            decode_state <= DECODE_IDLE;
        end else begin
            case (decode_state)
                DECODE_IDLE: begin
                    if (fill_start) begin
                        decode_state <= DECODE_FILL;
                    end else if (pass_start) begin
                        decode_state <= DECODE_PASS;
                    end
                end
                DECODE_FILL: begin
                    if (pass_start) begin
                        decode_state <= DECODE_PASS;
                    end
                end
                default: begin
                    if (ring_written) begin
                        decode_state <= DECODE_IDLE;
                        decode_pointer <= decode_pointer + 2'd1;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Bank flags
    // ------------------------------------------------------------------------
    wire write_block_end;

    assign write_block_end = decision_final & decision_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_busy <= 4'd0;
            merge_queue <= 4'd0;
            decode_queue <= 4'd0;
            start_ready <= 4'd0;
        end else begin
            if (beat_take && block_start) begin
                bank_busy[write_bank] <= 1'b1;
            end
            if (write_block_end) begin
                merge_queue[decision_bank] <= 1'b1;
                decode_queue[decision_bank] <= 1'b1;
            end
            if (merge_skip || merge_done) begin
                merge_queue[merge_pointer] <= 1'b0;
            end
            if (merge_done) begin
                start_ready[merge_pointer - 2'd1] <= 1'b1;
            end
            if ((decode_state == DECODE_PASS) && ring_written) begin
                bank_busy[decode_pointer] <= 1'b0;
                decode_queue[decode_pointer] <= 1'b0;
                start_ready[decode_pointer] <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Completed codewords
    // ========================================================================
    // A pass completes every codeword below the one holding its last data
    // bit, and that one too when the bit ends it.
    reg  [3:0] done_target;
    reg  [3:0] done_sequence;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_target <= 4'd0;
            done_sequence <= 4'd0;
            cw_done <= 1'b0;
            cw_nsym <= 6'd0;
            cw_firstbits <= 3'd0;
            cw_last <= 1'b0;
        end else begin
            if ((decode_state == DECODE_PASS) && ring_written && info_has_data[decode_pointer]) begin
                done_target <= pass_sequence + {3'd0, pass_closes};
            end
            cw_done <= 1'b0;
            if (done_sequence != done_target) begin
                cw_done <= 1'b1;
                cw_last <= slot_info[done_sequence[2:0]][9];
                cw_nsym <= slot_info[done_sequence[2:0]][8:3];
                cw_firstbits <= slot_info[done_sequence[2:0]][2:0];
                done_sequence <= done_sequence + 4'd1;
            end
        end
    end

    // ========================================================================
    // Idle
    // ========================================================================
    assign idle = (frame_state == FRAME_DESCRIPTOR) & (bank_busy == 4'd0) &
                  ~merge_busy & ~decode_busy & ~ring_busy &
                  (decode_state == DECODE_IDLE) &
                  (done_sequence == done_target) & (taken == released);

endmodule
