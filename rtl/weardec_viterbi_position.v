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

    reg        last_flag;
    reg  [4:0] before_last;
    reg  [5:0] last_top;
    reg  [2:0] first_top;
    wire [5:0] top_position;
    wire       next_last;
    wire       short_symbol;

    // The last-codeword flag and the frame constants minus one are
    // registers, to keep compares and subtractions out of the paths that
    // decide sb_ready.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            before_last <= 5'd0;
            last_top <= 6'd0;
            first_top <= 3'd0;
        end else if (clear) begin
            before_last <= codewords - 5'd2;
            last_top <= last_symbols - 6'd1;
            first_top <= first_bits - 3'd1;
        end
    end

    assign last_codeword = last_flag;
    assign next_last = (codeword == before_last);
    assign top_position = last_codeword ? last_top : 6'd62;
    assign short_symbol = last_codeword & (position == last_top);
    assign width = short_symbol ? first_bits : 3'd6;
    assign symbol_end = (sent_bit == (short_symbol ? first_top : 3'd5));
    assign codeword_start = ~tail & (position == top_position) & (sent_bit == 3'd0);
    assign codeword_end = ~tail & (position == 6'd0) & symbol_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            codeword <= 5'd0;
            last_flag <= 1'b0;
            position <= 6'd0;
            sent_bit <= 3'd0;
            tail <= 1'b1;
        end else if (clear) begin
            codeword <= 5'd0;
            last_flag <= (codewords == 5'd1);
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
                last_flag <= next_last;
                position <= next_last ? last_top : 6'd62;
                sent_bit <= 3'd0;
            end else begin
                tail <= 1'b1;
            end
        end
    end

endmodule
