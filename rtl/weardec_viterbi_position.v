// ============================================================================
// weardec_viterbi_position.v : codeword, symbol and bit of a payload bit
// ============================================================================
module weardec_viterbi_position (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       clear,
    input  wire       advance,
    input  wire [4:0] codewords,
    input  wire [5:0] last_symbols,
    input  wire [2:0] first_bits,
    output reg  [4:0] codeword,
    output reg  [5:0] position,
    output reg  [2:0] sent_bit,
    output reg        tail,
    output wire       last_codeword,
    output wire [2:0] width,
    output wire       symbol_end,
    output wire       codeword_start,
    output wire       codeword_end
);

    wire [5:0] top_position;
    wire       next_last;

    assign last_codeword = (codeword == codewords - 5'd1);
    assign next_last = (codeword == codewords - 5'd2);
    assign top_position = last_codeword ? (last_symbols - 6'd1) : 6'd62;
    assign width = (last_codeword && (position == last_symbols - 6'd1)) ? first_bits : 3'd6;
    assign symbol_end = (sent_bit == width - 3'd1);
    assign codeword_start = ~tail & (position == top_position) & (sent_bit == 3'd0);
    assign codeword_end = ~tail & (position == 6'd0) & symbol_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            codeword <= 5'd0;
            position <= 6'd0;
            sent_bit <= 3'd0;
            tail <= 1'b1;
        end else if (clear) begin
            codeword <= 5'd0;
            position <= (codewords == 5'd1) ? (last_symbols - 6'd1) : 6'd62;
            sent_bit <= 3'd0;
            tail <= 1'b0;
        end else if (advance & ~tail) begin
            if (!symbol_end) begin
                sent_bit <= sent_bit + 3'd1;
            end else if (position != 6'd0) begin
                position <= position - 6'd1;
                sent_bit <= 3'd0;
            end else if (!last_codeword) begin
                codeword <= codeword + 5'd1;
                position <= next_last ? (last_symbols - 6'd1) : 6'd62;
                sent_bit <= 3'd0;
            end else begin
                tail <= 1'b1;
            end
        end
    end

endmodule
