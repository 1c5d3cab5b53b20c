// ============================================================================
// weardec_regs_axil.v : AXI4-Lite slave and register file
// ============================================================================
module weardec_regs_axil (
    input  wire        s_axil_aclk,
    input  wire        s_axil_aresetn,
    input  wire        s_axil_awvalid,
    output reg         s_axil_awready,
    input  wire [7:0]  s_axil_awaddr,
    input  wire        s_axil_wvalid,
    output reg         s_axil_wready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    output reg         s_axil_bvalid,
    input  wire        s_axil_bready,
    output wire [1:0]  s_axil_bresp,
    input  wire        s_axil_arvalid,
    output reg         s_axil_arready,
    input  wire [7:0]  s_axil_araddr,
    output reg         s_axil_rvalid,
    input  wire        s_axil_rready,
    output reg  [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output reg         s_axil_irq,
    input  wire [3:0]  event_pending,
    input  wire [15:0] frames,
    input  wire [15:0] fcs_fails,
    input  wire [15:0] phr_errors,
    input  wire [15:0] rs_fails,
    input  wire [16:0] last_phr,
    input  wire [2:0]  status,
    output reg  [7:0]  cfg_threshold,
    output reg         cfg_drop_failed,
    output reg         clear_toggle,
    output reg         ack_toggle
);

    // Register offsets (word index)
    localparam [5:0] ADDR_ID          = 6'h00;
    localparam [5:0] ADDR_CTRL        = 6'h01;
    localparam [5:0] ADDR_STATUS      = 6'h02;
    localparam [5:0] ADDR_IRQ_STATUS  = 6'h03;
    localparam [5:0] ADDR_IRQ_ENABLE  = 6'h04;
    localparam [5:0] ADDR_FRAMES      = 6'h05;
    localparam [5:0] ADDR_FCS_FAILS   = 6'h06;
    localparam [5:0] ADDR_PHR_ERRORS  = 6'h07;
    localparam [5:0] ADDR_RS_FAILS    = 6'h08;
    localparam [5:0] ADDR_LAST_PHR    = 6'h09;
    localparam [5:0] ADDR_COUNT_CLEAR = 6'h0A;

    localparam [31:0] BLOCK_ID        = 32'h57440003;

    // Byte lanes and address bits that no register uses
    wire unused_inputs = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0], s_axil_wstrb[3:2], s_axil_wdata[31:16], s_axil_wdata[7:4]};

    assign s_axil_bresp = 2'b00;
    assign s_axil_rresp = 2'b00;

    // Write channel
    // Address and data are taken together, so awready and wready rise in
    // the same cycle once both valids are seen and no response is pending.
    wire write_start = s_axil_awvalid & s_axil_wvalid & ~s_axil_awready & ~s_axil_bvalid;
    wire write_fire = s_axil_awready & s_axil_awvalid & s_axil_wvalid;

    always @(posedge s_axil_aclk or negedge s_axil_aresetn) begin
        if (!s_axil_aresetn) begin
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
            s_axil_bvalid <= 1'b0;
        end else begin
            s_axil_awready <= write_start;
            s_axil_wready <= write_start;
            if (write_fire) begin
                s_axil_bvalid <= 1'b1;
            end else if (s_axil_bready) begin
                s_axil_bvalid <= 1'b0;
            end
        end
    end

    // Write decode
    wire [5:0] write_index = s_axil_awaddr[7:2];
    wire write_ctrl = write_fire & (write_index == ADDR_CTRL);
    wire write_irq_status = write_fire & (write_index == ADDR_IRQ_STATUS) & s_axil_wstrb[0];
    wire write_irq_enable = write_fire & (write_index == ADDR_IRQ_ENABLE) & s_axil_wstrb[0];
    wire write_count_clear = write_fire & (write_index == ADDR_COUNT_CLEAR) & s_axil_wstrb[0] & s_axil_wdata[0];

    // Configuration
    always @(posedge s_axil_aclk or negedge s_axil_aresetn) begin
        if (!s_axil_aresetn) begin
            cfg_threshold <= 8'd16;
            cfg_drop_failed <= 1'b0;
        end else if (write_ctrl) begin
            if (s_axil_wstrb[1]) begin
                cfg_threshold <= s_axil_wdata[15:8];
            end
            if (s_axil_wstrb[0]) begin
                cfg_drop_failed <= s_axil_wdata[0];
            end
        end
    end

    // Interrupt status and enable
    // A pending core event is taken on this edge and acknowledged by a
    // toggle. An event wins over a clearing write in the same cycle.
    reg  [3:0] irq_status;
    reg  [3:0] irq_enable;
    wire [3:0] irq_clear = write_irq_status ? s_axil_wdata[3:0] : 4'd0;
    wire       event_seen = |event_pending;

    always @(posedge s_axil_aclk or negedge s_axil_aresetn) begin
        if (!s_axil_aresetn) begin
            irq_status <= 4'd0;
            irq_enable <= 4'd0;
            ack_toggle <= 1'b0;
            s_axil_irq <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | event_pending;
            if (write_irq_enable) begin
                irq_enable <= s_axil_wdata[3:0];
            end
            if (event_seen) begin
                ack_toggle <= ~ack_toggle;
            end
            s_axil_irq <= |(irq_status & irq_enable);
        end
    end

    // Count clear command
    always @(posedge s_axil_aclk or negedge s_axil_aresetn) begin
        if (!s_axil_aresetn) begin
            clear_toggle <= 1'b0;
        end else if (write_count_clear) begin
            clear_toggle <= ~clear_toggle;
        end
    end

    // Read channel
    wire read_start = s_axil_arvalid & ~s_axil_arready & ~s_axil_rvalid;
    wire read_fire = s_axil_arready & s_axil_arvalid;

    always @(posedge s_axil_aclk or negedge s_axil_aresetn) begin
        if (!s_axil_aresetn) begin
            s_axil_arready <= 1'b0;
            s_axil_rvalid <= 1'b0;
        end else begin
            s_axil_arready <= read_start;
            if (read_fire) begin
                s_axil_rvalid <= 1'b1;
            end else if (s_axil_rready) begin
                s_axil_rvalid <= 1'b0;
            end
        end
    end

    // Read data
    // Taken on the same edge as a write, so a read of the written register
    // returns the value from before the write.
    reg [31:0] read_value;

    always @(*) begin
        case (s_axil_araddr[7:2])
            ADDR_ID:         read_value = BLOCK_ID;
            ADDR_CTRL:       read_value = {16'd0, cfg_threshold, 7'd0, cfg_drop_failed};
            ADDR_STATUS:     read_value = {29'd0, status};
            ADDR_IRQ_STATUS: read_value = {28'd0, irq_status};
            ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable};
            ADDR_FRAMES:     read_value = {16'd0, frames};
            ADDR_FCS_FAILS:  read_value = {16'd0, fcs_fails};
            ADDR_PHR_ERRORS: read_value = {16'd0, phr_errors};
            ADDR_RS_FAILS:   read_value = {16'd0, rs_fails};
            ADDR_LAST_PHR:   read_value = {15'd0, last_phr};
            default:         read_value = 32'd0;
        endcase
    end

    always @(posedge s_axil_aclk or negedge s_axil_aresetn) begin
        if (!s_axil_aresetn) begin
            s_axil_rdata <= 32'd0;
        end else if (read_fire) begin
            s_axil_rdata <= read_value;
        end
    end

endmodule
