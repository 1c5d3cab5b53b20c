// ============================================================================
// tb_mbist.sv : unit bench of the memory BIST and the TAP
// ============================================================================
`timescale 1ns/1ps

module tb_mbist;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    localparam real CLK_PERIOD = 8.68;
    localparam real TCK_PERIOD = 50.0;

    // Memory table in index order
    localparam int MEMORIES = 10;
    localparam string MEMORY_NAME [MEMORIES] = '{"sb0", "sb1", "sv0", "sv1", "sv2", "sv3", "cw0", "cw1", "fb0", "fb1"};
    localparam int    DEPTH       [MEMORIES] = '{512, 512, 256, 256, 256, 256, 256, 256, 512, 512};
    localparam int    WIDTH       [MEMORIES] = '{32, 32, 64, 64, 64, 64, 32, 32, 16, 16};
    localparam int    TWO_PORT    [MEMORIES] = '{1, 1, 0, 0, 0, 0, 1, 1, 1, 1};
    localparam logic [9:0] TWO_PORT_MASK = 10'b1111000011;

    // Reads of a go/no-go run that are still checked after the failing one
    localparam int GO_NO_GO_TAIL = 4;

    // Both resets start high and fall at 1 ns, so that the asynchronous
    // resets see an edge in a two-state simulator too.
    logic clk = 1'b0;
    logic rst_n = 1'b1;
    logic scan_en = 1'b0;
    logic tck = 1'b0;
    logic tms = 1'b1;
    logic tdi = 1'b0;
    logic trst_n = 1'b1;
    wire  tdo;

    initial begin
        #1;
        rst_n  = 1'b0;
        trst_n = 1'b0;
    end

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    wire        bist_start_toggle;
    wire        bist_stop_toggle;
    wire [1:0]  bist_algorithms;
    wire [9:0]  bist_memories;
    wire        bist_go_no_go;
    wire [3:0]  bist_select;
    wire        bist_start_ack;
    wire [14:0] bist_status;
    wire [81:0] bist_result;
    wire        bist_hold;
    wire        bist_busy;
    logic       core_idle;

    logic [9:0]  func_a_men;
    logic [9:0]  func_a_wen;
    logic [9:0]  func_a_ren;
    logic [8:0]  func_a_addr [MEMORIES];
    logic [63:0] func_a_din  [MEMORIES];
    logic [63:0] func_a_bm   [MEMORIES];
    logic [9:0]  func_b_men;
    logic [9:0]  func_b_wen;
    logic [9:0]  func_b_ren;
    logic [8:0]  func_b_addr [MEMORIES];
    logic [63:0] func_b_din  [MEMORIES];
    logic [63:0] func_b_bm   [MEMORIES];

    wire  [9:0]  bist_a_en;
    wire  [9:0]  bist_a_men;
    wire  [9:0]  bist_a_wen;
    wire  [9:0]  bist_a_ren;
    wire  [8:0]  bist_a_addr [MEMORIES];
    wire  [63:0] bist_a_din  [MEMORIES];
    wire  [63:0] bist_a_bm   [MEMORIES];
    wire  [9:0]  bist_b_en;
    wire  [9:0]  bist_b_men;
    wire  [9:0]  bist_b_wen;
    wire  [9:0]  bist_b_ren;
    wire  [8:0]  bist_b_addr [MEMORIES];
    wire  [63:0] bist_b_din  [MEMORIES];
    wire  [63:0] bist_b_bm   [MEMORIES];
    wire  [63:0] a_dout      [MEMORIES];
    wire  [63:0] b_dout      [MEMORIES];

    weardec_tap u_tap (
        .tck               (tck),
        .trst_n            (trst_n),
        .tms               (tms),
        .tdi               (tdi),
        .tdo               (tdo),
        .bist_start_toggle (bist_start_toggle),
        .bist_stop_toggle  (bist_stop_toggle),
        .bist_algorithms   (bist_algorithms),
        .bist_memories     (bist_memories),
        .bist_go_no_go     (bist_go_no_go),
        .bist_select       (bist_select),
        .bist_start_ack    (bist_start_ack),
        .bist_busy         (bist_busy),
        .bist_status       (bist_status),
        .bist_result       (bist_result)
    );

    weardec_mbist u_mbist (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .trst_n            (trst_n),
        .bist_start_toggle (bist_start_toggle),
        .bist_stop_toggle  (bist_stop_toggle),
        .bist_algorithms   (bist_algorithms),
        .bist_memories     (bist_memories),
        .bist_go_no_go     (bist_go_no_go),
        .bist_select       (bist_select),
        .bist_start_ack    (bist_start_ack),
        .bist_status       (bist_status),
        .bist_result       (bist_result),
        .core_idle         (core_idle),
        .bist_hold         (bist_hold),
        .bist_busy         (bist_busy),
        .sb0_a_bist_en   (bist_a_en[0]),
        .sb0_a_bist_men  (bist_a_men[0]),
        .sb0_a_bist_wen  (bist_a_wen[0]),
        .sb0_a_bist_ren  (bist_a_ren[0]),
        .sb0_a_bist_addr (bist_a_addr[0][8:0]),
        .sb0_a_bist_din  (bist_a_din[0][31:0]),
        .sb0_a_bist_bm   (bist_a_bm[0][31:0]),
        .sb0_a_dout      (a_dout[0][31:0]),
        .sb0_b_bist_en   (bist_b_en[0]),
        .sb0_b_bist_men  (bist_b_men[0]),
        .sb0_b_bist_wen  (bist_b_wen[0]),
        .sb0_b_bist_ren  (bist_b_ren[0]),
        .sb0_b_bist_addr (bist_b_addr[0][8:0]),
        .sb0_b_bist_din  (bist_b_din[0][31:0]),
        .sb0_b_bist_bm   (bist_b_bm[0][31:0]),
        .sb0_b_dout      (b_dout[0][31:0]),
        .sb1_a_bist_en   (bist_a_en[1]),
        .sb1_a_bist_men  (bist_a_men[1]),
        .sb1_a_bist_wen  (bist_a_wen[1]),
        .sb1_a_bist_ren  (bist_a_ren[1]),
        .sb1_a_bist_addr (bist_a_addr[1][8:0]),
        .sb1_a_bist_din  (bist_a_din[1][31:0]),
        .sb1_a_bist_bm   (bist_a_bm[1][31:0]),
        .sb1_a_dout      (a_dout[1][31:0]),
        .sb1_b_bist_en   (bist_b_en[1]),
        .sb1_b_bist_men  (bist_b_men[1]),
        .sb1_b_bist_wen  (bist_b_wen[1]),
        .sb1_b_bist_ren  (bist_b_ren[1]),
        .sb1_b_bist_addr (bist_b_addr[1][8:0]),
        .sb1_b_bist_din  (bist_b_din[1][31:0]),
        .sb1_b_bist_bm   (bist_b_bm[1][31:0]),
        .sb1_b_dout      (b_dout[1][31:0]),
        .sv0_a_bist_en   (bist_a_en[2]),
        .sv0_a_bist_men  (bist_a_men[2]),
        .sv0_a_bist_wen  (bist_a_wen[2]),
        .sv0_a_bist_ren  (bist_a_ren[2]),
        .sv0_a_bist_addr (bist_a_addr[2][7:0]),
        .sv0_a_bist_din  (bist_a_din[2][63:0]),
        .sv0_a_bist_bm   (bist_a_bm[2][63:0]),
        .sv0_a_dout      (a_dout[2][63:0]),
        .sv1_a_bist_en   (bist_a_en[3]),
        .sv1_a_bist_men  (bist_a_men[3]),
        .sv1_a_bist_wen  (bist_a_wen[3]),
        .sv1_a_bist_ren  (bist_a_ren[3]),
        .sv1_a_bist_addr (bist_a_addr[3][7:0]),
        .sv1_a_bist_din  (bist_a_din[3][63:0]),
        .sv1_a_bist_bm   (bist_a_bm[3][63:0]),
        .sv1_a_dout      (a_dout[3][63:0]),
        .sv2_a_bist_en   (bist_a_en[4]),
        .sv2_a_bist_men  (bist_a_men[4]),
        .sv2_a_bist_wen  (bist_a_wen[4]),
        .sv2_a_bist_ren  (bist_a_ren[4]),
        .sv2_a_bist_addr (bist_a_addr[4][7:0]),
        .sv2_a_bist_din  (bist_a_din[4][63:0]),
        .sv2_a_bist_bm   (bist_a_bm[4][63:0]),
        .sv2_a_dout      (a_dout[4][63:0]),
        .sv3_a_bist_en   (bist_a_en[5]),
        .sv3_a_bist_men  (bist_a_men[5]),
        .sv3_a_bist_wen  (bist_a_wen[5]),
        .sv3_a_bist_ren  (bist_a_ren[5]),
        .sv3_a_bist_addr (bist_a_addr[5][7:0]),
        .sv3_a_bist_din  (bist_a_din[5][63:0]),
        .sv3_a_bist_bm   (bist_a_bm[5][63:0]),
        .sv3_a_dout      (a_dout[5][63:0]),
        .cw0_a_bist_en   (bist_a_en[6]),
        .cw0_a_bist_men  (bist_a_men[6]),
        .cw0_a_bist_wen  (bist_a_wen[6]),
        .cw0_a_bist_ren  (bist_a_ren[6]),
        .cw0_a_bist_addr (bist_a_addr[6][7:0]),
        .cw0_a_bist_din  (bist_a_din[6][31:0]),
        .cw0_a_bist_bm   (bist_a_bm[6][31:0]),
        .cw0_a_dout      (a_dout[6][31:0]),
        .cw0_b_bist_en   (bist_b_en[6]),
        .cw0_b_bist_men  (bist_b_men[6]),
        .cw0_b_bist_wen  (bist_b_wen[6]),
        .cw0_b_bist_ren  (bist_b_ren[6]),
        .cw0_b_bist_addr (bist_b_addr[6][7:0]),
        .cw0_b_bist_din  (bist_b_din[6][31:0]),
        .cw0_b_bist_bm   (bist_b_bm[6][31:0]),
        .cw0_b_dout      (b_dout[6][31:0]),
        .cw1_a_bist_en   (bist_a_en[7]),
        .cw1_a_bist_men  (bist_a_men[7]),
        .cw1_a_bist_wen  (bist_a_wen[7]),
        .cw1_a_bist_ren  (bist_a_ren[7]),
        .cw1_a_bist_addr (bist_a_addr[7][7:0]),
        .cw1_a_bist_din  (bist_a_din[7][31:0]),
        .cw1_a_bist_bm   (bist_a_bm[7][31:0]),
        .cw1_a_dout      (a_dout[7][31:0]),
        .cw1_b_bist_en   (bist_b_en[7]),
        .cw1_b_bist_men  (bist_b_men[7]),
        .cw1_b_bist_wen  (bist_b_wen[7]),
        .cw1_b_bist_ren  (bist_b_ren[7]),
        .cw1_b_bist_addr (bist_b_addr[7][7:0]),
        .cw1_b_bist_din  (bist_b_din[7][31:0]),
        .cw1_b_bist_bm   (bist_b_bm[7][31:0]),
        .cw1_b_dout      (b_dout[7][31:0]),
        .fb0_a_bist_en   (bist_a_en[8]),
        .fb0_a_bist_men  (bist_a_men[8]),
        .fb0_a_bist_wen  (bist_a_wen[8]),
        .fb0_a_bist_ren  (bist_a_ren[8]),
        .fb0_a_bist_addr (bist_a_addr[8][8:0]),
        .fb0_a_bist_din  (bist_a_din[8][15:0]),
        .fb0_a_bist_bm   (bist_a_bm[8][15:0]),
        .fb0_a_dout      (a_dout[8][15:0]),
        .fb0_b_bist_en   (bist_b_en[8]),
        .fb0_b_bist_men  (bist_b_men[8]),
        .fb0_b_bist_wen  (bist_b_wen[8]),
        .fb0_b_bist_ren  (bist_b_ren[8]),
        .fb0_b_bist_addr (bist_b_addr[8][8:0]),
        .fb0_b_bist_din  (bist_b_din[8][15:0]),
        .fb0_b_bist_bm   (bist_b_bm[8][15:0]),
        .fb0_b_dout      (b_dout[8][15:0]),
        .fb1_a_bist_en   (bist_a_en[9]),
        .fb1_a_bist_men  (bist_a_men[9]),
        .fb1_a_bist_wen  (bist_a_wen[9]),
        .fb1_a_bist_ren  (bist_a_ren[9]),
        .fb1_a_bist_addr (bist_a_addr[9][8:0]),
        .fb1_a_bist_din  (bist_a_din[9][15:0]),
        .fb1_a_bist_bm   (bist_a_bm[9][15:0]),
        .fb1_a_dout      (a_dout[9][15:0]),
        .fb1_b_bist_en   (bist_b_en[9]),
        .fb1_b_bist_men  (bist_b_men[9]),
        .fb1_b_bist_wen  (bist_b_wen[9]),
        .fb1_b_bist_ren  (bist_b_ren[9]),
        .fb1_b_bist_addr (bist_b_addr[9][8:0]),
        .fb1_b_bist_din  (bist_b_din[9][15:0]),
        .fb1_b_bist_bm   (bist_b_bm[9][15:0]),
        .fb1_b_dout      (b_dout[9][15:0])
    );

    weardec_sram_2p_512x32 u_sb0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .a_men       (func_a_men[0]),
        .a_wen       (func_a_wen[0]),
        .a_ren       (func_a_ren[0]),
        .a_addr      (func_a_addr[0][8:0]),
        .a_din       (func_a_din[0][31:0]),
        .a_bm        (func_a_bm[0][31:0]),
        .a_dout      (a_dout[0][31:0]),
        .a_bist_en   (bist_a_en[0]),
        .a_bist_men  (bist_a_men[0]),
        .a_bist_wen  (bist_a_wen[0]),
        .a_bist_ren  (bist_a_ren[0]),
        .a_bist_addr (bist_a_addr[0][8:0]),
        .a_bist_din  (bist_a_din[0][31:0]),
        .a_bist_bm   (bist_a_bm[0][31:0]),
        .b_men       (func_b_men[0]),
        .b_wen       (func_b_wen[0]),
        .b_ren       (func_b_ren[0]),
        .b_addr      (func_b_addr[0][8:0]),
        .b_din       (func_b_din[0][31:0]),
        .b_bm        (func_b_bm[0][31:0]),
        .b_dout      (b_dout[0][31:0]),
        .b_bist_en   (bist_b_en[0]),
        .b_bist_men  (bist_b_men[0]),
        .b_bist_wen  (bist_b_wen[0]),
        .b_bist_ren  (bist_b_ren[0]),
        .b_bist_addr (bist_b_addr[0][8:0]),
        .b_bist_din  (bist_b_din[0][31:0]),
        .b_bist_bm   (bist_b_bm[0][31:0])
    );

    weardec_sram_2p_512x32 u_sb1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .a_men       (func_a_men[1]),
        .a_wen       (func_a_wen[1]),
        .a_ren       (func_a_ren[1]),
        .a_addr      (func_a_addr[1][8:0]),
        .a_din       (func_a_din[1][31:0]),
        .a_bm        (func_a_bm[1][31:0]),
        .a_dout      (a_dout[1][31:0]),
        .a_bist_en   (bist_a_en[1]),
        .a_bist_men  (bist_a_men[1]),
        .a_bist_wen  (bist_a_wen[1]),
        .a_bist_ren  (bist_a_ren[1]),
        .a_bist_addr (bist_a_addr[1][8:0]),
        .a_bist_din  (bist_a_din[1][31:0]),
        .a_bist_bm   (bist_a_bm[1][31:0]),
        .b_men       (func_b_men[1]),
        .b_wen       (func_b_wen[1]),
        .b_ren       (func_b_ren[1]),
        .b_addr      (func_b_addr[1][8:0]),
        .b_din       (func_b_din[1][31:0]),
        .b_bm        (func_b_bm[1][31:0]),
        .b_dout      (b_dout[1][31:0]),
        .b_bist_en   (bist_b_en[1]),
        .b_bist_men  (bist_b_men[1]),
        .b_bist_wen  (bist_b_wen[1]),
        .b_bist_ren  (bist_b_ren[1]),
        .b_bist_addr (bist_b_addr[1][8:0]),
        .b_bist_din  (bist_b_din[1][31:0]),
        .b_bist_bm   (bist_b_bm[1][31:0])
    );

    weardec_sram_1p_256x64 u_sv0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .a_men       (func_a_men[2]),
        .a_wen       (func_a_wen[2]),
        .a_ren       (func_a_ren[2]),
        .a_addr      (func_a_addr[2][7:0]),
        .a_din       (func_a_din[2][63:0]),
        .a_bm        (func_a_bm[2][63:0]),
        .a_dout      (a_dout[2][63:0]),
        .a_bist_en   (bist_a_en[2]),
        .a_bist_men  (bist_a_men[2]),
        .a_bist_wen  (bist_a_wen[2]),
        .a_bist_ren  (bist_a_ren[2]),
        .a_bist_addr (bist_a_addr[2][7:0]),
        .a_bist_din  (bist_a_din[2][63:0]),
        .a_bist_bm   (bist_a_bm[2][63:0])
    );

    weardec_sram_1p_256x64 u_sv1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .a_men       (func_a_men[3]),
        .a_wen       (func_a_wen[3]),
        .a_ren       (func_a_ren[3]),
        .a_addr      (func_a_addr[3][7:0]),
        .a_din       (func_a_din[3][63:0]),
        .a_bm        (func_a_bm[3][63:0]),
        .a_dout      (a_dout[3][63:0]),
        .a_bist_en   (bist_a_en[3]),
        .a_bist_men  (bist_a_men[3]),
        .a_bist_wen  (bist_a_wen[3]),
        .a_bist_ren  (bist_a_ren[3]),
        .a_bist_addr (bist_a_addr[3][7:0]),
        .a_bist_din  (bist_a_din[3][63:0]),
        .a_bist_bm   (bist_a_bm[3][63:0])
    );

    weardec_sram_1p_256x64 u_sv2 (
        .clk         (clk),
        .scan_en     (scan_en),
        .a_men       (func_a_men[4]),
        .a_wen       (func_a_wen[4]),
        .a_ren       (func_a_ren[4]),
        .a_addr      (func_a_addr[4][7:0]),
        .a_din       (func_a_din[4][63:0]),
        .a_bm        (func_a_bm[4][63:0]),
        .a_dout      (a_dout[4][63:0]),
        .a_bist_en   (bist_a_en[4]),
        .a_bist_men  (bist_a_men[4]),
        .a_bist_wen  (bist_a_wen[4]),
        .a_bist_ren  (bist_a_ren[4]),
        .a_bist_addr (bist_a_addr[4][7:0]),
        .a_bist_din  (bist_a_din[4][63:0]),
        .a_bist_bm   (bist_a_bm[4][63:0])
    );

    weardec_sram_1p_256x64 u_sv3 (
        .clk         (clk),
        .scan_en     (scan_en),
        .a_men       (func_a_men[5]),
        .a_wen       (func_a_wen[5]),
        .a_ren       (func_a_ren[5]),
        .a_addr      (func_a_addr[5][7:0]),
        .a_din       (func_a_din[5][63:0]),
        .a_bm        (func_a_bm[5][63:0]),
        .a_dout      (a_dout[5][63:0]),
        .a_bist_en   (bist_a_en[5]),
        .a_bist_men  (bist_a_men[5]),
        .a_bist_wen  (bist_a_wen[5]),
        .a_bist_ren  (bist_a_ren[5]),
        .a_bist_addr (bist_a_addr[5][7:0]),
        .a_bist_din  (bist_a_din[5][63:0]),
        .a_bist_bm   (bist_a_bm[5][63:0])
    );

    weardec_sram_2p_256x32 u_cw0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .a_men       (func_a_men[6]),
        .a_wen       (func_a_wen[6]),
        .a_ren       (func_a_ren[6]),
        .a_addr      (func_a_addr[6][7:0]),
        .a_din       (func_a_din[6][31:0]),
        .a_bm        (func_a_bm[6][31:0]),
        .a_dout      (a_dout[6][31:0]),
        .a_bist_en   (bist_a_en[6]),
        .a_bist_men  (bist_a_men[6]),
        .a_bist_wen  (bist_a_wen[6]),
        .a_bist_ren  (bist_a_ren[6]),
        .a_bist_addr (bist_a_addr[6][7:0]),
        .a_bist_din  (bist_a_din[6][31:0]),
        .a_bist_bm   (bist_a_bm[6][31:0]),
        .b_men       (func_b_men[6]),
        .b_wen       (func_b_wen[6]),
        .b_ren       (func_b_ren[6]),
        .b_addr      (func_b_addr[6][7:0]),
        .b_din       (func_b_din[6][31:0]),
        .b_bm        (func_b_bm[6][31:0]),
        .b_dout      (b_dout[6][31:0]),
        .b_bist_en   (bist_b_en[6]),
        .b_bist_men  (bist_b_men[6]),
        .b_bist_wen  (bist_b_wen[6]),
        .b_bist_ren  (bist_b_ren[6]),
        .b_bist_addr (bist_b_addr[6][7:0]),
        .b_bist_din  (bist_b_din[6][31:0]),
        .b_bist_bm   (bist_b_bm[6][31:0])
    );

    weardec_sram_2p_256x32 u_cw1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .a_men       (func_a_men[7]),
        .a_wen       (func_a_wen[7]),
        .a_ren       (func_a_ren[7]),
        .a_addr      (func_a_addr[7][7:0]),
        .a_din       (func_a_din[7][31:0]),
        .a_bm        (func_a_bm[7][31:0]),
        .a_dout      (a_dout[7][31:0]),
        .a_bist_en   (bist_a_en[7]),
        .a_bist_men  (bist_a_men[7]),
        .a_bist_wen  (bist_a_wen[7]),
        .a_bist_ren  (bist_a_ren[7]),
        .a_bist_addr (bist_a_addr[7][7:0]),
        .a_bist_din  (bist_a_din[7][31:0]),
        .a_bist_bm   (bist_a_bm[7][31:0]),
        .b_men       (func_b_men[7]),
        .b_wen       (func_b_wen[7]),
        .b_ren       (func_b_ren[7]),
        .b_addr      (func_b_addr[7][7:0]),
        .b_din       (func_b_din[7][31:0]),
        .b_bm        (func_b_bm[7][31:0]),
        .b_dout      (b_dout[7][31:0]),
        .b_bist_en   (bist_b_en[7]),
        .b_bist_men  (bist_b_men[7]),
        .b_bist_wen  (bist_b_wen[7]),
        .b_bist_ren  (bist_b_ren[7]),
        .b_bist_addr (bist_b_addr[7][7:0]),
        .b_bist_din  (bist_b_din[7][31:0]),
        .b_bist_bm   (bist_b_bm[7][31:0])
    );

    weardec_sram_2p_512x16 u_fb0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .a_men       (func_a_men[8]),
        .a_wen       (func_a_wen[8]),
        .a_ren       (func_a_ren[8]),
        .a_addr      (func_a_addr[8][8:0]),
        .a_din       (func_a_din[8][15:0]),
        .a_bm        (func_a_bm[8][15:0]),
        .a_dout      (a_dout[8][15:0]),
        .a_bist_en   (bist_a_en[8]),
        .a_bist_men  (bist_a_men[8]),
        .a_bist_wen  (bist_a_wen[8]),
        .a_bist_ren  (bist_a_ren[8]),
        .a_bist_addr (bist_a_addr[8][8:0]),
        .a_bist_din  (bist_a_din[8][15:0]),
        .a_bist_bm   (bist_a_bm[8][15:0]),
        .b_men       (func_b_men[8]),
        .b_wen       (func_b_wen[8]),
        .b_ren       (func_b_ren[8]),
        .b_addr      (func_b_addr[8][8:0]),
        .b_din       (func_b_din[8][15:0]),
        .b_bm        (func_b_bm[8][15:0]),
        .b_dout      (b_dout[8][15:0]),
        .b_bist_en   (bist_b_en[8]),
        .b_bist_men  (bist_b_men[8]),
        .b_bist_wen  (bist_b_wen[8]),
        .b_bist_ren  (bist_b_ren[8]),
        .b_bist_addr (bist_b_addr[8][8:0]),
        .b_bist_din  (bist_b_din[8][15:0]),
        .b_bist_bm   (bist_b_bm[8][15:0])
    );

    weardec_sram_2p_512x16 u_fb1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .a_men       (func_a_men[9]),
        .a_wen       (func_a_wen[9]),
        .a_ren       (func_a_ren[9]),
        .a_addr      (func_a_addr[9][8:0]),
        .a_din       (func_a_din[9][15:0]),
        .a_bm        (func_a_bm[9][15:0]),
        .a_dout      (a_dout[9][15:0]),
        .a_bist_en   (bist_a_en[9]),
        .a_bist_men  (bist_a_men[9]),
        .a_bist_wen  (bist_a_wen[9]),
        .a_bist_ren  (bist_a_ren[9]),
        .a_bist_addr (bist_a_addr[9][8:0]),
        .a_bist_din  (bist_a_din[9][15:0]),
        .a_bist_bm   (bist_a_bm[9][15:0]),
        .b_men       (func_b_men[9]),
        .b_wen       (func_b_wen[9]),
        .b_ren       (func_b_ren[9]),
        .b_addr      (func_b_addr[9][8:0]),
        .b_din       (func_b_din[9][15:0]),
        .b_bm        (func_b_bm[9][15:0]),
        .b_dout      (b_dout[9][15:0]),
        .b_bist_en   (bist_b_en[9]),
        .b_bist_men  (bist_b_men[9]),
        .b_bist_wen  (bist_b_wen[9]),
        .b_bist_ren  (bist_b_ren[9]),
        .b_bist_addr (bist_b_addr[9][8:0]),
        .b_bist_din  (bist_b_din[9][15:0]),
        .b_bist_bm   (bist_b_bm[9][15:0])
    );


    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------
    int errors = 0;
    int checks = 0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0.3f ns: %s", $realtime, message);
    endtask

    task automatic expect_equal(input string what, input logic [81:0] seen, input logic [81:0] wanted);
        checks++;
        if (seen !== wanted) begin
            fail($sformatf("%s: read 0x%0h, expected 0x%0h", what, seen, wanted));
        end
    endtask

    // ------------------------------------------------------------------------
    // Core model
    // ------------------------------------------------------------------------
    // While traffic_on the core makes random functional accesses and is not
    // idle. lie_idle makes it claim idle while it still accesses, which
    // the BIST_EN check must catch.
    logic traffic_on = 1'b0;
    logic lie_idle = 1'b0;

    assign core_idle = (~traffic_on & ~|func_a_men & ~|func_b_men) | lie_idle;

    initial begin
        for (int i = 0; i < MEMORIES; i++) begin
            func_a_men[i]  = 1'b0;
            func_a_wen[i]  = 1'b0;
            func_a_ren[i]  = 1'b0;
            func_a_addr[i] = '0;
            func_a_din[i]  = '0;
            func_a_bm[i]   = '0;
            func_b_men[i]  = 1'b0;
            func_b_wen[i]  = 1'b0;
            func_b_ren[i]  = 1'b0;
            func_b_addr[i] = '0;
            func_b_din[i]  = '0;
            func_b_bm[i]   = '0;
        end
    end

    always @(negedge clk) begin
        for (int i = 0; i < MEMORIES; i++) begin
            func_a_men[i]  <= traffic_on & $urandom_range(1);
            func_a_wen[i]  <= $urandom_range(1);
            func_a_ren[i]  <= $urandom_range(1);
            func_a_addr[i] <= 9'($urandom_range(DEPTH[i] - 1));
            func_a_din[i]  <= {$urandom, $urandom};
            func_a_bm[i]   <= {$urandom, $urandom};
            func_b_men[i]  <= traffic_on & (TWO_PORT[i] != 0) & $urandom_range(1);
            func_b_wen[i]  <= 1'b0;
            func_b_ren[i]  <= 1'b1;
            func_b_addr[i] <= 9'($urandom_range(DEPTH[i] - 1));
        end
    end

    // ------------------------------------------------------------------------
    // Pin monitors
    // ------------------------------------------------------------------------
    // BIST_EN of a port may change only with no access on the two edges
    // before it and the two edges after it (R8, with the datasheet's one
    // cycle on either side).
    logic [1:0] enable_last  [MEMORIES];
    logic [1:0] access_last  [MEMORIES];
    logic [1:0] access_older [MEMORIES];
    logic [1:0] check_after  [MEMORIES];
    int         quiet_cycles;
    int         writes_a     [MEMORIES];
    int         reads_a      [MEMORIES];
    int         reads_b      [MEMORIES];
    int         enabled_cycles [MEMORIES];
    int         first_access_cycle;
    int         last_access_cycle;
    int         cycle = 0;
    int         busy_cycles = 0;
    int         busy_starts = 0;
    logic       busy_last = 1'b0;
    int         r8_violations = 0;

    initial begin
        for (int i = 0; i < MEMORIES; i++) begin
            enable_last[i] = 2'b00;
            access_last[i]  = 2'b00;
            access_older[i] = 2'b00;
            check_after[i]  = 2'b00;
        end
    end

    task automatic clear_counts();
        for (int i = 0; i < MEMORIES; i++) begin
            writes_a[i]       = 0;
            reads_a[i]        = 0;
            reads_b[i]        = 0;
            enabled_cycles[i] = 0;
        end
        first_access_cycle = -1;
        last_access_cycle  = -1;
        busy_cycles        = 0;
        busy_starts        = 0;
    endtask

    always @(posedge clk) begin
        logic any_access;
        logic any_func;
        logic enable_rise;

        cycle++;
        any_access  = 1'b0;
        any_func    = 1'b0;
        enable_rise = 1'b0;

        for (int i = 0; i < MEMORIES; i++) begin
            for (int p = 0; p < 2; p++) begin
                logic enable;
                logic access;
                if (p == 1 && TWO_PORT[i] == 0) begin
                    continue;
                end
                enable = (p == 0) ? bist_a_en[i] : bist_b_en[i];
                access = (p == 0) ? (func_a_men[i] | bist_a_men[i]) : (func_b_men[i] | bist_b_men[i]);
                if (rst_n && ($isunknown(enable) || $isunknown(access))) begin
                    fail($sformatf("%s port %0d: BIST_EN or MEN unknown", MEMORY_NAME[i], p));
                end
                if (enable !== enable_last[i][p]) begin
                    if (access_older[i][p] || access_last[i][p] || access) begin
                        r8_violations++;
                        fail($sformatf("%s port %0d: BIST_EN changes next to an access", MEMORY_NAME[i], p));
                    end
                    check_after[i][p] = 1'b1;
                    if (enable) begin
                        enable_rise = 1'b1;
                    end
                end else if (check_after[i][p]) begin
                    if (access) begin
                        r8_violations++;
                        fail($sformatf("%s port %0d: access right after a BIST_EN change", MEMORY_NAME[i], p));
                    end
                    check_after[i][p] = 1'b0;
                end
                if (enable && ((p == 0 && func_a_men[i]) || (p == 1 && func_b_men[i]))) begin
                    fail($sformatf("%s port %0d: functional access while BIST_EN is high", MEMORY_NAME[i], p));
                end
                enable_last[i][p]  = enable;
                access_older[i][p] = access_last[i][p];
                access_last[i][p]  = access;
            end

            if (bist_a_en[i]) begin
                enabled_cycles[i]++;
            end
            if (bist_a_men[i] && bist_a_wen[i]) begin
                writes_a[i]++;
            end
            if (bist_a_men[i] && bist_a_ren[i] && !bist_a_wen[i]) begin
                reads_a[i]++;
            end
            if (TWO_PORT[i] != 0 && bist_b_men[i] && bist_b_ren[i]) begin
                reads_b[i]++;
            end
            if (TWO_PORT[i] != 0 && bist_b_men[i] && bist_b_wen[i]) begin
                fail($sformatf("%s: BIST write through port B", MEMORY_NAME[i]));
            end
            if (bist_a_men[i] || (TWO_PORT[i] != 0 && bist_b_men[i])) begin
                any_access = 1'b1;
            end
            if (func_a_men[i] || func_b_men[i]) begin
                any_func = 1'b1;
            end
        end

        // The grant needs an idle core for 8 cycles.
        if (enable_rise && (quiet_cycles < 8 || !core_idle)) begin
            r8_violations++;
            fail($sformatf("BIST_EN rose %0d cycles after the last functional access", quiet_cycles));
        end
        quiet_cycles = any_func ? 0 : quiet_cycles + 1;

        if (any_access) begin
            if (first_access_cycle < 0) begin
                first_access_cycle = cycle;
            end
            last_access_cycle = cycle;
        end

        if (bist_busy) begin
            busy_cycles++;
        end
        if (bist_busy && !busy_last) begin
            busy_starts++;
        end
        busy_last = bist_busy;

        if (bist_hold !== bist_busy) begin
            fail("bist_hold differs from bist_busy");
        end
        if (rst_n && bist_status[0] && bist_status[1]) begin
            fail("REQUESTED and RUNNING both set");
        end
        if (rst_n && bist_busy !== (bist_status[0] | bist_status[1])) begin
            fail("bist_busy differs from REQUESTED or RUNNING");
        end
    end

    // ------------------------------------------------------------------------
    // JTAG driver and reference controller
    // ------------------------------------------------------------------------
    typedef enum int {
        TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
        SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
    } tap_state_t;

    tap_state_t model_state = TLR;

    function automatic tap_state_t tap_next(input tap_state_t s, input logic m);
        case (s)
            TLR:       return m ? TLR : RTI;
            RTI:       return m ? SEL_DR : RTI;
            SEL_DR:    return m ? SEL_IR : CAP_DR;
            CAP_DR:    return m ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:  return m ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:  return m ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:  return m ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:  return m ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: return m ? SEL_DR : RTI;
            SEL_IR:    return m ? TLR : CAP_IR;
            CAP_IR:    return m ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:  return m ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:  return m ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:  return m ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:  return m ? UPDATE_IR : SHIFT_IR;
            default:   return m ? SEL_DR : RTI;
        endcase
    endfunction

    // tms and tdi change while tck is low, tdo is sampled before the
    // rising edge.
    task automatic tck_pulse(input logic tms_value, input logic tdi_value, output logic tdo_value);
        tms = tms_value;
        tdi = tdi_value;
        #(TCK_PERIOD / 2.0);
        tdo_value = tdo;
        if (model_state != SHIFT_DR && model_state != SHIFT_IR && tdo !== 1'b0) begin
            fail($sformatf("tdo is %b outside a shift state (%s)", tdo, model_state.name()));
        end
        tck = 1'b1;
        model_state = tap_next(model_state, tms_value);
        #(TCK_PERIOD / 2.0);
        tck = 1'b0;
    endtask

    task automatic jtag_pulses(input logic tms_value, input int count);
        logic ignored;
        for (int i = 0; i < count; i++) begin
            tck_pulse(tms_value, 1'b0, ignored);
        end
    endtask

    task automatic jtag_reset_by_tms();
        jtag_pulses(1'b1, 5);
        jtag_pulses(1'b0, 1);
    endtask

    task automatic jtag_ir(input logic [3:0] code, output logic [3:0] captured);
        logic bit_out;
        if (model_state != RTI) begin
            fail("jtag_ir not from Run-Test/Idle");
        end
        jtag_pulses(1'b1, 2);
        jtag_pulses(1'b0, 2);
        for (int i = 0; i < 4; i++) begin
            tck_pulse(i == 3, code[i], bit_out);
            captured[i] = bit_out;
        end
        jtag_pulses(1'b1, 1);
        jtag_pulses(1'b0, 1);
    endtask

    task automatic jtag_dr(input logic [81:0] data_in, input int length, output logic [81:0] data_out);
        logic bit_out;
        if (model_state != RTI) begin
            fail("jtag_dr not from Run-Test/Idle");
        end
        data_out = '0;
        jtag_pulses(1'b1, 1);
        jtag_pulses(1'b0, 2);
        for (int i = 0; i < length; i++) begin
            tck_pulse(i == length - 1, data_in[i], bit_out);
            data_out[i] = bit_out;
        end
        jtag_pulses(1'b1, 1);
        jtag_pulses(1'b0, 1);
    endtask

    // ------------------------------------------------------------------------
    // TAP instructions
    // ------------------------------------------------------------------------
    localparam logic [3:0] IDCODE      = 4'b0001;
    localparam logic [3:0] BIST_CTRL   = 4'b1000;
    localparam logic [3:0] BIST_STATUS = 4'b1001;
    localparam logic [3:0] BIST_SELECT = 4'b1010;
    localparam logic [3:0] BIST_RESULT = 4'b1011;
    localparam logic [3:0] BYPASS      = 4'b1111;
    localparam logic [31:0] IDCODE_VALUE = 32'h35744001;

    logic [3:0] current_ir = IDCODE;

    task automatic load_ir(input logic [3:0] code);
        logic [3:0] captured;
        if (current_ir != code) begin
            jtag_ir(code, captured);
            expect_equal("IR capture", 82'(captured), 82'(4'b0001));
            current_ir = code;
        end
    endtask

    task automatic tap_init();
        trst_n = 1'b0;
        tms    = 1'b1;
        #(TCK_PERIOD);
        trst_n = 1'b1;
        model_state = TLR;
        current_ir  = IDCODE;
        jtag_pulses(1'b0, 1);
    endtask

    task automatic ctrl_write(input logic [1:0] algorithms, input logic [9:0] memories,
                              input logic go_no_go, input logic start, input logic stop);
        logic [81:0] ignored;
        load_ir(BIST_CTRL);
        jtag_dr(82'({1'b0, stop, start, go_no_go, memories, algorithms}), 16, ignored);
    endtask

    task automatic ctrl_read(output logic [15:0] value);
        logic [81:0] data;
        load_ir(BIST_CTRL);
        jtag_dr(82'd0, 16, data);
        value = data[15:0];
    endtask

    task automatic status_read(output logic [15:0] value);
        logic [81:0] data;
        load_ir(BIST_STATUS);
        jtag_dr(82'd0, 16, data);
        value = data[15:0];
    endtask

    task automatic result_read(input int index, output logic [81:0] value);
        logic [81:0] ignored;
        load_ir(BIST_SELECT);
        jtag_dr(82'(index), 4, ignored);
        load_ir(BIST_RESULT);
        jtag_dr(82'd0, 82, value);
    endtask

    // Polls BIST_STATUS until DONE with no request or run.
    task automatic wait_done(input int timeout_us, output logic [15:0] status);
        realtime limit;
        limit = $realtime + timeout_us * 1000.0;
        do begin
            status_read(status);
            if ($realtime > limit) begin
                fail($sformatf("BIST not done after %0d us, status 0x%04h", timeout_us, status));
                return;
            end
        end while (!(status[2] && !status[1] && !status[0]));
    endtask

    // ------------------------------------------------------------------------
    // Reference of the algorithms, from the element table
    // ------------------------------------------------------------------------
    typedef struct {
        bit      down;
        int      ops;
        bit      write [2];
        int      value [2];
        bit      port_b;
    } element_t;

    localparam int ZEROS = 0;
    localparam int ONES = 1;
    localparam int CHECKER = 2;
    localparam int CHECKER_INV = 3;

    // Fault list for the reference
    int fault_memory  [$];
    int fault_address [$];
    int fault_bit     [$];
    int fault_value   [$];

    // Expected results
    bit          expect_failed [MEMORIES];
    int          expect_address [MEMORIES];
    int          expect_port [MEMORIES];
    logic [63:0] expect_data [MEMORIES];
    int          expect_count [MEMORIES];
    int          expect_writes_a [MEMORIES];
    int          expect_reads_a [MEMORIES];
    int          expect_reads_b [MEMORIES];
    int          expect_cycles;
    int          expect_issued;
    int          expect_first_fail;

    // Cycles of a BIST beyond its operations: 8 of idle core before the
    // grant, 3 after BIST_EN rises, 1 to end the sequence, 6 to drain and
    // 3 after BIST_EN falls.
    localparam int OVERHEAD_CYCLES = 21;

    function automatic logic [63:0] pattern(input int value, input int address, input int width);
        logic [63:0] word;
        word = '0;
        for (int i = 0; i < width; i++) begin
            case (value)
                ZEROS:   word[i] = 1'b0;
                ONES:    word[i] = 1'b1;
                CHECKER: word[i] = ((i + address) % 2) == 1;
                default: word[i] = ((i + address) % 2) == 0;
            endcase
        end
        return word;
    endfunction

    function automatic logic [63:0] stored(input int memory, input int address, input logic [63:0] word);
        logic [63:0] result;
        result = word;
        for (int f = 0; f < fault_memory.size(); f++) begin
            if (fault_memory[f] == memory && (fault_address[f] < 0 || fault_address[f] == address)) begin
                result[fault_bit[f]] = fault_value[f][0];
            end
        end
        return result;
    endfunction

    task automatic predict(input logic [1:0] algorithms, input logic [9:0] memories, input logic go_no_go);
        element_t elements [$];
        element_t e;
        int       top;
        int       step;
        int       first_fail;
        int       last_step;

        elements = {};
        if (algorithms[0]) begin
            e = '{down: 0, ops: 1, write: '{1, 0}, value: '{ZEROS, 0}, port_b: 0};
            elements.push_back(e);
            e = '{down: 0, ops: 2, write: '{0, 1}, value: '{ZEROS, ONES}, port_b: 0};
            elements.push_back(e);
            e = '{down: 0, ops: 2, write: '{0, 1}, value: '{ONES, ZEROS}, port_b: 0};
            elements.push_back(e);
            e = '{down: 1, ops: 2, write: '{0, 1}, value: '{ZEROS, ONES}, port_b: 0};
            elements.push_back(e);
            e = '{down: 1, ops: 2, write: '{0, 1}, value: '{ONES, ZEROS}, port_b: 0};
            elements.push_back(e);
            e = '{down: 0, ops: 1, write: '{0, 0}, value: '{ZEROS, 0}, port_b: 1};
            elements.push_back(e);
        end
        if (algorithms[1]) begin
            e = '{down: 0, ops: 1, write: '{1, 0}, value: '{CHECKER, 0}, port_b: 0};
            elements.push_back(e);
            e = '{down: 0, ops: 1, write: '{0, 0}, value: '{CHECKER, 0}, port_b: 1};
            elements.push_back(e);
            e = '{down: 0, ops: 1, write: '{1, 0}, value: '{CHECKER_INV, 0}, port_b: 0};
            elements.push_back(e);
            e = '{down: 0, ops: 1, write: '{0, 0}, value: '{CHECKER_INV, 0}, port_b: 1};
            elements.push_back(e);
        end

        top = 256;
        for (int m = 0; m < MEMORIES; m++) begin
            if (memories[m] && DEPTH[m] > top) begin
                top = DEPTH[m];
            end
        end

        // Two passes: the first finds the failing step of go/no-go.
        first_fail = -1;
        for (int pass = 0; pass < 2; pass++) begin
            last_step = (go_no_go && first_fail >= 0) ? first_fail + GO_NO_GO_TAIL : 1 << 30;
            for (int m = 0; m < MEMORIES; m++) begin
                expect_failed[m]   = 1'b0;
                expect_address[m]  = 0;
                expect_port[m]     = 0;
                expect_data[m]     = '0;
                expect_count[m]    = 0;
                expect_writes_a[m] = 0;
                expect_reads_a[m]  = 0;
                expect_reads_b[m]  = 0;
            end
            step = 0;
            foreach (elements[k]) begin
                for (int n = 0; n < top; n++) begin
                    int address;
                    address = elements[k].down ? top - 1 - n : n;
                    for (int o = 0; o < elements[k].ops; o++) begin
                        if (step <= last_step) begin
                            for (int m = 0; m < MEMORIES; m++) begin
                                logic [63:0] wanted;
                                logic [63:0] seen;
                                int          port;
                                if (!memories[m] || address >= DEPTH[m]) begin
                                    continue;
                                end
                                if (elements[k].write[o]) begin
                                    expect_writes_a[m]++;
                                    continue;
                                end
                                port = (elements[k].port_b && TWO_PORT[m] != 0) ? 1 : 0;
                                if (port == 1) begin
                                    expect_reads_b[m]++;
                                end else begin
                                    expect_reads_a[m]++;
                                end
                                wanted = pattern(elements[k].value[o], address, WIDTH[m]);
                                seen   = stored(m, address, wanted);
                                if (seen != wanted) begin
                                    if (first_fail < 0) begin
                                        first_fail = step;
                                    end
                                    if (!expect_failed[m]) begin
                                        expect_failed[m]  = 1'b1;
                                        expect_address[m] = address;
                                        expect_port[m]    = port;
                                        expect_data[m]    = seen;
                                    end
                                    if (expect_count[m] < 255) begin
                                        expect_count[m]++;
                                    end
                                end
                            end
                        end
                        step++;
                    end
                end
            end
            if (!go_no_go || first_fail < 0) begin
                break;
            end
        end
        expect_cycles = step;
        expect_issued     = (go_no_go && first_fail >= 0) ? first_fail + GO_NO_GO_TAIL + 1 : step;
        expect_first_fail = first_fail;
    endtask

    // ------------------------------------------------------------------------
    // One BIST through the TAP, checked against the reference
    // ------------------------------------------------------------------------
    int last_busy_cycles;

    task automatic run_bist(input string name, input logic [1:0] algorithms, input logic [9:0] memories,
                            input logic go_no_go, input bit check_counts);
        logic [15:0] status;
        logic [81:0] result;
        logic [9:0]  failed;
        bit          any_fail;

        predict(algorithms, memories, go_no_go);
        clear_counts();
        ctrl_write(algorithms, memories, go_no_go, 1'b1, 1'b0);
        wait_done(200, status);
        last_busy_cycles = busy_cycles;

        failed   = '0;
        any_fail = 1'b0;
        for (int m = 0; m < MEMORIES; m++) begin
            failed[m] = expect_failed[m];
            any_fail  = any_fail | expect_failed[m];
        end
        expect_equal({name, ": status"}, 82'(status), 82'({1'b0, failed, 1'b0, any_fail, 1'b1, 1'b0, 1'b0}));
        expect_equal({name, ": busy periods"}, 82'(busy_starts), 82'd1);
        expect_equal({name, ": busy cycles"}, 82'(busy_cycles), 82'(expect_issued + OVERHEAD_CYCLES));

        for (int m = 0; m < MEMORIES; m++) begin
            result_read(m, result);
            expect_equal($sformatf("%s: result of %s", name, MEMORY_NAME[m]), result,
                         {8'(expect_count[m]), expect_data[m], 1'(expect_port[m]), 9'(expect_address[m])});
            if (!memories[m]) begin
                expect_equal($sformatf("%s: BIST_EN cycles of unselected %s", name, MEMORY_NAME[m]),
                             82'(enabled_cycles[m]), 82'd0);
            end
            if (check_counts) begin
                expect_equal($sformatf("%s: port A writes of %s", name, MEMORY_NAME[m]), 82'(writes_a[m]), 82'(expect_writes_a[m]));
                expect_equal($sformatf("%s: port A reads of %s", name, MEMORY_NAME[m]), 82'(reads_a[m]), 82'(expect_reads_a[m]));
                expect_equal($sformatf("%s: port B reads of %s", name, MEMORY_NAME[m]), 82'(reads_b[m]), 82'(expect_reads_b[m]));
            end
        end
        if (check_counts && first_access_cycle >= 0) begin
            expect_equal({name, ": cycles from first to last access"},
                         82'(last_access_cycle - first_access_cycle + 1), 82'(expect_cycles));
        end
        $display("RUN %s: algorithms %b memories %b go/no-go %b: %0d operation cycles, busy %0d cycles",
                 name, algorithms, memories, go_no_go, expect_cycles, busy_cycles);
    endtask

    // Fault list from the same plusarg that the memory model reads
    task automatic read_fault_list();
        string list;
        string entry;
        string fields [4];
        int    field;
        int    start;

        if ($test$plusargs("ignore_fault_list") || !$value$plusargs("mbist_fault=%s", list)) begin
            return;
        end
        start = 0;
        for (int i = 0; i <= list.len(); i++) begin
            if (i == list.len() || list.getc(i) == ",") begin
                entry = list.substr(start, i - 1);
                start = i + 1;
                field = 0;
                fields = '{"", "", "", ""};
                for (int j = 0; j < entry.len(); j++) begin
                    if (entry.getc(j) == ":") begin
                        field++;
                    end else if (field < 4) begin
                        fields[field] = {fields[field], string'(entry.getc(j))};
                    end
                end
                for (int m = 0; m < MEMORIES; m++) begin
                    if (fields[0] == MEMORY_NAME[m]) begin
                        fault_memory.push_back(m);
                        fault_address.push_back(fields[1] == "all" ? -1 : fields[1].atoi());
                        fault_bit.push_back(fields[2].atoi());
                        fault_value.push_back(fields[3].atoi());
                    end
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // TAP tests
    // ------------------------------------------------------------------------
    task automatic test_tap();
        logic [81:0] data;
        logic        bit_out;
        logic [15:0] value;

        // TRST released with TMS high; the first rising edge already counts.
        trst_n = 1'b0;
        tms    = 1'b1;
        #(3 * TCK_PERIOD);
        trst_n = 1'b1;
        model_state = TLR;
        current_ir  = IDCODE;
        #1;
        tck_pulse(1'b0, 1'b0, bit_out);
        tck_pulse(1'b1, 1'b0, bit_out);
        tck_pulse(1'b0, 1'b0, bit_out);
        tck_pulse(1'b0, 1'b0, bit_out);
        data = '0;
        for (int i = 0; i < 32; i++) begin
            tck_pulse(i == 31, 1'b0, bit_out);
            data[i] = bit_out;
        end
        jtag_pulses(1'b1, 1);
        jtag_pulses(1'b0, 1);
        expect_equal("IDCODE from the first edges after TRST", data, 82'(IDCODE_VALUE));

        // BYPASS after TRST: one bit that captures 0
        tap_init();
        load_ir(BYPASS);
        jtag_dr(82'h1B5, 9, data);
        expect_equal("BYPASS after TRST", data[8:0], 82'({8'hB5, 1'b0}));

        // Every unlisted code selects BYPASS.
        for (int code = 0; code < 16; code++) begin
            if (code == IDCODE || code == BIST_CTRL || code == BIST_STATUS || code == BIST_SELECT ||
                code == BIST_RESULT) begin
                continue;
            end
            load_ir(4'(code));
            jtag_dr(82'h2C9, 10, data);
            expect_equal($sformatf("code %04b as BYPASS", code), data[9:0], 82'({9'hC9, 1'b0}));
        end

        // Test-Logic-Reset by TMS selects IDCODE.
        jtag_reset_by_tms();
        current_ir = IDCODE;
        jtag_dr(82'd0, 32, data);
        expect_equal("IDCODE after five TMS-high edges", data, 82'(IDCODE_VALUE));
        load_ir(IDCODE);
        jtag_dr(82'd0, 33, data);
        expect_equal("IDCODE then tdi", data, 82'(IDCODE_VALUE));

        // Read-write registers
        load_ir(BIST_SELECT);
        jtag_dr(82'h6, 4, data);
        jtag_dr(82'h9, 4, data);
        expect_equal("BIST_SELECT read back", data[3:0], 82'h6);
        jtag_dr(82'h0, 4, data);
        expect_equal("BIST_SELECT read back", data[3:0], 82'h9);

        ctrl_write(2'b10, 10'h2A5, 1'b1, 1'b0, 1'b0);
        ctrl_read(value);
        expect_equal("BIST_CTRL read back", 82'(value), 82'({3'b000, 1'b1, 10'h2A5, 2'b10}));

        // STOP with no BIST has no effect.
        ctrl_write(2'b10, 10'h2A5, 1'b1, 1'b0, 1'b1);
        ctrl_read(value);
        expect_equal("BIST_CTRL after STOP", 82'(value), 82'({3'b000, 1'b1, 10'h2A5, 2'b10}));
        status_read(value);
        expect_equal("BIST_STATUS after STOP with no BIST", 82'(value), 82'd0);

        // Read-only registers ignore what is shifted in.
        load_ir(BIST_STATUS);
        jtag_dr(82'hFFFF, 16, data);
        jtag_dr(82'hFFFF, 16, data);
        expect_equal("BIST_STATUS after writing ones", data[15:0], 82'd0);
        for (int index = 0; index < 16; index++) begin
            result_read(index, data);
            expect_equal($sformatf("BIST_RESULT %0d before any BIST", index), data, 82'd0);
        end

        // TRST in the middle of a shift drops tdo at once.
        load_ir(IDCODE);
        jtag_pulses(1'b1, 1);
        jtag_pulses(1'b0, 2);
        for (int i = 0; i < 5; i++) begin
            tck_pulse(1'b0, 1'b0, bit_out);
        end
        #(TCK_PERIOD / 4.0);
        trst_n = 1'b0;
        #1;
        checks++;
        if (tdo !== 1'b0) begin
            fail("tdo not low during TRST");
        end
        tap_init();
        jtag_dr(82'd0, 32, data);
        expect_equal("IDCODE after TRST in a shift", data, 82'(IDCODE_VALUE));
    endtask

    // ------------------------------------------------------------------------
    // Algorithm and mask tests
    // ------------------------------------------------------------------------
    task automatic test_algorithms();
        run_bist("March C- on all", 2'b01, 10'h3FF, 1'b0, 1'b1);
        $display("FIGURE mbist_march_cycles %0d", expect_cycles);
        $display("FIGURE mbist_march_busy_cycles %0d", last_busy_cycles);
        run_bist("checkerboard on all", 2'b10, 10'h3FF, 1'b0, 1'b1);
        $display("FIGURE mbist_checkerboard_cycles %0d", expect_cycles);
        $display("FIGURE mbist_checkerboard_busy_cycles %0d", last_busy_cycles);
        run_bist("both on all", 2'b11, 10'h3FF, 1'b0, 1'b1);
        $display("FIGURE mbist_all_cycles %0d", expect_cycles);
        $display("FIGURE mbist_all_busy_cycles %0d", last_busy_cycles);
        for (int m = 0; m < MEMORIES; m++) begin
            run_bist($sformatf("both on %s", MEMORY_NAME[m]), 2'b11, 10'(1 << m), 1'b0, 1'b1);
        end
        run_bist("March C- on sv1 cw0", 2'b01, 10'b0001001000, 1'b0, 1'b1);
        run_bist("checkerboard on sb1 sv3 fb0", 2'b10, 10'b0100100010, 1'b0, 1'b1);
        run_bist("both on sv0 cw1 fb1", 2'b11, 10'b1010000100, 1'b0, 1'b1);
        run_bist("no algorithm", 2'b00, 10'h3FF, 1'b0, 1'b1);
        run_bist("no memory", 2'b11, 10'h000, 1'b0, 1'b1);
        run_bist("go/no-go without failure", 2'b11, 10'h3FF, 1'b1, 1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Control tests
    // ------------------------------------------------------------------------
    task automatic wait_status_bit(input int index, input int timeout_us);
        logic [15:0] status;
        realtime     limit;
        limit = $realtime + timeout_us * 1000.0;
        do begin
            status_read(status);
            if ($realtime > limit) begin
                fail($sformatf("status bit %0d not set after %0d us", index, timeout_us));
                return;
            end
        end while (!status[index]);
    endtask

    task automatic wait_clocks(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic test_control();
        logic [15:0] status;
        logic [15:0] value;
        logic [81:0] data;
        int          total;
        int          mark;

        // STOP in the middle of a BIST
        clear_counts();
        ctrl_write(2'b11, 10'h3FF, 1'b0, 1'b1, 1'b0);
        wait_status_bit(1, 20);
        wait_clocks(1000);
        ctrl_write(2'b11, 10'h3FF, 1'b0, 1'b0, 1'b1);
        mark = cycle;
        wait (!bist_busy);
        $display("FIGURE mbist_stop_to_idle_cycles %0d", cycle - mark);
        wait_done(20, status);
        expect_equal("status after STOP", 82'(status), 82'h0014);
        expect_equal("BIST_EN after STOP", 82'({bist_a_en, bist_b_en & TWO_PORT_MASK}), 82'd0);
        total = 0;
        for (int m = 0; m < MEMORIES; m++) begin
            total += writes_a[m] + reads_a[m] + reads_b[m];
        end
        checks++;
        if (total == 0 || total >= 10 * 7168) begin
            fail($sformatf("STOP: %0d accesses", total));
        end
        for (int m = 0; m < MEMORIES; m++) begin
            result_read(m, data);
            expect_equal($sformatf("result of %s after STOP", MEMORY_NAME[m]), data, 82'd0);
        end

        // START while running is ignored, and the controls are held.
        predict(2'b01, 10'b0000000100, 1'b0);
        clear_counts();
        ctrl_write(2'b01, 10'b0000000100, 1'b0, 1'b1, 1'b0);
        ctrl_write(2'b10, 10'h3FF, 1'b1, 1'b1, 1'b0);
        ctrl_read(value);
        expect_equal("BIST_CTRL held while running", 82'(value), 82'({3'b000, 1'b0, 10'b0000000100, 2'b01}));
        wait_status_bit(1, 20);
        ctrl_write(2'b10, 10'h3FF, 1'b1, 1'b1, 1'b0);
        wait_done(100, status);
        expect_equal("status after ignored START", 82'(status), 82'h0004);
        expect_equal("busy periods after ignored START", 82'(busy_starts), 82'd1);
        expect_equal("sv0 writes after ignored START", 82'(writes_a[2]), 82'(expect_writes_a[2]));
        expect_equal("sv0 reads after ignored START", 82'(reads_a[2]), 82'(expect_reads_a[2]));
        expect_equal("sb0 writes after ignored START", 82'(writes_a[0]), 82'd0);

        // STOP with no BIST running has no effect.
        ctrl_write(2'b01, 10'b0000000100, 1'b0, 1'b0, 1'b1);
        status_read(value);
        expect_equal("status after idle STOP", 82'(value), 82'h0004);

        // START and STOP in one update start nothing.
        clear_counts();
        ctrl_write(2'b11, 10'h3FF, 1'b0, 1'b1, 1'b1);
        wait_clocks(400);
        expect_equal("busy periods after START with STOP", 82'(busy_starts), 82'd0);
        status_read(value);
        expect_equal("status after START with STOP", 82'(value), 82'h0004);

        // The grant waits for an idle core.
        traffic_on = 1'b1;
        predict(2'b11, 10'h3FF, 1'b0);
        clear_counts();
        ctrl_write(2'b11, 10'h3FF, 1'b0, 1'b1, 1'b0);
        wait_status_bit(0, 20);
        for (int i = 0; i < 10; i++) begin
            status_read(value);
            expect_equal("status while the core is busy", 82'(value), 82'h0001);
        end
        // Idle gaps of 5 cycles are too short for the grant.
        for (int i = 0; i < 100; i++) begin
            @(negedge clk);
            #1;
            traffic_on = 1'b0;
            wait_clocks(5);
            @(negedge clk);
            #1;
            traffic_on = 1'b1;
            wait_clocks(2);
        end
        status_read(value);
        expect_equal("status after short idle gaps", 82'(value), 82'h0001);
        checks++;
        if (!bist_hold || enabled_cycles[0] != 0) begin
            fail("BIST started or no hold while the core was busy");
        end
        @(negedge clk);
        #1;
        traffic_on = 1'b0;
        wait_done(200, status);
        expect_equal("status after the idle wait", 82'(status), 82'h0004);
        for (int m = 0; m < MEMORIES; m++) begin
            expect_equal($sformatf("%s writes after the idle wait", MEMORY_NAME[m]), 82'(writes_a[m]), 82'(expect_writes_a[m]));
        end

        // STOP while requested cancels the request.
        traffic_on = 1'b1;
        clear_counts();
        ctrl_write(2'b11, 10'h3FF, 1'b0, 1'b1, 1'b0);
        wait_status_bit(0, 20);
        ctrl_write(2'b11, 10'h3FF, 1'b0, 1'b0, 1'b1);
        wait_done(20, status);
        expect_equal("status after STOP while requested", 82'(status), 82'h0014);
        expect_equal("BIST_EN cycles after STOP while requested", 82'(enabled_cycles[0]), 82'd0);
        @(negedge clk);
        traffic_on = 1'b0;

        // TAP reset in the middle of a BIST
        clear_counts();
        ctrl_write(2'b11, 10'h3FF, 1'b0, 1'b1, 1'b0);
        wait_status_bit(1, 20);
        wait_clocks(2000 + $urandom_range(100));
        #($urandom_range(7));
        trst_n = 1'b0;
        mark = cycle;
        wait (!bist_busy);
        $display("FIGURE mbist_trst_to_idle_cycles %0d", cycle - mark);
        #(2 * TCK_PERIOD);
        tap_init();
        status_read(value);
        expect_equal("status after TAP reset", 82'(value), 82'h0014);
        expect_equal("BIST_EN after TAP reset", 82'({bist_a_en, bist_b_en & TWO_PORT_MASK}), 82'd0);
        ctrl_read(value);
        expect_equal("BIST_CTRL after TAP reset", 82'(value), 82'd0);

        // Core reset in the middle of a BIST
        clear_counts();
        ctrl_write(2'b11, 10'h3FF, 1'b0, 1'b1, 1'b0);
        wait_status_bit(1, 20);
        wait_clocks(3000);
        @(negedge clk);
        rst_n = 1'b0;
        wait_clocks(5);
        @(negedge clk);
        rst_n = 1'b1;
        wait_clocks(10);
        expect_equal("BIST_EN after core reset", 82'({bist_a_en, bist_b_en & TWO_PORT_MASK}), 82'd0);
        status_read(value);
        expect_equal("status after core reset", 82'(value), 82'd0);
        for (int m = 0; m < MEMORIES; m++) begin
            result_read(m, data);
            expect_equal($sformatf("result of %s after core reset", MEMORY_NAME[m]), data, 82'd0);
        end

        // A START during a core reset is dropped, and the controls stay
        // locked until the core answers again.
        clear_counts();
        ctrl_write(2'b01, 10'b0000000100, 1'b0, 1'b0, 1'b0);
        @(negedge clk);
        rst_n = 1'b0;
        ctrl_write(2'b01, 10'b0000000100, 1'b0, 1'b1, 1'b0);
        ctrl_write(2'b10, 10'h3FF, 1'b1, 1'b0, 1'b0);
        ctrl_read(value);
        expect_equal("BIST_CTRL held during core reset", 82'(value), 82'({3'b000, 1'b0, 10'b0000000100, 2'b01}));
        @(negedge clk);
        rst_n = 1'b1;
        wait_clocks(200);
        expect_equal("busy periods after START in core reset", 82'(busy_starts), 82'd0);
        status_read(value);
        expect_equal("status after START in core reset", 82'(value), 82'd0);
        ctrl_write(2'b10, 10'h3FF, 1'b1, 1'b0, 1'b0);
        ctrl_read(value);
        expect_equal("BIST_CTRL after core reset", 82'(value), 82'({3'b000, 1'b1, 10'h3FF, 2'b10}));

        // An access in the first cycles after each reset
        run_bist("BIST after the resets", 2'b11, 10'h3FF, 1'b0, 1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Fault runs
    // ------------------------------------------------------------------------
    task automatic test_faults();
        logic [9:0]  faulty;
        logic [15:0] status;
        logic [81:0] data;
        int algorithms;
        int memories;
        int go_no_go;
        algorithms = 3;
        memories   = 10'h3FF;
        go_no_go   = 0;
        void'($value$plusargs("algorithms=%d", algorithms));
        void'($value$plusargs("memories=%h", memories));
        void'($value$plusargs("go_no_go=%d", go_no_go));
        read_fault_list();
        run_bist("fault run", 2'(algorithms), 10'(memories), 1'(go_no_go), go_no_go == 0);
        faulty = '0;
        for (int m = 0; m < MEMORIES; m++) begin
            faulty[m] = expect_failed[m];
            if (expect_failed[m]) begin
                $display("FAULT %s: first fail address %0d port %0d data 0x%0h count %0d",
                         MEMORY_NAME[m], expect_address[m], expect_port[m], expect_data[m], expect_count[m]);
            end
        end

        // While a BIST runs the results read 0, because they are not stable.
        // The read starts after the first failure and ends before the BIST.
        if (go_no_go == 0 && faulty != 0 && expect_first_fail + 1500 < expect_cycles) begin
            ctrl_write(2'(algorithms), 10'(memories), 1'b0, 1'b1, 1'b0);
            wait_status_bit(1, 20);
            wait_clocks(expect_first_fail + 50);
            for (int m = 0; m < MEMORIES; m++) begin
                if (faulty[m]) begin
                    result_read(m, data);
                    expect_equal($sformatf("result of %s while running", MEMORY_NAME[m]), data, 82'd0);
                    break;
                end
            end
            wait_done(200, status);
            expect_equal("status after the second fault run", 82'(status[15:5]), 82'(faulty));
        end

        // A new BIST clears the failures of the last one.
        run_bist("run without the faulty memories", 2'b11, 10'(memories) & ~faulty, 1'b0, 1'b1);
    endtask

    // A TAP reset ends a BIST that has already failed, and its results stay
    // readable. The fault at address 0 of SB0 fails the first read of
    // March C- element 2 (step 512) and no other read up to step 2500.
    task automatic test_trst_results();
        logic [15:0] status;
        logic [81:0] data;
        read_fault_list();
        ctrl_write(2'b11, 10'h3FF, 1'b0, 1'b1, 1'b0);
        wait_status_bit(1, 20);
        wait_clocks(1200);
        trst_n = 1'b0;
        wait (!bist_busy);
        #(2 * TCK_PERIOD);
        tap_init();
        status_read(status);
        expect_equal("status after TAP reset with a failure", 82'(status), 82'h003C);
        result_read(0, data);
        expect_equal("result of sb0 after TAP reset", data, {8'd1, 64'h1, 1'b0, 9'd0});
        for (int m = 1; m < MEMORIES; m++) begin
            result_read(m, data);
            expect_equal($sformatf("result of %s after TAP reset", MEMORY_NAME[m]), data, 82'd0);
        end
    endtask

    // A core that claims idle while it still accesses must trip the check.
    task automatic test_r8_probe();
        logic [15:0] status;
        traffic_on = 1'b1;
        lie_idle   = 1'b1;
        ctrl_write(2'b01, 10'h3FF, 1'b0, 1'b1, 1'b0);
        wait_status_bit(1, 20);
        traffic_on = 1'b0;
        lie_idle   = 1'b0;
        wait_done(200, status);
        $display("R8 probe: %0d violations", r8_violations);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        string test;
        if (!$value$plusargs("test=%s", test)) begin
            test = "all";
        end

        clear_counts();
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        tap_init();

        if (test == "tap" || test == "all") begin
            test_tap();
        end
        if (test == "algorithms" || test == "all") begin
            test_algorithms();
        end
        if (test == "control" || test == "all") begin
            test_control();
        end
        if (test == "faults") begin
            test_faults();
        end
        if (test == "trst_results") begin
            test_trst_results();
        end
        if (test == "r8_probe") begin
            test_r8_probe();
        end

        wait_clocks(20);
        if (errors != 0) begin
            $fatal(1, "FAIL %s: %0d errors in %0d checks", test, errors, checks);
        end
        $display("PASS %s: %0d checks", test, checks);
        $finish;
    end

    initial begin
        #(20_000_000);
        $fatal(1, "FAIL: watchdog");
    end

endmodule
