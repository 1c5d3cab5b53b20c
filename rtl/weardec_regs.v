// ============================================================================
// weardec_regs.v : AXI4-Lite register file
// ============================================================================
module weardec_regs (
    input  wire        clk,
    input  wire        rst_n,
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
    output wire [7:0]  cfg_threshold,
    output wire        cfg_drop_failed,
    input  wire        ev_frame_done,
    input  wire        ev_fcs_fail,
    input  wire        ev_phr_error,
    input  wire        ev_rs_fail,
    input  wire        cfg_valid,
    input  wire [1:0]  cfg_rate,
    input  wire        cfg_code,
    input  wire [9:0]  cfg_length,
    input  wire        cfg_error,
    input  wire        core_busy,
    input  wire        bist_busy
);

    // Protection is ignored
    wire unused_prot = ^{s_axil_awprot, s_axil_arprot};

    wire [3:0]  event_pending;
    wire [15:0] frames;
    wire [15:0] fcs_fails;
    wire [15:0] phr_errors;
    wire [15:0] rs_fails;
    wire [16:0] last_phr;
    wire [2:0]  status;
    wire        clear_toggle;
    wire        ack_toggle;

    // Register side, s_axil_aclk
    weardec_regs_axil u_axil (
        .s_axil_aclk     (s_axil_aclk),
        .s_axil_aresetn  (s_axil_aresetn),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_awaddr   (s_axil_awaddr),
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
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .s_axil_irq      (s_axil_irq),
        .event_pending   (event_pending),
        .frames          (frames),
        .fcs_fails       (fcs_fails),
        .phr_errors      (phr_errors),
        .rs_fails        (rs_fails),
        .last_phr        (last_phr),
        .status          (status),
        .cfg_threshold   (cfg_threshold),
        .cfg_drop_failed (cfg_drop_failed),
        .clear_toggle    (clear_toggle),
        .ack_toggle      (ack_toggle)
    );

    // Core side, clk
    weardec_regs_core u_core (
        .clk           (clk),
        .rst_n         (rst_n),
        .axil_rst_n    (s_axil_aresetn),
        .ev_frame_done (ev_frame_done),
        .ev_fcs_fail   (ev_fcs_fail),
        .ev_phr_error  (ev_phr_error),
        .ev_rs_fail    (ev_rs_fail),
        .cfg_valid     (cfg_valid),
        .cfg_rate      (cfg_rate),
        .cfg_code      (cfg_code),
        .cfg_length    (cfg_length),
        .cfg_error     (cfg_error),
        .core_busy     (core_busy),
        .bist_busy     (bist_busy),
        .clear_toggle  (clear_toggle),
        .ack_toggle    (ack_toggle),
        .event_pending (event_pending),
        .frames        (frames),
        .fcs_fails     (fcs_fails),
        .phr_errors    (phr_errors),
        .rs_fails      (rs_fails),
        .last_phr      (last_phr),
        .status        (status)
    );

endmodule
