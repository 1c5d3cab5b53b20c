// ============================================================================
// tb_gf64.sv : exhaustive check of the GF(64) blocks
// ============================================================================
`timescale 1ns/1ps

module tb_gf64;

    reg  [5:0] a;
    reg  [5:0] b;
    reg  [5:0] exponent;
    wire [5:0] product;
    wire [5:0] inverse;
    wire [5:0] element;

    weardec_gf64_mul u_mul (
        .a       (a),
        .b       (b),
        .product (product)
    );

    weardec_gf64_inv u_inv (
        .element (a),
        .inverse (inverse)
    );

    weardec_gf64_exp u_exp (
        .exponent (exponent),
        .element  (element)
    );

    // shift-and-add reference, x^6 + x + 1
    function automatic [5:0] reference(input [5:0] x, input [5:0] y);
        reg [5:0] sum;
        reg [5:0] term;
        sum  = 6'd0;
        term = x;
        for (int i = 0; i < 6; i++) begin
            if (y[i]) sum = sum ^ term;
            term = term[5] ? {term[4:0], 1'b0} ^ 6'b000011 : {term[4:0], 1'b0};
        end
        return sum;
    endfunction

    integer errors = 0;
    reg [5:0] power;

    initial begin
        for (int x = 0; x < 64; x++) begin
            for (int y = 0; y < 64; y++) begin
                a = 6'(x);
                b = 6'(y);
                #1;
                if (product != reference(a, b)) begin
                    errors++;
                    $display("ERROR %0d * %0d = %0d, expected %0d", x, y, product, reference(a, b));
                end
            end
        end

        for (int x = 0; x < 64; x++) begin
            a = 6'(x);
            #1;
            if (x == 0 ? inverse != 6'd0 : reference(a, inverse) != 6'd1) begin
                errors++;
                $display("ERROR inverse of %0d is %0d", x, inverse);
            end
        end

        power = 6'd1;
        for (int k = 0; k < 64; k++) begin
            exponent = 6'(k);
            #1;
            if (element != power) begin
                errors++;
                $display("ERROR alpha^%0d is %0d, expected %0d", k, element, power);
            end
            power = (k == 62) ? 6'd1 : reference(power, 6'd2);
        end

        $display("RESULT gf64 errors=%0d", errors);
        if (errors != 0) begin
            $fatal(1, "FAIL");
        end
        $display("PASS");
        $finish;
    end

endmodule
