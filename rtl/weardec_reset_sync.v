// ============================================================================
// weardec_reset_sync.v : reset synchronizer, both edges
// ============================================================================
module weardec_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    // Assertion is synchronized too, so a reset of one of the two synchronous
    // domains never changes a register inside the other's setup window.
    always @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    // Scan takes the reset straight from the pin.
    sg13g2_mux2_2 u_bypass (
        .A0 (stage2),
        .A1 (rst_in_n),
        .S  (test_mode),
        .X  (rst_out_n)
    );

endmodule
