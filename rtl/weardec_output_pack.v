// ============================================================================
// weardec_output_pack.v : octet packing, FCS and frame buffer writes
// ============================================================================
module weardec_output_pack (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // decoded symbols
    input  wire        dq_valid,
    input  wire [5:0]  dq_symbol,
    input  wire [2:0]  dq_nbits,
    input  wire        dq_fail,
    input  wire        dq_last,
    output reg         dq_ready,
    input  wire        cfg_drop_failed,

    // frame buffer state
    input  wire [1:0]  buffer_full,
    output reg         frame_valid,
    output reg         frame_buffer,
    output reg  [9:0]  frame_length,
    output reg         frame_passed,
    output reg         frame_rs_failed,
    output reg         frame_drop,
    output wire        busy,

    // FB0 and FB1, port A writes
    output reg         fb0_a_men,
    output reg         fb1_a_men,
    output wire [8:0]  fb_a_addr,
    output wire [15:0] fb_a_din,
    output wire [15:0] fb_a_bm
);

    // ------------------------------------------------------------------------
    // Symbol taken
    // ------------------------------------------------------------------------
    wire accept = dq_valid & dq_ready;

    reg  frame_open;
    reg  write_select;

    wire frame_open_next = accept ? ~dq_last : frame_open;
    wire write_select_next = write_select ^ (accept & dq_last);

    // A closed frame reaches buffer_full two cycles after its last octet,
    // so the writer counts those cycles as taken too.
    reg  octet_valid;
    reg  octet_last;
    reg  octet_buffer;
    wire [1:0] closing_octet = {octet_valid & octet_last & octet_buffer, octet_valid & octet_last & ~octet_buffer};
    wire [1:0] closing_frame = {frame_valid & frame_buffer, frame_valid & ~frame_buffer};
    wire [1:0] taken = buffer_full | closing_octet | closing_frame;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open <= 1'b0;
            write_select <= 1'b0;
            dq_ready <= 1'b0;
        end else begin
            frame_open <= frame_open_next;
            write_select <= write_select_next;
            dq_ready <= frame_open_next | ~taken[write_select_next];
        end
    end

    // ------------------------------------------------------------------------
    // Write-side clock gate
    // ------------------------------------------------------------------------
    wire pack_clk;

    weardec_clock_gate u_pack_gate (
        .clk       (clk),
        .enable    (accept | octet_valid),
        .scan_en   (scan_en),
        .gated_clk (pack_clk)
    );

    // ------------------------------------------------------------------------
    // Bit unpacking
    // ------------------------------------------------------------------------
    // The first sent bit of a symbol is its highest, and it goes to the
    // lowest free bit of the octet.
    reg  [6:0]  pending;
    reg  [2:0]  pending_count;
    reg  [5:0]  sent;
    reg  [5:0]  reversed;
    reg  [12:0] joined;
    integer     bit_index;

    always @(*) begin
        sent = dq_symbol & ~(6'h3f << dq_nbits);
        for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin
            reversed[bit_index] = sent[5 - bit_index];
        end
        reversed = reversed >> (3'd6 - dq_nbits);
        joined = {6'd0, pending} | ({7'd0, reversed} << pending_count);
    end

    wire [3:0] joined_count = {1'b0, pending_count} + {1'b0, dq_nbits};
    wire       emit = accept & (joined_count[3] | dq_last);

    // ------------------------------------------------------------------------
    // Octet stage
    // ------------------------------------------------------------------------
    reg  [7:0]  octet;
    reg  [9:0]  octet_index;
    reg  [9:0]  octet_count;
    reg         rs_failed;
    reg         drop_enable;

    always @(posedge pack_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 7'd0;
            pending_count <= 3'd0;
            octet_count <= 10'd0;
            rs_failed <= 1'b0;
            drop_enable <= 1'b0;
        end else if (accept) begin
            if (dq_last) begin
                pending <= 7'd0;
                pending_count <= 3'd0;
                octet_count <= 10'd0;
            end else if (joined_count[3]) begin
                pending <= {2'd0, joined[12:8]};
                pending_count <= joined_count[2:0];
                octet_count <= octet_count + 10'd1;
            end else begin
                pending <= joined[6:0];
                pending_count <= joined_count[2:0];
            end
            if (!frame_open) begin
                rs_failed <= dq_fail;
            end else begin
                rs_failed <= rs_failed | dq_fail;
            end
            if (emit && octet_count == 10'd0) begin
                drop_enable <= cfg_drop_failed;
            end
        end
    end

    always @(posedge pack_clk) begin
        if (emit) begin
            octet <= joined[7:0];
            octet_index <= octet_count;
            octet_buffer <= write_select;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            octet_valid <= 1'b0;
            octet_last <= 1'b0;
            fb0_a_men <= 1'b0;
            fb1_a_men <= 1'b0;
        end else begin
            octet_valid <= emit;
            octet_last <= emit & dq_last;
            fb0_a_men <= emit & ~write_select;
            fb1_a_men <= emit & write_select;
        end
    end

    // Two octets a word, the even octet in the low byte
    assign fb_a_addr = octet_index[9:1];
    assign fb_a_din = {octet, octet};
    assign fb_a_bm = octet_index[0] ? 16'hff00 : 16'h00ff;

    // ------------------------------------------------------------------------
    // FCS
    // ------------------------------------------------------------------------
    reg  [15:0] remainder;
    wire [15:0] remainder_start = (octet_index == 10'd0) ? 16'd0 : remainder;
    wire [15:0] remainder_next;

    weardec_output_fcs u_fcs (
        .remainder (remainder_start),
        .octet     (octet),
        .updated   (remainder_next)
    );

    always @(posedge pack_clk) begin
        if (octet_valid) begin
            remainder <= remainder_next;
        end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    wire passed = (remainder_next == 16'd0) & (octet_index != 10'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_valid <= 1'b0;
        end else begin
            frame_valid <= octet_valid & octet_last;
        end
    end

    always @(posedge pack_clk) begin
        if (octet_valid && octet_last) begin
            frame_buffer <= octet_buffer;
            frame_length <= octet_index + 10'd1;
            frame_passed <= passed;
            frame_rs_failed <= rs_failed;
            frame_drop <= drop_enable & ~passed;
        end
    end

    assign busy = frame_open | octet_valid | frame_valid;

endmodule
