// ============================================================================
// weardec_output_stream.v : frame buffer reads and AXI4-Stream master
// ============================================================================
module weardec_output_stream (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // frames written
    input  wire        frame_valid,
    input  wire        frame_buffer,
    input  wire [9:0]  frame_length,
    input  wire        frame_passed,
    input  wire        frame_rs_failed,
    input  wire        frame_drop,
    output reg  [1:0]  buffer_full,
    output wire        busy,

    // FB0 and FB1, port B reads
    output reg         fb0_b_men,
    output reg         fb1_b_men,
    output wire [8:0]  fb_b_addr,
    input  wire [15:0] fb0_b_dout,
    input  wire [15:0] fb1_b_dout,

    // AXI4-Stream
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire [31:0] m_axis_tdata,
    output wire [3:0]  m_axis_tkeep,
    output wire        m_axis_tlast,
    output wire [1:0]  m_axis_tuser,

    output reg         ev_frame_done,
    output reg         ev_fcs_fail
);

    localparam QUEUE_DEPTH = 4;

    integer entry;
    integer slot;

    // ------------------------------------------------------------------------
    // Frame records
    // ------------------------------------------------------------------------
    reg  [9:0] length [0:1];
    reg  [1:0] passed;
    reg  [1:0] rs_failed;
    reg  [1:0] drop;

    always @(posedge clk) begin
        if (frame_valid) begin
            length[frame_buffer] <= frame_length;
            passed[frame_buffer] <= frame_passed;
            rs_failed[frame_buffer] <= frame_rs_failed;
            drop[frame_buffer] <= frame_drop;
        end
    end

    // ------------------------------------------------------------------------
    // Read control
    // ------------------------------------------------------------------------
    // Frames are served in turn. A dropped frame is released without reads,
    // but never in a cycle where a streamed frame ends, so that every frame
    // gets an event of its own.
    reg        read_select;
    reg        streaming;
    reg  [8:0] word;
    reg  [8:0] last_word;
    reg  [7:0] last_beat;
    reg  [3:0] last_keep;
    reg  [1:0] last_user;
    reg  [2:0] committed;
    reg  [1:0] unread;

    wire       pop = m_axis_tvalid & m_axis_tready;
    wire       frame_end = pop & m_axis_tlast;
    wire       waiting = ~streaming & unread[read_select];
    wire       release_drop = waiting & drop[read_select] & ~frame_end;
    wire       begin_frame = waiting & ~drop[read_select];
    wire       beat_first = ~word[0];
    wire       issue = streaming & (~beat_first | (committed < QUEUE_DEPTH) | pop);
    wire       issue_last = issue & (word == last_word);
    wire [9:0] frame_last_octet = length[read_select] - 10'd1;

    reg        macro_valid;
    reg        macro_select;
    reg        macro_last;
    reg        read_last;
    reg  [1:0] read_user;
    reg  [1:0] macro_user;
    reg  [1:0] dout_user;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_select <= 1'b0;
            streaming <= 1'b0;
            committed <= 3'd0;
            buffer_full <= 2'b00;
            unread <= 2'b00;
        end else begin
            if (release_drop || issue_last) begin
                read_select <= ~read_select;
            end
            if (begin_frame) begin
                streaming <= 1'b1;
            end else if (issue_last) begin
                streaming <= 1'b0;
            end
            committed <= committed + {2'd0, issue & beat_first} - {2'd0, pop};

            // A frame is unread until its last read issues, and its buffer is
            // free for the writer once the macro has taken that read.
            if (frame_valid) begin
                unread[frame_buffer] <= 1'b1;
            end
            if (release_drop || issue_last) begin
                unread[read_select] <= 1'b0;
            end
            if (frame_valid) begin
                buffer_full[frame_buffer] <= 1'b1;
            end
            if (release_drop) begin
                buffer_full[read_select] <= 1'b0;
            end
            if (macro_valid && macro_last) begin
                buffer_full[macro_select] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (begin_frame) begin
            word <= 9'd0;
            last_word <= frame_last_octet[9:1];
            last_beat <= frame_last_octet[9:2];
            case (frame_last_octet[1:0])
                2'd0: last_keep <= 4'b0001;
                2'd1: last_keep <= 4'b0011;
                2'd2: last_keep <= 4'b0111;
                default: last_keep <= 4'b1111;
            endcase
            last_user <= {rs_failed[read_select], passed[read_select]};
        end else if (issue) begin
            word <= word + 9'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------
    // Each word carries its place in the beat along the pipeline.
    wire       stream_on = streaming | fb0_b_men | fb1_b_men | macro_valid;
    reg        dout_valid;
    wire       read_clk;

    weardec_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (stream_on | dout_valid | m_axis_tvalid),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    reg  [8:0] read_address;
    reg  [6:0] read_tag;
    reg  [6:0] macro_tag;
    reg  [6:0] dout_tag;
    reg        dout_select;
    reg [15:0] dout0;
    reg [15:0] dout1;

    // tag: 6 beat ends, 5 last beat, 4:1 keep, 0 upper word
    wire       tag_last_beat = (word[8:1] == last_beat);
    wire [6:0] issue_tag = {word[0] | (word == last_word), tag_last_beat, tag_last_beat ? last_keep : 4'b1111, word[0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fb0_b_men <= 1'b0;
            fb1_b_men <= 1'b0;
            macro_valid <= 1'b0;
            macro_select <= 1'b0;
            macro_last <= 1'b0;
            dout_valid <= 1'b0;
            dout_select <= 1'b0;
        end else begin
            fb0_b_men <= issue & ~read_select;
            fb1_b_men <= issue & read_select;
            macro_valid <= fb0_b_men | fb1_b_men;
            macro_select <= fb1_b_men;
            macro_last <= read_last;
            dout_valid <= macro_valid;
            dout_select <= macro_select;
        end
    end

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_last <= 1'b0;
        end else if (issue) begin
            read_last <= issue_last;
        end
    end

    always @(posedge read_clk) begin
        if (issue) begin
            read_address <= word;
            read_tag <= issue_tag;
            read_user <= last_user;
        end
        macro_tag <= read_tag;
        macro_user <= read_user;
        dout_tag <= macro_tag;
        dout_user <= macro_user;
    end

    // DOUT goes straight into a register of its own.
    always @(posedge read_clk) begin
        if (macro_valid && !macro_select) begin
            dout0 <= fb0_b_dout;
        end
        if (macro_valid && macro_select) begin
            dout1 <= fb1_b_dout;
        end
    end

    assign fb_b_addr = read_address;

    // ------------------------------------------------------------------------
    // Beat assembly
    // ------------------------------------------------------------------------
    wire [15:0] arriving = dout_select ? dout1 : dout0;
    reg  [15:0] lower_half;

    always @(posedge read_clk) begin
        if (dout_valid && !dout_tag[0]) begin
            lower_half <= arriving;
        end
    end

    wire [31:0] beat_data = dout_tag[0] ? {arriving, lower_half} : {16'd0, arriving};
    wire [3:0]  beat_keep = dout_tag[4:1];
    wire [31:0] kept_data = beat_data & {{8{beat_keep[3]}}, {8{beat_keep[2]}}, {8{beat_keep[1]}}, {8{beat_keep[0]}}};
    wire        push = dout_valid & dout_tag[6];
    wire [38:0] beat = {dout_tag[5] ? dout_user : 2'b00, dout_tag[5], beat_keep, kept_data};

    // ------------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------------
    // Entry 0 is the stream's output register. tready shifts the queue in the
    // same cycle, so no beat is repeated or lost.
    reg  [QUEUE_DEPTH-1:0] queue_valid;
    reg  [38:0]            head_beat;
    reg  [38:0]            queue_beat [1:QUEUE_DEPTH-1];
    reg  [QUEUE_DEPTH-1:0] shifted_valid;
    reg                    slot_found;
    reg  [QUEUE_DEPTH-1:0] load_beat;

    always @(*) begin
        shifted_valid = pop ? (queue_valid >> 1) : queue_valid;
        slot_found = 1'b0;
        for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin
            load_beat[slot] = push & ~slot_found & ~shifted_valid[slot];
            slot_found = slot_found | ~shifted_valid[slot];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid <= {QUEUE_DEPTH{1'b0}};
        end else begin
            queue_valid <= shifted_valid | load_beat;
        end
    end

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_beat <= 39'd0;
        end else if (load_beat[0]) begin
            head_beat <= beat;
        end else if (pop) begin
            head_beat <= queue_beat[1];
        end
    end

    always @(posedge read_clk) begin
        for (entry = 1; entry < QUEUE_DEPTH; entry = entry + 1) begin
            if (load_beat[entry]) begin
                queue_beat[entry] <= beat;
            end else if (pop && entry < QUEUE_DEPTH - 1) begin
                queue_beat[entry] <= queue_beat[entry + 1];
            end
        end
    end

    assign m_axis_tvalid = queue_valid[0];
    assign m_axis_tuser = head_beat[38:37];
    assign m_axis_tlast = head_beat[36];
    assign m_axis_tkeep = head_beat[35:32];
    assign m_axis_tdata = head_beat[31:0];

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_frame_done <= 1'b0;
            ev_fcs_fail <= 1'b0;
        end else begin
            ev_frame_done <= frame_end | release_drop;
            ev_fcs_fail <= (frame_end & ~m_axis_tuser[0]) | release_drop;
        end
    end

    assign busy = (buffer_full != 2'b00) | stream_on | dout_valid | m_axis_tvalid | (committed != 3'd0);

endmodule
