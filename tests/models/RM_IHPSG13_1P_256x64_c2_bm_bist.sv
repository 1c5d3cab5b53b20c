// ============================================================================
// RM_IHPSG13_1P_256x64_c2_bm_bist.sv : single-port 256x64 macro model with stuck-at faults
// ============================================================================
// Replaces the kit's model of the same name in the BIST fault runs only.
// DLY is a timing trim of the macro and has no function here.
module RM_IHPSG13_1P_256x64_c2_bm_bist #(
    parameter int FAULT_ENABLE  = 0,
    parameter int FAULT_ADDRESS = -1,
    parameter int FAULT_BIT     = 0,
    parameter int FAULT_VALUE   = 0
) (
    input  logic         A_CLK,
    input  logic         A_MEN,
    input  logic         A_WEN,
    input  logic         A_REN,
    input  logic [7:0]   A_ADDR,
    input  logic [63:0]  A_DIN,
    input  logic         A_DLY,
    output logic [63:0]  A_DOUT,
    input  logic [63:0]  A_BM,
    input  logic         A_BIST_CLK,
    input  logic         A_BIST_EN,
    input  logic         A_BIST_MEN,
    input  logic         A_BIST_WEN,
    input  logic         A_BIST_REN,
    input  logic [7:0]   A_BIST_ADDR,
    input  logic [63:0]  A_BIST_DIN,
    input  logic [63:0]  A_BIST_BM
);

    weardec_fault_sram_core #(
        .DATA_WIDTH    (64),
        .ADDRESS_WIDTH (8),
        .TWO_PORT      (0),
        .FAULT_ENABLE  (FAULT_ENABLE),
        .FAULT_ADDRESS (FAULT_ADDRESS),
        .FAULT_BIT     (FAULT_BIT),
        .FAULT_VALUE   (FAULT_VALUE)
    ) u_core (
        .a_clk       (A_CLK),
        .a_men       (A_MEN),
        .a_wen       (A_WEN),
        .a_ren       (A_REN),
        .a_addr      (A_ADDR),
        .a_din       (A_DIN),
        .a_bm        (A_BM),
        .a_dout      (A_DOUT),
        .a_bist_clk  (A_BIST_CLK),
        .a_bist_en   (A_BIST_EN),
        .a_bist_men  (A_BIST_MEN),
        .a_bist_wen  (A_BIST_WEN),
        .a_bist_ren  (A_BIST_REN),
        .a_bist_addr (A_BIST_ADDR),
        .a_bist_din  (A_BIST_DIN),
        .a_bist_bm   (A_BIST_BM),
        .b_clk       (1'b0),
        .b_men       (1'b0),
        .b_wen       (1'b0),
        .b_ren       (1'b0),
        .b_addr      (8'd0),
        .b_din       (64'd0),
        .b_bm        (64'd0),
        .b_dout      (),
        .b_bist_clk  (1'b0),
        .b_bist_en   (1'b0),
        .b_bist_men  (1'b0),
        .b_bist_wen  (1'b0),
        .b_bist_ren  (1'b0),
        .b_bist_addr (8'd0),
        .b_bist_din  (64'd0),
        .b_bist_bm   (64'd0)
    );

endmodule
