// ============================================================================
// weardec_output.v : output stage, FCS check and AXI4-Stream master
// ============================================================================
module weardec_output (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    output reg         idle,

    // decoded symbols
    input  wire        dq_valid,
    input  wire [5:0]  dq_symbol,
    input  wire [2:0]  dq_nbits,
    input  wire        dq_fail,
    input  wire        dq_last,
    output wire        dq_ready,
    input  wire        cfg_drop_failed,

    // AXI4-Stream
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire [31:0] m_axis_tdata,
    output wire [3:0]  m_axis_tkeep,
    output wire        m_axis_tlast,
    output wire [1:0]  m_axis_tuser,

    output wire        ev_frame_done,
    output wire        ev_fcs_fail,

    // FB0 and FB1
    output wire        fb0_a_men,
    output wire        fb0_a_wen,
    output wire        fb0_a_ren,
    output wire [8:0]  fb0_a_addr,
    output wire [15:0] fb0_a_din,
    output wire [15:0] fb0_a_bm,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] fb0_a_dout,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        fb0_b_men,
    output wire        fb0_b_wen,
    output wire        fb0_b_ren,
    output wire [8:0]  fb0_b_addr,
    output wire [15:0] fb0_b_din,
    output wire [15:0] fb0_b_bm,
    input  wire [15:0] fb0_b_dout,
    output wire        fb1_a_men,
    output wire        fb1_a_wen,
    output wire        fb1_a_ren,
    output wire [8:0]  fb1_a_addr,
    output wire [15:0] fb1_a_din,
    output wire [15:0] fb1_a_bm,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] fb1_a_dout,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        fb1_b_men,
    output wire        fb1_b_wen,
    output wire        fb1_b_ren,
    output wire [8:0]  fb1_b_addr,
    output wire [15:0] fb1_b_din,
    output wire [15:0] fb1_b_bm,
    input  wire [15:0] fb1_b_dout
);

    // ------------------------------------------------------------------------
    // Octet packing and FCS
    // ------------------------------------------------------------------------
    wire [1:0]  buffer_full;
    wire        frame_valid;
    wire        frame_buffer;
    wire [9:0]  frame_length;
    wire        frame_passed;
    wire        frame_rs_failed;
    wire        frame_drop;
    wire        pack_busy;
    wire [8:0]  fb_a_addr;
    wire [15:0] fb_a_din;
    wire [15:0] fb_a_bm;

    weardec_output_pack u_pack (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .dq_valid        (dq_valid),
        .dq_symbol       (dq_symbol),
        .dq_nbits        (dq_nbits),
        .dq_fail         (dq_fail),
        .dq_last         (dq_last),
        .dq_ready        (dq_ready),
        .cfg_drop_failed (cfg_drop_failed),
        .buffer_full     (buffer_full),
        .frame_valid     (frame_valid),
        .frame_buffer    (frame_buffer),
        .frame_length    (frame_length),
        .frame_passed    (frame_passed),
        .frame_rs_failed (frame_rs_failed),
        .frame_drop      (frame_drop),
        .busy            (pack_busy),
        .fb0_a_men       (fb0_a_men),
        .fb1_a_men       (fb1_a_men),
        .fb_a_addr       (fb_a_addr),
        .fb_a_din        (fb_a_din),
        .fb_a_bm         (fb_a_bm)
    );

    assign fb0_a_wen = 1'b1;
    assign fb0_a_ren = 1'b0;
    assign fb0_a_addr = fb_a_addr;
    assign fb0_a_din = fb_a_din;
    assign fb0_a_bm = fb_a_bm;
    assign fb1_a_wen = 1'b1;
    assign fb1_a_ren = 1'b0;
    assign fb1_a_addr = fb_a_addr;
    assign fb1_a_din = fb_a_din;
    assign fb1_a_bm = fb_a_bm;

    // ------------------------------------------------------------------------
    // Frame buffer reads and stream
    // ------------------------------------------------------------------------
    wire       stream_busy;
    wire [8:0] fb_b_addr;

    weardec_output_stream u_stream (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .frame_valid     (frame_valid),
        .frame_buffer    (frame_buffer),
        .frame_length    (frame_length),
        .frame_passed    (frame_passed),
        .frame_rs_failed (frame_rs_failed),
        .frame_drop      (frame_drop),
        .buffer_full     (buffer_full),
        .busy            (stream_busy),
        .fb0_b_men       (fb0_b_men),
        .fb1_b_men       (fb1_b_men),
        .fb_b_addr       (fb_b_addr),
        .fb0_b_dout      (fb0_b_dout),
        .fb1_b_dout      (fb1_b_dout),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tkeep    (m_axis_tkeep),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tuser    (m_axis_tuser),
        .ev_frame_done   (ev_frame_done),
        .ev_fcs_fail     (ev_fcs_fail)
    );

    assign fb0_b_wen = 1'b0;
    assign fb0_b_ren = 1'b1;
    assign fb0_b_addr = fb_b_addr;
    assign fb0_b_din = 16'd0;
    assign fb0_b_bm = 16'd0;
    assign fb1_b_wen = 1'b0;
    assign fb1_b_ren = 1'b1;
    assign fb1_b_addr = fb_b_addr;
    assign fb1_b_din = 16'd0;
    assign fb1_b_bm = 16'd0;

    // ------------------------------------------------------------------------
    // Idle
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle <= 1'b1;
        end else begin
            idle <= ~pack_busy & ~stream_busy;
        end
    end

endmodule
