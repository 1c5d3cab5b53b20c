// ============================================================================
// weardec_tb.sv : self-checking testbench at the block ports
// ============================================================================
`timescale 1ns / 1ps

module weardec_tb;

// ============================================================================
// Constants
// ============================================================================

// register map
localparam logic [7:0] REG_ID          = 8'h00;
localparam logic [7:0] REG_CTRL        = 8'h04;
localparam logic [7:0] REG_STATUS      = 8'h08;
localparam logic [7:0] REG_IRQ_STATUS  = 8'h0C;
localparam logic [7:0] REG_IRQ_ENABLE  = 8'h10;
localparam logic [7:0] REG_FRAMES      = 8'h14;
localparam logic [7:0] REG_FCS_FAILS   = 8'h18;
localparam logic [7:0] REG_PHR_ERRORS  = 8'h1C;
localparam logic [7:0] REG_RS_FAILS    = 8'h20;
localparam logic [7:0] REG_LAST_PHR    = 8'h24;
localparam logic [7:0] REG_COUNT_CLEAR = 8'h28;

localparam logic [31:0] ID_VALUE   = 32'h5744_0003;
localparam logic [31:0] CTRL_RESET = 32'h0000_1000;

// STATUS bit of the error counter limit
localparam int STATUS_COUNT_LIMIT = 2;

// interrupt bits
localparam int IRQ_FRAME_DONE = 0;
localparam int IRQ_FCS_FAIL   = 1;
localparam int IRQ_PHR_ERROR  = 2;
localparam int IRQ_RS_FAIL    = 3;

// TAP instructions
localparam logic [3:0] IR_IDCODE      = 4'b0001;
localparam logic [3:0] IR_BIST_CTRL   = 4'b1000;
localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
localparam logic [3:0] IR_BIST_SELECT = 4'b1010;
localparam logic [3:0] IR_BIST_RESULT = 4'b1011;
localparam logic [3:0] IR_BYPASS      = 4'b1111;

localparam logic [31:0] IDCODE_VALUE = 32'h3574_4001;

// BIST_STATUS fields
localparam int BIST_REQUESTED = 0;
localparam int BIST_RUNNING   = 1;
localparam int BIST_FAIL      = 3;
localparam int BIST_ABORTED   = 4;

localparam logic [9:0] ALL_MEMORIES = 10'h3FF;
localparam logic [9:0] SV_MEMORIES  = 10'b00_0011_1100;

// packet format and limits
localparam int PHR_BEATS    = 21;
localparam int HEADER_LIMIT = 7;
localparam int MAX_BEATS    = 65536;
localparam int MAX_PACKETS  = 4096;
localparam int MAX_STREAM   = 16384;

localparam real TCK_PERIOD = 50.0;

// ============================================================================
// Ports and design
// ============================================================================

logic        clk = 1'b0;
logic        rst_n = 1'b0;
logic        sym_valid = 1'b0;
wire         sym_ready;
logic        sym_start = 1'b0;
logic [5:0]  sym_soft0 = '0;
logic [5:0]  sym_soft1 = '0;
wire         cfg_valid;
wire  [1:0]  cfg_rate;
wire         cfg_code;
wire  [9:0]  cfg_length;
wire         cfg_error;
wire         m_axis_tvalid;
logic        m_axis_tready = 1'b0;
wire  [31:0] m_axis_tdata;
wire  [3:0]  m_axis_tkeep;
wire         m_axis_tlast;
wire  [1:0]  m_axis_tuser;
logic        s_axil_aclk = 1'b0;
logic        s_axil_aresetn = 1'b0;
logic        s_axil_awvalid = 1'b0;
wire         s_axil_awready;
logic [7:0]  s_axil_awaddr = '0;
logic [2:0]  s_axil_awprot = '0;
logic        s_axil_wvalid = 1'b0;
wire         s_axil_wready;
logic [31:0] s_axil_wdata = '0;
logic [3:0]  s_axil_wstrb = '0;
wire         s_axil_bvalid;
logic        s_axil_bready = 1'b0;
wire  [1:0]  s_axil_bresp;
logic        s_axil_arvalid = 1'b0;
wire         s_axil_arready;
logic [7:0]  s_axil_araddr = '0;
logic [2:0]  s_axil_arprot = '0;
wire         s_axil_rvalid;
logic        s_axil_rready = 1'b0;
wire  [31:0] s_axil_rdata;
wire  [1:0]  s_axil_rresp;
wire         s_axil_irq;
logic        tck = 1'b0;
logic        trst_n = 1'b0;
logic        tms = 1'b1;
logic        tdi = 1'b0;
wire         tdo;
logic        test_mode = 1'b0;
logic        scan_en = 1'b0;
logic [15:0] scan_in = '0;
wire  [15:0] scan_out;

weardec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sym_valid      (sym_valid),
    .sym_ready      (sym_ready),
    .sym_start      (sym_start),
    .sym_soft0      (sym_soft0),
    .sym_soft1      (sym_soft1),
    .cfg_valid      (cfg_valid),
    .cfg_rate       (cfg_rate),
    .cfg_code       (cfg_code),
    .cfg_length     (cfg_length),
    .cfg_error      (cfg_error),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_irq     (s_axil_irq),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
);

// ============================================================================
// Reporting
// ============================================================================

int    errors = 0;
string test_name = "";
string case_name = "";

task automatic fail(input string message);
    errors++;
    $display("MISMATCH %0.3f ns [%s/%s] %s", $realtime, test_name, case_name, message);
    $error("%s", message);
endtask

// ============================================================================
// Clocks
// ============================================================================

// Every bench input changes on a falling edge of its clock and every output
// is sampled there, so a transfer on the next rising edge is known exactly.

real    period_ns = 8.68;
longint clk_edges = 0;
longint aclk_edges = 0;
longint tck_edges = 0;

initial begin : clocks
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
        #(period_ns / 2.0);
        clk_edges = clk_edges + 1;
        if (!s_axil_aclk) begin
            aclk_edges = aclk_edges + 1;
        end
        clk = 1'b1;
        s_axil_aclk = ~s_axil_aclk;
        #(period_ns / 2.0);
        clk = 1'b0;
    end
end

initial begin : test_clock
    #(13.37);
    forever begin
        tck_edges = tck_edges + 1;
        tck = 1'b1;
        #(TCK_PERIOD / 2.0);
        tck = 1'b0;
        #(TCK_PERIOD / 2.0);
    end
end

task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
endtask

task automatic wait_aclk(input int cycles);
    repeat (cycles) @(negedge s_axil_aclk);
endtask

// ============================================================================
// Random numbers
// ============================================================================

int unsigned random_state = 32'h2545_F491;

function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
endfunction

function automatic int random_below(input int limit);
    return int'(random_word() % limit);
endfunction

// ============================================================================
// Case data
// ============================================================================

logic [15:0] beat_mem   [0:MAX_BEATS-1];
logic [15:0] cfg_mem    [0:MAX_PACKETS-1];
logic [39:0] stream_mem [0:MAX_STREAM-1];
logic [31:0] meta_mem   [0:8];

int beat_count;
int packet_count;
int stream_count;
int meta_threshold;
int meta_drop;
int meta_frames;
int meta_fcs_fails;
int meta_phr_errors;
int meta_rs_fails;

int packet_first [$];
int packet_frame [$];
int packet_of_beat [];
int frame_first [$];
int frame_beats [$];
bit frame_map_valid;

task automatic load_case_now(input string name);
    string base;
    int    frame;
    int    first;
    int    good_packets;

    case_name = name;
    base = {"tests/cases/", name};

    // meta
    foreach (meta_mem[i]) meta_mem[i] = 32'hFFFF_FFFF;
    $readmemh({base, "_meta.hex"}, meta_mem);
    foreach (meta_mem[i]) begin
        if (meta_mem[i] === 32'hFFFF_FFFF || $isunknown(meta_mem[i])) begin
            fail($sformatf("case %s: meta line %0d missing", name, i));
        end
    end
    beat_count      = int'(meta_mem[0]);
    packet_count    = int'(meta_mem[1]);
    stream_count    = int'(meta_mem[2]);
    meta_threshold  = int'(meta_mem[3]);
    meta_drop       = int'(meta_mem[4]);
    meta_frames     = int'(meta_mem[5]);
    meta_fcs_fails  = int'(meta_mem[6]);
    meta_phr_errors = int'(meta_mem[7]);
    meta_rs_fails   = int'(meta_mem[8]);
    if (beat_count < 1 || beat_count > MAX_BEATS || packet_count < 1 || packet_count > MAX_PACKETS
        || stream_count < 0 || stream_count > MAX_STREAM || meta_threshold > 255 || meta_drop > 1) begin
        fail($sformatf("case %s: meta out of range", name));
        beat_count = 0;
        packet_count = 0;
        stream_count = 0;
        return;
    end

    // beats
    for (int i = 0; i < MAX_BEATS; i++) beat_mem[i] = 16'hFFFF;
    $readmemh({base, "_beats.hex"}, beat_mem, 0, beat_count - 1);
    packet_first.delete();
    packet_of_beat = new[beat_count];
    for (int i = 0; i < beat_count; i++) begin
        if (beat_mem[i][15:13] !== 3'b000) begin
            fail($sformatf("case %s: beat line %0d missing or malformed", name, i));
            beat_count = i;
            break;
        end
        if (beat_mem[i][12]) begin
            packet_first.push_back(i);
        end
        packet_of_beat[i] = packet_first.size() - 1;
    end
    if (packet_first.size() != packet_count) begin
        fail($sformatf("case %s: %0d packet starts in the beats, meta says %0d",
                       name, packet_first.size(), packet_count));
    end
    packet_count = packet_first.size();

    // reconfiguration words
    for (int i = 0; i < MAX_PACKETS; i++) cfg_mem[i] = 16'hFFFF;
    if (packet_count > 0) begin
        $readmemh({base, "_cfg.hex"}, cfg_mem, 0, packet_count - 1);
    end
    for (int i = 0; i < packet_count; i++) begin
        if (cfg_mem[i][15:14] !== 2'b00) begin
            fail($sformatf("case %s: cfg line %0d missing or malformed", name, i));
        end
    end

    // stream beats and frames
    for (int i = 0; i < MAX_STREAM; i++) stream_mem[i] = 40'hFF_FFFF_FFFF;
    if (stream_count > 0) begin
        $readmemh({base, "_stream.hex"}, stream_mem, 0, stream_count - 1);
    end
    frame_first.delete();
    frame_beats.delete();
    first = 0;
    for (int i = 0; i < stream_count; i++) begin
        if (stream_mem[i][39] !== 1'b0 || $isunknown(stream_mem[i])) begin
            fail($sformatf("case %s: stream line %0d missing or malformed", name, i));
        end
        if (stream_mem[i][36]) begin
            frame_first.push_back(first);
            frame_beats.push_back(i + 1 - first);
            first = i + 1;
        end
    end
    if (first != stream_count) begin
        fail($sformatf("case %s: stream ends without tlast", name));
    end

    // packet to frame map, valid only when no frame was dropped
    packet_frame.delete();
    frame = 0;
    good_packets = 0;
    for (int p = 0; p < packet_count; p++) begin
        if (cfg_mem[p][13]) begin
            packet_frame.push_back(-1);
        end else begin
            packet_frame.push_back(frame);
            frame++;
            good_packets++;
        end
    end
    frame_map_valid = (meta_drop == 0) && (good_packets == frame_first.size());
    if (meta_drop == 0 && !frame_map_valid) begin
        fail($sformatf("case %s: %0d good packets but %0d frames", name, good_packets, frame_first.size()));
    end

    $display("case %s: %0d beats, %0d packets, %0d frames, %0d stream beats, threshold %0d, drop %0d",
             name, beat_count, packet_count, frame_first.size(), stream_count, meta_threshold, meta_drop);
endtask

// Loading runs in one process, so its code exists once.
bit    load_request = 1'b0;
string load_name;

initial begin : loader
    forever begin
        @(posedge clk);
        if (load_request) begin
            load_case_now(load_name);
            load_request = 1'b0;
        end
    end
end

task automatic load_case(input string name);
    load_name = name;
    load_request = 1'b1;
    while (load_request) @(negedge clk);
endtask

function automatic bit packet_error(input int packet);
    return cfg_mem[packet][13];
endfunction

function automatic bit frame_fcs_passed(input int frame);
    return stream_mem[frame_first[frame] + frame_beats[frame] - 1][37];
endfunction

function automatic int packet_payload_beats(input int packet);
    int last;
    last = (packet + 1 < packet_count) ? packet_first[packet + 1] : beat_count;
    return last - packet_first[packet] - PHR_BEATS;
endfunction

// ============================================================================
// Soft-symbol source
// ============================================================================

bit     monitors_on = 1'b0;
bit     source_run = 1'b0;
int     source_position = 0;
int     source_end = 0;
int     source_gap_pct = 0;
bit     source_wait = 1'b0;
int     source_wait_packet = -1;
bit     source_ready_seen = 1'b0;
int     source_skip_from = -1;
int     source_skip_to = -1;
int     source_untracked_from = -1;
real    source_first_ns = -1.0;
bit     source_noise = 1'b0;

int     phr_packet_q [$];
longint phr_edge_q [$];
longint phr_taken = 0;
longint beat_taken_edge [0:MAX_BEATS-1] = '{default: -1};

task automatic source_start(input int first, input int last);
    @(posedge clk);
    source_position = first;
    source_end = last;
    source_wait = 1'b0;
    source_run = 1'b1;
endtask

// The demodulator stops a packet whose PHR is in error, so the source
// waits for that reconfiguration word before the next beat.
always @(negedge clk) begin : source
    if (sym_valid && source_ready_seen) begin
        sym_valid = 1'b0;
        source_position = source_position + 1;
        if (source_position == source_skip_from) begin
            source_position = source_skip_to;
        end
    end
    if (!source_run) begin
        sym_valid = 1'b0;
    end

    if (!sym_valid && source_run && !source_wait && source_position < source_end) begin
        if (source_gap_pct == 0 || random_below(100) >= source_gap_pct) begin
            sym_start = beat_mem[source_position][12];
            sym_soft1 = beat_mem[source_position][11:6];
            sym_soft0 = beat_mem[source_position][5:0];
            sym_valid = 1'b1;
            if (source_first_ns < 0.0) begin
                source_first_ns = $realtime;
            end
        end
    end

    // idle inputs carry noise that must be ignored
    if (!sym_valid && source_noise) begin
        sym_start = random_word() % 2 == 1;
        sym_soft0 = 6'(random_word());
        sym_soft1 = 6'(random_word());
    end

    source_ready_seen = sym_ready;
    if (sym_valid && sym_ready) begin
        int packet;
        int offset;
        beat_taken_edge[source_position] = clk_edges + 1;
        packet = packet_of_beat[source_position];
        if (packet >= 0 && (source_untracked_from < 0 || source_position < source_untracked_from)) begin
            offset = source_position - packet_first[packet];
            if (offset == PHR_BEATS - 1) begin
                phr_packet_q.push_back(packet);
                phr_edge_q.push_back(clk_edges + 1);
                phr_taken = phr_taken + 1;
                if (packet_error(packet) && source_skip_from < 0) begin
                    source_wait = 1'b1;
                    source_wait_packet = packet;
                end
            end
        end
    end
end

function automatic bit source_done();
    return source_position >= source_end && !sym_valid;
endfunction

// ============================================================================
// Reconfiguration monitor
// ============================================================================

int          header_worst = -1;
int          header_count = 0;
logic [13:0] cfg_held = '0;
longint      cfg_edge [0:MAX_PACKETS-1] = '{default: -1};
logic [13:0] last_cfg = '0;
bit          last_cfg_seen = 1'b0;
bit          cfg_phase_seen [2];
bit          core_reset_window = 1'b0;

always @(negedge clk) begin : header_monitor
    logic [13:0] seen;
    seen = {cfg_error, cfg_length, cfg_code, cfg_rate};
    if (monitors_on && !core_reset_window) begin
        if (cfg_valid === 1'b1) begin
            if (phr_packet_q.size() == 0) begin
                fail($sformatf("cfg_valid with no PHR taken, word %h", seen));
            end else begin
                int     packet;
                longint taken_edge;
                int     cycles;
                packet = phr_packet_q.pop_front();
                taken_edge = phr_edge_q.pop_front();
                cfg_edge[packet] = clk_edges;
                cycles = int'(clk_edges - taken_edge);
                header_count++;
                if (cycles > header_worst) begin
                    header_worst = cycles;
                end
                if (cycles > HEADER_LIMIT) begin
                    fail($sformatf("packet %0d: header took %0d cycles, limit %0d", packet, cycles, HEADER_LIMIT));
                end
                if (seen !== cfg_mem[packet][13:0]) begin
                    fail($sformatf("packet %0d: cfg expected error %0d length %0d code %0d rate %0d, seen error %0d length %0d code %0d rate %0d",
                                   packet, cfg_mem[packet][13], cfg_mem[packet][12:3], cfg_mem[packet][2],
                                   cfg_mem[packet][1:0], seen[13], seen[12:3], seen[2], seen[1:0]));
                end
                if (source_wait && source_wait_packet == packet) begin
                    source_wait = 1'b0;
                end
            end
            cfg_held = seen;
            last_cfg = seen;
            last_cfg_seen = 1'b1;
            if (seen[13]) begin
                cfg_phase_seen[s_axil_aclk] = 1'b1;
            end
        end else if (cfg_valid !== 1'b0) begin
            fail("cfg_valid unknown");
        end else if (seen !== cfg_held) begin
            fail($sformatf("cfg fields changed from %h to %h without cfg_valid", cfg_held, seen));
            cfg_held = seen;
        end
    end
end

// ============================================================================
// Stream sink
// ============================================================================

int          sink_ready_pct = 100;
bit          sink_hold = 1'b0;
int          sink_stall_frame = -1;
bit          sink_pending = 1'b0;
logic [38:0] sink_pending_word;
longint      sink_taken = 0;
longint      sink_frames = 0;
real         sink_last_ns = 0.0;
bit          sink_phase_seen [2];

logic [38:0] expect_q [$];
int          expect_frame_q [$];
int          expect_beat_q [$];

task automatic expect_frame(input int frame);
    for (int i = 0; i < frame_beats[frame]; i++) begin
        expect_q.push_back(stream_mem[frame_first[frame] + i][38:0]);
        expect_frame_q.push_back(frame);
        expect_beat_q.push_back(i);
    end
endtask

task automatic expect_clear();
    expect_q.delete();
    expect_frame_q.delete();
    expect_beat_q.delete();
endtask

// Frames of packets first to last-1, without failed frames when dropped.
task automatic expect_packets(input int first, input int last, input bit drop);
    if (!frame_map_valid) begin
        fail($sformatf("case %s: frames can't be matched to packets", case_name));
        return;
    end
    for (int p = first; p < last; p++) begin
        if (packet_frame[p] >= 0) begin
            if (!(drop && !frame_fcs_passed(packet_frame[p]))) begin
                expect_frame(packet_frame[p]);
            end
        end
    end
endtask

function automatic string stream_text(input logic [38:0] word);
    return $sformatf("tuser %b tlast %b tkeep %b tdata %h", word[38:37], word[36], word[35:32], word[31:0]);
endfunction

always @(negedge clk) begin : sink
    logic [38:0] word;
    word = {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata};

    // a beat once offered stays until taken
    if (monitors_on && sink_pending && !core_reset_window) begin
        if (m_axis_tvalid !== 1'b1) begin
            fail("m_axis_tvalid fell before its beat was taken");
        end else if (word !== sink_pending_word) begin
            fail($sformatf("stream beat changed while waiting: %s, then %s",
                           stream_text(sink_pending_word), stream_text(word)));
        end
    end

    // ready for the next edge
    if (!monitors_on || sink_hold) begin
        m_axis_tready = 1'b0;
    end else if (sink_ready_pct >= 100) begin
        m_axis_tready = 1'b1;
    end else begin
        m_axis_tready = random_below(100) < sink_ready_pct;
    end

    sink_pending = m_axis_tvalid === 1'b1 && !m_axis_tready;
    sink_pending_word = word;

    if (monitors_on && !core_reset_window && m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid unknown");
    end

    if (monitors_on && m_axis_tvalid === 1'b1 && m_axis_tready) begin
        sink_taken = sink_taken + 1;
        sink_last_ns = $realtime + period_ns / 2.0;
        if (expect_q.size() == 0) begin
            fail($sformatf("unexpected stream beat: %s", stream_text(word)));
        end else begin
            logic [38:0] expected;
            int          frame;
            int          beat;
            expected = expect_q.pop_front();
            frame = expect_frame_q.pop_front();
            beat = expect_beat_q.pop_front();
            // lanes without tkeep carry no data
            for (int lane = 0; lane < 4; lane++) begin
                if (!expected[32 + lane]) word[8 * lane +: 8] = expected[8 * lane +: 8];
            end
            if (word !== expected) begin
                fail($sformatf("frame %0d beat %0d: expected %s, seen %s",
                               frame, beat, stream_text(expected), stream_text(word)));
            end
            if (beat == 0 && frame == sink_stall_frame) begin
                sink_hold = 1'b1;
            end
        end
        if (word[36]) begin
            sink_frames = sink_frames + 1;
            sink_phase_seen[s_axil_aclk] = 1'b1;
        end
    end
end

// ============================================================================
// Reset checks
// ============================================================================

bit core_quiet_check = 1'b0;
bit axil_quiet_check = 1'b0;
bit tap_quiet_check = 1'b0;

always @(negedge clk) begin : core_quiet
    if (core_quiet_check) begin
        if (sym_ready !== 1'b0 || cfg_valid !== 1'b0 || m_axis_tvalid !== 1'b0) begin
            fail($sformatf("core reset: sym_ready %b cfg_valid %b m_axis_tvalid %b, all must be low",
                           sym_ready, cfg_valid, m_axis_tvalid));
        end
        if ({cfg_rate, cfg_code, cfg_length, cfg_error} !== '0
            || {m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser} !== '0) begin
            fail($sformatf("core reset: cfg outputs %h, stream outputs %s, must be 0",
                           {cfg_error, cfg_length, cfg_code, cfg_rate},
                           stream_text({m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata})));
        end
    end
end

always @(negedge s_axil_aclk) begin : axil_quiet
    if (axil_quiet_check) begin
        if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, s_axil_irq} !== 6'b0) begin
            fail($sformatf("register reset: awready %b wready %b arready %b bvalid %b rvalid %b irq %b, all must be low",
                           s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, s_axil_irq));
        end
    end
end

always @(negedge tck) begin : tap_quiet
    #(TCK_PERIOD / 4.0);
    if (tap_quiet_check && tdo !== 1'b0) begin
        fail($sformatf("TAP reset: tdo %b, must be low", tdo));
    end
end

// ============================================================================
// AXI4-Lite master
// ============================================================================

localparam int AXIL_TIMEOUT = 2000;

// Each channel pair is served by one process, so the handshake code exists
// once. A caller posts a request and waits until the server clears it.
int          axil_ready_pct = 100;
longint      axil_write_edge = 0;
longint      axil_read_edge = 0;
longint      axil_read_clk_edge = 0;

bit          write_request = 1'b0;
int          write_completed = 0;
logic [7:0]  write_address;
logic [31:0] write_data;
logic [3:0]  write_strobes;

bit          read_request = 1'b0;
int          read_completed = 0;
logic [7:0]  read_address;
logic [31:0] read_data;

initial begin : write_server
    forever begin
        @(negedge s_axil_aclk);
        if (write_request) begin
            bit         address_done;
            bit         data_done;
            bit         response_seen;
            logic [1:0] response;
            int         guard;

            s_axil_awaddr = write_address;
            s_axil_awprot = 3'(random_word());
            s_axil_awvalid = 1'b1;
            s_axil_wdata = write_data;
            s_axil_wstrb = write_strobes;
            s_axil_wvalid = 1'b1;

            // address and data
            address_done = 1'b0;
            data_done = 1'b0;
            guard = 0;
            while (!(address_done && data_done) && guard <= AXIL_TIMEOUT) begin
                bit address_now;
                bit data_now;
                address_now = s_axil_awvalid && s_axil_awready === 1'b1;
                data_now = s_axil_wvalid && s_axil_wready === 1'b1;
                if (data_now) begin
                    axil_write_edge = aclk_edges + 1;
                end
                @(negedge s_axil_aclk);
                if (address_now) begin
                    s_axil_awvalid = 1'b0;
                    address_done = 1'b1;
                end
                if (data_now) begin
                    s_axil_wvalid = 1'b0;
                    data_done = 1'b1;
                end
                guard++;
            end
            if (!(address_done && data_done)) begin
                fail($sformatf("write %h: no awready or wready", write_address));
                s_axil_awvalid = 1'b0;
                s_axil_wvalid = 1'b0;
            end

            // response
            guard = 0;
            response_seen = 1'b0;
            while (address_done && data_done && guard <= AXIL_TIMEOUT) begin
                s_axil_bready = axil_ready_pct >= 100 || random_below(100) < axil_ready_pct;
                if (s_axil_bvalid === 1'b1) begin
                    if (response_seen && s_axil_bresp !== response) begin
                        fail("bresp changed while bvalid high");
                    end
                    response_seen = 1'b1;
                    response = s_axil_bresp;
                    if (s_axil_bready) begin
                        if (s_axil_bresp !== 2'b00) begin
                            fail($sformatf("write %h: bresp %b, expected OKAY", write_address, s_axil_bresp));
                        end
                        @(negedge s_axil_aclk);
                        break;
                    end
                end
                @(negedge s_axil_aclk);
                guard++;
            end
            if (guard > AXIL_TIMEOUT) begin
                fail($sformatf("write %h: no bvalid", write_address));
            end
            s_axil_bready = 1'b0;
            write_completed++;
            write_request = 1'b0;
        end
    end
end

initial begin : read_server
    forever begin
        @(negedge s_axil_aclk);
        if (read_request) begin
            bit          response_seen;
            logic [31:0] first_data;
            int          guard;

            s_axil_araddr = read_address;
            s_axil_arprot = 3'(random_word());
            s_axil_arvalid = 1'b1;

            // address
            guard = 0;
            while (guard <= AXIL_TIMEOUT) begin
                if (s_axil_arready === 1'b1) begin
                    axil_read_edge = aclk_edges + 1;
                    axil_read_clk_edge = clk_edges + 1;
                    @(negedge s_axil_aclk);
                    break;
                end
                @(negedge s_axil_aclk);
                guard++;
            end
            s_axil_arvalid = 1'b0;
            read_data = 'x;
            if (guard > AXIL_TIMEOUT) begin
                fail($sformatf("read %h: no arready", read_address));
            end

            // data
            guard = 0;
            response_seen = 1'b0;
            while (guard <= AXIL_TIMEOUT) begin
                s_axil_rready = axil_ready_pct >= 100 || random_below(100) < axil_ready_pct;
                if (s_axil_rvalid === 1'b1) begin
                    if (response_seen && s_axil_rdata !== first_data) begin
                        fail($sformatf("read %h: rdata changed from %h to %h while rvalid high",
                                       read_address, first_data, s_axil_rdata));
                    end
                    response_seen = 1'b1;
                    first_data = s_axil_rdata;
                    if (s_axil_rready) begin
                        if (s_axil_rresp !== 2'b00) begin
                            fail($sformatf("read %h: rresp %b, expected OKAY", read_address, s_axil_rresp));
                        end
                        read_data = s_axil_rdata;
                        @(negedge s_axil_aclk);
                        break;
                    end
                end
                @(negedge s_axil_aclk);
                guard++;
            end
            if (guard > AXIL_TIMEOUT) begin
                fail($sformatf("read %h: no rvalid", read_address));
            end
            s_axil_rready = 1'b0;
            read_completed++;
            read_request = 1'b0;
        end
    end
end

// Callers in several processes take turns. The ticket tells a caller that
// its own transfer has completed.
task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes);
    int ticket;
    while (write_request) @(negedge s_axil_aclk);
    write_address = address;
    write_data = data;
    write_strobes = strobes;
    write_request = 1'b1;
    ticket = write_completed;
    while (write_completed == ticket) @(negedge s_axil_aclk);
endtask

task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    int ticket;
    while (read_request) @(negedge s_axil_aclk);
    read_address = address;
    read_request = 1'b1;
    ticket = read_completed;
    while (read_completed == ticket) @(negedge s_axil_aclk);
    data = read_data;
endtask

task automatic axil_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axil_read(address, data);
    if (data !== expected) begin
        fail($sformatf("%s: register %h expected %h, read %h", what, address, expected, data));
    end
endtask

task automatic count_clear();
    axil_write(REG_COUNT_CLEAR, 32'h1, 4'hF);
    wait_clk(16);
endtask

// ============================================================================
// TAP master
// ============================================================================

// Inputs change on the falling edge of tck. tdo is sampled a quarter period
// before the rising edge, where it is stable. One process runs every TAP
// operation.
typedef enum int {
    TAP_SCAN_IR,
    TAP_SCAN_DR,
    TAP_LOGIC_RESET,
    TAP_ENTER_SHIFT_DR,
    TAP_CAPTURE_DR,
    TAP_RELEASE
} tap_operation_t;

bit             tap_request = 1'b0;
tap_operation_t tap_operation;
int             tap_length;
int             tap_pause_at = -1;
logic [127:0]   tap_in;
logic [127:0]   tap_out;
real            tap_capture_ns = 0.0;
real            tap_update_ns = 0.0;

initial begin : tap_server
    forever begin
        @(posedge tck);
        if (tap_request) begin
            bit tms_sequence [$];
            bit out;
            int shift_at;

            // TMS from Run-Test/Idle, the shift placed at shift_at
            tms_sequence.delete();
            shift_at = -1;
            case (tap_operation)
                TAP_SCAN_IR: begin
                    tms_sequence = '{1'b1, 1'b1, 1'b0, 1'b0};
                    shift_at = 4;
                end
                TAP_SCAN_DR: begin
                    tms_sequence = '{1'b1, 1'b0, 1'b0};
                    shift_at = 3;
                end
                TAP_LOGIC_RESET: begin
                    tms_sequence = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0};
                end
                TAP_ENTER_SHIFT_DR: begin
                    tms_sequence = '{1'b1, 1'b0, 1'b0};
                end
                TAP_CAPTURE_DR: begin
                    tms_sequence = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0};
                end
                TAP_RELEASE: begin
                    // TMS is held high across the release, and the controller
                    // must follow it from the first rising edge after.
                    tms = 1'b1;
                    #(TCK_PERIOD / 10.0);
                    trst_n = 1'b1;
                    tap_quiet_check = 1'b0;
                    tms_sequence = '{1'b0, 1'b1, 1'b0, 1'b0};
                    shift_at = 4;
                    tap_length = 32;
                    tap_in = '0;
                end
                default: ;
            endcase

            tap_out = '0;
            for (int i = 0; i < tms_sequence.size(); i++) begin
                tap_step(tms_sequence[i], 1'b0, out);
                if (out !== 1'b0) begin
                    fail($sformatf("tdo %b outside a shift state", out));
                end
            end
            if (shift_at >= 0) begin
                tap_capture_ns = $realtime;
                for (int i = 0; i < tap_length; i++) begin
                    tap_step(i == tap_length - 1 || i == tap_pause_at - 1, tap_in[i], out);
                    tap_out[i] = out;

                    // Exit1, Pause, Pause, Exit2 and back to Shift
                    if (i == tap_pause_at - 1 && i != tap_length - 1) begin
                        tms_sequence = '{1'b0, 1'b0, 1'b1, 1'b0};
                        foreach (tms_sequence[j]) begin
                            tap_step(tms_sequence[j], 1'b0, out);
                            if (out !== 1'b0) fail($sformatf("tdo %b in a pause of a shift", out));
                        end
                    end
                end
                tap_step(1'b1, 1'b0, out);
                tap_update_ns = $realtime;
                if (out !== 1'b0) fail($sformatf("tdo %b in Exit1", out));
                tap_step(1'b0, 1'b0, out);
                if (out !== 1'b0) fail($sformatf("tdo %b in Update", out));
            end
            if (tap_operation == TAP_SCAN_IR && tap_out[3:0] !== 4'b0001) begin
                fail($sformatf("instruction register captured %b, expected 0001", tap_out[3:0]));
            end
            if (tap_operation == TAP_RELEASE && tap_out[31:0] !== IDCODE_VALUE) begin
                fail($sformatf("IDCODE after trst_n release read %h, expected %h", tap_out[31:0], IDCODE_VALUE));
            end
            tap_request = 1'b0;
        end
    end
end

task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 4.0);
    tdo_value = tdo;
    @(posedge tck);
endtask

task automatic tap_run(input tap_operation_t operation, input int length, input logic [127:0] data_in,
                       output logic [127:0] data_out);
    tap_operation = operation;
    tap_length = length;
    tap_in = data_in;
    tap_request = 1'b1;
    while (tap_request) @(posedge tck);
    data_out = tap_out;
endtask

task automatic tap_logic_reset();
    logic [127:0] out;
    tap_run(TAP_LOGIC_RESET, 0, '0, out);
endtask

task automatic tap_ir(input logic [3:0] code);
    logic [127:0] out;
    tap_run(TAP_SCAN_IR, 4, 128'(code), out);
endtask

task automatic tap_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    tap_run(TAP_SCAN_DR, length, data_in, data_out);
endtask

// Shifts a data register with a marker behind it, so its length is checked.
task automatic tap_dr_length(input int length, input logic [127:0] data_in, output logic [127:0] data_out,
                             input string name);
    logic [7:0] marker;
    marker = 8'hA5;
    tap_dr(length + 8, (data_in << 8) | 128'(marker), data_out);
    if (data_out[length +: 8] !== marker) begin
        fail($sformatf("%s: marker %h came out as %h, the register is not %0d bits",
                       name, marker, data_out[length +: 8], length));
    end
endtask

task automatic tap_release_read_idcode();
    logic [127:0] out;
    tap_run(TAP_RELEASE, 32, '0, out);
endtask

task automatic tap_trst_assert();
    @(negedge tck);
    tms = 1'b1;
    trst_n = 1'b0;
    #(TCK_PERIOD / 10.0);
    tap_quiet_check = 1'b1;
endtask

task automatic bist_ctrl(input logic [15:0] value, output logic [15:0] captured);
    logic [127:0] out;
    tap_ir(IR_BIST_CTRL);
    tap_dr(16, 128'(value), out);
    captured = out[15:0];
endtask

task automatic bist_status(output logic [15:0] status);
    logic [127:0] out;
    tap_ir(IR_BIST_STATUS);
    tap_dr(16, 128'h0, out);
    status = out[15:0];
endtask

function automatic logic [15:0] bist_word(input logic [1:0] algorithms, input logic [9:0] memories,
                                          input bit go_no_go, input bit start, input bit stop);
    return {1'b0, stop, start, go_no_go, memories, algorithms};
endfunction

// ============================================================================
// Case runs and checks
// ============================================================================

localparam int DRAIN_CYCLES = 20000;

// COUNT_LIMIT is 1 only while an error counter stands at 65,535, which only
// run saturation reaches.
bit count_limit_expected = 1'b0;

task automatic set_ctrl(input int threshold, input int drop);
    axil_write(REG_CTRL, {16'h0, 8'(threshold), 7'h0, 1'(drop)}, 4'hF);
endtask

// Waiting for the end of traffic runs in one process, like loading.
bit drain_request = 1'b0;
int drain_limit;

initial begin : drain_server
    forever begin
        @(negedge clk);
        if (drain_request) begin
            drain_traffic(drain_limit);
            drain_request = 1'b0;
        end
    end
end

task automatic wait_traffic_done(input int limit_cycles);
    drain_limit = limit_cycles;
    drain_request = 1'b1;
    while (drain_request) @(negedge clk);
endtask

task automatic drain_traffic(input int limit_cycles);
    int          waited;
    logic [31:0] status;

    waited = 0;
    while (!(source_done() && phr_packet_q.size() == 0 && expect_q.size() == 0)) begin
        wait_clk(16);
        waited += 16;
        if (waited > limit_cycles) begin
            fail($sformatf("traffic not done after %0d cycles: beat %0d of %0d, %0d PHRs and %0d stream beats outstanding%s",
                           waited, source_position, source_end, phr_packet_q.size(), expect_q.size(),
                           expect_q.size() > 0 ? $sformatf(", next frame %0d beat %0d",
                                                            expect_frame_q[0], expect_beat_q[0]) : ""));
            source_run = 1'b0;
            phr_packet_q.delete();
            phr_edge_q.delete();
            expect_clear();
            return;
        end
    end

    // the decoder reports idle once the last frame has left
    waited = 0;
    forever begin
        axil_read(REG_STATUS, status);
        if (status[0] === 1'b0) break;
        wait_clk(16);
        waited += 16;
        if (waited > 2000) begin
            fail($sformatf("STATUS.busy still set %0d cycles after the last frame", waited));
            break;
        end
    end
    wait_clk(32);
    source_run = 1'b0;

    // COUNT_LIMIT once the last count has landed
    axil_read(REG_STATUS, status);
    if (status[STATUS_COUNT_LIMIT] !== count_limit_expected) begin
        fail($sformatf("STATUS %h after traffic, COUNT_LIMIT must read %b", status, count_limit_expected));
    end
endtask

task automatic check_counters(input int frames, input int fcs_fails, input int phr_errors, input int rs_fails,
                              input string what);
    logic [7:0] addresses [4];
    int         expected [4];
    string      names [4];
    addresses = '{REG_FRAMES, REG_FCS_FAILS, REG_PHR_ERRORS, REG_RS_FAILS};
    expected = '{frames, fcs_fails, phr_errors, rs_fails};
    names = '{"FRAMES", "FCS_FAILS", "PHR_ERRORS", "RS_FAILS"};
    for (int i = 0; i < 4; i++) begin
        axil_expect(addresses[i], 32'(expected[i] & 16'hFFFF), {what, " ", names[i]});
    end
endtask

task automatic check_last_phr(input string what);
    if (last_cfg_seen) begin
        axil_expect(REG_LAST_PHR, {15'h0, last_cfg[13], 3'h0, last_cfg[12:0]}, {what, " LAST_PHR"});
    end
endtask

// IRQ_STATUS was cleared before the case, so a bit is set exactly when its count is not 0.
task automatic check_irq_status(input int frames, input int fcs_fails, input int phr_errors, input int rs_fails,
                                input string what);
    logic [31:0] expected;
    expected = '0;
    expected[IRQ_FRAME_DONE] = frames != 0;
    expected[IRQ_FCS_FAIL] = fcs_fails != 0;
    expected[IRQ_PHR_ERROR] = phr_errors != 0;
    expected[IRQ_RS_FAIL] = rs_fails != 0;
    axil_expect(REG_IRQ_STATUS, expected, {what, " IRQ_STATUS"});
endtask

task automatic begin_case(input string name, input int drop);
    load_case(name);
    set_ctrl(meta_threshold, drop);
    count_clear();
    axil_write(REG_IRQ_STATUS, 32'hF, 4'hF);
    wait_clk(8);
    last_cfg_seen = 1'b0;
endtask

// One whole case against the model, with CTRL from its meta file or with
// DROP_FAILED forced.
task automatic run_case(input string name, input int drop_override);
    int drop;
    load_case(name);
    drop = drop_override < 0 ? meta_drop : drop_override;
    if (drop == 0 && meta_drop == 1) begin
        fail($sformatf("case %s dropped its failed frames, it can't run with DROP_FAILED 0", name));
        return;
    end
    begin_case(name, drop);
    if (drop == meta_drop) begin
        for (int i = 0; i < stream_count; i++) begin
            expect_q.push_back(stream_mem[i][38:0]);
        end
        for (int f = 0; f < frame_first.size(); f++) begin
            for (int i = 0; i < frame_beats[f]; i++) begin
                expect_frame_q.push_back(f);
                expect_beat_q.push_back(i);
            end
        end
    end else begin
        expect_packets(0, packet_count, 1'b1);
    end
    source_start(0, beat_count);
    wait_traffic_done(beat_count * 4 + DRAIN_CYCLES);
    check_counters(meta_frames, meta_fcs_fails, meta_phr_errors, meta_rs_fails, name);
    check_irq_status(meta_frames, meta_fcs_fails, meta_phr_errors, meta_rs_fails, name);
    check_last_phr(name);
endtask

// A THRESHOLD write while a frame is decoded takes effect only at the next
// frame start, so the last packet of the case, sent alone with THRESHOLD
// changed to 0 well into its payload, must still match the model.
task automatic threshold_mid_frame();
    int last;
    last = packet_count - 1;
    if (packet_frame[last] < 0 || packet_payload_beats(last) < 1000) begin
        fail("the last packet of the case is too short for a write during its payload");
        return;
    end
    count_clear();
    expect_packets(last, last + 1, 1'b0);
    source_start(packet_first[last], beat_count);
    while (phr_packet_q.size() != 0 || source_position < packet_first[last] + PHR_BEATS) @(negedge clk);
    wait_clk(200);
    set_ctrl(0, 0);
    wait_traffic_done(beat_count * 4 + DRAIN_CYCLES);
    set_ctrl(meta_threshold, meta_drop);
    axil_expect(REG_FRAMES, 32'h1, "one frame after the THRESHOLD write");
endtask

// Frame 2 of rs_errors is a clean K=7 frame with strong errors only, so the
// margin of every symbol saturates at 255 and THRESHOLD 255 erases nothing.
// The model gives the same frame at that threshold. A saturation value below
// 255 would erase 8 symbols of each codeword and fail the 4 errors of
// codeword 0.
task automatic saturated_margins();
    int packet;
    packet = -1;
    for (int p = 0; p < packet_count; p++) begin
        if (packet_frame[p] == 1) packet = p;
    end
    if (packet < 0) begin
        fail("case rs_errors has no frame 2");
        return;
    end
    set_ctrl(255, meta_drop);
    count_clear();
    expect_packets(packet, packet + 1, 1'b0);
    source_start(packet_first[packet], packet + 1 < packet_count ? packet_first[packet + 1] : beat_count);
    wait_traffic_done(beat_count * 4 + DRAIN_CYCLES);
    check_counters(1, frame_fcs_passed(1) ? 0 : 1, 0, 0, "frame 2 at THRESHOLD 255");
    set_ctrl(meta_threshold, meta_drop);
endtask

// A packet offered right after PHR beat 20 of a PHR in error has its start
// beat taken before the header result. That beat waits for the result and
// then starts the packet, which decodes as usual.
task automatic start_after_error();
    int error;
    int next;
    error = -1;
    for (int p = 0; p + 1 < packet_count; p++) begin
        if (error < 0 && packet_error(p) && !packet_error(p + 1)) error = p;
    end
    if (error < 0) begin
        fail("case phr has no PHR in error followed by a good one");
        return;
    end
    next = error + 1;
    count_clear();
    expect_packets(next, next + 1, 1'b0);
    @(posedge clk);
    source_skip_from = packet_first[error] + PHR_BEATS;
    source_skip_to = packet_first[next];
    source_start(packet_first[error], next + 1 < packet_count ? packet_first[next + 1] : beat_count);
    wait_traffic_done(beat_count * 2 + DRAIN_CYCLES);
    source_skip_from = -1;
    source_skip_to = -1;
    check_counters(packet_frame[next] >= 0 ? 1 : 0,
                   packet_frame[next] >= 0 && !frame_fcs_passed(packet_frame[next]) ? 1 : 0,
                   1, 0, "packet offered right after a PHR in error");
endtask

// ============================================================================
// Run: workload
// ============================================================================

task automatic run_workload();
    real start_ns;
    real end_ns;
    int  steps;

    load_case("workload");
    if (meta_threshold != 255) begin
        fail($sformatf("workload threshold is %0d, expected 255", meta_threshold));
    end
    begin_case("workload", meta_drop);
    for (int i = 0; i < stream_count; i++) begin
        expect_q.push_back(stream_mem[i][38:0]);
    end
    for (int f = 0; f < frame_first.size(); f++) begin
        for (int i = 0; i < frame_beats[f]; i++) begin
            expect_frame_q.push_back(f);
            expect_beat_q.push_back(i);
        end
    end

    steps = 0;
    for (int p = 0; p < packet_count; p++) begin
        if (!packet_error(p)) begin
            steps += packet_payload_beats(p);
        end
    end

    source_first_ns = -1.0;
    source_start(0, beat_count);
    wait_traffic_done(beat_count * 2 + DRAIN_CYCLES);
    start_ns = source_first_ns;
    end_ns = sink_last_ns;

    $display("FIGURE virus_start_ns %0.3f", start_ns);
    $display("FIGURE virus_end_ns %0.3f", end_ns);
    if (end_ns > start_ns) begin
        $display("FIGURE payload_msteps_per_s %0.3f", real'(steps) * 1000.0 / (end_ns - start_ns));
        $display("FIGURE cycles %0d", int'((end_ns - start_ns) / period_ns));
    end else begin
        fail("workload window is empty");
    end

    check_counters(meta_frames, meta_fcs_fails, meta_phr_errors, meta_rs_fails, "workload");
    check_last_phr("workload");
endtask

// ============================================================================
// Run: backpressure
// ============================================================================

bit poll_stop = 1'b0;

// Counter reads with random bready and rready while traffic runs: every
// count only grows and never passes the case's total.
task automatic poll_counters(input int frames_limit);
    logic [31:0] data;
    logic [31:0] previous;
    previous = 0;
    while (!poll_stop) begin
        axil_read(REG_FRAMES, data);
        if (data < previous || data > frames_limit) begin
            fail($sformatf("FRAMES read %0d after %0d, total %0d", data, previous, frames_limit));
        end
        previous = data;
        axil_write(REG_IRQ_ENABLE, 32'(random_below(16)), 4'hF);
        wait_aclk(random_below(20));
    end
endtask

task automatic run_backpressure();
    string       drop_case;
    string       names [3];
    int          stalled;
    logic [31:0] status;

    source_gap_pct = 30;
    sink_ready_pct = 40;
    axil_ready_pct = 50;
    source_noise = 1'b1;

    load_case("backpressure");
    poll_stop = 1'b0;
    fork
        begin
            run_case("backpressure", -1);
            poll_stop = 1'b1;
        end
        poll_counters(meta_frames);
    join
    axil_write(REG_IRQ_ENABLE, 32'h0, 4'hF);

    // The stream held until the input stalls, so that both frame buffers and
    // every queue behind them fill.
    sink_ready_pct = 100;
    source_gap_pct = 0;
    sink_hold = 1'b1;
    load_case("k7_frames");
    begin_case("k7_frames", meta_drop);
    expect_packets(0, packet_count, 1'b0);
    source_start(0, beat_count);
    stalled = 0;
    while (!source_done() && stalled < 4000) begin
        wait_clk(1);
        stalled = sym_ready === 1'b1 ? 0 : stalled + 1;
    end
    axil_read(REG_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("STATUS %h with the stream held, busy must be set", status));
    if (status[STATUS_COUNT_LIMIT] !== count_limit_expected) begin
        fail($sformatf("STATUS %h with the stream held, COUNT_LIMIT must read %b", status, count_limit_expected));
    end
    $display("stream held: input stalled at beat %0d of %0d", source_position, beat_count);
    sink_hold = 1'b0;
    wait_traffic_done(beat_count * 4 + DRAIN_CYCLES);
    check_counters(meta_frames, meta_fcs_fails, meta_phr_errors, meta_rs_fails, "stream held");
    source_gap_pct = 30;
    source_noise = 1'b1;

    // failed frames dropped, as the model drops them and as forced
    sink_ready_pct = 60;
    run_case("drop_failed", -1);
    names = '{"k7_frames", "k3_frames", "backpressure"};
    drop_case = "";
    foreach (names[i]) begin
        if (drop_case == "") begin
            load_case(names[i]);
            if (meta_fcs_fails > 0 && meta_drop == 0) begin
                drop_case = names[i];
            end
        end
    end
    if (drop_case == "") begin
        $display("NOTE no case has a failed frame, DROP_FAILED 1 not run");
    end else begin
        run_case(drop_case, 1);
    end
endtask

// ============================================================================
// Run: resets
// ============================================================================

localparam int RESET_CYCLES = 10;
localparam int RESET_LAG = 3;

// The first frame of two or more beats is stalled after its first beat, so
// each reset meets a frame mid-stream.
function automatic int stall_frame();
    for (int f = 0; f < frame_first.size(); f++) begin
        if (frame_beats[f] >= 2) return f;
    end
    return -1;
endfunction

task automatic wait_stalled(input int frame);
    int          waited;
    logic [31:0] status;
    waited = 0;
    sink_stall_frame = frame;
    while (!(sink_hold && m_axis_tvalid === 1'b1)) begin
        wait_clk(1);
        waited++;
        if (waited > beat_count * 4 + DRAIN_CYCLES) begin
            fail($sformatf("frame %0d never reached the stream", frame));
            break;
        end
    end
    sink_stall_frame = -1;
    axil_read(REG_STATUS, status);
    if (status[0] !== 1'b1) begin
        fail($sformatf("STATUS %h while a frame waits on the stream, busy must be set", status));
    end
    if (status[STATUS_COUNT_LIMIT] !== count_limit_expected) begin
        fail($sformatf("STATUS %h while a frame waits on the stream, COUNT_LIMIT must read %b",
                       status, count_limit_expected));
    end
endtask

task automatic start_short_case(input int extra_clears, input string what);
    begin_case("short", 0);
    if (meta_threshold != 16 || meta_drop != 0) begin
        fail("case short must use the reset value of CTRL");
    end
    for (int i = 0; i < extra_clears; i++) begin
        count_clear();
    end
    expect_packets(0, packet_count, 1'b0);
    source_start(0, beat_count);
    $display("%s", what);
endtask

// Core reset mid-stream. The case is sent again from its first packet in the
// first cycle after release, so a joined frame shows as a mismatch.
task automatic core_reset_pass(input int extra_clears);
    int frame;
    start_short_case(extra_clears, "core reset");
    axil_write(REG_IRQ_ENABLE, 32'h5, 4'hF);
    frame = stall_frame();
    if (frame < 0) begin
        fail("case short has no frame of two beats");
        return;
    end
    wait_stalled(frame);

    @(posedge clk);
    source_run = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_window = 1'b1;
    wait_clk(RESET_LAG);
    core_quiet_check = 1'b1;
    wait_clk(RESET_CYCLES - RESET_LAG);

    // release with a new packet offered at once
    @(posedge clk);
    core_quiet_check = 1'b0;
    phr_packet_q.delete();
    phr_edge_q.delete();
    expect_clear();
    sink_hold = 1'b0;
    cfg_held = '0;
    expect_packets(0, packet_count, 1'b0);
    source_position = 0;
    source_end = beat_count;
    source_wait = 1'b0;
    source_ready_seen = 1'b0;
    source_run = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    fork
        begin
            wait_clk(RESET_LAG + 1);
            core_reset_window = 1'b0;
        end
        begin
            axil_expect(REG_LAST_PHR, 32'h0, "LAST_PHR right after core reset");
            axil_expect(REG_FRAMES, 32'h0, "FRAMES right after core reset");
        end
    join

    wait_traffic_done(beat_count * 4 + DRAIN_CYCLES);
    check_counters(meta_frames, meta_fcs_fails, meta_phr_errors, meta_rs_fails, "after core reset");
    check_last_phr("after core reset");
    axil_expect(REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE kept through core reset");
    axil_expect(REG_CTRL, CTRL_RESET, "CTRL kept through core reset");
    axil_write(REG_IRQ_ENABLE, 32'h0, 4'hF);
endtask

// Register reset mid-stream, with the stream stalled across it. A write and
// a read wait through the reset and must complete right after it, and the
// core must go on undisturbed.
task automatic register_reset_pass(input int extra_clears);
    int          frame;
    logic [31:0] id;
    start_short_case(extra_clears, "register reset");
    axil_write(REG_IRQ_ENABLE, 32'hF, 4'hF);
    frame = stall_frame();
    if (frame < 0) begin
        fail("case short has no frame of two beats");
        return;
    end
    wait_stalled(frame);

    @(negedge s_axil_aclk);
    s_axil_aresetn = 1'b0;
    wait_aclk(RESET_LAG);
    axil_quiet_check = 1'b1;
    fork
        axil_write(REG_IRQ_STATUS, 32'h0, 4'hF);
        axil_read(REG_ID, id);
        begin
            wait_aclk(RESET_CYCLES - RESET_LAG);
            axil_quiet_check = 1'b0;
            s_axil_aresetn = 1'b1;
        end
    join
    if (id !== ID_VALUE) begin
        fail($sformatf("read of ID held through the register reset returned %h", id));
    end
    axil_read(REG_LAST_PHR, id);
    if (last_cfg_seen && id !== {15'h0, last_cfg[13], 3'h0, last_cfg[12:0]}) begin
        fail($sformatf("LAST_PHR after register reset %h, the last PHR was %h", id, last_cfg));
    end
    axil_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after register reset");
    axil_expect(REG_CTRL, CTRL_RESET, "CTRL after register reset");
    axil_write(REG_IRQ_ENABLE, 32'h3, 4'h1);
    axil_expect(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE written after register reset");
    sink_hold = 1'b0;

    wait_traffic_done(beat_count * 4 + DRAIN_CYCLES);
    check_counters(meta_frames, meta_fcs_fails, meta_phr_errors, meta_rs_fails, "after register reset");
    check_last_phr("after register reset");
    axil_write(REG_IRQ_ENABLE, 32'h0, 4'hF);
endtask

// TAP reset mid-stream: the TAP leaves BYPASS for Test-Logic-Reset, and the
// core goes on.
task automatic tap_reset_pass();
    int           frame;
    logic [127:0] out;
    start_short_case(0, "TAP reset");
    frame = stall_frame();

    tap_ir(IR_BYPASS);
    tap_run(TAP_ENTER_SHIFT_DR, 0, '0, out);
    wait_stalled(frame);
    tap_trst_assert();
    repeat (4) @(posedge tck);
    sink_hold = 1'b0;
    tap_release_read_idcode();

    wait_traffic_done(beat_count * 4 + DRAIN_CYCLES);
    check_counters(meta_frames, meta_fcs_fails, meta_phr_errors, meta_rs_fails, "after TAP reset");
endtask

// begin_case writes COUNT_CLEAR once, and the toggle of the command crossing
// starts at 0 after each register reset, so the passes below meet the resets
// with odd, even, odd and even counts.
task automatic run_resets();
    register_reset_pass(0);
    register_reset_pass(1);
    core_reset_pass(0);
    core_reset_pass(0);
    tap_reset_pass();
endtask

// ============================================================================
// Run: registers
// ============================================================================

task automatic check_reset_values(input string what);
    logic [7:0]  addresses [10];
    logic [31:0] values [10];
    addresses = '{REG_ID, REG_CTRL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE,
                  REG_FRAMES, REG_FCS_FAILS, REG_PHR_ERRORS, REG_RS_FAILS, REG_LAST_PHR};
    values = '{ID_VALUE, CTRL_RESET, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    for (int i = 0; i < 10; i++) begin
        axil_expect(addresses[i], values[i], what);
    end
endtask

task automatic check_irq_line(input bit expected, input string what);
    wait_aclk(3);
    if (s_axil_irq !== expected) begin
        fail($sformatf("%s: s_axil_irq %b, expected %b", what, s_axil_irq, expected));
    end
endtask

task automatic regs_access();
    logic [31:0] data;
    logic [7:0]  unlisted [6];
    logic [7:0]  read_only [8];

    read_only = '{REG_ID, REG_STATUS, REG_FRAMES, REG_FCS_FAILS, REG_PHR_ERRORS, REG_RS_FAILS, REG_LAST_PHR,
                  REG_IRQ_STATUS};
    check_reset_values("reset value");

    // CTRL fields and byte strobes
    axil_write(REG_CTRL, 32'hFFFF_FFFF, 4'hF);
    axil_expect(REG_CTRL, 32'h0000_FF01, "CTRL written with ones");
    axil_write(REG_CTRL, 32'h0000_0000, 4'b0010);
    axil_expect(REG_CTRL, 32'h0000_0001, "CTRL byte 1 cleared alone");
    axil_write(REG_CTRL, 32'h0000_3400, 4'b0001);
    axil_expect(REG_CTRL, 32'h0000_0000, "CTRL byte 0 cleared alone");
    axil_write(REG_CTRL, 32'h0000_3401, 4'b1100);
    axil_expect(REG_CTRL, 32'h0000_0000, "CTRL with strobes on unused bytes");
    axil_write(REG_CTRL, CTRL_RESET, 4'hF);

    // IRQ_ENABLE
    axil_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF);
    axil_expect(REG_IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE written with ones");
    axil_write(REG_IRQ_ENABLE, 32'h0, 4'hF);

    // read-only registers ignore writes
    foreach (read_only[i]) begin
        axil_write(read_only[i], 32'hFFFF_FFFF, 4'hF);
    end
    check_reset_values("after writes to read-only registers");

    // address bits 1:0 ignored
    axil_expect(REG_ID | 8'h3, ID_VALUE, "ID at an unaligned address");
    axil_write(REG_CTRL | 8'h2, 32'h0000_3300, 4'hF);
    axil_expect(REG_CTRL, 32'h0000_3300, "CTRL written at an unaligned address");
    axil_write(REG_CTRL, CTRL_RESET, 4'hF);

    // unlisted addresses
    unlisted = '{8'h2C, 8'h30, 8'h40, 8'h80, 8'hF0, 8'hFC};
    foreach (unlisted[i]) begin
        axil_write(unlisted[i], 32'hFFFF_FFFF, 4'hF);
        axil_expect(unlisted[i], 32'h0, "unlisted address");
    end
    check_reset_values("after writes to unlisted addresses");

    // a write and a read of one register in one cycle
    for (int trial = 0; trial < 4; trial++) begin
        logic [31:0] old_ctrl;
        logic [31:0] new_ctrl;
        old_ctrl = CTRL_RESET | 32'(trial);
        new_ctrl = 32'h0000_2200 | 32'(~trial & 1);
        axil_write(REG_CTRL, old_ctrl, 4'hF);
        fork
            axil_write(REG_CTRL, new_ctrl, 4'hF);
            begin
                wait_aclk(trial / 2);
                axil_read(REG_CTRL, data);
            end
        join
        if (axil_read_edge <= axil_write_edge && data !== old_ctrl) begin
            fail($sformatf("read in the cycle of a write (or before) returned %h, expected the old %h", data, old_ctrl));
        end
        if (axil_read_edge > axil_write_edge && data !== old_ctrl && data !== new_ctrl) begin
            fail($sformatf("read after a write returned %h, expected %h or %h", data, old_ctrl, new_ctrl));
        end
        axil_expect(REG_CTRL, new_ctrl, "CTRL after concurrent read");
    end
    axil_write(REG_CTRL, CTRL_RESET, 4'hF);
endtask

// An event on a chosen clk edge: one PHR in error, sent so that its beat 20
// is taken a fixed number of edges after a chosen s_axil_aclk edge.
int error_packet = -1;

task automatic find_error_packet();
    load_case("phr");
    error_packet = -1;
    for (int p = 0; p < packet_count; p++) begin
        if (error_packet < 0 && packet_error(p)) error_packet = p;
    end
    if (error_packet < 0) begin
        fail("case phr has no PHR in error");
    end
endtask

task automatic send_error_phr(input int delay_clk);
    @(posedge s_axil_aclk);
    repeat (delay_clk) @(posedge clk);
    source_position = packet_first[error_packet];
    source_end = packet_first[error_packet] + PHR_BEATS;
    source_wait = 1'b0;
    source_run = 1'b1;
endtask

// IRQ_STATUS.PHR_ERROR read at sweep of s_axil_aclk edges after the packet
// start gives the first edge that sees the event. A clear whose effect lands
// on or before that edge must leave the bit set, a later one must clear it.
task automatic irq_meets_clear(input int phase);
    logic [31:0] data;
    longint      start_edge;
    longint      access_edge;
    int          first_seen;
    int          write_delay;
    int          event_count;

    axil_write(REG_IRQ_ENABLE, 32'h0, 4'hF);

    // when a write becomes visible to a read
    write_delay = -1;
    for (int gap = 0; gap < 4 && write_delay < 0; gap++) begin
        axil_write(REG_IRQ_ENABLE, 32'h0, 4'hF);
        fork
            axil_write(REG_IRQ_ENABLE, 32'h5, 4'hF);
            begin
                wait_aclk(gap);
                axil_read(REG_IRQ_ENABLE, data);
            end
        join
        if (data === 32'h5) write_delay = int'(axil_read_edge - axil_write_edge);
    end
    if (write_delay < 0) begin
        fail("a write to IRQ_ENABLE was not visible to a read within four cycles");
        return;
    end
    axil_write(REG_IRQ_ENABLE, 32'h0, 4'hF);

    // when the event becomes visible
    count_clear();
    event_count = 0;
    first_seen = -1;
    for (int offset = 4; offset < 60 && first_seen < 0; offset++) begin
        axil_write(REG_IRQ_STATUS, 32'hF, 4'hF);
        wait_clk(8);
        fork
            send_error_phr(phase);
            begin
                @(posedge s_axil_aclk);
                start_edge = aclk_edges;
                while (aclk_edges < start_edge + longint'(offset) - 1) @(posedge s_axil_aclk);
                axil_read(REG_IRQ_STATUS, data);
                access_edge = axil_read_edge;
            end
        join
        wait_traffic_done(2000);
        event_count++;
        if (data[IRQ_PHR_ERROR] === 1'b1) begin
            first_seen = int'(access_edge - start_edge);
            if (offset == 4) fail("PHR_ERROR seen by the earliest read, the sweep starts too late");
        end
    end
    if (first_seen < 0) begin
        fail("PHR_ERROR never seen in IRQ_STATUS");
        return;
    end

    // clears around the event
    for (int offset = first_seen - write_delay - 8; offset <= first_seen - write_delay + 2; offset++) begin
        bit expected;
        axil_write(REG_IRQ_STATUS, 32'hF, 4'hF);
        wait_clk(8);
        fork
            send_error_phr(phase);
            begin
                @(posedge s_axil_aclk);
                start_edge = aclk_edges;
                while (aclk_edges < start_edge + longint'(offset) - 1) @(posedge s_axil_aclk);
                axil_write(REG_IRQ_STATUS, 32'(1 << IRQ_PHR_ERROR), 4'hF);
                access_edge = axil_write_edge;
            end
        join
        wait_traffic_done(2000);
        event_count++;
        axil_read(REG_IRQ_STATUS, data);
        expected = int'(access_edge - start_edge) + write_delay <= first_seen;
        $display("clear at edge %0d, event seen from edge %0d: PHR_ERROR %b", access_edge - start_edge, first_seen, data[IRQ_PHR_ERROR]);
        if (data[IRQ_PHR_ERROR] !== expected) begin
            fail($sformatf("PHR_ERROR event visible at edge %0d, clear written at edge %0d (visible %0d later): bit %b, expected %b",
                           first_seen, access_edge - start_edge, write_delay, data[IRQ_PHR_ERROR], expected));
        end
    end
    check_counters(0, 0, event_count, 0, "PHR errors sent on one phase");
endtask

task automatic regs_events();
    // counters, IRQ_STATUS and LAST_PHR against a case
    axil_write(REG_IRQ_ENABLE, 32'hF, 4'hF);
    run_case("short", -1);
    check_irq_line(meta_frames + meta_fcs_fails + meta_phr_errors + meta_rs_fails != 0, "enabled events");

    // each bit clears alone, and the line follows the enables
    axil_write(REG_IRQ_STATUS, 32'hF, 4'hF);
    check_irq_line(1'b0, "all bits cleared");
    axil_expect(REG_IRQ_STATUS, 32'h0, "all bits cleared");

    find_error_packet();
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
        axil_write(REG_IRQ_ENABLE, 32'(1 << bit_index), 4'hF);
        count_clear();
        send_error_phr(0);
        wait_traffic_done(2000);
        check_irq_line(bit_index == IRQ_PHR_ERROR, $sformatf("PHR error with enable bit %0d", bit_index));
        axil_expect(REG_IRQ_STATUS, 32'(1 << IRQ_PHR_ERROR), "PHR error");
        axil_write(REG_IRQ_STATUS, 32'(~(1 << IRQ_PHR_ERROR)), 4'hF);
        axil_expect(REG_IRQ_STATUS, 32'(1 << IRQ_PHR_ERROR), "clear of other bits");
        axil_write(REG_IRQ_STATUS, 32'(1 << IRQ_PHR_ERROR), 4'hF);
        axil_expect(REG_IRQ_STATUS, 32'h0, "clear of PHR_ERROR");
        check_irq_line(1'b0, "after clear");
        axil_expect(REG_PHR_ERRORS, 32'h1, "one PHR error");
        axil_expect(REG_LAST_PHR, {15'h0, cfg_mem[error_packet][13], 3'h0, cfg_mem[error_packet][12:0]},
                    "LAST_PHR after a PHR error");
    end
    axil_write(REG_IRQ_ENABLE, 32'h0, 4'hF);

    // COUNT_CLEAR
    axil_write(REG_COUNT_CLEAR, 32'h0, 4'hF);
    wait_clk(16);
    axil_expect(REG_PHR_ERRORS, 32'h1, "COUNT_CLEAR written with 0");
    count_clear();
    check_counters(0, 0, 0, 0, "COUNT_CLEAR");

    // events on both clk phases, and a clear meeting an event
    cfg_phase_seen[0] = 1'b0;
    cfg_phase_seen[1] = 1'b0;
    irq_meets_clear(0);
    irq_meets_clear(1);
    if (!cfg_phase_seen[0] || !cfg_phase_seen[1]) begin
        fail($sformatf("PHR error events seen on clk phases %b%b only, both needed",
                       cfg_phase_seen[1], cfg_phase_seen[0]));
    end

    // frames ending on both phases
    for (int shift = 0; shift < 2; shift++) begin
        load_case("short");
        begin_case("short", meta_drop);
        source_gap_pct = 0;
        for (int p = 0; p < packet_count; p++) begin
            expect_packets(p, p + 1, meta_drop == 1);
            @(posedge s_axil_aclk);
            repeat (shift + p) @(posedge clk);
            source_start(packet_first[p], p + 1 < packet_count ? packet_first[p + 1] : beat_count);
            wait_traffic_done(DRAIN_CYCLES);
        end
        check_counters(meta_frames, meta_fcs_fails, meta_phr_errors, meta_rs_fails, "packets one by one");
    end
    $display("frames ended on clk phases %b%b", sink_phase_seen[1], sink_phase_seen[0]);
endtask

// STATUS.busy before a frame streams
// The frame waits in its frame buffer there, so busy must read 1 on every
// clk edge from the packet's last beat to the frame's first stream beat.
localparam int BUSY_WINDOW = 12;
localparam int READ_LEAD   = 6;

longint stream_first_edge = -1;
bit     stream_watch = 1'b0;

always @(negedge clk) begin : stream_start_monitor
    if (stream_watch && stream_first_edge < 0 && m_axis_tvalid === 1'b1) begin
        stream_first_edge = clk_edges;
    end
end

task automatic busy_probe(input int packet, input int shift, input int read_at, output longint latency,
                          output longint read_offset, output logic busy, output bit judged);
    longint      start_edge;
    longint      last_beat_edge;
    longint      read_edge;
    logic [31:0] data;

    stream_first_edge = -1;
    stream_watch = 1'b1;
    read_edge = -1;
    data = 'x;
    expect_packets(packet, packet + 1, 1'b0);
    @(posedge s_axil_aclk);
    repeat (shift) @(posedge clk);
    start_edge = clk_edges;
    source_start(packet_first[packet], packet + 1 < packet_count ? packet_first[packet + 1] : beat_count);
    fork
        begin
            while (!source_done()) @(negedge clk);
            last_beat_edge = clk_edges;
        end
        begin
            if (read_at >= 0) begin
                while (clk_edges < start_edge + read_at) @(negedge clk);
                axil_read(REG_STATUS, data);
                read_edge = axil_read_clk_edge;
                if (data[STATUS_COUNT_LIMIT] !== count_limit_expected) begin
                    fail($sformatf("STATUS %h before a frame streams, COUNT_LIMIT must read %b", data, count_limit_expected));
                end
            end
        end
    join
    wait_traffic_done(DRAIN_CYCLES);
    stream_watch = 1'b0;

    latency = stream_first_edge - start_edge;
    read_offset = read_edge - stream_first_edge;
    busy = data[0];
    judged = stream_first_edge >= 0 && read_edge >= 0 && read_edge > last_beat_edge
             && read_offset >= -BUSY_WINDOW && read_offset <= 0;
    if (stream_first_edge < 0) begin
        fail($sformatf("packet %0d: no stream beat seen", packet));
    end
endtask

task automatic busy_before_stream();
    int     packet;
    longint latency [2];
    longint unused_offset;
    longint offset;
    logic   busy;
    bit     judged;
    bit     covered [BUSY_WINDOW + 1];
    string  missing;

    load_case("short");
    begin_case("short", 0);
    packet = first_frame_packet();
    if (packet < 0) begin
        fail("case short has no frame of two beats");
        return;
    end
    foreach (covered[i]) covered[i] = 1'b0;

    for (int shift = 0; shift < 2; shift++) begin
        busy_probe(packet, shift, -1, latency[shift], unused_offset, busy, judged);
        for (int read_at = int'(latency[shift]) - BUSY_WINDOW - READ_LEAD; read_at <= int'(latency[shift]); read_at += 2) begin
            longint probe_latency;
            busy_probe(packet, shift, read_at, probe_latency, offset, busy, judged);
            if (judged) begin
                covered[-offset] = 1'b1;
                if (busy !== 1'b1) begin
                    fail($sformatf("STATUS.busy %b read %0d cycles before the first stream beat of a frame", busy, -offset));
                end
            end
        end
    end

    missing = "";
    foreach (covered[i]) begin
        if (!covered[i]) missing = {missing, $sformatf(" %0d", i)};
    end
    if (missing != "") begin
        fail($sformatf("STATUS never read at these cycles before the first stream beat:%s", missing));
    end
    $display("STATUS.busy read on every cycle of the %0d before a frame streams, latency %0d and %0d cycles",
             BUSY_WINDOW, latency[0], latency[1]);
endtask

task automatic run_regs();
    regs_access();
    regs_events();
    busy_before_stream();
endtask

// ============================================================================
// Runs: counters and saturation
// ============================================================================

localparam int COUNTER_MAX = 65535;

// PHR errors back to back. The error PHR is offered again from its start
// beat right after each beat 20, so every start beat waits in the input
// stage for the header result, as in start_after_error. The loop is opened
// two cycles after the last PHR but one is taken, when the source has made
// its last jump.
task automatic send_error_burst(input int count, output real cycles_per_error);
    longint first_taken;
    longint first_edge;
    int     first;

    cycles_per_error = 0.0;
    if (error_packet < 0 || count < 1) return;
    first = packet_first[error_packet];
    first_taken = phr_taken;
    source_skip_from = count > 1 ? first + PHR_BEATS : -1;
    source_skip_to = first;
    source_start(first, first + PHR_BEATS);
    wait (phr_taken > first_taken);
    first_edge = clk_edges;
    if (count > 1) begin
        wait (phr_taken >= first_taken + count - 1);
        wait_clk(2);
        source_skip_from = -1;
        wait (phr_taken >= first_taken + count);
        cycles_per_error = real'(clk_edges - first_edge) / real'(count - 1);
    end
    wait_traffic_done(count * 64 + DRAIN_CYCLES);
    source_skip_to = -1;
    if (phr_taken != first_taken + count) begin
        fail($sformatf("error burst: %0d PHRs taken, %0d sent", phr_taken - first_taken, count));
    end
endtask

// PHR_ERRORS read while a burst runs. A read never falls below the one
// before it and never exceeds the PHRs taken so far, counted from base.
// STATUS is read after each count. COUNT_LIMIT must be 1 once the count
// read 65,535, and 0 while fewer than 65,535 PHR errors were sent.
task automatic poll_error_count(input longint base_taken, input int start_value, output int reads);
    logic [31:0] data;
    logic [31:0] status;
    longint      previous;
    longint      taken;
    previous = start_value;
    reads = 0;
    while (!poll_stop) begin
        axil_read(REG_PHR_ERRORS, data);
        taken = longint'(start_value) + phr_taken - base_taken;
        if (taken > COUNTER_MAX) taken = COUNTER_MAX;
        if (longint'(data) < previous || longint'(data) > taken) begin
            fail($sformatf("PHR_ERRORS read %0d after %0d, %0d PHR errors sent", data, previous, taken));
        end
        previous = data;
        reads++;

        axil_read(REG_STATUS, status);
        taken = longint'(start_value) + phr_taken - base_taken;
        if (previous == COUNTER_MAX && status[STATUS_COUNT_LIMIT] !== 1'b1) begin
            fail($sformatf("STATUS %h after PHR_ERRORS read %0d, COUNT_LIMIT must be set", status, previous));
        end
        if (taken < COUNTER_MAX && status[STATUS_COUNT_LIMIT] !== 1'b0) begin
            fail($sformatf("STATUS %h with %0d PHR errors sent, COUNT_LIMIT must be clear", status, taken));
        end
        wait_aclk(50 + random_below(200));
    end
endtask

task automatic error_burst_polled(input int count, input int start_value, output real cycles_per_error);
    longint base_taken;
    int     reads;
    base_taken = phr_taken;
    poll_stop = 1'b0;
    fork
        begin
            send_error_burst(count, cycles_per_error);
            poll_stop = 1'b1;
        end
        poll_error_count(base_taken, start_value, reads);
    join
    if (count > 1) begin
        $display("%0d PHR errors in a burst, %0.2f cycles each, PHR_ERRORS read %0d times", count, cycles_per_error, reads);
    end
endtask

// Cases run one after the other without a clear add up in every counter.
task automatic counts_add_up(input int phr_errors_before);
    int frames;
    int fcs_fails;
    int phr_errors;
    int rs_fails;
    string names [2];
    names = '{"phr", "drop_failed"};
    frames = 0;
    fcs_fails = 0;
    phr_errors = phr_errors_before;
    rs_fails = 0;
    foreach (names[i]) begin
        load_case(names[i]);
        set_ctrl(meta_threshold, meta_drop);
        for (int s = 0; s < stream_count; s++) begin
            expect_q.push_back(stream_mem[s][38:0]);
        end
        for (int f = 0; f < frame_first.size(); f++) begin
            for (int b = 0; b < frame_beats[f]; b++) begin
                expect_frame_q.push_back(f);
                expect_beat_q.push_back(b);
            end
        end
        source_start(0, beat_count);
        wait_traffic_done(beat_count * 4 + DRAIN_CYCLES);
        frames += meta_frames;
        fcs_fails += meta_fcs_fails;
        phr_errors += meta_phr_errors;
        rs_fails += meta_rs_fails;
        check_counters(frames, fcs_fails, phr_errors, rs_fails, {"counts added up to case ", names[i]});
    end
    axil_write(REG_CTRL, CTRL_RESET, 4'hF);
endtask

// A COUNT_CLEAR write swept over one PHR error. An early clear leaves the
// count at 1 and a late one at 0, and a clear that meets the count loses it,
// so PHR_ERRORS must read 1 up to some edge of the write and 0 from there on.
task automatic clear_meets_error(input int phase);
    logic [31:0] data;
    longint      start_edge;
    longint      access_edge;
    int          last_one;
    int          first_zero;
    bit          zero_seen;

    last_one = -1;
    first_zero = -1;
    zero_seen = 1'b0;
    for (int offset = 1; offset <= 32; offset++) begin
        count_clear();
        fork
            send_error_phr(phase);
            begin
                @(posedge s_axil_aclk);
                start_edge = aclk_edges;
                while (aclk_edges < start_edge + longint'(offset) - 1) @(posedge s_axil_aclk);
                axil_write(REG_COUNT_CLEAR, 32'h1, 4'hF);
                access_edge = axil_write_edge - start_edge;
            end
        join
        wait_traffic_done(2000);
        wait_clk(16);
        axil_read(REG_PHR_ERRORS, data);
        if (data === 32'h1 && !zero_seen) begin
            last_one = int'(access_edge);
        end else if (data === 32'h0) begin
            if (!zero_seen) first_zero = int'(access_edge);
            zero_seen = 1'b1;
        end else begin
            fail($sformatf("COUNT_CLEAR at edge %0d of a PHR error: PHR_ERRORS read %0d, %s", access_edge, data,
                           zero_seen ? "expected 0 after a clear that lost the count" : "expected 0 or 1"));
        end
    end
    if (last_one < 0 || first_zero < 0) begin
        fail($sformatf("COUNT_CLEAR swept over a PHR error on phase %0d: last edge counting %0d, first edge losing %0d, both needed",
                       phase, last_one, first_zero));
    end
    $display("COUNT_CLEAR against a PHR error on phase %0d: counted with the write at edge %0d, lost from edge %0d",
             phase, last_one, first_zero);
endtask

task automatic run_counters();
    real cycles;

    find_error_packet();
    count_clear();
    axil_write(REG_IRQ_STATUS, 32'hF, 4'hF);

    // a burst of PHR errors and a second one on top
    error_burst_polled(300, 0, cycles);
    $display("FIGURE phr_error_cycles %0.2f", cycles);
    check_counters(0, 0, 300, 0, "after 300 PHR errors");
    axil_expect(REG_IRQ_STATUS, 32'(1 << IRQ_PHR_ERROR), "after 300 PHR errors");
    axil_expect(REG_LAST_PHR, {15'h0, cfg_mem[error_packet][13], 3'h0, cfg_mem[error_packet][12:0]},
                "LAST_PHR after 300 PHR errors");
    error_burst_polled(5, 300, cycles);
    check_counters(0, 0, 305, 0, "after 305 PHR errors");

    // cases on top of the burst, then a clear of all four
    counts_add_up(305);
    count_clear();
    check_counters(0, 0, 0, 0, "COUNT_CLEAR after the cases");

    // a clear that meets a count, on both clk phases
    find_error_packet();
    clear_meets_error(0);
    clear_meets_error(1);
endtask

// PHR_ERRORS driven to 65,535 through the ports, then held by further
// events and by a frame, and cleared by COUNT_CLEAR. STATUS.COUNT_LIMIT
// follows the count, and a core reset at the end clears the counters and
// STATUS.
localparam logic [31:0] STATUS_AT_LIMIT = 32'(1 << STATUS_COUNT_LIMIT);

task automatic run_saturation();
    real    cycles;
    longint start_edge;
    int     frame_packet;
    int     fcs_fails;

    start_edge = clk_edges;
    find_error_packet();
    count_clear();
    axil_write(REG_IRQ_STATUS, 32'hF, 4'hF);

    error_burst_polled(COUNTER_MAX - 1, 0, cycles);
    check_counters(0, 0, COUNTER_MAX - 1, 0, "one below the limit");
    axil_expect(REG_STATUS, 32'h0, "COUNT_LIMIT one below the limit");
    count_limit_expected = 1'b1;
    error_burst_polled(1, COUNTER_MAX - 1, cycles);
    check_counters(0, 0, COUNTER_MAX, 0, "at the limit");
    axil_expect(REG_STATUS, STATUS_AT_LIMIT, "COUNT_LIMIT at the limit");

    // further errors and a good frame
    error_burst_polled(3, COUNTER_MAX, cycles);
    check_counters(0, 0, COUNTER_MAX, 0, "three PHR errors past the limit");
    axil_expect(REG_STATUS, STATUS_AT_LIMIT, "COUNT_LIMIT three PHR errors past the limit");
    load_case("short");
    frame_packet = first_frame_packet();
    if (frame_packet < 0) begin
        fail("case short has no frame of two beats");
        return;
    end
    fcs_fails = frame_fcs_passed(packet_frame[frame_packet]) ? 0 : 1;
    send_packet(frame_packet);
    wait_traffic_done(DRAIN_CYCLES);
    check_counters(1, fcs_fails, COUNTER_MAX, 0, "a frame with PHR_ERRORS at the limit");
    axil_expect(REG_IRQ_STATUS, 32'(1 << IRQ_PHR_ERROR) | 32'(1 << IRQ_FRAME_DONE) | 32'(fcs_fails << IRQ_FCS_FAIL),
                "at the limit");
    axil_expect(REG_STATUS, STATUS_AT_LIMIT, "COUNT_LIMIT after a frame at the limit");

    // COUNT_CLEAR from the limit, and counting again
    count_clear();
    count_limit_expected = 1'b0;
    check_counters(0, 0, 0, 0, "COUNT_CLEAR at the limit");
    axil_expect(REG_STATUS, 32'h0, "COUNT_LIMIT after COUNT_CLEAR at the limit");
    find_error_packet();
    error_burst_polled(1, 0, cycles);
    check_counters(0, 0, 1, 0, "one PHR error after the clear");
    axil_expect(REG_STATUS, 32'h0, "COUNT_LIMIT one PHR error after the clear");

    // core reset, which clears the counters and STATUS
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_window = 1'b1;
    wait_clk(RESET_CYCLES);
    rst_n = 1'b1;
    wait_clk(RESET_LAG + 1);
    core_reset_window = 1'b0;
    cfg_held = '0;
    check_counters(0, 0, 0, 0, "core reset after the limit");
    axil_expect(REG_STATUS, 32'h0, "COUNT_LIMIT after a core reset");
    $display("FIGURE saturation_cycles %0d", clk_edges - start_edge);
endtask

// ============================================================================
// Run: memory BIST
// ============================================================================

longint ready_low_cycles = 0;
bit     ready_low_count = 1'b0;
real    ready_rise_ns [$];
real    ready_fall_ns [$];
bit     ready_level = 1'b0;
real    bist_active_ns = -1.0;
real    bist_active_last_ns = -1.0;
bit     bist_ready_check = 1'b1;

localparam real BIST_MARGIN_NS = 400.0;

always @(negedge clk) begin : bist_monitor
    if (ready_low_count && sym_ready === 1'b0) begin
        ready_low_cycles = ready_low_cycles + 1;
    end
    if (sym_ready === 1'b1 && !ready_level) begin
        ready_rise_ns.push_back($realtime);
    end
    if (sym_ready !== 1'b1 && ready_level) begin
        ready_fall_ns.push_back($realtime);
    end
    ready_level = sym_ready === 1'b1;
end

function automatic void ready_history_clear();
    ready_rise_ns.delete();
    ready_fall_ns.delete();
    if (ready_level) ready_rise_ns.push_back($realtime);
endfunction

function automatic bit ready_high_between(input real from_ns, input real to_ns);
    for (int i = 0; i < ready_rise_ns.size(); i++) begin
        real fall;
        fall = i < ready_fall_ns.size() ? ready_fall_ns[i] : $realtime;
        if (ready_rise_ns[i] < to_ns && fall > from_ns) return 1'b1;
    end
    return 1'b0;
endfunction

// Status through the TAP. Between two polls that both see a BIST requested
// or running, sym_ready must have stayed low, with a margin for the status
// crossing into the tck domain.
task automatic bist_poll(output logic [15:0] status);
    bist_status(status);
    if (status[BIST_REQUESTED] === 1'b1 || status[BIST_RUNNING] === 1'b1) begin
        if (bist_ready_check && bist_active_ns >= 0.0
            && ready_high_between(bist_active_ns + BIST_MARGIN_NS, tap_capture_ns - BIST_MARGIN_NS)) begin
            fail($sformatf("sym_ready high between %0.0f ns and %0.0f ns while a BIST was requested or running",
                           bist_active_ns + BIST_MARGIN_NS, tap_capture_ns - BIST_MARGIN_NS));
        end
        bist_active_ns = tap_capture_ns;
        bist_active_last_ns = tap_capture_ns;
    end else begin
        bist_active_ns = -1.0;
    end
endtask

task automatic bist_expect_status(input logic [15:0] expected, input string what);
    logic [15:0] status;
    bist_poll(status);
    if (status !== expected) begin
        fail($sformatf("%s: BIST_STATUS %h, expected %h", what, status, expected));
    end
endtask

task automatic bist_wait_end(output logic [15:0] status, input int limit_us);
    real start_ns;
    start_ns = $realtime;
    forever begin
        bist_poll(status);
        if (status[BIST_REQUESTED] !== 1'b1 && status[BIST_RUNNING] !== 1'b1) break;
        if ($realtime - start_ns > limit_us * 1000.0) begin
            fail($sformatf("BIST still running after %0d us, status %h", limit_us, status));
            break;
        end
    end
endtask

// A BIST from an idle decoder, timed by the cycles that sym_ready is low.
task automatic bist_run(input logic [1:0] algorithms, input logic [9:0] memories, input bit go_no_go,
                        output longint cycles, input string what);
    logic [15:0] status;
    logic [15:0] captured;
    ready_low_cycles = 0;
    ready_low_count = 1'b1;
    ready_history_clear();
    bist_active_ns = -1.0;
    bist_ctrl(bist_word(algorithms, memories, go_no_go, 1'b1, 1'b0), captured);
    bist_wait_end(status, 2000);
    wait_clk(8);
    ready_low_count = 1'b0;
    cycles = ready_low_cycles;
    if (status !== 16'h0004) begin
        fail($sformatf("%s: BIST ended with status %h, expected DONE alone (%h)", what, status, 16'h0004));
    end
    $display("%s: sym_ready low for %0d cycles", what, cycles);
endtask

task automatic bist_check_results(input string what);
    logic [127:0] out;
    for (int index = 0; index < 16; index++) begin
        if (index < 10 || index == 10 || index == 15) begin
            tap_ir(IR_BIST_SELECT);
            tap_dr_length(4, 128'(index), out, "BIST_SELECT");
            tap_dr(4, 128'(index), out);
            if (out[3:0] !== 4'(index)) begin
                fail($sformatf("BIST_SELECT read %0d, written %0d", out[3:0], index));
            end
            tap_ir(IR_BIST_RESULT);
            tap_dr_length(82, 128'h0, out, "BIST_RESULT");
            if (out[81:0] !== 82'h0) begin
                fail($sformatf("%s: BIST_RESULT of memory %0d is %h, expected 0", what, index, out[81:0]));
            end
        end
    end
endtask

task automatic send_packet(input int packet);
    expect_packets(packet, packet + 1, 1'b0);
    source_start(packet_first[packet], packet + 1 < packet_count ? packet_first[packet + 1] : beat_count);
endtask

function automatic int first_frame_packet();
    for (int p = 0; p < packet_count; p++) begin
        if (packet_frame[p] >= 0 && frame_beats[packet_frame[p]] >= 2) return p;
    end
    return -1;
endfunction

task automatic run_mbist();
    logic [127:0] out;
    logic [15:0]  captured;
    logic [15:0]  status;
    logic [31:0]  data;
    longint       march_cycles;
    longint       checker_cycles;
    longint       both_cycles;
    longint       survivor_cycles;
    int           packet;
    logic [3:0]   unlisted_codes [5];
    logic [3:0]   other_codes [5];

    // IDCODE, BYPASS and the instruction register
    tap_trst_assert();
    repeat (3) @(posedge tck);
    tap_release_read_idcode();
    tap_ir(IR_IDCODE);
    tap_dr_length(32, 128'h0, out, "IDCODE");
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %h", out[31:0]));
    tap_ir(IR_BYPASS);
    tap_dr_length(1, 128'h1, out, "BYPASS");
    if (out[0] !== 1'b0) fail("BYPASS captured 1");
    unlisted_codes = '{4'b0000, 4'b0010, 4'b0111, 4'b1100, 4'b1110};
    other_codes = '{IR_IDCODE, IR_BYPASS, IR_BIST_STATUS, IR_BIST_RESULT, 4'b0101};
    foreach (unlisted_codes[i]) begin
        tap_ir(unlisted_codes[i]);
        tap_dr_length(1, 128'h0, out, $sformatf("instruction %b", unlisted_codes[i]));
        if (out[0] !== 1'b0) fail($sformatf("instruction %b: BYPASS captured 1", unlisted_codes[i]));
    end
    tap_logic_reset();
    tap_dr_length(32, 128'h0, out, "IDCODE after Test-Logic-Reset");
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after Test-Logic-Reset %h", out[31:0]));

    // control and select registers
    tap_ir(IR_BIST_STATUS);
    tap_dr_length(16, 128'h0, out, "BIST_STATUS");
    if (out[15:0] !== 16'h0) fail($sformatf("BIST_STATUS after reset %h", out[15:0]));
    bist_ctrl(bist_word(2'b11, ALL_MEMORIES, 1'b1, 1'b0, 1'b0), captured);
    bist_ctrl(bist_word(2'b01, 10'h155, 1'b0, 1'b0, 1'b0), captured);
    if (captured !== bist_word(2'b11, ALL_MEMORIES, 1'b1, 1'b0, 1'b0)) begin
        fail($sformatf("BIST_CTRL read %h, written %h", captured, bist_word(2'b11, ALL_MEMORIES, 1'b1, 1'b0, 1'b0)));
    end
    bist_ctrl(bist_word(2'b01, 10'h155, 1'b0, 1'b0, 1'b0), captured);
    if (captured !== bist_word(2'b01, 10'h155, 1'b0, 1'b0, 1'b0)) begin
        fail($sformatf("BIST_CTRL read %h, written %h", captured, bist_word(2'b01, 10'h155, 1'b0, 1'b0, 1'b0)));
    end
    tap_ir(IR_BIST_CTRL);
    tap_dr_length(16, 128'(bist_word(2'b10, 10'h2AA, 1'b1, 1'b0, 1'b0)), out, "BIST_CTRL");
    if (out[15:0] !== bist_word(2'b01, 10'h155, 1'b0, 1'b0, 1'b0)) begin
        fail($sformatf("BIST_CTRL read %h", out[15:0]));
    end
    wait_clk(64);
    bist_expect_status(16'h0000, "settings written without START");

    // Update-DR of other instructions leaves BIST_CTRL and BIST_SELECT alone
    tap_ir(IR_BIST_SELECT);
    tap_dr(4, 128'hA, out);
    foreach (other_codes[i]) begin
        tap_ir(other_codes[i]);
        tap_dr(16, {128{1'b1}}, out);
    end
    bist_ctrl(bist_word(2'b10, 10'h2AA, 1'b1, 1'b0, 1'b0), captured);
    if (captured !== bist_word(2'b10, 10'h2AA, 1'b1, 1'b0, 1'b0)) begin
        fail($sformatf("BIST_CTRL read %h after other data registers were shifted, written %h",
                       captured, bist_word(2'b10, 10'h2AA, 1'b1, 1'b0, 1'b0)));
    end
    tap_ir(IR_BIST_SELECT);
    tap_dr(4, 128'h0, out);
    if (out[3:0] !== 4'hA) fail($sformatf("BIST_SELECT read %h after other data registers were shifted, written A", out[3:0]));

    // shifts with a pause, and a capture without a shift
    tap_pause_at = 2;
    tap_ir(IR_IDCODE);
    tap_pause_at = 13;
    tap_dr_length(32, 128'h0, out, "IDCODE with a pause");
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE read with a pause %h", out[31:0]));
    tap_pause_at = -1;
    tap_ir(IR_BIST_CTRL);
    tap_run(TAP_CAPTURE_DR, 0, '0, out);
    bist_ctrl(bist_word(2'b10, 10'h2AA, 1'b1, 1'b0, 1'b0), captured);
    if (captured !== bist_word(2'b10, 10'h2AA, 1'b1, 1'b0, 1'b0)) begin
        fail($sformatf("BIST_CTRL read %h after a capture without a shift", captured));
    end
    wait_clk(64);
    bist_expect_status(16'h0000, "capture of BIST_CTRL without a shift");

    // fault-free runs: algorithm masks change the run length
    bist_run(2'b01, ALL_MEMORIES, 1'b0, march_cycles, "March C-, all memories");
    bist_check_results("March C-");
    axil_expect(REG_STATUS, 32'h0, "STATUS after BIST");
    bist_run(2'b10, ALL_MEMORIES, 1'b0, checker_cycles, "checkerboard, all memories");
    bist_run(2'b11, ALL_MEMORIES, 1'b1, both_cycles, "both algorithms, go/no-go");
    bist_run(2'b01, SV_MEMORIES, 1'b0, survivor_cycles, "March C-, survivor banks");
    if (march_cycles - checker_cycles < 3072 - 8 || march_cycles - checker_cycles > 3072 + 8) begin
        fail($sformatf("March C- took %0d cycles more than checkerboard, expected 3072 (6 x 512)",
                       march_cycles - checker_cycles));
    end
    if (both_cycles - march_cycles < 2048 - 8 || both_cycles - march_cycles > 2048 + 8) begin
        fail($sformatf("both algorithms took %0d cycles more than March C-, expected 2048 (4 x 512)",
                       both_cycles - march_cycles));
    end
    if (march_cycles < 5120) begin
        fail($sformatf("March C- on 512 words took %0d cycles, at least 5120 expected", march_cycles));
    end

    // exact lengths at sym_ready from an idle decoder
    if (march_cycles != 10 * 512 + 23) begin
        fail($sformatf("March C- held sym_ready low for %0d cycles, expected %0d", march_cycles, 10 * 512 + 23));
    end
    if (checker_cycles != 4 * 512 + 23) begin
        fail($sformatf("checkerboard held sym_ready low for %0d cycles, expected %0d", checker_cycles, 4 * 512 + 23));
    end
    if (both_cycles != 14 * 512 + 23) begin
        fail($sformatf("both algorithms held sym_ready low for %0d cycles, expected %0d", both_cycles, 14 * 512 + 23));
    end
    if (survivor_cycles != 10 * 256 + 23) begin
        fail($sformatf("March C- on the survivor banks held sym_ready low for %0d cycles, expected %0d",
                       survivor_cycles, 10 * 256 + 23));
    end
    if (survivor_cycles > march_cycles + 8) begin
        fail($sformatf("March C- on the survivor banks took %0d cycles, longer than on all memories (%0d)",
                       survivor_cycles, march_cycles));
    end
    $display("FIGURE bist_march_cycles %0d", march_cycles);

    // START while running is ignored
    ready_low_cycles = 0;
    ready_low_count = 1'b1;
    bist_ctrl(bist_word(2'b01, ALL_MEMORIES, 1'b0, 1'b1, 1'b0), captured);
    wait_clk(2000);
    bist_ctrl(bist_word(2'b11, ALL_MEMORIES, 1'b0, 1'b1, 1'b0), captured);
    bist_wait_end(status, 2000);
    wait_clk(8);
    ready_low_count = 1'b0;
    if (status !== 16'h0004) fail($sformatf("second START: status %h, expected DONE alone", status));
    if (ready_low_cycles > march_cycles + 8 || ready_low_cycles < march_cycles - 8) begin
        fail($sformatf("START during a BIST changed its length to %0d cycles from %0d", ready_low_cycles, march_cycles));
    end

    // STOP ends a BIST, and a frame decodes afterwards
    load_case("short");
    set_ctrl(meta_threshold, 0);
    packet = first_frame_packet();
    bist_ctrl(bist_word(2'b01, ALL_MEMORIES, 1'b0, 1'b1, 1'b0), captured);
    wait_clk(1500);
    bist_poll(status);
    if (status[BIST_RUNNING] !== 1'b1) fail($sformatf("BIST not running before STOP, status %h", status));
    bist_ctrl(bist_word(2'b01, ALL_MEMORIES, 1'b0, 1'b0, 1'b1), captured);
    bist_status(status);
    if (status[BIST_RUNNING] !== 1'b0 || status[BIST_REQUESTED] !== 1'b0 || status[BIST_ABORTED] !== 1'b1
        || status[BIST_FAIL] !== 1'b0) begin
        fail($sformatf("after STOP: BIST_STATUS %h, expected ABORTED without RUNNING or FAIL", status));
    end
    bist_ctrl(bist_word(2'b01, ALL_MEMORIES, 1'b0, 1'b0, 1'b1), captured);
    bist_expect_status(status, "STOP with no BIST running");
    if (packet >= 0) begin
        send_packet(packet);
        wait_traffic_done(DRAIN_CYCLES);
    end

    // TAP reset ends a BIST
    bist_ctrl(bist_word(2'b11, ALL_MEMORIES, 1'b0, 1'b1, 1'b0), captured);
    wait_clk(1500);
    tap_trst_assert();
    repeat (3) @(posedge tck);
    tap_release_read_idcode();
    bist_status(status);
    if (status[BIST_RUNNING] !== 1'b0 || status[BIST_REQUESTED] !== 1'b0 || status[BIST_ABORTED] !== 1'b1) begin
        fail($sformatf("after TAP reset: BIST_STATUS %h, expected ABORTED without RUNNING", status));
    end
    if (packet >= 0) begin
        send_packet(packet);
        wait_traffic_done(DRAIN_CYCLES);
    end

    // core reset ends a BIST and clears its status
    bist_ctrl(bist_word(2'b01, ALL_MEMORIES, 1'b0, 1'b1, 1'b0), captured);
    wait_clk(1500);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_window = 1'b1;
    wait_clk(RESET_CYCLES);
    rst_n = 1'b1;
    wait_clk(RESET_LAG + 1);
    core_reset_window = 1'b0;
    cfg_held = '0;
    bist_expect_status(16'h0000, "after a core reset during a BIST");
    if (packet >= 0) begin
        send_packet(packet);
        wait_traffic_done(DRAIN_CYCLES);
    end

    // START while a frame is held at the stream: the BIST waits
    if (packet < 0) begin
        fail("case short has no frame of two beats");
    end else begin
        sink_hold = 1'b1;
        send_packet(packet);
        while (m_axis_tvalid !== 1'b1) wait_clk(1);
        wait_clk(16);
        bist_ctrl(bist_word(2'b01, ALL_MEMORIES, 1'b0, 1'b1, 1'b0), captured);
        ready_history_clear();
        bist_active_ns = -1.0;
        for (int poll = 0; poll < 3; poll++) begin
            bist_poll(status);
            if (status !== 16'h0001) begin
                fail($sformatf("START with a frame held: BIST_STATUS %h, expected REQUESTED alone", status));
            end
        end
        axil_read(REG_STATUS, data);
        if (data[1:0] !== 2'b11) begin
            fail($sformatf("STATUS %h while a frame is held and a BIST is requested, busy and BIST must be set", data));
        end
        if (data[STATUS_COUNT_LIMIT] !== count_limit_expected) begin
            fail($sformatf("STATUS %h while a frame is held and a BIST is requested, COUNT_LIMIT must read %b",
                           data, count_limit_expected));
        end

        // STOP of a requested BIST, then START again
        bist_ctrl(bist_word(2'b01, ALL_MEMORIES, 1'b0, 1'b0, 1'b1), captured);
        bist_poll(status);
        if (status[BIST_REQUESTED] !== 1'b0 || status[BIST_RUNNING] !== 1'b0 || status[BIST_ABORTED] !== 1'b1) begin
            fail($sformatf("STOP of a requested BIST: BIST_STATUS %h, expected ABORTED without REQUESTED", status));
        end
        ready_history_clear();
        bist_ctrl(bist_word(2'b01, ALL_MEMORIES, 1'b0, 1'b1, 1'b0), captured);
        bist_poll(status);
        if (status !== 16'h0001) begin
            fail($sformatf("START again with a frame held: BIST_STATUS %h, expected REQUESTED alone", status));
        end
        sink_hold = 1'b0;
        wait_traffic_done(DRAIN_CYCLES);
        bist_wait_end(status, 2000);
        if (status !== 16'h0004) fail($sformatf("BIST after the held frame: status %h", status));
        send_packet(packet);
        wait_traffic_done(DRAIN_CYCLES);
    end
endtask

// ============================================================================
// Runs: memory BIST against traffic
// ============================================================================

// Checkerboard on SB0, SB1 and SV0 to SV3, so D is 512.
localparam logic [1:0] TRAFFIC_ALGORITHMS  = 2'b10;
localparam logic [9:0] TRAFFIC_MEMORIES    = 10'h03F;
localparam int         TRAFFIC_BIST_CYCLES = 4 * 512 + 21;

// A DR scan posted on a falling tck edge is taken on the next rising edge
// and reaches Update-DR 20 rising edges later (3 to Shift-DR, 16 shifts,
// Exit1).
localparam real START_UPDATE_NS = 20.5 * TCK_PERIOD;

// Update-DR of START in case back_to_back, in clk cycles ahead of the last
// payload beat of packet 0 and after its beat 0, and the last offset of the
// sweep of case error_start, by which B must have started ahead of the BIST.
localparam int QUEUE_LEAD          = 40;
localparam int QUEUE_LEAD_SLACK    = 8;
localparam int QUEUE_PHR_OFFSET    = 2;
localparam int ERROR_START_LAST    = 24;

// clk edge n rises at (n - 0.5) periods
function automatic real edge_ns(input longint number);
    return (real'(number) - 0.5) * period_ns;
endfunction

function automatic longint edge_before(input real time_ns);
    return longint'($floor(time_ns / period_ns + 0.5 + 1.0e-6));
endfunction

function automatic longint cycles_after(input longint number, input real time_ns);
    return longint'($floor((edge_ns(number) - time_ns) / period_ns + 1.0e-6));
endfunction

function automatic longint cycles_before(input longint number, input real time_ns);
    return longint'($floor((time_ns - edge_ns(number)) / period_ns + 1.0e-6));
endfunction

function automatic void taken_edges_clear();
    foreach (beat_taken_edge[i]) beat_taken_edge[i] = -1;
    foreach (cfg_edge[i]) cfg_edge[i] = -1;
endfunction

// Posts the START on a falling tck edge with BIST_CTRL already the
// instruction, and gives its Update-DR time before the scan begins.
real start_update_ns = -1.0;
int  start_effect_cycles = -1;

task automatic traffic_start(input string what);
    logic [127:0] out;
    start_update_ns = $realtime + START_UPDATE_NS;
    tap_dr(16, 128'(bist_word(TRAFFIC_ALGORITHMS, TRAFFIC_MEMORIES, 1'b0, 1'b1, 1'b0)), out);
    if (tap_update_ns < start_update_ns - 0.001 || tap_update_ns > start_update_ns + 0.001) begin
        fail($sformatf("%s: Update-DR of START at %0.3f ns, the bench placed it at %0.3f ns",
                       what, tap_update_ns, start_update_ns));
    end
endtask

// The same BIST on an idle decoder holds sym_ready low for exactly two cycles
// more than its length, and gives the delay from Update-DR to sym_ready low.
task automatic traffic_reference();
    real    active_ns;
    real    done_ns;
    longint fall_edge;

    ready_low_cycles = 0;
    ready_low_count = 1'b1;
    ready_history_clear();
    tap_ir(IR_BIST_CTRL);
    @(negedge tck);
    traffic_start("reference BIST");
    traffic_bist_end("reference BIST", active_ns, done_ns);
    wait_clk(8);
    ready_low_count = 1'b0;
    if (ready_low_cycles != TRAFFIC_BIST_CYCLES + 2) begin
        fail($sformatf("reference BIST on an idle decoder held sym_ready low for %0d cycles, expected %0d",
                       ready_low_cycles, TRAFFIC_BIST_CYCLES + 2));
    end
    if (ready_fall_ns.size() == 0) begin
        fail("reference BIST: sym_ready never fell");
    end else begin
        fall_edge = longint'($floor(ready_fall_ns[0] / period_ns + 1.0e-6));
        start_effect_cycles = int'(cycles_after(fall_edge, start_update_ns));
        $display("reference BIST: sym_ready low for %0d cycles, from clk edge %0d, %0d cycles after Update-DR of START",
                 ready_low_cycles, fall_edge, cycles_after(fall_edge, start_update_ns));
    end
    bist_check_results("reference BIST");
endtask

// Polls BIST_STATUS until the BIST has ended and checks it passed. Gives the
// capture times of the last poll that saw it requested or running and of
// the poll that saw it end.
task automatic traffic_bist_end(input string what, output real active_ns, output real done_ns);
    logic [15:0] status;
    bist_active_ns = -1.0;
    bist_active_last_ns = -1.0;
    bist_wait_end(status, 200);
    active_ns = bist_active_last_ns;
    done_ns = tap_capture_ns;
    if (status !== 16'h0004) begin
        fail($sformatf("%s: BIST ended with status %h, expected DONE alone (%h)", what, status, 16'h0004));
    end
    if (active_ns < 0.0) begin
        fail($sformatf("%s: no poll saw the BIST requested or running", what));
    end
endtask

// A beat held back for the BIST is taken at the first clk edge with
// sym_ready high. It must come after the BIST has ended: not before the
// BIST's own length from Update-DR, nor before a poll that saw the BIST
// requested or running, and at the latest just after DONE was read.
task automatic traffic_resume_check(input longint taken_edge, input real active_ns, input real done_ns,
                                    input string what);
    if (taken_edge < 0) begin
        fail($sformatf("%s: never taken", what));
        return;
    end
    if (edge_ns(taken_edge) < start_update_ns + real'(TRAFFIC_BIST_CYCLES) * period_ns) begin
        fail($sformatf("%s: taken at clk edge %0d, %0d cycles after Update-DR of START, before a BIST of %0d cycles can end",
                       what, taken_edge, cycles_after(taken_edge, start_update_ns), TRAFFIC_BIST_CYCLES));
    end else if (edge_ns(taken_edge) < active_ns - BIST_MARGIN_NS) begin
        fail($sformatf("%s: taken at %0.3f ns while BIST_STATUS read requested or running at %0.3f ns",
                       what, edge_ns(taken_edge), active_ns));
    end
    if (edge_ns(taken_edge) > done_ns + BIST_MARGIN_NS) begin
        fail($sformatf("%s: taken at %0.3f ns, BIST_STATUS read DONE at %0.3f ns", what, edge_ns(taken_edge), done_ns));
    end
endtask

// Beats first to last-1 taken on consecutive clk edges
task automatic traffic_unbroken(input int first, input int last, input string what);
    for (int i = first + 1; i < last; i++) begin
        if (beat_taken_edge[i] != beat_taken_edge[i - 1] + 1) begin
            fail($sformatf("%s: beat %0d taken at clk edge %0d, beat %0d at %0d, sym_valid was high throughout",
                           what, i - 1, beat_taken_edge[i - 1], i, beat_taken_edge[i]));
            return;
        end
    end
endtask

// ----------------------------------------------------------------------------
// Run: mbist_back_to_back
// ----------------------------------------------------------------------------

// Packet 0 whole, and packet 1 only after the BIST
task automatic queue_checks(input int last, input real active_ns, input real done_ns, input string what);
    longint last_edge;
    longint next_edge;
    last_edge = beat_taken_edge[last];
    next_edge = beat_taken_edge[last + 1];
    if (next_edge == last_edge + 1) begin
        fail($sformatf("%s: sym_ready high in the cycle after the last payload beat of packet 0 (clk edge %0d), packet 1 beat 0 taken at the next edge",
                       what, last_edge));
    end
    traffic_resume_check(next_edge, active_ns, done_ns, {what, " packet 1 beat 0"});
    if (next_edge >= 0) begin
        $display("%s: packet 1 beat 0 taken %0d cycles after Update-DR, sym_ready low for %0d cycles after packet 0",
                 what, cycles_after(next_edge, start_update_ns), next_edge - last_edge - 1);
    end
endtask

// Four packets offered with sym_valid high in every cycle. The first START
// comes about 40 cycles before the end of packet 0, the second during its
// PHR. Packet 1 must wait for the BIST both times, and the second time the
// payload of packet 0 must also wait for its PHR result.
task automatic bist_back_to_back();
    int     last;
    int     requested;
    longint start_edge;
    longint lead;
    real    target_ns;
    real    active_ns;
    real    done_ns;

    load_case("back_to_back");
    if (meta_threshold != 16 || meta_drop != 0) begin
        fail("case back_to_back must use the reset value of CTRL");
    end
    if (packet_count < 2 || packet_payload_beats(0) != 210) begin
        fail("case back_to_back must start with two packets of 210 payload beats");
        return;
    end
    last = packet_first[1] - 1;
    traffic_reference();
    if (start_effect_cycles < 0) return;

    // START during the payload of packet 0
    begin_case("back_to_back", 0);
    taken_edges_clear();
    ready_history_clear();
    expect_packets(0, packet_count, 1'b0);
    tap_ir(IR_BIST_CTRL);
    source_start(0, beat_count);

    // Update-DR on the latest falling tck edge that keeps it QUEUE_LEAD
    // cycles ahead of the last beat, were packet 0 taken one beat a cycle
    while (beat_taken_edge[0] < 0) @(negedge clk);
    target_ns = edge_ns(beat_taken_edge[0] + longint'(last)) - real'(QUEUE_LEAD) * period_ns;
    @(negedge tck);
    while ($realtime + TCK_PERIOD + START_UPDATE_NS <= target_ns) @(negedge tck);
    traffic_start("back_to_back payload");

    traffic_bist_end("back_to_back payload", active_ns, done_ns);
    wait_traffic_done(beat_count * 4 + DRAIN_CYCLES);
    check_counters(meta_frames, meta_fcs_fails, meta_phr_errors, meta_rs_fails, "back_to_back payload");

    lead = cycles_after(beat_taken_edge[last], start_update_ns);
    $display("back_to_back payload: Update-DR of START %0d cycles before the last payload beat of packet 0", lead);
    if (lead < QUEUE_LEAD - QUEUE_LEAD_SLACK || lead > QUEUE_LEAD + QUEUE_LEAD_SLACK) begin
        fail($sformatf("back_to_back payload: Update-DR of START %0d cycles before the end of packet 0, the bench aims at %0d",
                       lead, QUEUE_LEAD));
    end
    requested = 0;
    while (requested < last && edge_ns(beat_taken_edge[requested]) < start_update_ns) requested++;
    traffic_unbroken(requested, last + 1, "back_to_back payload, packet 0 after Update-DR of START");
    queue_checks(last, active_ns, done_ns, "back_to_back payload");

    // START during the PHR of packet 0. Its payload is taken while the BIST
    // is requested, so the check of sym_ready between two polls is off.
    begin_case("back_to_back", 0);
    taken_edges_clear();
    ready_history_clear();
    expect_packets(0, packet_count, 1'b0);
    tap_ir(IR_BIST_CTRL);
    @(negedge tck);
    fork
        traffic_start("back_to_back PHR");
        begin
            start_edge = edge_before(start_update_ns - real'(QUEUE_PHR_OFFSET) * period_ns);
            while (clk_edges < start_edge - 1) @(posedge clk);
            source_position = 0;
            source_end = beat_count;
            source_wait = 1'b0;
            source_run = 1'b1;
        end
    join

    bist_ready_check = 1'b0;
    traffic_bist_end("back_to_back PHR", active_ns, done_ns);
    bist_ready_check = 1'b1;
    wait_traffic_done(beat_count * 4 + DRAIN_CYCLES);
    check_counters(meta_frames, meta_fcs_fails, meta_phr_errors, meta_rs_fails, "back_to_back PHR");
    check_last_phr("back_to_back");

    // the START took effect before PHR beat 20, so the first payload beat
    // waits for the PHR result
    if (cycles_after(beat_taken_edge[PHR_BEATS - 1], start_update_ns) < start_effect_cycles + 2) begin
        fail($sformatf("back_to_back PHR: PHR beat 20 taken %0d cycles after Update-DR, the START takes effect after %0d",
                       cycles_after(beat_taken_edge[PHR_BEATS - 1], start_update_ns), start_effect_cycles));
    end
    traffic_unbroken(0, PHR_BEATS, "back_to_back PHR, PHR of packet 0");
    if (cfg_edge[0] < 0) begin
        fail("back_to_back PHR: no cfg_valid for packet 0");
    end else if (beat_taken_edge[PHR_BEATS] < cfg_edge[0]) begin
        fail($sformatf("back_to_back PHR: payload beat 0 of packet 0 taken %0d cycles after PHR beat 20, its cfg_valid came after %0d",
                       beat_taken_edge[PHR_BEATS] - beat_taken_edge[PHR_BEATS - 1],
                       cfg_edge[0] - beat_taken_edge[PHR_BEATS - 1]));
    end
    $display("back_to_back PHR: from Update-DR, packet 0 beat 0 at %0d, beat 20 at +%0d, cfg_valid at +%0d, payload beat 0 at +%0d",
             -cycles_before(beat_taken_edge[0], start_update_ns),
             cycles_after(beat_taken_edge[PHR_BEATS - 1], start_update_ns),
             cycles_after(cfg_edge[0], start_update_ns),
             cycles_after(beat_taken_edge[PHR_BEATS], start_update_ns));
    queue_checks(last, active_ns, done_ns, "back_to_back PHR");
endtask

// ----------------------------------------------------------------------------
// Run: mbist_error_start
// ----------------------------------------------------------------------------

// Packet A has length 0, so cfg_error, and packet B's start beat follows A's
// PHR beat 20 at once. The START reaches Update-DR a growing number of cycles
// after A's beat 0 is taken. B then waits whole for the BIST, or has its
// start beat held and its PHR result after the BIST, or starts ahead of the
// START and runs first. The outcome may only move in that order, offsets 0
// to 8 must wait whole, and a held start beat must be seen before B runs
// first, because B starts 3 cycles after its beat 0 at the earliest.
localparam int OUTCOME_WAITED = 0;
localparam int OUTCOME_HELD   = 1;
localparam int OUTCOME_FIRST  = 2;

task automatic bist_error_start();
    int     error;
    int     next;
    int     next_end;
    int     taken;
    int     outcome;
    int     last_outcome;
    int     frames;
    int     fcs_fails;
    bit     held_seen;
    longint start_edge;
    real    bist_end_ns;
    real    active_ns;
    real    done_ns;
    string  what;
    string  names [3];

    load_case("phr");
    error = -1;
    next = -1;
    for (int p = 0; p < packet_count; p++) begin
        if (error < 0 && packet_error(p) && cfg_mem[p][12:3] == 10'd0) error = p;
    end
    for (int p = packet_count - 1; p > error; p--) begin
        if (error >= 0 && packet_frame[p] >= 0) next = p;
    end
    if (error < 0 || next < 0) begin
        fail("case phr has no PHR of length 0 followed by a good packet");
        return;
    end
    next_end = next + 1 < packet_count ? packet_first[next + 1] : beat_count;
    traffic_reference();

    // B runs while the BIST is requested at the later offsets, so the check
    // of sym_ready between two polls is off and each beat is timed instead.
    bist_ready_check = 1'b0;
    count_clear();
    axil_write(REG_IRQ_STATUS, 32'hF, 4'hF);
    names = '{"waited", "held", "first"};
    frames = 0;
    fcs_fails = 0;
    held_seen = 1'b0;
    last_outcome = OUTCOME_WAITED;
    for (int offset = 0; offset <= ERROR_START_LAST; offset++) begin
        what = $sformatf("error_start offset %0d", offset);
        taken_edges_clear();
        ready_history_clear();
        expect_packets(next, next + 1, 1'b0);
        tap_ir(IR_BIST_CTRL);
        source_skip_from = packet_first[error] + PHR_BEATS;
        source_skip_to = packet_first[next];
        @(negedge tck);
        fork
            traffic_start(what);
            begin
                // A's beat 0 on the last clk edge at least offset cycles
                // before Update-DR
                start_edge = edge_before(start_update_ns - real'(offset) * period_ns);
                while (clk_edges < start_edge - 1) @(posedge clk);
                source_position = packet_first[error];
                source_end = next_end;
                source_wait = 1'b0;
                source_run = 1'b1;
            end
        join

        traffic_bist_end(what, active_ns, done_ns);
        wait_traffic_done(DRAIN_CYCLES);
        source_skip_from = -1;
        source_skip_to = -1;
        frames++;
        if (!frame_fcs_passed(packet_frame[next])) fcs_fails++;

        // A as placed, with its PHR whole and its error result
        if (beat_taken_edge[packet_first[error]] != start_edge
            || cycles_before(start_edge, start_update_ns) != offset) begin
            fail($sformatf("%s: packet A beat 0 taken at clk edge %0d, %0d cycles before Update-DR, the bench placed it at %0d",
                           what, beat_taken_edge[packet_first[error]],
                           cycles_before(beat_taken_edge[packet_first[error]], start_update_ns), start_edge));
        end
        traffic_unbroken(packet_first[error], packet_first[error] + PHR_BEATS, {what, " packet A PHR"});
        if (cfg_edge[error] < 0 || cfg_edge[next] < 0) begin
            fail($sformatf("%s: no cfg_valid for packet A or B", what));
            break;
        end

        // outcome, from B's beats and PHR result against the BIST
        bist_end_ns = start_update_ns + real'(TRAFFIC_BIST_CYCLES) * period_ns;
        taken = 0;
        while (packet_first[next] + taken < next_end && beat_taken_edge[packet_first[next] + taken] >= 0
               && edge_ns(beat_taken_edge[packet_first[next] + taken]) < bist_end_ns) begin
            taken++;
        end
        if (taken == 0) begin
            outcome = OUTCOME_WAITED;
        end else if (edge_ns(cfg_edge[next]) >= bist_end_ns) begin
            outcome = OUTCOME_HELD;
        end else begin
            outcome = OUTCOME_FIRST;
        end
        $display("%s: from Update-DR, A beat 0 at %0d, A beat 20 at +%0d, A cfg_valid at +%0d, B beat 0 at +%0d, B cfg_valid at +%0d, %0d B beats before the BIST, B %s",
                 what, -cycles_before(start_edge, start_update_ns),
                 cycles_after(beat_taken_edge[packet_first[error] + PHR_BEATS - 1], start_update_ns),
                 cycles_after(cfg_edge[error], start_update_ns),
                 cycles_after(beat_taken_edge[packet_first[next]], start_update_ns),
                 cycles_after(cfg_edge[next], start_update_ns), taken, names[outcome]);

        if (offset <= 8 && outcome != OUTCOME_WAITED) begin
            fail($sformatf("%s: packet B beat 0 taken %0d cycles after Update-DR, before the BIST",
                           what, cycles_after(beat_taken_edge[packet_first[next]], start_update_ns)));
        end
        if (outcome < last_outcome) begin
            fail($sformatf("%s: B %s after B %s at the offset before", what, names[outcome], names[last_outcome]));
        end
        if (outcome == OUTCOME_FIRST && !held_seen) begin
            fail($sformatf("%s: B started ahead of the BIST, and no offset before held its start beat", what));
        end

        // held and waiting beats of B, and its PHR result, after the BIST
        if (outcome != OUTCOME_FIRST) begin
            traffic_resume_check(beat_taken_edge[packet_first[next] + taken], active_ns, done_ns,
                                 $sformatf("%s packet B beat %0d", what, taken));
            if (edge_ns(cfg_edge[next]) < active_ns - BIST_MARGIN_NS) begin
                fail($sformatf("%s: cfg_valid of packet B at %0.3f ns while BIST_STATUS read requested or running at %0.3f ns",
                               what, edge_ns(cfg_edge[next]), active_ns));
            end
        end
        if (outcome == OUTCOME_HELD) held_seen = 1'b1;
        last_outcome = outcome;
        if (outcome == OUTCOME_FIRST && offset >= 8) break;
    end
    bist_ready_check = 1'b1;
    if (last_outcome != OUTCOME_FIRST) begin
        fail($sformatf("error_start: B never started ahead of the BIST up to offset %0d", ERROR_START_LAST));
    end
    check_counters(frames, fcs_fails, frames, 0, "error_start");
endtask

// ============================================================================
// Main
// ============================================================================

localparam int SATURATION_WATCHDOG = 4000000;

int watchdog_cycles = 400000;
bit test_go = 1'b0;
bit test_done = 1'b0;

// Each run has a process of its own, which keeps each generated function small.
initial begin : frames_runs
    string name;
    while (!test_go) @(negedge clk);
    case (test_name)
        "frames_k7": name = "k7_frames";
        "frames_k3": name = "k3_frames";
        "rs_errors": name = "rs_errors";
        "phr":       name = "phr";
        "mixed":     name = "mixed";
        default:     name = "";
    endcase
    if (name != "") begin
        run_case(name, -1);
        if (name == "mixed") begin
            threshold_mid_frame();
        end
        if (name == "rs_errors") begin
            saturated_margins();
        end
        if (name == "phr") begin
            start_after_error();
        end
        test_done = 1'b1;
    end
end

initial begin : workload_run
    while (!test_go) @(negedge clk);
    if (test_name == "workload") begin
        run_workload();
        test_done = 1'b1;
    end
end

initial begin : backpressure_run
    while (!test_go) @(negedge clk);
    if (test_name == "backpressure") begin
        run_backpressure();
        test_done = 1'b1;
    end
end

initial begin : resets_run
    while (!test_go) @(negedge clk);
    if (test_name == "resets") begin
        run_resets();
        test_done = 1'b1;
    end
end

initial begin : regs_run
    while (!test_go) @(negedge clk);
    if (test_name == "regs") begin
        run_regs();
        test_done = 1'b1;
    end
end

// The sign-off command takes twelve runs at most, so run mbist also carries
// the two runs of the BIST during traffic.
initial begin : mbist_run
    while (!test_go) @(negedge clk);
    if (test_name == "mbist") begin
        run_mbist();
        bist_back_to_back();
        bist_error_start();
        test_done = 1'b1;
    end
end

initial begin : bist_traffic_runs
    while (!test_go) @(negedge clk);
    if (test_name == "mbist_back_to_back") begin
        bist_back_to_back();
        test_done = 1'b1;
    end
    if (test_name == "mbist_error_start") begin
        bist_error_start();
        test_done = 1'b1;
    end
end

initial begin : counters_run
    while (!test_go) @(negedge clk);
    if (test_name == "counters") begin
        run_counters();
        test_done = 1'b1;
    end
end

initial begin : saturation_run
    while (!test_go) @(negedge clk);
    if (test_name == "saturation") begin
        run_saturation();
        test_done = 1'b1;
    end
end

initial begin : unknown_run
    while (!test_go) @(negedge clk);
    if (!(test_name inside {"frames_k7", "frames_k3", "rs_errors", "phr", "mixed", "workload", "backpressure",
                            "resets", "regs", "mbist", "mbist_back_to_back", "mbist_error_start",
                            "counters", "saturation"})) begin
        fail($sformatf("unknown test '%s'", test_name));
        test_done = 1'b1;
    end
end

initial begin : main
    int unsigned seed;

    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    cfg_phase_seen[0] = 1'b0;
    cfg_phase_seen[1] = 1'b0;
    sink_phase_seen[0] = 1'b0;
    sink_phase_seen[1] = 1'b0;

    // resets
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    wait_clk(8);
    rst_n = 1'b1;
    @(negedge s_axil_aclk);
    s_axil_aresetn = 1'b1;
    wait_clk(8);
    monitors_on = 1'b1;
    if (test_name != "mbist") begin
        tap_release_read_idcode();
    end

    test_go = 1'b1;
    while (!test_done) @(negedge clk);

    if (header_count > 0) begin
        $display("FIGURE header_cycles %0d", header_worst);
    end
    wait_clk(4);
    if (errors == 0) begin
        $display("BENCH PASS");
    end else begin
        $display("BENCH FAIL");
    end
    $finish;
end

// The run has a bound of simulated time, so a hang ends as a failure.
initial begin : watchdog
    string run_name;
    #1;
    if ($value$plusargs("test=%s", run_name) && run_name == "saturation") begin
        watchdog_cycles = SATURATION_WATCHDOG;
    end
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    #(real'(watchdog_cycles) * period_ns);
    fail($sformatf("watchdog: %0d cycles passed", watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
end

endmodule
