// ============================================================================
// weardec_output_fcs.v : CRC-16 remainder update by one octet
// ============================================================================
module weardec_output_fcs (
    input  wire [15:0] remainder,
    input  wire [7:0]  octet,
    output reg  [15:0] updated
);

    // x^16 + x^12 + x^5 + 1, reflected, least significant bit first
    localparam [15:0] POLYNOMIAL = 16'h8408;

    integer bit_index;

    always @(*) begin
        updated = remainder ^ {8'd0, octet};
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
            if (updated[0]) begin
                updated = (updated >> 1) ^ POLYNOMIAL;
            end else begin
                updated = updated >> 1;
            end
        end
    end

endmodule
