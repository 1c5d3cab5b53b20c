// ============================================================================
// weardec_sram_1p_256x64.v : single-port 256x64 SRAM wrapper
// ============================================================================
module weardec_sram_1p_256x64 (
    input  wire          clk,
    input  wire          scan_en,
    input  wire          a_men,
    input  wire          a_wen,
    input  wire          a_ren,
    input  wire [7:0]    a_addr,
    input  wire [63:0]   a_din,
    input  wire [63:0]   a_bm,
    output wire [63:0]   a_dout,
    input  wire          a_bist_en,
    input  wire          a_bist_men,
    input  wire          a_bist_wen,
    input  wire          a_bist_ren,
    input  wire [7:0]    a_bist_addr,
    input  wire [63:0]   a_bist_din,
    input  wire [63:0]   a_bist_bm
);

    wire a_clk;

    // CLK and BIST_CLK of a port share one gated net, because the
    // macro's timing views time DOUT from CLK only.
    weardec_clock_gate u_a_clock_gate (
        .clk       (clk),
        .enable    (a_men | a_bist_men),
        .scan_en   (scan_en),
        .gated_clk (a_clk)
    );

    RM_IHPSG13_1P_256x64_c2_bm_bist u_ram (
        .A_CLK         (a_clk),
        .A_MEN         (a_men),
        .A_WEN         (a_wen),
        .A_REN         (a_ren),
        .A_ADDR        (a_addr),
        .A_DIN         (a_din),
        .A_DLY         (1'b1),
        .A_DOUT        (a_dout),
        .A_BM          (a_bm),
        .A_BIST_CLK    (a_clk),
        .A_BIST_EN     (a_bist_en),
        .A_BIST_MEN    (a_bist_men),
        .A_BIST_WEN    (a_bist_wen),
        .A_BIST_REN    (a_bist_ren),
        .A_BIST_ADDR   (a_bist_addr),
        .A_BIST_DIN    (a_bist_din),
        .A_BIST_BM     (a_bist_bm)
    );

endmodule
