// ============================================================================
// weardec_sram_2p_512x32.v : two-port 512x32 SRAM wrapper
// ============================================================================
module weardec_sram_2p_512x32 (
    input  wire          clk,
    input  wire          scan_en,
    input  wire          a_men,
    input  wire          a_wen,
    input  wire          a_ren,
    input  wire [8:0]    a_addr,
    input  wire [31:0]   a_din,
    input  wire [31:0]   a_bm,
    output wire [31:0]   a_dout,
    input  wire          a_bist_en,
    input  wire          a_bist_men,
    input  wire          a_bist_wen,
    input  wire          a_bist_ren,
    input  wire [8:0]    a_bist_addr,
    input  wire [31:0]   a_bist_din,
    input  wire [31:0]   a_bist_bm,
    input  wire          b_men,
    input  wire          b_wen,
    input  wire          b_ren,
    input  wire [8:0]    b_addr,
    input  wire [31:0]   b_din,
    input  wire [31:0]   b_bm,
    output wire [31:0]   b_dout,
    input  wire          b_bist_en,
    input  wire          b_bist_men,
    input  wire          b_bist_wen,
    input  wire          b_bist_ren,
    input  wire [8:0]    b_bist_addr,
    input  wire [31:0]   b_bist_din,
    input  wire [31:0]   b_bist_bm
);

    wire a_clk;
    wire b_clk;

    // CLK and BIST_CLK of a port share one gated net, because the
    // macro's timing views time DOUT from CLK only.
    weardec_clock_gate u_a_clock_gate (
        .clk       (clk),
        .enable    (a_men | a_bist_men),
        .scan_en   (scan_en),
        .gated_clk (a_clk)
    );

    weardec_clock_gate u_b_clock_gate (
        .clk       (clk),
        .enable    (b_men | b_bist_men),
        .scan_en   (scan_en),
        .gated_clk (b_clk)
    );

    RM_IHPSG13_2P_512x32_c2_bm_bist u_ram (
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
        .A_BIST_BM     (a_bist_bm),
        .B_CLK         (b_clk),
        .B_MEN         (b_men),
        .B_WEN         (b_wen),
        .B_REN         (b_ren),
        .B_ADDR        (b_addr),
        .B_DIN         (b_din),
        .B_DLY         (1'b1),
        .B_DOUT        (b_dout),
        .B_BM          (b_bm),
        .B_BIST_CLK    (b_clk),
        .B_BIST_EN     (b_bist_en),
        .B_BIST_MEN    (b_bist_men),
        .B_BIST_WEN    (b_bist_wen),
        .B_BIST_REN    (b_bist_ren),
        .B_BIST_ADDR   (b_bist_addr),
        .B_BIST_DIN    (b_bist_din),
        .B_BIST_BM     (b_bist_bm)
    );

endmodule
