// ============================================================================
// weardec_viterbi_geometry.v : codeword geometry of a payload
// ============================================================================
module weardec_viterbi_geometry (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        code,
    input  wire [9:0]  length,
    output reg         busy,
    output reg         k7,
    output reg  [4:0]  codewords,
    output reg  [5:0]  last_symbols,
    output reg  [2:0]  first_bits,
    output reg  [13:0] data_steps,
    output reg  [13:0] total_steps
);

    // Restoring division, one quotient bit per cycle: 8N-1 by 330 gives
    // ncw-1 and r-1, then r-1 by 6 gives n-9 and the first symbol's bits-1.
    // The divisor is a register that halves each cycle, from 330 x 16 and
    // then from 6 x 32, so that no table lies before the subtraction.
    reg  [3:0]  count;
    reg  [9:0]  octets;
    reg  [12:0] remainder;
    reg  [4:0]  quotient_block;
    reg  [5:0]  quotient_symbol;
    reg  [12:0] divisor;
    wire [13:0] trial;
    wire        fits;
    wire [13:0] octet_bits;
    wire [13:0] parity_bits;

    assign trial = {1'b0, remainder} - {1'b0, divisor};
    assign fits = ~trial[13];

    // 48 ncw = 32 ncw + 16 ncw
    assign octet_bits = {1'b0, octets, 3'b000};
    assign parity_bits = {4'd0, quotient_block + 5'd1, 5'd0} + {5'd0, quotient_block + 5'd1, 4'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            k7 <= 1'b0;
            count <= 4'd0;
            octets <= 10'd0;
            remainder <= 13'd0;
            divisor <= 13'd0;
            quotient_block <= 5'd0;
            quotient_symbol <= 6'd0;
            codewords <= 5'd0;
            last_symbols <= 6'd0;
            first_bits <= 3'd0;
            data_steps <= 14'd0;
            total_steps <= 14'd0;
        end else if (start) begin
            busy <= 1'b1;
            k7 <= code;
            count <= 4'd0;
            octets <= length;
            remainder <= {length, 3'b000} - 13'd1;
            divisor <= 13'd5280;
            quotient_block <= 5'd0;
            quotient_symbol <= 6'd0;
        end else if (busy) begin
            count <= count + 4'd1;
            divisor <= (count == 4'd4) ? 13'd192 : {1'b0, divisor[12:1]};
            if (count < 4'd11) begin
                if (fits) begin
                    remainder <= trial[12:0];
                end
                if (count < 4'd5) begin
                    quotient_block <= {quotient_block[3:0], fits};
                end else begin
                    quotient_symbol <= {quotient_symbol[4:0], fits};
                end
            end else begin
                busy <= 1'b0;
                codewords <= quotient_block + 5'd1;
                last_symbols <= quotient_symbol + 6'd9;
                first_bits <= remainder[2:0] + 3'd1;
                data_steps <= octet_bits + parity_bits;
                total_steps <= octet_bits + parity_bits + (k7 ? 14'd6 : 14'd2);
            end
        end
    end

endmodule
