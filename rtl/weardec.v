// ============================================================================
// weardec.v : Wear-DEC PHR and payload decoder top
// ============================================================================
module weardec #(
    parameter ACS_UNITS = 32
) (
    input  wire        clk,
    input  wire        rst_n,

    // soft-symbol input
    input  wire        sym_valid,
    output wire        sym_ready,
    input  wire        sym_start,
    input  wire [5:0]  sym_soft0,
    input  wire [5:0]  sym_soft1,

    // reconfiguration output
    output wire        cfg_valid,
    output wire [1:0]  cfg_rate,
    output wire        cfg_code,
    output wire [9:0]  cfg_length,
    output wire        cfg_error,

    // AXI4-Stream master
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire [31:0] m_axis_tdata,
    output wire [3:0]  m_axis_tkeep,
    output wire        m_axis_tlast,
    output wire [1:0]  m_axis_tuser,

    // AXI4-Lite slave
    input  wire        s_axil_aclk,
    input  wire        s_axil_aresetn,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [7:0]  s_axil_awaddr,
    input  wire [2:0]  s_axil_awprot,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    output wire [1:0]  s_axil_bresp,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    input  wire [7:0]  s_axil_araddr,
    input  wire [2:0]  s_axil_arprot,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_irq,

    // test
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    wire core_clk;
    wire axil_clk;
    wire core_rst_n;
    wire axil_rst_n;

    // test_mode is static, so the multiplexers never switch a running clock
    weardec_clock_mux u_clk_mux (
        .func_clk  (clk),
        .test_clk  (tck),
        .test_mode (test_mode),
        .clk_out   (core_clk)
    );

    weardec_clock_mux u_aclk_mux (
        .func_clk  (s_axil_aclk),
        .test_clk  (tck),
        .test_mode (test_mode),
        .clk_out   (axil_clk)
    );

    weardec_reset_sync u_rst_sync (
        .clk       (core_clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    weardec_reset_sync u_arst_sync (
        .clk       (axil_clk),
        .rst_in_n  (s_axil_aresetn),
        .test_mode (test_mode),
        .rst_out_n (axil_rst_n)
    );

    // Scan chains are stitched by the layout flow
    wire unused_scan_in = ^scan_in;

    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Memory ports
    // ------------------------------------------------------------------------
    wire         sb0_a_men;
    wire         sb0_a_wen;
    wire         sb0_a_ren;
    wire [8:0]   sb0_a_addr;
    wire [31:0]  sb0_a_din;
    wire [31:0]  sb0_a_bm;
    wire [31:0]  sb0_a_dout;
    wire         sb0_a_bist_en;
    wire         sb0_a_bist_men;
    wire         sb0_a_bist_wen;
    wire         sb0_a_bist_ren;
    wire [8:0]   sb0_a_bist_addr;
    wire [31:0]  sb0_a_bist_din;
    wire [31:0]  sb0_a_bist_bm;
    wire         sb0_b_men;
    wire         sb0_b_wen;
    wire         sb0_b_ren;
    wire [8:0]   sb0_b_addr;
    wire [31:0]  sb0_b_din;
    wire [31:0]  sb0_b_bm;
    wire [31:0]  sb0_b_dout;
    wire         sb0_b_bist_en;
    wire         sb0_b_bist_men;
    wire         sb0_b_bist_wen;
    wire         sb0_b_bist_ren;
    wire [8:0]   sb0_b_bist_addr;
    wire [31:0]  sb0_b_bist_din;
    wire [31:0]  sb0_b_bist_bm;

    wire         sb1_a_men;
    wire         sb1_a_wen;
    wire         sb1_a_ren;
    wire [8:0]   sb1_a_addr;
    wire [31:0]  sb1_a_din;
    wire [31:0]  sb1_a_bm;
    wire [31:0]  sb1_a_dout;
    wire         sb1_a_bist_en;
    wire         sb1_a_bist_men;
    wire         sb1_a_bist_wen;
    wire         sb1_a_bist_ren;
    wire [8:0]   sb1_a_bist_addr;
    wire [31:0]  sb1_a_bist_din;
    wire [31:0]  sb1_a_bist_bm;
    wire         sb1_b_men;
    wire         sb1_b_wen;
    wire         sb1_b_ren;
    wire [8:0]   sb1_b_addr;
    wire [31:0]  sb1_b_din;
    wire [31:0]  sb1_b_bm;
    wire [31:0]  sb1_b_dout;
    wire         sb1_b_bist_en;
    wire         sb1_b_bist_men;
    wire         sb1_b_bist_wen;
    wire         sb1_b_bist_ren;
    wire [8:0]   sb1_b_bist_addr;
    wire [31:0]  sb1_b_bist_din;
    wire [31:0]  sb1_b_bist_bm;

    wire         sv0_a_men;
    wire         sv0_a_wen;
    wire         sv0_a_ren;
    wire [7:0]   sv0_a_addr;
    wire [63:0]  sv0_a_din;
    wire [63:0]  sv0_a_bm;
    wire [63:0]  sv0_a_dout;
    wire         sv0_a_bist_en;
    wire         sv0_a_bist_men;
    wire         sv0_a_bist_wen;
    wire         sv0_a_bist_ren;
    wire [7:0]   sv0_a_bist_addr;
    wire [63:0]  sv0_a_bist_din;
    wire [63:0]  sv0_a_bist_bm;

    wire         sv1_a_men;
    wire         sv1_a_wen;
    wire         sv1_a_ren;
    wire [7:0]   sv1_a_addr;
    wire [63:0]  sv1_a_din;
    wire [63:0]  sv1_a_bm;
    wire [63:0]  sv1_a_dout;
    wire         sv1_a_bist_en;
    wire         sv1_a_bist_men;
    wire         sv1_a_bist_wen;
    wire         sv1_a_bist_ren;
    wire [7:0]   sv1_a_bist_addr;
    wire [63:0]  sv1_a_bist_din;
    wire [63:0]  sv1_a_bist_bm;

    wire         sv2_a_men;
    wire         sv2_a_wen;
    wire         sv2_a_ren;
    wire [7:0]   sv2_a_addr;
    wire [63:0]  sv2_a_din;
    wire [63:0]  sv2_a_bm;
    wire [63:0]  sv2_a_dout;
    wire         sv2_a_bist_en;
    wire         sv2_a_bist_men;
    wire         sv2_a_bist_wen;
    wire         sv2_a_bist_ren;
    wire [7:0]   sv2_a_bist_addr;
    wire [63:0]  sv2_a_bist_din;
    wire [63:0]  sv2_a_bist_bm;

    wire         sv3_a_men;
    wire         sv3_a_wen;
    wire         sv3_a_ren;
    wire [7:0]   sv3_a_addr;
    wire [63:0]  sv3_a_din;
    wire [63:0]  sv3_a_bm;
    wire [63:0]  sv3_a_dout;
    wire         sv3_a_bist_en;
    wire         sv3_a_bist_men;
    wire         sv3_a_bist_wen;
    wire         sv3_a_bist_ren;
    wire [7:0]   sv3_a_bist_addr;
    wire [63:0]  sv3_a_bist_din;
    wire [63:0]  sv3_a_bist_bm;

    wire         cw0_a_men;
    wire         cw0_a_wen;
    wire         cw0_a_ren;
    wire [7:0]   cw0_a_addr;
    wire [31:0]  cw0_a_din;
    wire [31:0]  cw0_a_bm;
    wire [31:0]  cw0_a_dout;
    wire         cw0_a_bist_en;
    wire         cw0_a_bist_men;
    wire         cw0_a_bist_wen;
    wire         cw0_a_bist_ren;
    wire [7:0]   cw0_a_bist_addr;
    wire [31:0]  cw0_a_bist_din;
    wire [31:0]  cw0_a_bist_bm;
    wire         cw0_b_men;
    wire         cw0_b_wen;
    wire         cw0_b_ren;
    wire [7:0]   cw0_b_addr;
    wire [31:0]  cw0_b_din;
    wire [31:0]  cw0_b_bm;
    wire [31:0]  cw0_b_dout;
    wire         cw0_b_bist_en;
    wire         cw0_b_bist_men;
    wire         cw0_b_bist_wen;
    wire         cw0_b_bist_ren;
    wire [7:0]   cw0_b_bist_addr;
    wire [31:0]  cw0_b_bist_din;
    wire [31:0]  cw0_b_bist_bm;

    wire         cw1_a_men;
    wire         cw1_a_wen;
    wire         cw1_a_ren;
    wire [7:0]   cw1_a_addr;
    wire [31:0]  cw1_a_din;
    wire [31:0]  cw1_a_bm;
    wire [31:0]  cw1_a_dout;
    wire         cw1_a_bist_en;
    wire         cw1_a_bist_men;
    wire         cw1_a_bist_wen;
    wire         cw1_a_bist_ren;
    wire [7:0]   cw1_a_bist_addr;
    wire [31:0]  cw1_a_bist_din;
    wire [31:0]  cw1_a_bist_bm;
    wire         cw1_b_men;
    wire         cw1_b_wen;
    wire         cw1_b_ren;
    wire [7:0]   cw1_b_addr;
    wire [31:0]  cw1_b_din;
    wire [31:0]  cw1_b_bm;
    wire [31:0]  cw1_b_dout;
    wire         cw1_b_bist_en;
    wire         cw1_b_bist_men;
    wire         cw1_b_bist_wen;
    wire         cw1_b_bist_ren;
    wire [7:0]   cw1_b_bist_addr;
    wire [31:0]  cw1_b_bist_din;
    wire [31:0]  cw1_b_bist_bm;

    wire         fb0_a_men;
    wire         fb0_a_wen;
    wire         fb0_a_ren;
    wire [8:0]   fb0_a_addr;
    wire [15:0]  fb0_a_din;
    wire [15:0]  fb0_a_bm;
    wire [15:0]  fb0_a_dout;
    wire         fb0_a_bist_en;
    wire         fb0_a_bist_men;
    wire         fb0_a_bist_wen;
    wire         fb0_a_bist_ren;
    wire [8:0]   fb0_a_bist_addr;
    wire [15:0]  fb0_a_bist_din;
    wire [15:0]  fb0_a_bist_bm;
    wire         fb0_b_men;
    wire         fb0_b_wen;
    wire         fb0_b_ren;
    wire [8:0]   fb0_b_addr;
    wire [15:0]  fb0_b_din;
    wire [15:0]  fb0_b_bm;
    wire [15:0]  fb0_b_dout;
    wire         fb0_b_bist_en;
    wire         fb0_b_bist_men;
    wire         fb0_b_bist_wen;
    wire         fb0_b_bist_ren;
    wire [8:0]   fb0_b_bist_addr;
    wire [15:0]  fb0_b_bist_din;
    wire [15:0]  fb0_b_bist_bm;

    wire         fb1_a_men;
    wire         fb1_a_wen;
    wire         fb1_a_ren;
    wire [8:0]   fb1_a_addr;
    wire [15:0]  fb1_a_din;
    wire [15:0]  fb1_a_bm;
    wire [15:0]  fb1_a_dout;
    wire         fb1_a_bist_en;
    wire         fb1_a_bist_men;
    wire         fb1_a_bist_wen;
    wire         fb1_a_bist_ren;
    wire [8:0]   fb1_a_bist_addr;
    wire [15:0]  fb1_a_bist_din;
    wire [15:0]  fb1_a_bist_bm;
    wire         fb1_b_men;
    wire         fb1_b_wen;
    wire         fb1_b_ren;
    wire [8:0]   fb1_b_addr;
    wire [15:0]  fb1_b_din;
    wire [15:0]  fb1_b_bm;
    wire [15:0]  fb1_b_dout;
    wire         fb1_b_bist_en;
    wire         fb1_b_bist_men;
    wire         fb1_b_bist_wen;
    wire         fb1_b_bist_ren;
    wire [8:0]   fb1_b_bist_addr;
    wire [15:0]  fb1_b_bist_din;
    wire [15:0]  fb1_b_bist_bm;
    // ------------------------------------------------------------------------
    // Unit links
    // ------------------------------------------------------------------------
    wire        phr_valid;
    wire [5:0]  phr_soft0;
    wire [5:0]  phr_soft1;
    wire        phr_last;

    wire        sb_valid;
    wire        sb_ready;
    wire        sb_desc;
    wire [11:0] sb_data;
    wire        sb_last;

    wire        cw_done;
    wire [5:0]  cw_nsym;
    wire [2:0]  cw_firstbits;
    wire        cw_last;
    wire        cw_release;

    wire        dq_valid;
    wire        dq_ready;
    wire [5:0]  dq_symbol;
    wire [2:0]  dq_nbits;
    wire        dq_fail;
    wire        dq_last;

    wire [7:0]  cfg_threshold;
    wire        cfg_drop_failed;
    wire        ev_frame_done;
    wire        ev_fcs_fail;
    wire        ev_rs_fail;
    wire        ev_phr_error;

    wire        input_idle;
    wire        header_idle;
    wire        viterbi_idle;
    wire        rs_idle;
    wire        output_idle;
    wire        core_idle;
    wire        core_busy;
    wire        bist_hold;
    wire        bist_busy;

    assign ev_phr_error = cfg_valid & cfg_error;
    assign core_idle = input_idle & header_idle & viterbi_idle & rs_idle & output_idle;
    assign core_busy = ~core_idle;

    // ------------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------------
    weardec_input u_input (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .idle              (input_idle),
        .sym_valid         (sym_valid),
        .sym_ready         (sym_ready),
        .sym_start         (sym_start),
        .sym_soft0         (sym_soft0),
        .sym_soft1         (sym_soft1),
        .phr_valid         (phr_valid),
        .phr_soft0         (phr_soft0),
        .phr_soft1         (phr_soft1),
        .phr_last          (phr_last),
        .hdr_valid         (cfg_valid),
        .hdr_code          (cfg_code),
        .hdr_length        (cfg_length),
        .hdr_error         (cfg_error),
        .sb_valid          (sb_valid),
        .sb_desc           (sb_desc),
        .sb_data           (sb_data),
        .sb_last           (sb_last),
        .sb_ready          (sb_ready),
        .bist_hold         (bist_hold),
        .sb0_a_men         (sb0_a_men),
        .sb0_a_wen         (sb0_a_wen),
        .sb0_a_ren         (sb0_a_ren),
        .sb0_a_addr        (sb0_a_addr),
        .sb0_a_din         (sb0_a_din),
        .sb0_a_bm          (sb0_a_bm),
        .sb0_a_dout        (sb0_a_dout),
        .sb0_b_men         (sb0_b_men),
        .sb0_b_wen         (sb0_b_wen),
        .sb0_b_ren         (sb0_b_ren),
        .sb0_b_addr        (sb0_b_addr),
        .sb0_b_din         (sb0_b_din),
        .sb0_b_bm          (sb0_b_bm),
        .sb0_b_dout        (sb0_b_dout),
        .sb1_a_men         (sb1_a_men),
        .sb1_a_wen         (sb1_a_wen),
        .sb1_a_ren         (sb1_a_ren),
        .sb1_a_addr        (sb1_a_addr),
        .sb1_a_din         (sb1_a_din),
        .sb1_a_bm          (sb1_a_bm),
        .sb1_a_dout        (sb1_a_dout),
        .sb1_b_men         (sb1_b_men),
        .sb1_b_wen         (sb1_b_wen),
        .sb1_b_ren         (sb1_b_ren),
        .sb1_b_addr        (sb1_b_addr),
        .sb1_b_din         (sb1_b_din),
        .sb1_b_bm          (sb1_b_bm),
        .sb1_b_dout        (sb1_b_dout)
    );

    // ------------------------------------------------------------------------
    // Header path
    // ------------------------------------------------------------------------
    weardec_header u_header (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .phr_valid  (phr_valid),
        .phr_soft0  (phr_soft0),
        .phr_soft1  (phr_soft1),
        .phr_last   (phr_last),
        .cfg_valid  (cfg_valid),
        .cfg_rate   (cfg_rate),
        .cfg_code   (cfg_code),
        .cfg_length (cfg_length),
        .cfg_error  (cfg_error),
        .idle       (header_idle)
    );

    // ------------------------------------------------------------------------
    // Payload Viterbi
    // ------------------------------------------------------------------------
    weardec_viterbi #(
        .ACS_UNITS (ACS_UNITS)
    ) u_viterbi (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .idle              (viterbi_idle),
        .sb_valid          (sb_valid),
        .sb_desc           (sb_desc),
        .sb_data           (sb_data),
        .sb_last           (sb_last),
        .sb_ready          (sb_ready),
        .cfg_threshold     (cfg_threshold),
        .cw_done           (cw_done),
        .cw_nsym           (cw_nsym),
        .cw_firstbits      (cw_firstbits),
        .cw_last           (cw_last),
        .cw_release        (cw_release),
        .sv0_a_men         (sv0_a_men),
        .sv0_a_wen         (sv0_a_wen),
        .sv0_a_ren         (sv0_a_ren),
        .sv0_a_addr        (sv0_a_addr),
        .sv0_a_din         (sv0_a_din),
        .sv0_a_bm          (sv0_a_bm),
        .sv0_a_dout        (sv0_a_dout),
        .sv1_a_men         (sv1_a_men),
        .sv1_a_wen         (sv1_a_wen),
        .sv1_a_ren         (sv1_a_ren),
        .sv1_a_addr        (sv1_a_addr),
        .sv1_a_din         (sv1_a_din),
        .sv1_a_bm          (sv1_a_bm),
        .sv1_a_dout        (sv1_a_dout),
        .sv2_a_men         (sv2_a_men),
        .sv2_a_wen         (sv2_a_wen),
        .sv2_a_ren         (sv2_a_ren),
        .sv2_a_addr        (sv2_a_addr),
        .sv2_a_din         (sv2_a_din),
        .sv2_a_bm          (sv2_a_bm),
        .sv2_a_dout        (sv2_a_dout),
        .sv3_a_men         (sv3_a_men),
        .sv3_a_wen         (sv3_a_wen),
        .sv3_a_ren         (sv3_a_ren),
        .sv3_a_addr        (sv3_a_addr),
        .sv3_a_din         (sv3_a_din),
        .sv3_a_bm          (sv3_a_bm),
        .sv3_a_dout        (sv3_a_dout),
        .cw0_a_men         (cw0_a_men),
        .cw0_a_wen         (cw0_a_wen),
        .cw0_a_ren         (cw0_a_ren),
        .cw0_a_addr        (cw0_a_addr),
        .cw0_a_din         (cw0_a_din),
        .cw0_a_bm          (cw0_a_bm),
        .cw0_a_dout        (cw0_a_dout),
        .cw1_a_men         (cw1_a_men),
        .cw1_a_wen         (cw1_a_wen),
        .cw1_a_ren         (cw1_a_ren),
        .cw1_a_addr        (cw1_a_addr),
        .cw1_a_din         (cw1_a_din),
        .cw1_a_bm          (cw1_a_bm),
        .cw1_a_dout        (cw1_a_dout)
    );

    // ------------------------------------------------------------------------
    // RS decoder
    // ------------------------------------------------------------------------
    weardec_rs u_rs (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .idle              (rs_idle),
        .cw_done           (cw_done),
        .cw_nsym           (cw_nsym),
        .cw_firstbits      (cw_firstbits),
        .cw_last           (cw_last),
        .cw_release        (cw_release),
        .cw0_b_men         (cw0_b_men),
        .cw0_b_wen         (cw0_b_wen),
        .cw0_b_ren         (cw0_b_ren),
        .cw0_b_addr        (cw0_b_addr),
        .cw0_b_din         (cw0_b_din),
        .cw0_b_bm          (cw0_b_bm),
        .cw0_b_dout        (cw0_b_dout),
        .cw1_b_men         (cw1_b_men),
        .cw1_b_wen         (cw1_b_wen),
        .cw1_b_ren         (cw1_b_ren),
        .cw1_b_addr        (cw1_b_addr),
        .cw1_b_din         (cw1_b_din),
        .cw1_b_bm          (cw1_b_bm),
        .cw1_b_dout        (cw1_b_dout),
        .dq_valid          (dq_valid),
        .dq_ready          (dq_ready),
        .dq_symbol         (dq_symbol),
        .dq_nbits          (dq_nbits),
        .dq_fail           (dq_fail),
        .dq_last           (dq_last),
        .ev_rs_fail        (ev_rs_fail)
    );

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------
    weardec_output u_output (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .idle              (output_idle),
        .dq_valid          (dq_valid),
        .dq_symbol         (dq_symbol),
        .dq_nbits          (dq_nbits),
        .dq_fail           (dq_fail),
        .dq_last           (dq_last),
        .dq_ready          (dq_ready),
        .cfg_drop_failed   (cfg_drop_failed),
        .m_axis_tvalid     (m_axis_tvalid),
        .m_axis_tready     (m_axis_tready),
        .m_axis_tdata      (m_axis_tdata),
        .m_axis_tkeep      (m_axis_tkeep),
        .m_axis_tlast      (m_axis_tlast),
        .m_axis_tuser      (m_axis_tuser),
        .ev_frame_done     (ev_frame_done),
        .ev_fcs_fail       (ev_fcs_fail),
        .fb0_a_men         (fb0_a_men),
        .fb0_a_wen         (fb0_a_wen),
        .fb0_a_ren         (fb0_a_ren),
        .fb0_a_addr        (fb0_a_addr),
        .fb0_a_din         (fb0_a_din),
        .fb0_a_bm          (fb0_a_bm),
        .fb0_a_dout        (fb0_a_dout),
        .fb0_b_men         (fb0_b_men),
        .fb0_b_wen         (fb0_b_wen),
        .fb0_b_ren         (fb0_b_ren),
        .fb0_b_addr        (fb0_b_addr),
        .fb0_b_din         (fb0_b_din),
        .fb0_b_bm          (fb0_b_bm),
        .fb0_b_dout        (fb0_b_dout),
        .fb1_a_men         (fb1_a_men),
        .fb1_a_wen         (fb1_a_wen),
        .fb1_a_ren         (fb1_a_ren),
        .fb1_a_addr        (fb1_a_addr),
        .fb1_a_din         (fb1_a_din),
        .fb1_a_bm          (fb1_a_bm),
        .fb1_a_dout        (fb1_a_dout),
        .fb1_b_men         (fb1_b_men),
        .fb1_b_wen         (fb1_b_wen),
        .fb1_b_ren         (fb1_b_ren),
        .fb1_b_addr        (fb1_b_addr),
        .fb1_b_din         (fb1_b_din),
        .fb1_b_bm          (fb1_b_bm),
        .fb1_b_dout        (fb1_b_dout)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    weardec_regs u_regs (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .s_axil_aclk     (axil_clk),
        .s_axil_aresetn  (axil_rst_n),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_awprot   (s_axil_awprot),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (s_axil_wready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wstrb    (s_axil_wstrb),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (s_axil_arready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_arprot   (s_axil_arprot),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .s_axil_irq      (s_axil_irq),
        .cfg_threshold   (cfg_threshold),
        .cfg_drop_failed (cfg_drop_failed),
        .ev_frame_done   (ev_frame_done),
        .ev_fcs_fail     (ev_fcs_fail),
        .ev_phr_error    (ev_phr_error),
        .ev_rs_fail      (ev_rs_fail),
        .cfg_valid       (cfg_valid),
        .cfg_rate        (cfg_rate),
        .cfg_code        (cfg_code),
        .cfg_length      (cfg_length),
        .cfg_error       (cfg_error),
        .core_busy       (core_busy),
        .bist_busy       (bist_busy)
    );

    // ------------------------------------------------------------------------
    // Memory BIST and TAP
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

    // trst_n acts on the TAP directly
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
        .clk               (core_clk),
        .rst_n             (core_rst_n),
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
        .sb0_a_bist_en     (sb0_a_bist_en),
        .sb0_a_bist_men    (sb0_a_bist_men),
        .sb0_a_bist_wen    (sb0_a_bist_wen),
        .sb0_a_bist_ren    (sb0_a_bist_ren),
        .sb0_a_bist_addr   (sb0_a_bist_addr),
        .sb0_a_bist_din    (sb0_a_bist_din),
        .sb0_a_bist_bm     (sb0_a_bist_bm),
        .sb0_a_dout        (sb0_a_dout),
        .sb0_b_bist_en     (sb0_b_bist_en),
        .sb0_b_bist_men    (sb0_b_bist_men),
        .sb0_b_bist_wen    (sb0_b_bist_wen),
        .sb0_b_bist_ren    (sb0_b_bist_ren),
        .sb0_b_bist_addr   (sb0_b_bist_addr),
        .sb0_b_bist_din    (sb0_b_bist_din),
        .sb0_b_bist_bm     (sb0_b_bist_bm),
        .sb0_b_dout        (sb0_b_dout),
        .sb1_a_bist_en     (sb1_a_bist_en),
        .sb1_a_bist_men    (sb1_a_bist_men),
        .sb1_a_bist_wen    (sb1_a_bist_wen),
        .sb1_a_bist_ren    (sb1_a_bist_ren),
        .sb1_a_bist_addr   (sb1_a_bist_addr),
        .sb1_a_bist_din    (sb1_a_bist_din),
        .sb1_a_bist_bm     (sb1_a_bist_bm),
        .sb1_a_dout        (sb1_a_dout),
        .sb1_b_bist_en     (sb1_b_bist_en),
        .sb1_b_bist_men    (sb1_b_bist_men),
        .sb1_b_bist_wen    (sb1_b_bist_wen),
        .sb1_b_bist_ren    (sb1_b_bist_ren),
        .sb1_b_bist_addr   (sb1_b_bist_addr),
        .sb1_b_bist_din    (sb1_b_bist_din),
        .sb1_b_bist_bm     (sb1_b_bist_bm),
        .sb1_b_dout        (sb1_b_dout),
        .sv0_a_bist_en     (sv0_a_bist_en),
        .sv0_a_bist_men    (sv0_a_bist_men),
        .sv0_a_bist_wen    (sv0_a_bist_wen),
        .sv0_a_bist_ren    (sv0_a_bist_ren),
        .sv0_a_bist_addr   (sv0_a_bist_addr),
        .sv0_a_bist_din    (sv0_a_bist_din),
        .sv0_a_bist_bm     (sv0_a_bist_bm),
        .sv0_a_dout        (sv0_a_dout),
        .sv1_a_bist_en     (sv1_a_bist_en),
        .sv1_a_bist_men    (sv1_a_bist_men),
        .sv1_a_bist_wen    (sv1_a_bist_wen),
        .sv1_a_bist_ren    (sv1_a_bist_ren),
        .sv1_a_bist_addr   (sv1_a_bist_addr),
        .sv1_a_bist_din    (sv1_a_bist_din),
        .sv1_a_bist_bm     (sv1_a_bist_bm),
        .sv1_a_dout        (sv1_a_dout),
        .sv2_a_bist_en     (sv2_a_bist_en),
        .sv2_a_bist_men    (sv2_a_bist_men),
        .sv2_a_bist_wen    (sv2_a_bist_wen),
        .sv2_a_bist_ren    (sv2_a_bist_ren),
        .sv2_a_bist_addr   (sv2_a_bist_addr),
        .sv2_a_bist_din    (sv2_a_bist_din),
        .sv2_a_bist_bm     (sv2_a_bist_bm),
        .sv2_a_dout        (sv2_a_dout),
        .sv3_a_bist_en     (sv3_a_bist_en),
        .sv3_a_bist_men    (sv3_a_bist_men),
        .sv3_a_bist_wen    (sv3_a_bist_wen),
        .sv3_a_bist_ren    (sv3_a_bist_ren),
        .sv3_a_bist_addr   (sv3_a_bist_addr),
        .sv3_a_bist_din    (sv3_a_bist_din),
        .sv3_a_bist_bm     (sv3_a_bist_bm),
        .sv3_a_dout        (sv3_a_dout),
        .cw0_a_bist_en     (cw0_a_bist_en),
        .cw0_a_bist_men    (cw0_a_bist_men),
        .cw0_a_bist_wen    (cw0_a_bist_wen),
        .cw0_a_bist_ren    (cw0_a_bist_ren),
        .cw0_a_bist_addr   (cw0_a_bist_addr),
        .cw0_a_bist_din    (cw0_a_bist_din),
        .cw0_a_bist_bm     (cw0_a_bist_bm),
        .cw0_a_dout        (cw0_a_dout),
        .cw0_b_bist_en     (cw0_b_bist_en),
        .cw0_b_bist_men    (cw0_b_bist_men),
        .cw0_b_bist_wen    (cw0_b_bist_wen),
        .cw0_b_bist_ren    (cw0_b_bist_ren),
        .cw0_b_bist_addr   (cw0_b_bist_addr),
        .cw0_b_bist_din    (cw0_b_bist_din),
        .cw0_b_bist_bm     (cw0_b_bist_bm),
        .cw0_b_dout        (cw0_b_dout),
        .cw1_a_bist_en     (cw1_a_bist_en),
        .cw1_a_bist_men    (cw1_a_bist_men),
        .cw1_a_bist_wen    (cw1_a_bist_wen),
        .cw1_a_bist_ren    (cw1_a_bist_ren),
        .cw1_a_bist_addr   (cw1_a_bist_addr),
        .cw1_a_bist_din    (cw1_a_bist_din),
        .cw1_a_bist_bm     (cw1_a_bist_bm),
        .cw1_a_dout        (cw1_a_dout),
        .cw1_b_bist_en     (cw1_b_bist_en),
        .cw1_b_bist_men    (cw1_b_bist_men),
        .cw1_b_bist_wen    (cw1_b_bist_wen),
        .cw1_b_bist_ren    (cw1_b_bist_ren),
        .cw1_b_bist_addr   (cw1_b_bist_addr),
        .cw1_b_bist_din    (cw1_b_bist_din),
        .cw1_b_bist_bm     (cw1_b_bist_bm),
        .cw1_b_dout        (cw1_b_dout),
        .fb0_a_bist_en     (fb0_a_bist_en),
        .fb0_a_bist_men    (fb0_a_bist_men),
        .fb0_a_bist_wen    (fb0_a_bist_wen),
        .fb0_a_bist_ren    (fb0_a_bist_ren),
        .fb0_a_bist_addr   (fb0_a_bist_addr),
        .fb0_a_bist_din    (fb0_a_bist_din),
        .fb0_a_bist_bm     (fb0_a_bist_bm),
        .fb0_a_dout        (fb0_a_dout),
        .fb0_b_bist_en     (fb0_b_bist_en),
        .fb0_b_bist_men    (fb0_b_bist_men),
        .fb0_b_bist_wen    (fb0_b_bist_wen),
        .fb0_b_bist_ren    (fb0_b_bist_ren),
        .fb0_b_bist_addr   (fb0_b_bist_addr),
        .fb0_b_bist_din    (fb0_b_bist_din),
        .fb0_b_bist_bm     (fb0_b_bist_bm),
        .fb0_b_dout        (fb0_b_dout),
        .fb1_a_bist_en     (fb1_a_bist_en),
        .fb1_a_bist_men    (fb1_a_bist_men),
        .fb1_a_bist_wen    (fb1_a_bist_wen),
        .fb1_a_bist_ren    (fb1_a_bist_ren),
        .fb1_a_bist_addr   (fb1_a_bist_addr),
        .fb1_a_bist_din    (fb1_a_bist_din),
        .fb1_a_bist_bm     (fb1_a_bist_bm),
        .fb1_a_dout        (fb1_a_dout),
        .fb1_b_bist_en     (fb1_b_bist_en),
        .fb1_b_bist_men    (fb1_b_bist_men),
        .fb1_b_bist_wen    (fb1_b_bist_wen),
        .fb1_b_bist_ren    (fb1_b_bist_ren),
        .fb1_b_bist_addr   (fb1_b_bist_addr),
        .fb1_b_bist_din    (fb1_b_bist_din),
        .fb1_b_bist_bm     (fb1_b_bist_bm),
        .fb1_b_dout        (fb1_b_dout)
    );

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------
    weardec_sram_2p_512x32 u_sb0 (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .a_men         (sb0_a_men),
        .a_wen         (sb0_a_wen),
        .a_ren         (sb0_a_ren),
        .a_addr        (sb0_a_addr),
        .a_din         (sb0_a_din),
        .a_bm          (sb0_a_bm),
        .a_dout        (sb0_a_dout),
        .a_bist_en     (sb0_a_bist_en),
        .a_bist_men    (sb0_a_bist_men),
        .a_bist_wen    (sb0_a_bist_wen),
        .a_bist_ren    (sb0_a_bist_ren),
        .a_bist_addr   (sb0_a_bist_addr),
        .a_bist_din    (sb0_a_bist_din),
        .a_bist_bm     (sb0_a_bist_bm),
        .b_men         (sb0_b_men),
        .b_wen         (sb0_b_wen),
        .b_ren         (sb0_b_ren),
        .b_addr        (sb0_b_addr),
        .b_din         (sb0_b_din),
        .b_bm          (sb0_b_bm),
        .b_dout        (sb0_b_dout),
        .b_bist_en     (sb0_b_bist_en),
        .b_bist_men    (sb0_b_bist_men),
        .b_bist_wen    (sb0_b_bist_wen),
        .b_bist_ren    (sb0_b_bist_ren),
        .b_bist_addr   (sb0_b_bist_addr),
        .b_bist_din    (sb0_b_bist_din),
        .b_bist_bm     (sb0_b_bist_bm)
    );

    weardec_sram_2p_512x32 u_sb1 (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .a_men         (sb1_a_men),
        .a_wen         (sb1_a_wen),
        .a_ren         (sb1_a_ren),
        .a_addr        (sb1_a_addr),
        .a_din         (sb1_a_din),
        .a_bm          (sb1_a_bm),
        .a_dout        (sb1_a_dout),
        .a_bist_en     (sb1_a_bist_en),
        .a_bist_men    (sb1_a_bist_men),
        .a_bist_wen    (sb1_a_bist_wen),
        .a_bist_ren    (sb1_a_bist_ren),
        .a_bist_addr   (sb1_a_bist_addr),
        .a_bist_din    (sb1_a_bist_din),
        .a_bist_bm     (sb1_a_bist_bm),
        .b_men         (sb1_b_men),
        .b_wen         (sb1_b_wen),
        .b_ren         (sb1_b_ren),
        .b_addr        (sb1_b_addr),
        .b_din         (sb1_b_din),
        .b_bm          (sb1_b_bm),
        .b_dout        (sb1_b_dout),
        .b_bist_en     (sb1_b_bist_en),
        .b_bist_men    (sb1_b_bist_men),
        .b_bist_wen    (sb1_b_bist_wen),
        .b_bist_ren    (sb1_b_bist_ren),
        .b_bist_addr   (sb1_b_bist_addr),
        .b_bist_din    (sb1_b_bist_din),
        .b_bist_bm     (sb1_b_bist_bm)
    );

    weardec_sram_1p_256x64 u_sv0 (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .a_men         (sv0_a_men),
        .a_wen         (sv0_a_wen),
        .a_ren         (sv0_a_ren),
        .a_addr        (sv0_a_addr),
        .a_din         (sv0_a_din),
        .a_bm          (sv0_a_bm),
        .a_dout        (sv0_a_dout),
        .a_bist_en     (sv0_a_bist_en),
        .a_bist_men    (sv0_a_bist_men),
        .a_bist_wen    (sv0_a_bist_wen),
        .a_bist_ren    (sv0_a_bist_ren),
        .a_bist_addr   (sv0_a_bist_addr),
        .a_bist_din    (sv0_a_bist_din),
        .a_bist_bm     (sv0_a_bist_bm)
    );

    weardec_sram_1p_256x64 u_sv1 (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .a_men         (sv1_a_men),
        .a_wen         (sv1_a_wen),
        .a_ren         (sv1_a_ren),
        .a_addr        (sv1_a_addr),
        .a_din         (sv1_a_din),
        .a_bm          (sv1_a_bm),
        .a_dout        (sv1_a_dout),
        .a_bist_en     (sv1_a_bist_en),
        .a_bist_men    (sv1_a_bist_men),
        .a_bist_wen    (sv1_a_bist_wen),
        .a_bist_ren    (sv1_a_bist_ren),
        .a_bist_addr   (sv1_a_bist_addr),
        .a_bist_din    (sv1_a_bist_din),
        .a_bist_bm     (sv1_a_bist_bm)
    );

    weardec_sram_1p_256x64 u_sv2 (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .a_men         (sv2_a_men),
        .a_wen         (sv2_a_wen),
        .a_ren         (sv2_a_ren),
        .a_addr        (sv2_a_addr),
        .a_din         (sv2_a_din),
        .a_bm          (sv2_a_bm),
        .a_dout        (sv2_a_dout),
        .a_bist_en     (sv2_a_bist_en),
        .a_bist_men    (sv2_a_bist_men),
        .a_bist_wen    (sv2_a_bist_wen),
        .a_bist_ren    (sv2_a_bist_ren),
        .a_bist_addr   (sv2_a_bist_addr),
        .a_bist_din    (sv2_a_bist_din),
        .a_bist_bm     (sv2_a_bist_bm)
    );

    weardec_sram_1p_256x64 u_sv3 (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .a_men         (sv3_a_men),
        .a_wen         (sv3_a_wen),
        .a_ren         (sv3_a_ren),
        .a_addr        (sv3_a_addr),
        .a_din         (sv3_a_din),
        .a_bm          (sv3_a_bm),
        .a_dout        (sv3_a_dout),
        .a_bist_en     (sv3_a_bist_en),
        .a_bist_men    (sv3_a_bist_men),
        .a_bist_wen    (sv3_a_bist_wen),
        .a_bist_ren    (sv3_a_bist_ren),
        .a_bist_addr   (sv3_a_bist_addr),
        .a_bist_din    (sv3_a_bist_din),
        .a_bist_bm     (sv3_a_bist_bm)
    );

    weardec_sram_2p_256x32 u_cw0 (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .a_men         (cw0_a_men),
        .a_wen         (cw0_a_wen),
        .a_ren         (cw0_a_ren),
        .a_addr        (cw0_a_addr),
        .a_din         (cw0_a_din),
        .a_bm          (cw0_a_bm),
        .a_dout        (cw0_a_dout),
        .a_bist_en     (cw0_a_bist_en),
        .a_bist_men    (cw0_a_bist_men),
        .a_bist_wen    (cw0_a_bist_wen),
        .a_bist_ren    (cw0_a_bist_ren),
        .a_bist_addr   (cw0_a_bist_addr),
        .a_bist_din    (cw0_a_bist_din),
        .a_bist_bm     (cw0_a_bist_bm),
        .b_men         (cw0_b_men),
        .b_wen         (cw0_b_wen),
        .b_ren         (cw0_b_ren),
        .b_addr        (cw0_b_addr),
        .b_din         (cw0_b_din),
        .b_bm          (cw0_b_bm),
        .b_dout        (cw0_b_dout),
        .b_bist_en     (cw0_b_bist_en),
        .b_bist_men    (cw0_b_bist_men),
        .b_bist_wen    (cw0_b_bist_wen),
        .b_bist_ren    (cw0_b_bist_ren),
        .b_bist_addr   (cw0_b_bist_addr),
        .b_bist_din    (cw0_b_bist_din),
        .b_bist_bm     (cw0_b_bist_bm)
    );

    weardec_sram_2p_256x32 u_cw1 (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .a_men         (cw1_a_men),
        .a_wen         (cw1_a_wen),
        .a_ren         (cw1_a_ren),
        .a_addr        (cw1_a_addr),
        .a_din         (cw1_a_din),
        .a_bm          (cw1_a_bm),
        .a_dout        (cw1_a_dout),
        .a_bist_en     (cw1_a_bist_en),
        .a_bist_men    (cw1_a_bist_men),
        .a_bist_wen    (cw1_a_bist_wen),
        .a_bist_ren    (cw1_a_bist_ren),
        .a_bist_addr   (cw1_a_bist_addr),
        .a_bist_din    (cw1_a_bist_din),
        .a_bist_bm     (cw1_a_bist_bm),
        .b_men         (cw1_b_men),
        .b_wen         (cw1_b_wen),
        .b_ren         (cw1_b_ren),
        .b_addr        (cw1_b_addr),
        .b_din         (cw1_b_din),
        .b_bm          (cw1_b_bm),
        .b_dout        (cw1_b_dout),
        .b_bist_en     (cw1_b_bist_en),
        .b_bist_men    (cw1_b_bist_men),
        .b_bist_wen    (cw1_b_bist_wen),
        .b_bist_ren    (cw1_b_bist_ren),
        .b_bist_addr   (cw1_b_bist_addr),
        .b_bist_din    (cw1_b_bist_din),
        .b_bist_bm     (cw1_b_bist_bm)
    );

    weardec_sram_2p_512x16 u_fb0 (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .a_men         (fb0_a_men),
        .a_wen         (fb0_a_wen),
        .a_ren         (fb0_a_ren),
        .a_addr        (fb0_a_addr),
        .a_din         (fb0_a_din),
        .a_bm          (fb0_a_bm),
        .a_dout        (fb0_a_dout),
        .a_bist_en     (fb0_a_bist_en),
        .a_bist_men    (fb0_a_bist_men),
        .a_bist_wen    (fb0_a_bist_wen),
        .a_bist_ren    (fb0_a_bist_ren),
        .a_bist_addr   (fb0_a_bist_addr),
        .a_bist_din    (fb0_a_bist_din),
        .a_bist_bm     (fb0_a_bist_bm),
        .b_men         (fb0_b_men),
        .b_wen         (fb0_b_wen),
        .b_ren         (fb0_b_ren),
        .b_addr        (fb0_b_addr),
        .b_din         (fb0_b_din),
        .b_bm          (fb0_b_bm),
        .b_dout        (fb0_b_dout),
        .b_bist_en     (fb0_b_bist_en),
        .b_bist_men    (fb0_b_bist_men),
        .b_bist_wen    (fb0_b_bist_wen),
        .b_bist_ren    (fb0_b_bist_ren),
        .b_bist_addr   (fb0_b_bist_addr),
        .b_bist_din    (fb0_b_bist_din),
        .b_bist_bm     (fb0_b_bist_bm)
    );

    weardec_sram_2p_512x16 u_fb1 (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .a_men         (fb1_a_men),
        .a_wen         (fb1_a_wen),
        .a_ren         (fb1_a_ren),
        .a_addr        (fb1_a_addr),
        .a_din         (fb1_a_din),
        .a_bm          (fb1_a_bm),
        .a_dout        (fb1_a_dout),
        .a_bist_en     (fb1_a_bist_en),
        .a_bist_men    (fb1_a_bist_men),
        .a_bist_wen    (fb1_a_bist_wen),
        .a_bist_ren    (fb1_a_bist_ren),
        .a_bist_addr   (fb1_a_bist_addr),
        .a_bist_din    (fb1_a_bist_din),
        .a_bist_bm     (fb1_a_bist_bm),
        .b_men         (fb1_b_men),
        .b_wen         (fb1_b_wen),
        .b_ren         (fb1_b_ren),
        .b_addr        (fb1_b_addr),
        .b_din         (fb1_b_din),
        .b_bm          (fb1_b_bm),
        .b_dout        (fb1_b_dout),
        .b_bist_en     (fb1_b_bist_en),
        .b_bist_men    (fb1_b_bist_men),
        .b_bist_wen    (fb1_b_bist_wen),
        .b_bist_ren    (fb1_b_bist_ren),
        .b_bist_addr   (fb1_b_bist_addr),
        .b_bist_din    (fb1_b_bist_din),
        .b_bist_bm     (fb1_b_bist_bm)
    );

endmodule
