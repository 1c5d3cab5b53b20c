// ============================================================================
// weardec_gf64_mul.v : GF(64) multiplier, x^6 + x + 1
// ============================================================================
module weardec_gf64_mul (
    input  wire [5:0] a,
    input  wire [5:0] b,
    output wire [5:0] product
);

    reg [10:0] full;
    integer    i;
    integer    j;

    // carry-less product
    always @(*) begin
        full = 11'd0;
        for (i = 0; i < 6; i = i + 1) begin
            for (j = 0; j < 6; j = j + 1) begin
                full[i + j] = full[i + j] ^ (a[i] & b[j]);
            end
        end
    end

    // reduction, x^6 = x + 1
    assign product[0] = full[0] ^ full[6];
    assign product[1] = full[1] ^ full[6] ^ full[7];
    assign product[2] = full[2] ^ full[7] ^ full[8];
    assign product[3] = full[3] ^ full[8] ^ full[9];
    assign product[4] = full[4] ^ full[9] ^ full[10];
    assign product[5] = full[5] ^ full[10];

endmodule
