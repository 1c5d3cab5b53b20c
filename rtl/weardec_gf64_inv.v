// ============================================================================
// weardec_gf64_inv.v : GF(64) inverse by table
// ============================================================================
module weardec_gf64_inv (
    input  wire [5:0] element,
    output reg  [5:0] inverse
);

    // Zero has no inverse and maps to zero.
    always @(*) begin
        case (element)
            6'b000001 : inverse = 6'b000001;
            6'b000010 : inverse = 6'b100001;
            6'b000011 : inverse = 6'b111110;
            6'b000100 : inverse = 6'b110001;
            6'b000101 : inverse = 6'b101011;
            6'b000110 : inverse = 6'b011111;
            6'b000111 : inverse = 6'b101100;
            6'b001000 : inverse = 6'b111001;
            6'b001001 : inverse = 6'b100101;
            6'b001010 : inverse = 6'b110100;
            6'b001011 : inverse = 6'b011100;
            6'b001100 : inverse = 6'b101110;
            6'b001101 : inverse = 6'b101000;
            6'b001110 : inverse = 6'b010110;
            6'b001111 : inverse = 6'b011001;
            6'b010000 : inverse = 6'b111101;
            6'b010001 : inverse = 6'b110110;
            6'b010010 : inverse = 6'b110011;
            6'b010011 : inverse = 6'b100111;
            6'b010100 : inverse = 6'b011010;
            6'b010101 : inverse = 6'b100011;
            6'b010110 : inverse = 6'b001110;
            6'b010111 : inverse = 6'b011000;
            6'b011000 : inverse = 6'b010111;
            6'b011001 : inverse = 6'b001111;
            6'b011010 : inverse = 6'b010100;
            6'b011011 : inverse = 6'b100010;
            6'b011100 : inverse = 6'b001011;
            6'b011101 : inverse = 6'b110101;
            6'b011110 : inverse = 6'b101101;
            6'b011111 : inverse = 6'b000110;
            6'b100000 : inverse = 6'b111111;
            6'b100001 : inverse = 6'b000010;
            6'b100010 : inverse = 6'b011011;
            6'b100011 : inverse = 6'b010101;
            6'b100100 : inverse = 6'b111000;
            6'b100101 : inverse = 6'b001001;
            6'b100110 : inverse = 6'b110010;
            6'b100111 : inverse = 6'b010011;
            6'b101000 : inverse = 6'b001101;
            6'b101001 : inverse = 6'b101111;
            6'b101010 : inverse = 6'b110000;
            6'b101011 : inverse = 6'b000101;
            6'b101100 : inverse = 6'b000111;
            6'b101101 : inverse = 6'b011110;
            6'b101110 : inverse = 6'b001100;
            6'b101111 : inverse = 6'b101001;
            6'b110000 : inverse = 6'b101010;
            6'b110001 : inverse = 6'b000100;
            6'b110010 : inverse = 6'b100110;
            6'b110011 : inverse = 6'b010010;
            6'b110100 : inverse = 6'b001010;
            6'b110101 : inverse = 6'b011101;
            6'b110110 : inverse = 6'b010001;
            6'b110111 : inverse = 6'b111100;
            6'b111000 : inverse = 6'b100100;
            6'b111001 : inverse = 6'b001000;
            6'b111010 : inverse = 6'b111011;
            6'b111011 : inverse = 6'b111010;
            6'b111100 : inverse = 6'b110111;
            6'b111101 : inverse = 6'b010000;
            6'b111110 : inverse = 6'b000011;
            6'b111111 : inverse = 6'b100000;
            default  : inverse = 6'b000000;
        endcase
    end

endmodule
