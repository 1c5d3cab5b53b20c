// ============================================================================
// weardec_viterbi_ring.v : decoded bits and erasure flags into codeword ring
// ============================================================================
module weardec_viterbi_ring (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fill_start,
    input  wire [2:0]  fill_slot,
    input  wire [5:0]  fill_position,
    input  wire        pass_start,
    input  wire        has_data,
    input  wire [7:0]  data_top,
    input  wire [3:0]  top_sequence,
    input  wire        top_last,
    input  wire [5:0]  top_position,
    input  wire [2:0]  top_bit,
    input  wire [5:0]  last_symbols,
    input  wire [2:0]  first_bits,
    input  wire        bit_valid,
    input  wire        bit_value,
    input  wire [7:0]  bit_address,
    input  wire        pass_done,
    output wire [2:0]  list_slot,
    input  wire [55:0] list,
    output reg         busy,
    output reg         written,
    output reg         cw0_a_men,
    output reg         cw0_a_wen,
    output wire        cw0_a_ren,
    output wire [7:0]  cw0_a_addr,
    output wire [31:0] cw0_a_din,
    output wire [31:0] cw0_a_bm,
    output reg         cw1_a_men,
    output reg         cw1_a_wen,
    output wire        cw1_a_ren,
    output wire [7:0]  cw1_a_addr,
    output wire [31:0] cw1_a_din,
    output wire [31:0] cw1_a_bm
);

    reg        filling;
    reg        passing;
    reg        done_delay;
    reg        first;
    reg        pass_has_data;
    reg  [7:0] pass_data_top;
    reg  [5:0] pass_symbols;
    reg  [2:0] pass_first_bits;
    reg  [3:0] slot_sequence;
    reg        last;
    reg  [5:0] position;
    reg  [2:0] bit_index;
    reg  [2:0] slot;
    reg  [7:0] address;
    reg  [31:0] data;
    reg  [31:0] mask;
    wire       data_bit;
    wire [2:0] width;
    wire [2:0] leading;
    wire       whole;
    wire       flag;
    wire [5:0] symbol_bits;
    wire [7:0] hits;

    // ------------------------------------------------------------------------
    // Symbol of the current bit
    // ------------------------------------------------------------------------
    // Bits arrive from the last step down. bit_index counts from the symbol's
    // last sent bit, which is bit 0 of the word.
    assign data_bit = bit_valid & pass_has_data & (bit_address <= pass_data_top);
    assign width = (last && position == pass_symbols - 6'd1) ? pass_first_bits : 3'd6;
    assign leading = width - 3'd1 - bit_index;

    // The first write to a symbol writes the whole word, so stale contents
    // and unsent bits read 0. A symbol that starts in an earlier block was
    // first written by that block's pass.
    assign whole = (bit_index == 3'd0 || first) && (bit_address >= {5'd0, leading});

    assign list_slot = slot_sequence[2:0];

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_match
            assign hits[e] = list[7 * e + 6] & (list[7 * e +: 6] == position);
        end
    endgenerate

    assign flag = |hits;
    assign symbol_bits = {5'd0, bit_value} << bit_index;

    // ------------------------------------------------------------------------
    // Pass state and descending position
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            written <= 1'b0;
            filling <= 1'b0;
            passing <= 1'b0;
            done_delay <= 1'b0;
            first <= 1'b0;
            pass_has_data <= 1'b0;
            pass_data_top <= 8'd0;
            pass_symbols <= 6'd0;
            pass_first_bits <= 3'd0;
            slot_sequence <= 4'd0;
            last <= 1'b0;
            position <= 6'd0;
            bit_index <= 3'd0;
            slot <= 3'd0;
        end else begin
            written <= 1'b0;
            done_delay <= passing & pass_done;
            if (fill_start) begin
                busy <= 1'b1;
                filling <= 1'b1;
                slot <= fill_slot;
                position <= fill_position;
            end else if (filling) begin
                position <= position + 6'd1;
                if (position == 6'd62) begin
                    filling <= 1'b0;
                    busy <= 1'b0;
                end
            end else if (pass_start) begin
                busy <= 1'b1;
                passing <= 1'b1;
                first <= 1'b1;
                pass_has_data <= has_data;
                pass_data_top <= data_top;
                pass_symbols <= last_symbols;
                pass_first_bits <= first_bits;
                slot_sequence <= top_sequence;
                last <= top_last;
                position <= top_position;
                bit_index <= top_bit;
            end else if (data_bit) begin
                first <= 1'b0;
                if (bit_index != width - 3'd1) begin
                    bit_index <= bit_index + 3'd1;
                end else begin
                    bit_index <= 3'd0;
                    if (position != (last ? pass_symbols - 6'd1 : 6'd62)) begin
                        position <= position + 6'd1;
                    end else begin
                        slot_sequence <= slot_sequence - 4'd1;
                        last <= 1'b0;
                        position <= 6'd0;
                    end
                end
            end
            if (done_delay) begin
                passing <= 1'b0;
                busy <= 1'b0;
                written <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Port A registers
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cw0_a_men <= 1'b0;
            cw0_a_wen <= 1'b0;
            cw1_a_men <= 1'b0;
            cw1_a_wen <= 1'b0;
        end else begin
            cw0_a_men <= (filling & ~slot[2]) | (data_bit & ~slot_sequence[2]);
            cw0_a_wen <= (filling & ~slot[2]) | (data_bit & ~slot_sequence[2]);
            cw1_a_men <= (filling & slot[2]) | (data_bit & slot_sequence[2]);
            cw1_a_wen <= (filling & slot[2]) | (data_bit & slot_sequence[2]);
        end
    end

    always @(posedge clk) begin
        if (filling) begin
            address <= {slot[1:0], position};
            data <= 32'd0;
            mask <= {32{1'b1}};
        end else if (data_bit) begin
            address <= {slot_sequence[1:0], position};
            if (whole) begin
                data <= {25'd0, flag, symbol_bits};
                mask <= {32{1'b1}};
            end else begin
                data <= {26'd0, symbol_bits};
                mask <= {26'd0, 6'd1 << bit_index};
            end
        end
    end

    assign cw0_a_ren = 1'b0;
    assign cw0_a_addr = address;
    assign cw0_a_din = data;
    assign cw0_a_bm = mask;
    assign cw1_a_ren = 1'b0;
    assign cw1_a_addr = address;
    assign cw1_a_din = data;
    assign cw1_a_bm = mask;

endmodule
