// ============================================================================
// RM_IHPSG13_2P_512x16_c2_bm_bist.sv : two-port 512x16 macro model with stuck-at faults
// ============================================================================
// Replaces the kit's model of the same name in the BIST fault runs only.
// DLY is a timing trim of the macro and has no function here.
module RM_IHPSG13_2P_512x16_c2_bm_bist #(
    parameter int FAULT_ENABLE  = 0,
    parameter int FAULT_ADDRESS = -1,
    parameter int FAULT_BIT     = 0,
    parameter int FAULT_VALUE   = 0
) (
    input  logic         A_CLK,
    input  logic         A_MEN,
    input  logic         A_WEN,
    input  logic         A_REN,
    input  logic [8:0]   A_ADDR,
    input  logic [15:0]  A_DIN,
    input  logic         A_DLY,
    output logic [15:0]  A_DOUT,
    input  logic [15:0]  A_BM,
    input  logic         A_BIST_CLK,
    input  logic         A_BIST_EN,
    input  logic         A_BIST_MEN,
    input  logic         A_BIST_WEN,
    input  logic         A_BIST_REN,
    input  logic [8:0]   A_BIST_ADDR,
    input  logic [15:0]  A_BIST_DIN,
    input  logic [15:0]  A_BIST_BM,
    input  logic         B_CLK,
    input  logic         B_MEN,
    input  logic         B_WEN,
    input  logic         B_REN,
    input  logic [8:0]   B_ADDR,
    input  logic [15:0]  B_DIN,
    input  logic         B_DLY,
    output logic [15:0]  B_DOUT,
    input  logic [15:0]  B_BM,
    input  logic         B_BIST_CLK,
    input  logic         B_BIST_EN,
    input  logic         B_BIST_MEN,
    input  logic         B_BIST_WEN,
    input  logic         B_BIST_REN,
    input  logic [8:0]   B_BIST_ADDR,
    input  logic [15:0]  B_BIST_DIN,
    input  logic [15:0]  B_BIST_BM
);

    weardec_fault_sram_core #(
        .DATA_WIDTH    (16),
        .ADDRESS_WIDTH (9),
        .TWO_PORT      (1),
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
        .b_clk       (B_CLK),
        .b_men       (B_MEN),
        .b_wen       (B_WEN),
        .b_ren       (B_REN),
        .b_addr      (B_ADDR),
        .b_din       (B_DIN),
        .b_bm        (B_BM),
        .b_dout      (B_DOUT),
        .b_bist_clk  (B_BIST_CLK),
        .b_bist_en   (B_BIST_EN),
        .b_bist_men  (B_BIST_MEN),
        .b_bist_wen  (B_BIST_WEN),
        .b_bist_ren  (B_BIST_REN),
        .b_bist_addr (B_BIST_ADDR),
        .b_bist_din  (B_BIST_DIN),
        .b_bist_bm   (B_BIST_BM)
    );

endmodule
