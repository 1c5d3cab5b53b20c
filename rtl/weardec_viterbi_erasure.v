// ============================================================================
// weardec_viterbi_erasure.v : low-margin symbol lists per codeword slot
// ============================================================================
module weardec_viterbi_erasure (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        k7,
    input  wire [4:0]  codewords,
    input  wire [5:0]  last_symbols,
    input  wire [2:0]  first_bits,
    input  wire [7:0]  threshold,
    input  wire        margin_valid,
    input  wire [7:0]  margin,
    input  wire [2:0]  read_slot,
    output wire [55:0] read_list,
    output reg  [3:0]  closed,
    output reg         frame_closed
);

    reg  [2:0]  skip;
    reg  [7:0]  symbol_margin;
    reg  [7:0]  entry_valid;
    reg  [63:0] entry_margin;
    reg  [47:0] entry_position;
    reg  [55:0] store [0:7];
    wire [7:0]  next_valid;
    wire [63:0] next_margin;
    wire [47:0] next_position;
    wire [7:0]  greater;
    wire        advance;
    wire [7:0]  current;
    wire        candidate;
    wire [5:0]  position;
    wire [2:0]  sent_bit;
    wire        tail;
    wire        last_codeword;
    wire        symbol_end;
    wire        codeword_end;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0]  codeword;
    wire [2:0]  width;
    wire        codeword_start;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [55:0] packed_list;
    reg         insert_valid;
    reg         insert_end;
    reg         insert_last;
    reg  [7:0]  insert_margin;
    reg  [5:0]  insert_position;

    // ------------------------------------------------------------------------
    // Bit position
    // ------------------------------------------------------------------------
    // The margin of step t belongs to bit t-(K-1), so the first K-1 margins
    // of a frame are skipped.
    assign advance = margin_valid & (skip == 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skip <= 3'd0;
        end else if (clear) begin
            skip <= k7 ? 3'd6 : 3'd2;
        end else if (margin_valid && skip != 3'd0) begin
            skip <= skip - 3'd1;
        end
    end

    weardec_viterbi_position u_position (
        .clk            (clk),
        .rst_n          (rst_n),
        .clear          (clear),
        .advance        (advance),
        .codewords      (codewords),
        .last_symbols   (last_symbols),
        .first_bits     (first_bits),
        .codeword       (codeword),
        .position       (position),
        .sent_bit       (sent_bit),
        .tail           (tail),
        .last_codeword  (last_codeword),
        .width          (width),
        .symbol_end     (symbol_end),
        .codeword_start (codeword_start),
        .codeword_end   (codeword_end)
    );

    // ------------------------------------------------------------------------
    // Symbol margin
    // ------------------------------------------------------------------------
    assign current = (sent_bit != 3'd0 && symbol_margin < margin) ? symbol_margin : margin;
    assign candidate = advance & ~tail & symbol_end & (current < threshold);

    always @(posedge clk) begin
        if (advance) begin
            symbol_margin <= current;
        end
    end

    // ------------------------------------------------------------------------
    // Insertion stage
    // ------------------------------------------------------------------------
    // A candidate is inserted one cycle after its symbol closes, to keep the
    // symbol margin and the list compares in separate cycles. A list is
    // therefore closed one cycle later, which the ring's wait on closed
    // lists and the frame's wait on frame_closed absorb.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            insert_valid <= 1'b0;
            insert_end <= 1'b0;
            insert_last <= 1'b0;
        end else if (clear) begin
            insert_valid <= 1'b0;
            insert_end <= 1'b0;
            insert_last <= 1'b0;
        end else begin
            insert_valid <= candidate;
            insert_end <= advance & codeword_end;
            insert_last <= last_codeword;
        end
    end

    always @(posedge clk) begin
        insert_margin <= current;
        insert_position <= position;
    end

    // ------------------------------------------------------------------------
    // Sorted insertion
    // ------------------------------------------------------------------------
    // Entries stay sorted by margin. A new symbol goes behind every entry of
    // equal margin, because the symbol sent first wins a tie.
    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_compare
            assign greater[e] = ~entry_valid[e] | (entry_margin[8 * e +: 8] > insert_margin);
        end
    endgenerate

    generate
        for (e = 0; e < 8; e = e + 1) begin : g_insert
            if (e == 0) begin : g_head
                wire take_new;

                assign take_new = insert_valid & greater[e];
                assign next_valid[e] = take_new | entry_valid[e];
                assign next_margin[8 * e +: 8] = take_new ? insert_margin : entry_margin[8 * e +: 8];
                assign next_position[6 * e +: 6] = take_new ? insert_position : entry_position[6 * e +: 6];
            end else begin : g_body
                wire take_new;
                wire take_previous;

                assign take_new = insert_valid & greater[e] & ~greater[e - 1];
                assign take_previous = insert_valid & greater[e - 1];
                assign next_valid[e] = take_new | (take_previous ? entry_valid[e - 1] : entry_valid[e]);
                assign next_margin[8 * e +: 8] = take_new ? insert_margin :
                                                 take_previous ? entry_margin[8 * (e - 1) +: 8] :
                                                 entry_margin[8 * e +: 8];
                assign next_position[6 * e +: 6] = take_new ? insert_position :
                                                   take_previous ? entry_position[6 * (e - 1) +: 6] :
                                                   entry_position[6 * e +: 6];
            end
        end
    endgenerate

    generate
        for (e = 0; e < 8; e = e + 1) begin : g_pack
            assign packed_list[7 * e +: 7] = {next_valid[e], next_position[6 * e +: 6]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // List registers and closed lists
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 8'd0;
            closed <= 4'd0;
            frame_closed <= 1'b0;
        end else begin
            if (clear) begin
                entry_valid <= 8'd0;
                frame_closed <= 1'b0;
            end else if (insert_end) begin
                entry_valid <= 8'd0;
                closed <= closed + 4'd1;
                frame_closed <= insert_last;
            end else begin
                entry_valid <= next_valid;
            end
        end
    end

    always @(posedge clk) begin
        entry_margin <= next_margin;
        entry_position <= next_position;
        if (insert_end) begin
            store[closed[2:0]] <= packed_list;
        end
    end

    assign read_list = store[read_slot];

endmodule
