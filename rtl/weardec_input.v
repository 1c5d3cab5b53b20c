// ============================================================================
// weardec_input.v : soft-symbol input stage and soft-beat FIFO
// ============================================================================
module weardec_input (
    input  wire        clk,
    input  wire        rst_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         idle,

    // soft-symbol input
    input  wire        sym_valid,
    output wire        sym_ready,
    input  wire        sym_start,
    input  wire [5:0]  sym_soft0,
    input  wire [5:0]  sym_soft1,

    // header path
    output reg         phr_valid,
    output reg  [5:0]  phr_soft0,
    output reg  [5:0]  phr_soft1,
    output reg         phr_last,
    input  wire        hdr_valid,
    input  wire        hdr_code,
    input  wire [9:0]  hdr_length,
    input  wire        hdr_error,

    // soft-beat stream
    output wire        sb_valid,
    output wire        sb_desc,
    output wire [11:0] sb_data,
    output wire        sb_last,
    input  wire        sb_ready,

    input  wire        bist_hold,

    // SB0 and SB1
    output wire        sb0_a_men,
    output wire        sb0_a_wen,
    output wire        sb0_a_ren,
    output wire [8:0]  sb0_a_addr,
    output wire [31:0] sb0_a_din,
    output wire [31:0] sb0_a_bm,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] sb0_a_dout,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        sb0_b_men,
    output wire        sb0_b_wen,
    output wire        sb0_b_ren,
    output wire [8:0]  sb0_b_addr,
    output wire [31:0] sb0_b_din,
    output wire [31:0] sb0_b_bm,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] sb0_b_dout,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        sb1_a_men,
    output wire        sb1_a_wen,
    output wire        sb1_a_ren,
    output wire [8:0]  sb1_a_addr,
    output wire [31:0] sb1_a_din,
    output wire [31:0] sb1_a_bm,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] sb1_a_dout,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        sb1_b_men,
    output wire        sb1_b_wen,
    output wire        sb1_b_ren,
    output wire [8:0]  sb1_b_addr,
    output wire [31:0] sb1_b_din,
    output wire [31:0] sb1_b_bm,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] sb1_b_dout
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] HEADER  = 2'd1;
    localparam [1:0] PAYLOAD = 2'd2;

    localparam [4:0] LAST_PHR_BEAT = 5'd20;

    // ------------------------------------------------------------------------
    // Input register and skid buffer
    // ------------------------------------------------------------------------
    wire        allow;
    wire        head_valid;
    wire        head_start;
    wire [11:0] head_data;
    wire        take;
    wire        skid_empty;
    wire [1:0]  skid_held;

    weardec_input_skid u_skid (
        .clk        (clk),
        .rst_n      (rst_n),
        .sym_valid  (sym_valid),
        .sym_ready  (sym_ready),
        .sym_start  (sym_start),
        .sym_soft0  (sym_soft0),
        .sym_soft1  (sym_soft1),
        .allow      (allow),
        .head_valid (head_valid),
        .head_start (head_start),
        .head_data  (head_data),
        .take       (take),
        .empty      (skid_empty),
        .held       (skid_held)
    );

    // ------------------------------------------------------------------------
    // Dispatch
    // ------------------------------------------------------------------------
    reg  [1:0]  state;
    reg  [4:0]  phr_count;
    reg  [13:0] payload_count;
    reg         header_pending;
    wire        length_valid;
    wire [13:0] last_index;

    wire header_result = hdr_valid & header_pending;
    wire in_idle = (state == IDLE);
    wire in_header = (state == HEADER);
    wire in_payload = (state == PAYLOAD);

    // The descriptor fill or rollback takes port A for one cycle, so a
    // payload beat waits in the skid buffer. A beat with sym_start also
    // waits until the PHR result is known, because it starts a packet when
    // the PHR has failed.
    wire payload_wait = in_payload & (header_result | (header_pending & head_start));

    // From the cycle after bist_hold rises no packet starts. A start beat
    // already held then waits at the head until the BIST has ended.
    reg  hold_seen;
    wire start_blocked = bist_hold & hold_seen;
    wire start_wait = in_idle & head_start & start_blocked;

    assign take = ~payload_wait & ~start_wait;

    wire taken = take & head_valid;
    wire start_packet = in_idle & taken & head_start;
    wire header_beat = in_header & taken;
    wire header_final = header_beat & (phr_count == LAST_PHR_BEAT);
    wire payload_beat = in_payload & taken;
    wire payload_final = payload_beat & length_valid & (payload_count == last_index);
    wire header_failed = header_result & hdr_error;

    reg  [1:0]  state_next;
    reg  [4:0]  phr_count_next;
    reg  [13:0] payload_count_next;

    always @(*) begin
        state_next = state;
        if (start_packet) begin
            state_next = HEADER;
        end else if (header_final) begin
            state_next = PAYLOAD;
        end else if (header_failed || payload_final) begin
            state_next = IDLE;
        end
    end

    always @(*) begin
        phr_count_next = phr_count;
        if (start_packet) begin
            phr_count_next = 5'd1;
        end else if (header_beat) begin
            phr_count_next = phr_count + 5'd1;
        end
    end

    always @(*) begin
        payload_count_next = payload_count;
        if (header_final) begin
            payload_count_next = 14'd0;
        end else if (payload_beat) begin
            payload_count_next = payload_count + 14'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            phr_count <= 5'd0;
            payload_count <= 14'd0;
            header_pending <= 1'b0;
            hold_seen <= 1'b0;
        end else begin
            state <= state_next;
            phr_count <= phr_count_next;
            payload_count <= payload_count_next;
            hold_seen <= bist_hold;
            if (header_final) begin
                header_pending <= 1'b1;
            end else if (hdr_valid) begin
                header_pending <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // PHR beats to the header path
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phr_valid <= 1'b0;
            phr_last <= 1'b0;
        end else begin
            phr_valid <= start_packet | header_beat;
            phr_last <= header_final;
        end
    end

    always @(posedge clk) begin
        if (start_packet || header_beat) begin
            phr_soft0 <= head_data[5:0];
            phr_soft1 <= head_data[11:6];
        end
    end

    // ------------------------------------------------------------------------
    // Payload length
    // ------------------------------------------------------------------------
    weardec_input_length u_length (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (header_result & ~hdr_error),
        .code       (hdr_code),
        .length     (hdr_length),
        .clear      (header_final),
        .last_index (last_index),
        .valid      (length_valid)
    );

    // ------------------------------------------------------------------------
    // Soft-beat FIFO
    // ------------------------------------------------------------------------
    wire fifo_space;
    wire fifo_empty;

    weardec_input_fifo u_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .write_beat  (payload_beat),
        .write_last  (payload_final),
        .write_data  (head_data),
        .reserve     (header_final),
        .fill        (header_result & ~hdr_error),
        .fill_code   (hdr_code),
        .fill_length (hdr_length),
        .rollback    (header_failed),
        .space       (fifo_space),
        .empty       (fifo_empty),
        .sb_valid    (sb_valid),
        .sb_ready    (sb_ready),
        .sb_desc     (sb_desc),
        .sb_data     (sb_data),
        .sb_last     (sb_last),
        .sb0_a_men   (sb0_a_men),
        .sb0_a_wen   (sb0_a_wen),
        .sb0_a_ren   (sb0_a_ren),
        .sb0_a_addr  (sb0_a_addr),
        .sb0_a_din   (sb0_a_din),
        .sb0_a_bm    (sb0_a_bm),
        .sb1_a_men   (sb1_a_men),
        .sb1_a_wen   (sb1_a_wen),
        .sb1_a_ren   (sb1_a_ren),
        .sb1_a_addr  (sb1_a_addr),
        .sb1_a_din   (sb1_a_din),
        .sb1_a_bm    (sb1_a_bm),
        .sb0_b_men   (sb0_b_men),
        .sb0_b_wen   (sb0_b_wen),
        .sb0_b_ren   (sb0_b_ren),
        .sb0_b_addr  (sb0_b_addr),
        .sb0_b_din   (sb0_b_din),
        .sb0_b_bm    (sb0_b_bm),
        .sb0_b_dout  (sb0_b_dout[13:0]),
        .sb1_b_men   (sb1_b_men),
        .sb1_b_wen   (sb1_b_wen),
        .sb1_b_ren   (sb1_b_ren),
        .sb1_b_addr  (sb1_b_addr),
        .sb1_b_din   (sb1_b_din),
        .sb1_b_bm    (sb1_b_bm),
        .sb1_b_dout  (sb1_b_dout[13:0])
    );

    // ------------------------------------------------------------------------
    // Ready and idle
    // ------------------------------------------------------------------------
    // While a BIST is requested, ready stays high only while the next beat
    // at the port is known to belong to the packet in progress. The beats
    // taken but not yet dispatched are counted against the PHR and, once
    // the PHR result has given the length, against the payload.
    wire [2:0]  held_next = {1'b0, skid_held} + {2'b00, sym_valid & sym_ready} - {2'b00, taken};
    wire [5:0]  phr_seen = {1'b0, phr_count_next} + {3'b000, held_next};
    wire [14:0] payload_seen = {1'b0, payload_count_next} + {12'd0, held_next};
    wire        phr_open = (state_next == HEADER) & (phr_seen <= {1'b0, LAST_PHR_BEAT});
    wire        payload_open = (state_next == PAYLOAD) & in_payload & length_valid & (payload_seen <= {1'b0, last_index});

    assign allow = fifo_space & (~bist_hold | phr_open | payload_open);

    // While a request is held, idle also waits for ready to be low, so a
    // beat taken on the next edge can never meet a high idle. A start beat
    // waiting for the BIST counts as idle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle <= 1'b1;
        end else begin
            idle <= in_idle & (skid_empty | start_wait) & fifo_empty & ~header_pending & ~(bist_hold & sym_ready);
        end
    end

endmodule
