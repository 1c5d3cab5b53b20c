// ============================================================================
// weardec_gf64_exp.v : GF(64) power of alpha by table
// ============================================================================
module weardec_gf64_exp (
    input  wire [5:0] exponent,
    output reg  [5:0] element
);

    always @(*) begin
        case (exponent)
            6'd0  : element = 6'b000001;
            6'd1  : element = 6'b000010;
            6'd2  : element = 6'b000100;
            6'd3  : element = 6'b001000;
            6'd4  : element = 6'b010000;
            6'd5  : element = 6'b100000;
            6'd6  : element = 6'b000011;
            6'd7  : element = 6'b000110;
            6'd8  : element = 6'b001100;
            6'd9  : element = 6'b011000;
            6'd10 : element = 6'b110000;
            6'd11 : element = 6'b100011;
            6'd12 : element = 6'b000101;
            6'd13 : element = 6'b001010;
            6'd14 : element = 6'b010100;
            6'd15 : element = 6'b101000;
            6'd16 : element = 6'b010011;
            6'd17 : element = 6'b100110;
            6'd18 : element = 6'b001111;
            6'd19 : element = 6'b011110;
            6'd20 : element = 6'b111100;
            6'd21 : element = 6'b111011;
            6'd22 : element = 6'b110101;
            6'd23 : element = 6'b101001;
            6'd24 : element = 6'b010001;
            6'd25 : element = 6'b100010;
            6'd26 : element = 6'b000111;
            6'd27 : element = 6'b001110;
            6'd28 : element = 6'b011100;
            6'd29 : element = 6'b111000;
            6'd30 : element = 6'b110011;
            6'd31 : element = 6'b100101;
            6'd32 : element = 6'b001001;
            6'd33 : element = 6'b010010;
            6'd34 : element = 6'b100100;
            6'd35 : element = 6'b001011;
            6'd36 : element = 6'b010110;
            6'd37 : element = 6'b101100;
            6'd38 : element = 6'b011011;
            6'd39 : element = 6'b110110;
            6'd40 : element = 6'b101111;
            6'd41 : element = 6'b011101;
            6'd42 : element = 6'b111010;
            6'd43 : element = 6'b110111;
            6'd44 : element = 6'b101101;
            6'd45 : element = 6'b011001;
            6'd46 : element = 6'b110010;
            6'd47 : element = 6'b100111;
            6'd48 : element = 6'b001101;
            6'd49 : element = 6'b011010;
            6'd50 : element = 6'b110100;
            6'd51 : element = 6'b101011;
            6'd52 : element = 6'b010101;
            6'd53 : element = 6'b101010;
            6'd54 : element = 6'b010111;
            6'd55 : element = 6'b101110;
            6'd56 : element = 6'b011111;
            6'd57 : element = 6'b111110;
            6'd58 : element = 6'b111111;
            6'd59 : element = 6'b111101;
            6'd60 : element = 6'b111001;
            6'd61 : element = 6'b110001;
            6'd62 : element = 6'b100001;
            default : element = 6'b000001;
        endcase
    end

endmodule
