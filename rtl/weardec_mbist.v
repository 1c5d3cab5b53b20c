// ============================================================================
// weardec_mbist.v : memory BIST controller and collars
// ============================================================================
module weardec_mbist (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          trst_n,
    input  wire          bist_start_toggle,
    input  wire          bist_stop_toggle,
    input  wire [1:0]    bist_algorithms,
    input  wire [9:0]    bist_memories,
    input  wire          bist_go_no_go,
    input  wire [3:0]    bist_select,
    output wire          bist_start_ack,
    output wire [14:0]   bist_status,
    output reg  [81:0]   bist_result,
    input  wire          core_idle,
    output wire          bist_hold,
    output wire          bist_busy,
    output wire          sb0_a_bist_en,
    output wire          sb0_a_bist_men,
    output wire          sb0_a_bist_wen,
    output wire          sb0_a_bist_ren,
    output wire [8:0]    sb0_a_bist_addr,
    output wire [31:0]   sb0_a_bist_din,
    output wire [31:0]   sb0_a_bist_bm,
    input  wire [31:0]   sb0_a_dout,
    output wire          sb0_b_bist_en,
    output wire          sb0_b_bist_men,
    output wire          sb0_b_bist_wen,
    output wire          sb0_b_bist_ren,
    output wire [8:0]    sb0_b_bist_addr,
    output wire [31:0]   sb0_b_bist_din,
    output wire [31:0]   sb0_b_bist_bm,
    input  wire [31:0]   sb0_b_dout,
    output wire          sb1_a_bist_en,
    output wire          sb1_a_bist_men,
    output wire          sb1_a_bist_wen,
    output wire          sb1_a_bist_ren,
    output wire [8:0]    sb1_a_bist_addr,
    output wire [31:0]   sb1_a_bist_din,
    output wire [31:0]   sb1_a_bist_bm,
    input  wire [31:0]   sb1_a_dout,
    output wire          sb1_b_bist_en,
    output wire          sb1_b_bist_men,
    output wire          sb1_b_bist_wen,
    output wire          sb1_b_bist_ren,
    output wire [8:0]    sb1_b_bist_addr,
    output wire [31:0]   sb1_b_bist_din,
    output wire [31:0]   sb1_b_bist_bm,
    input  wire [31:0]   sb1_b_dout,
    output wire          sv0_a_bist_en,
    output wire          sv0_a_bist_men,
    output wire          sv0_a_bist_wen,
    output wire          sv0_a_bist_ren,
    output wire [7:0]    sv0_a_bist_addr,
    output wire [63:0]   sv0_a_bist_din,
    output wire [63:0]   sv0_a_bist_bm,
    input  wire [63:0]   sv0_a_dout,
    output wire          sv1_a_bist_en,
    output wire          sv1_a_bist_men,
    output wire          sv1_a_bist_wen,
    output wire          sv1_a_bist_ren,
    output wire [7:0]    sv1_a_bist_addr,
    output wire [63:0]   sv1_a_bist_din,
    output wire [63:0]   sv1_a_bist_bm,
    input  wire [63:0]   sv1_a_dout,
    output wire          sv2_a_bist_en,
    output wire          sv2_a_bist_men,
    output wire          sv2_a_bist_wen,
    output wire          sv2_a_bist_ren,
    output wire [7:0]    sv2_a_bist_addr,
    output wire [63:0]   sv2_a_bist_din,
    output wire [63:0]   sv2_a_bist_bm,
    input  wire [63:0]   sv2_a_dout,
    output wire          sv3_a_bist_en,
    output wire          sv3_a_bist_men,
    output wire          sv3_a_bist_wen,
    output wire          sv3_a_bist_ren,
    output wire [7:0]    sv3_a_bist_addr,
    output wire [63:0]   sv3_a_bist_din,
    output wire [63:0]   sv3_a_bist_bm,
    input  wire [63:0]   sv3_a_dout,
    output wire          cw0_a_bist_en,
    output wire          cw0_a_bist_men,
    output wire          cw0_a_bist_wen,
    output wire          cw0_a_bist_ren,
    output wire [7:0]    cw0_a_bist_addr,
    output wire [31:0]   cw0_a_bist_din,
    output wire [31:0]   cw0_a_bist_bm,
    input  wire [31:0]   cw0_a_dout,
    output wire          cw0_b_bist_en,
    output wire          cw0_b_bist_men,
    output wire          cw0_b_bist_wen,
    output wire          cw0_b_bist_ren,
    output wire [7:0]    cw0_b_bist_addr,
    output wire [31:0]   cw0_b_bist_din,
    output wire [31:0]   cw0_b_bist_bm,
    input  wire [31:0]   cw0_b_dout,
    output wire          cw1_a_bist_en,
    output wire          cw1_a_bist_men,
    output wire          cw1_a_bist_wen,
    output wire          cw1_a_bist_ren,
    output wire [7:0]    cw1_a_bist_addr,
    output wire [31:0]   cw1_a_bist_din,
    output wire [31:0]   cw1_a_bist_bm,
    input  wire [31:0]   cw1_a_dout,
    output wire          cw1_b_bist_en,
    output wire          cw1_b_bist_men,
    output wire          cw1_b_bist_wen,
    output wire          cw1_b_bist_ren,
    output wire [7:0]    cw1_b_bist_addr,
    output wire [31:0]   cw1_b_bist_din,
    output wire [31:0]   cw1_b_bist_bm,
    input  wire [31:0]   cw1_b_dout,
    output wire          fb0_a_bist_en,
    output wire          fb0_a_bist_men,
    output wire          fb0_a_bist_wen,
    output wire          fb0_a_bist_ren,
    output wire [8:0]    fb0_a_bist_addr,
    output wire [15:0]   fb0_a_bist_din,
    output wire [15:0]   fb0_a_bist_bm,
    input  wire [15:0]   fb0_a_dout,
    output wire          fb0_b_bist_en,
    output wire          fb0_b_bist_men,
    output wire          fb0_b_bist_wen,
    output wire          fb0_b_bist_ren,
    output wire [8:0]    fb0_b_bist_addr,
    output wire [15:0]   fb0_b_bist_din,
    output wire [15:0]   fb0_b_bist_bm,
    input  wire [15:0]   fb0_b_dout,
    output wire          fb1_a_bist_en,
    output wire          fb1_a_bist_men,
    output wire          fb1_a_bist_wen,
    output wire          fb1_a_bist_ren,
    output wire [8:0]    fb1_a_bist_addr,
    output wire [15:0]   fb1_a_bist_din,
    output wire [15:0]   fb1_a_bist_bm,
    input  wire [15:0]   fb1_a_dout,
    output wire          fb1_b_bist_en,
    output wire          fb1_b_bist_men,
    output wire          fb1_b_bist_wen,
    output wire          fb1_b_bist_ren,
    output wire [8:0]    fb1_b_bist_addr,
    output wire [15:0]   fb1_b_bist_din,
    output wire [15:0]   fb1_b_bist_bm,
    input  wire [15:0]   fb1_b_dout
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] REQUEST = 3'd1;
    localparam [2:0] ENABLE  = 3'd2;
    localparam [2:0] RUN     = 3'd3;
    localparam [2:0] FLUSH   = 3'd4;
    localparam [2:0] DISABLE = 3'd5;

    // Cycles of core_idle before the grant, of quiet ports after BIST_EN
    // rises, of pipeline drain before it falls, and of quiet after.
    localparam [3:0] GRANT_CYCLES   = 4'd8;
    localparam [2:0] ENABLE_CYCLES  = 3'd3;
    localparam [2:0] FLUSH_CYCLES   = 3'd6;
    localparam [2:0] DISABLE_CYCLES = 3'd3;

    localparam [3:0] LAST_ELEMENT = 4'd9;
    localparam [3:0] NO_ELEMENT   = 4'd15;

    localparam [1:0] ZEROS       = 2'd0;
    localparam [1:0] ONES        = 2'd1;
    localparam [1:0] CHECKER     = 2'd2;
    localparam [1:0] CHECKER_INV = 2'd3;

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------
    wire        start_sync;
    wire        stop_sync;
    wire        tap_ready;
    reg         start_delay;
    reg         start_seen;
    reg         stop_delay;
    reg         stop_seen;
    reg         arm_1;
    reg         arm_2;
    wire        armed;
    wire        start_command;
    wire        stop_command;
    wire        abort;

    reg  [2:0]  state;
    reg  [3:0]  idle_count;
    reg  [2:0]  wait_count;
    reg         requested;
    reg         running;
    reg         busy;
    reg         done;
    reg         fail;
    reg         aborted;
    reg         clear_results;
    reg  [1:0]  algorithms_q;
    reg  [9:0]  memories_q;
    reg         go_no_go_q;
    reg  [9:0]  memory_enable;
    reg         reset_held;

    wire        grant;
    wire        flush_end;
    wire        stop_issue;

    reg  [3:0]  element;
    reg  [8:0]  address;
    reg         phase;
    wire [8:0]  top_address;
    reg         element_down;
    reg         element_two_ops;
    reg         element_writes_first;
    reg         element_port_b;
    reg  [1:0]  first_value;
    reg  [1:0]  second_value;
    wire [1:0]  value;
    wire        last_phase;
    wire        last_address;
    reg  [3:0]  following_element;
    wire [3:0]  first_element;
    wire [3:0]  following_begin;
    wire [8:0]  following_address;

    reg         op_valid;
    reg         op_write;
    reg         op_read;
    reg         op_port_b;
    reg  [8:0]  op_address;
    reg         op_even;
    reg         op_odd;

    wire        collar_clk;
    wire [9:0]  mismatch;
    wire [9:0]  failed;
    wire        any_mismatch;
    wire [81:0] result_sb0;
    wire [81:0] result_sb1;
    wire [81:0] result_sv0;
    wire [81:0] result_sv1;
    wire [81:0] result_sv2;
    wire [81:0] result_sv3;
    wire [81:0] result_cw0;
    wire [81:0] result_cw1;
    wire [81:0] result_fb0;
    wire [81:0] result_fb1;
    wire        sv0_unused_b_men;
    wire        sv0_unused_b_wen;
    wire        sv0_unused_b_ren;
    wire [7:0]  sv0_unused_b_addr;
    wire [63:0] sv0_unused_b_din;
    wire [63:0] sv0_unused_b_bm;
    wire        sv1_unused_b_men;
    wire        sv1_unused_b_wen;
    wire        sv1_unused_b_ren;
    wire [7:0]  sv1_unused_b_addr;
    wire [63:0] sv1_unused_b_din;
    wire [63:0] sv1_unused_b_bm;
    wire        sv2_unused_b_men;
    wire        sv2_unused_b_wen;
    wire        sv2_unused_b_ren;
    wire [7:0]  sv2_unused_b_addr;
    wire [63:0] sv2_unused_b_din;
    wire [63:0] sv2_unused_b_bm;
    wire        sv3_unused_b_men;
    wire        sv3_unused_b_wen;
    wire        sv3_unused_b_ren;
    wire [7:0]  sv3_unused_b_addr;
    wire [63:0] sv3_unused_b_din;
    wire [63:0] sv3_unused_b_bm;

    // ------------------------------------------------------------------------
    // Commands from the TAP
    // ------------------------------------------------------------------------
    weardec_sync u_start_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_start_toggle),
        .q     (start_sync)
    );

    weardec_sync u_stop_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_stop_toggle),
        .q     (stop_sync)
    );

    weardec_sync u_tap_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (trst_n),
        .q     (tap_ready)
    );

    // trst_n clears both toggles at the instant it falls. The toggles pass
    // one register more than trst_n, so the synchronized TAP reset always
    // blocks that edge. After either reset the detectors are reloaded for
    // two cycles with commands blocked, so no reset alone makes a command.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_delay <= 1'b0;
            start_seen  <= 1'b0;
            stop_delay  <= 1'b0;
            stop_seen   <= 1'b0;
            arm_1       <= 1'b0;
            arm_2       <= 1'b0;
        end else begin
            start_delay <= start_sync;
            start_seen  <= start_delay;
            stop_delay  <= stop_sync;
            stop_seen   <= stop_delay;
            arm_1       <= tap_ready;
            arm_2       <= arm_1;
        end
    end

    assign armed          = tap_ready & arm_1 & arm_2;
    assign start_command  = armed & (start_delay ^ start_seen);
    assign stop_command   = armed & (stop_delay ^ stop_seen);
    assign abort          = stop_command | ~tap_ready;
    assign bist_start_ack = start_seen;

    // ------------------------------------------------------------------------
    // Control state machine
    // ------------------------------------------------------------------------
    assign any_mismatch = |mismatch;
    assign grant        = (state == REQUEST) & ~abort & core_idle & (idle_count == GRANT_CYCLES - 4'd1);
    assign flush_end    = (state == FLUSH) & (wait_count == FLUSH_CYCLES - 3'd1);
    assign stop_issue   = abort | (go_no_go_q & any_mismatch) | (element == NO_ELEMENT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            idle_count    <= 4'd0;
            wait_count    <= 3'd0;
            requested     <= 1'b0;
            running       <= 1'b0;
            busy          <= 1'b0;
            done          <= 1'b0;
            fail          <= 1'b0;
            aborted       <= 1'b0;
            clear_results <= 1'b0;
            algorithms_q  <= 2'd0;
            memories_q    <= 10'd0;
            go_no_go_q    <= 1'b0;
        end else begin
            clear_results <= 1'b0;
            if (state == RUN || state == FLUSH) begin
                fail <= fail | (|failed);
            end
            if (abort && state != IDLE) begin
                aborted <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (start_command) begin
                        state         <= REQUEST;
                        idle_count    <= 4'd0;
                        requested     <= 1'b1;
                        busy          <= 1'b1;
                        done          <= 1'b0;
                        fail          <= 1'b0;
                        aborted       <= 1'b0;
                        clear_results <= 1'b1;
                        algorithms_q  <= bist_algorithms;
                        memories_q    <= bist_memories;
                        go_no_go_q    <= bist_go_no_go;
                    end
                end

                REQUEST: begin
                    if (abort) begin
                        state     <= IDLE;
                        requested <= 1'b0;
                        busy      <= 1'b0;
                        done      <= 1'b1;
                    end else if (grant) begin
                        state      <= ENABLE;
                        wait_count <= 3'd0;
                        requested  <= 1'b0;
                        running    <= 1'b1;
                    end else if (core_idle) begin
                        idle_count <= idle_count + 4'd1;
                    end else begin
                        idle_count <= 4'd0;
                    end
                end

                ENABLE: begin
                    if (abort) begin
                        state      <= FLUSH;
                        wait_count <= 3'd0;
                    end else if (wait_count == ENABLE_CYCLES - 3'd1) begin
                        state <= RUN;
                    end else begin
                        wait_count <= wait_count + 3'd1;
                    end
                end

                RUN: begin
                    if (stop_issue) begin
                        state      <= FLUSH;
                        wait_count <= 3'd0;
                    end
                end

                FLUSH: begin
                    if (flush_end) begin
                        state      <= DISABLE;
                        wait_count <= 3'd0;
                    end else begin
                        wait_count <= wait_count + 3'd1;
                    end
                end

                default: begin
                    if (wait_count == DISABLE_CYCLES - 3'd1) begin
                        state   <= IDLE;
                        running <= 1'b0;
                        busy    <= 1'b0;
                        done    <= 1'b1;
                    end else begin
                        wait_count <= wait_count + 3'd1;
                    end
                end
            endcase
        end
    end

    // BIST_EN has a delayed synchronous clear. A core reset clears BIST_MEN
    // at once and BIST_EN two cycles later, so that BIST_EN never changes
    // within a cycle of a BIST access.
    always @(posedge clk) begin
        reset_held <= ~rst_n;
    end

    always @(posedge clk) begin
        if (!rst_n && reset_held) begin
            memory_enable <= 10'd0;
        end else if (grant) begin
            memory_enable <= memories_q;
        end else if (flush_end) begin
            memory_enable <= 10'd0;
        end
    end

    assign bist_hold   = busy;
    assign bist_busy   = busy;
    assign bist_status = {failed, aborted, fail, done, running, requested};

    // ------------------------------------------------------------------------
    // Element table
    // ------------------------------------------------------------------------
    // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
    // Checkerboard: up(w cb) up(r cb) up(w ~cb) up(r ~cb)
    always @(*) begin
        element_down         = 1'b0;
        element_two_ops      = 1'b0;
        element_writes_first = 1'b0;
        element_port_b       = 1'b0;
        first_value          = ZEROS;
        second_value         = ZEROS;
        case (element)
            4'd0: begin
                element_writes_first = 1'b1;
            end
            4'd1: begin
                element_two_ops = 1'b1;
                second_value    = ONES;
            end
            4'd2: begin
                element_two_ops = 1'b1;
                first_value     = ONES;
            end
            4'd3: begin
                element_down    = 1'b1;
                element_two_ops = 1'b1;
                second_value    = ONES;
            end
            4'd4: begin
                element_down    = 1'b1;
                element_two_ops = 1'b1;
                first_value     = ONES;
            end
            4'd5: begin
                element_port_b = 1'b1;
            end
            4'd6: begin
                element_writes_first = 1'b1;
                first_value          = CHECKER;
            end
            4'd7: begin
                element_port_b = 1'b1;
                first_value    = CHECKER;
            end
            4'd8: begin
                element_writes_first = 1'b1;
                first_value          = CHECKER_INV;
            end
            4'd9: begin
                element_port_b = 1'b1;
                first_value    = CHECKER_INV;
            end
            default: begin
                element_down = 1'b0;
            end
        endcase
    end

    always @(*) begin
        if (element == 4'd5) begin
            following_element = algorithms_q[1] ? 4'd6 : NO_ELEMENT;
        end else if (element >= LAST_ELEMENT) begin
            following_element = NO_ELEMENT;
        end else begin
            following_element = element + 4'd1;
        end
    end

    // The sweep covers 512 addresses when a 512-word memory is selected.
    assign top_address = (memories_q[0] | memories_q[1] | memories_q[8] | memories_q[9]) ? 9'd511 : 9'd255;

    assign first_element     = algorithms_q[0] ? 4'd0 : (algorithms_q[1] ? 4'd6 : NO_ELEMENT);
    assign following_begin   = (state == RUN) ? following_element : first_element;
    assign following_address = (following_begin == 4'd3 || following_begin == 4'd4) ? top_address : 9'd0;

    assign last_phase   = ~element_two_ops | phase;
    assign last_address = element_down ? (address == 9'd0) : (address == top_address);
    assign value        = phase ? second_value : first_value;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            element <= NO_ELEMENT;
            address <= 9'd0;
            phase   <= 1'b0;
        end else if (state == ENABLE) begin
            element <= following_begin;
            address <= following_address;
            phase   <= 1'b0;
        end else if (state == RUN && !stop_issue) begin
            if (!last_phase) begin
                phase <= 1'b1;
            end else if (!last_address) begin
                phase   <= 1'b0;
                address <= element_down ? address - 9'd1 : address + 9'd1;
            end else begin
                phase   <= 1'b0;
                element <= following_begin;
                address <= following_address;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid   <= 1'b0;
            op_write   <= 1'b0;
            op_read    <= 1'b0;
            op_port_b  <= 1'b0;
            op_address <= 9'd0;
            op_even    <= 1'b0;
            op_odd     <= 1'b0;
        end else begin
            op_valid   <= (state == RUN) & ~stop_issue;
            op_write   <= phase | element_writes_first;
            op_read    <= ~phase & ~element_writes_first;
            op_port_b  <= ~phase & element_port_b;
            op_address <= address;
            case (value)
                ZEROS: begin
                    op_even <= 1'b0;
                    op_odd  <= 1'b0;
                end
                ONES: begin
                    op_even <= 1'b1;
                    op_odd  <= 1'b1;
                end
                CHECKER: begin
                    op_even <= address[0];
                    op_odd  <= ~address[0];
                end
                default: begin
                    op_even <= ~address[0];
                    op_odd  <= address[0];
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Collars
    // ------------------------------------------------------------------------
    // The collars are clocked only while a BIST is requested or running.
    weardec_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (busy),
        .scan_en   (scan_en),
        .gated_clk (collar_clk)
    );

    weardec_mbist_collar #(
        .DATA_WIDTH    (32),
        .ADDRESS_WIDTH (9),
        .TWO_PORT      (1)
    ) u_sb0_collar (
        .clk         (collar_clk),
        .rst_n       (rst_n),
        .select      (memories_q[0]),
        .clear       (clear_results),
        .op_valid    (op_valid),
        .op_write    (op_write),
        .op_read     (op_read),
        .op_port_b   (op_port_b),
        .op_address  (op_address),
        .op_even     (op_even),
        .op_odd      (op_odd),
        .a_bist_men  (sb0_a_bist_men),
        .a_bist_wen  (sb0_a_bist_wen),
        .a_bist_ren  (sb0_a_bist_ren),
        .a_bist_addr (sb0_a_bist_addr),
        .a_bist_din  (sb0_a_bist_din),
        .a_bist_bm   (sb0_a_bist_bm),
        .a_dout      (sb0_a_dout),
        .b_bist_men  (sb0_b_bist_men),
        .b_bist_wen  (sb0_b_bist_wen),
        .b_bist_ren  (sb0_b_bist_ren),
        .b_bist_addr (sb0_b_bist_addr),
        .b_bist_din  (sb0_b_bist_din),
        .b_bist_bm   (sb0_b_bist_bm),
        .b_dout      (sb0_b_dout),
        .mismatch    (mismatch[0]),
        .failed      (failed[0]),
        .result      (result_sb0)
    );

    weardec_mbist_collar #(
        .DATA_WIDTH    (32),
        .ADDRESS_WIDTH (9),
        .TWO_PORT      (1)
    ) u_sb1_collar (
        .clk         (collar_clk),
        .rst_n       (rst_n),
        .select      (memories_q[1]),
        .clear       (clear_results),
        .op_valid    (op_valid),
        .op_write    (op_write),
        .op_read     (op_read),
        .op_port_b   (op_port_b),
        .op_address  (op_address),
        .op_even     (op_even),
        .op_odd      (op_odd),
        .a_bist_men  (sb1_a_bist_men),
        .a_bist_wen  (sb1_a_bist_wen),
        .a_bist_ren  (sb1_a_bist_ren),
        .a_bist_addr (sb1_a_bist_addr),
        .a_bist_din  (sb1_a_bist_din),
        .a_bist_bm   (sb1_a_bist_bm),
        .a_dout      (sb1_a_dout),
        .b_bist_men  (sb1_b_bist_men),
        .b_bist_wen  (sb1_b_bist_wen),
        .b_bist_ren  (sb1_b_bist_ren),
        .b_bist_addr (sb1_b_bist_addr),
        .b_bist_din  (sb1_b_bist_din),
        .b_bist_bm   (sb1_b_bist_bm),
        .b_dout      (sb1_b_dout),
        .mismatch    (mismatch[1]),
        .failed      (failed[1]),
        .result      (result_sb1)
    );

    weardec_mbist_collar #(
        .DATA_WIDTH    (64),
        .ADDRESS_WIDTH (8),
        .TWO_PORT      (0)
    ) u_sv0_collar (
        .clk         (collar_clk),
        .rst_n       (rst_n),
        .select      (memories_q[2]),
        .clear       (clear_results),
        .op_valid    (op_valid),
        .op_write    (op_write),
        .op_read     (op_read),
        .op_port_b   (op_port_b),
        .op_address  (op_address),
        .op_even     (op_even),
        .op_odd      (op_odd),
        .a_bist_men  (sv0_a_bist_men),
        .a_bist_wen  (sv0_a_bist_wen),
        .a_bist_ren  (sv0_a_bist_ren),
        .a_bist_addr (sv0_a_bist_addr),
        .a_bist_din  (sv0_a_bist_din),
        .a_bist_bm   (sv0_a_bist_bm),
        .a_dout      (sv0_a_dout),
        .b_bist_men  (sv0_unused_b_men),
        .b_bist_wen  (sv0_unused_b_wen),
        .b_bist_ren  (sv0_unused_b_ren),
        .b_bist_addr (sv0_unused_b_addr),
        .b_bist_din  (sv0_unused_b_din),
        .b_bist_bm   (sv0_unused_b_bm),
        .b_dout      ({64{1'b0}}),
        .mismatch    (mismatch[2]),
        .failed      (failed[2]),
        .result      (result_sv0)
    );

    weardec_mbist_collar #(
        .DATA_WIDTH    (64),
        .ADDRESS_WIDTH (8),
        .TWO_PORT      (0)
    ) u_sv1_collar (
        .clk         (collar_clk),
        .rst_n       (rst_n),
        .select      (memories_q[3]),
        .clear       (clear_results),
        .op_valid    (op_valid),
        .op_write    (op_write),
        .op_read     (op_read),
        .op_port_b   (op_port_b),
        .op_address  (op_address),
        .op_even     (op_even),
        .op_odd      (op_odd),
        .a_bist_men  (sv1_a_bist_men),
        .a_bist_wen  (sv1_a_bist_wen),
        .a_bist_ren  (sv1_a_bist_ren),
        .a_bist_addr (sv1_a_bist_addr),
        .a_bist_din  (sv1_a_bist_din),
        .a_bist_bm   (sv1_a_bist_bm),
        .a_dout      (sv1_a_dout),
        .b_bist_men  (sv1_unused_b_men),
        .b_bist_wen  (sv1_unused_b_wen),
        .b_bist_ren  (sv1_unused_b_ren),
        .b_bist_addr (sv1_unused_b_addr),
        .b_bist_din  (sv1_unused_b_din),
        .b_bist_bm   (sv1_unused_b_bm),
        .b_dout      ({64{1'b0}}),
        .mismatch    (mismatch[3]),
        .failed      (failed[3]),
        .result      (result_sv1)
    );

    weardec_mbist_collar #(
        .DATA_WIDTH    (64),
        .ADDRESS_WIDTH (8),
        .TWO_PORT      (0)
    ) u_sv2_collar (
        .clk         (collar_clk),
        .rst_n       (rst_n),
        .select      (memories_q[4]),
        .clear       (clear_results),
        .op_valid    (op_valid),
        .op_write    (op_write),
        .op_read     (op_read),
        .op_port_b   (op_port_b),
        .op_address  (op_address),
        .op_even     (op_even),
        .op_odd      (op_odd),
        .a_bist_men  (sv2_a_bist_men),
        .a_bist_wen  (sv2_a_bist_wen),
        .a_bist_ren  (sv2_a_bist_ren),
        .a_bist_addr (sv2_a_bist_addr),
        .a_bist_din  (sv2_a_bist_din),
        .a_bist_bm   (sv2_a_bist_bm),
        .a_dout      (sv2_a_dout),
        .b_bist_men  (sv2_unused_b_men),
        .b_bist_wen  (sv2_unused_b_wen),
        .b_bist_ren  (sv2_unused_b_ren),
        .b_bist_addr (sv2_unused_b_addr),
        .b_bist_din  (sv2_unused_b_din),
        .b_bist_bm   (sv2_unused_b_bm),
        .b_dout      ({64{1'b0}}),
        .mismatch    (mismatch[4]),
        .failed      (failed[4]),
        .result      (result_sv2)
    );

    weardec_mbist_collar #(
        .DATA_WIDTH    (64),
        .ADDRESS_WIDTH (8),
        .TWO_PORT      (0)
    ) u_sv3_collar (
        .clk         (collar_clk),
        .rst_n       (rst_n),
        .select      (memories_q[5]),
        .clear       (clear_results),
        .op_valid    (op_valid),
        .op_write    (op_write),
        .op_read     (op_read),
        .op_port_b   (op_port_b),
        .op_address  (op_address),
        .op_even     (op_even),
        .op_odd      (op_odd),
        .a_bist_men  (sv3_a_bist_men),
        .a_bist_wen  (sv3_a_bist_wen),
        .a_bist_ren  (sv3_a_bist_ren),
        .a_bist_addr (sv3_a_bist_addr),
        .a_bist_din  (sv3_a_bist_din),
        .a_bist_bm   (sv3_a_bist_bm),
        .a_dout      (sv3_a_dout),
        .b_bist_men  (sv3_unused_b_men),
        .b_bist_wen  (sv3_unused_b_wen),
        .b_bist_ren  (sv3_unused_b_ren),
        .b_bist_addr (sv3_unused_b_addr),
        .b_bist_din  (sv3_unused_b_din),
        .b_bist_bm   (sv3_unused_b_bm),
        .b_dout      ({64{1'b0}}),
        .mismatch    (mismatch[5]),
        .failed      (failed[5]),
        .result      (result_sv3)
    );

    weardec_mbist_collar #(
        .DATA_WIDTH    (32),
        .ADDRESS_WIDTH (8),
        .TWO_PORT      (1)
    ) u_cw0_collar (
        .clk         (collar_clk),
        .rst_n       (rst_n),
        .select      (memories_q[6]),
        .clear       (clear_results),
        .op_valid    (op_valid),
        .op_write    (op_write),
        .op_read     (op_read),
        .op_port_b   (op_port_b),
        .op_address  (op_address),
        .op_even     (op_even),
        .op_odd      (op_odd),
        .a_bist_men  (cw0_a_bist_men),
        .a_bist_wen  (cw0_a_bist_wen),
        .a_bist_ren  (cw0_a_bist_ren),
        .a_bist_addr (cw0_a_bist_addr),
        .a_bist_din  (cw0_a_bist_din),
        .a_bist_bm   (cw0_a_bist_bm),
        .a_dout      (cw0_a_dout),
        .b_bist_men  (cw0_b_bist_men),
        .b_bist_wen  (cw0_b_bist_wen),
        .b_bist_ren  (cw0_b_bist_ren),
        .b_bist_addr (cw0_b_bist_addr),
        .b_bist_din  (cw0_b_bist_din),
        .b_bist_bm   (cw0_b_bist_bm),
        .b_dout      (cw0_b_dout),
        .mismatch    (mismatch[6]),
        .failed      (failed[6]),
        .result      (result_cw0)
    );

    weardec_mbist_collar #(
        .DATA_WIDTH    (32),
        .ADDRESS_WIDTH (8),
        .TWO_PORT      (1)
    ) u_cw1_collar (
        .clk         (collar_clk),
        .rst_n       (rst_n),
        .select      (memories_q[7]),
        .clear       (clear_results),
        .op_valid    (op_valid),
        .op_write    (op_write),
        .op_read     (op_read),
        .op_port_b   (op_port_b),
        .op_address  (op_address),
        .op_even     (op_even),
        .op_odd      (op_odd),
        .a_bist_men  (cw1_a_bist_men),
        .a_bist_wen  (cw1_a_bist_wen),
        .a_bist_ren  (cw1_a_bist_ren),
        .a_bist_addr (cw1_a_bist_addr),
        .a_bist_din  (cw1_a_bist_din),
        .a_bist_bm   (cw1_a_bist_bm),
        .a_dout      (cw1_a_dout),
        .b_bist_men  (cw1_b_bist_men),
        .b_bist_wen  (cw1_b_bist_wen),
        .b_bist_ren  (cw1_b_bist_ren),
        .b_bist_addr (cw1_b_bist_addr),
        .b_bist_din  (cw1_b_bist_din),
        .b_bist_bm   (cw1_b_bist_bm),
        .b_dout      (cw1_b_dout),
        .mismatch    (mismatch[7]),
        .failed      (failed[7]),
        .result      (result_cw1)
    );

    weardec_mbist_collar #(
        .DATA_WIDTH    (16),
        .ADDRESS_WIDTH (9),
        .TWO_PORT      (1)
    ) u_fb0_collar (
        .clk         (collar_clk),
        .rst_n       (rst_n),
        .select      (memories_q[8]),
        .clear       (clear_results),
        .op_valid    (op_valid),
        .op_write    (op_write),
        .op_read     (op_read),
        .op_port_b   (op_port_b),
        .op_address  (op_address),
        .op_even     (op_even),
        .op_odd      (op_odd),
        .a_bist_men  (fb0_a_bist_men),
        .a_bist_wen  (fb0_a_bist_wen),
        .a_bist_ren  (fb0_a_bist_ren),
        .a_bist_addr (fb0_a_bist_addr),
        .a_bist_din  (fb0_a_bist_din),
        .a_bist_bm   (fb0_a_bist_bm),
        .a_dout      (fb0_a_dout),
        .b_bist_men  (fb0_b_bist_men),
        .b_bist_wen  (fb0_b_bist_wen),
        .b_bist_ren  (fb0_b_bist_ren),
        .b_bist_addr (fb0_b_bist_addr),
        .b_bist_din  (fb0_b_bist_din),
        .b_bist_bm   (fb0_b_bist_bm),
        .b_dout      (fb0_b_dout),
        .mismatch    (mismatch[8]),
        .failed      (failed[8]),
        .result      (result_fb0)
    );

    weardec_mbist_collar #(
        .DATA_WIDTH    (16),
        .ADDRESS_WIDTH (9),
        .TWO_PORT      (1)
    ) u_fb1_collar (
        .clk         (collar_clk),
        .rst_n       (rst_n),
        .select      (memories_q[9]),
        .clear       (clear_results),
        .op_valid    (op_valid),
        .op_write    (op_write),
        .op_read     (op_read),
        .op_port_b   (op_port_b),
        .op_address  (op_address),
        .op_even     (op_even),
        .op_odd      (op_odd),
        .a_bist_men  (fb1_a_bist_men),
        .a_bist_wen  (fb1_a_bist_wen),
        .a_bist_ren  (fb1_a_bist_ren),
        .a_bist_addr (fb1_a_bist_addr),
        .a_bist_din  (fb1_a_bist_din),
        .a_bist_bm   (fb1_a_bist_bm),
        .a_dout      (fb1_a_dout),
        .b_bist_men  (fb1_b_bist_men),
        .b_bist_wen  (fb1_b_bist_wen),
        .b_bist_ren  (fb1_b_bist_ren),
        .b_bist_addr (fb1_b_bist_addr),
        .b_bist_din  (fb1_b_bist_din),
        .b_bist_bm   (fb1_b_bist_bm),
        .b_dout      (fb1_b_dout),
        .mismatch    (mismatch[9]),
        .failed      (failed[9]),
        .result      (result_fb1)
    );

    // BIST_EN of both ports
    assign sb0_a_bist_en = memory_enable[0];
    assign sb0_b_bist_en = memory_enable[0];
    assign sb1_a_bist_en = memory_enable[1];
    assign sb1_b_bist_en = memory_enable[1];
    assign sv0_a_bist_en = memory_enable[2];
    assign sv1_a_bist_en = memory_enable[3];
    assign sv2_a_bist_en = memory_enable[4];
    assign sv3_a_bist_en = memory_enable[5];
    assign cw0_a_bist_en = memory_enable[6];
    assign cw0_b_bist_en = memory_enable[6];
    assign cw1_a_bist_en = memory_enable[7];
    assign cw1_b_bist_en = memory_enable[7];
    assign fb0_a_bist_en = memory_enable[8];
    assign fb0_b_bist_en = memory_enable[8];
    assign fb1_a_bist_en = memory_enable[9];
    assign fb1_b_bist_en = memory_enable[9];

    // ------------------------------------------------------------------------
    // Result read-out
    // ------------------------------------------------------------------------
    // bist_select is on tck. The TAP captures the result only while no BIST
    // is requested or running, so the collar registers are then stable.
    always @(*) begin
        case (bist_select)
            4'd0:    bist_result = result_sb0;
            4'd1:    bist_result = result_sb1;
            4'd2:    bist_result = result_sv0;
            4'd3:    bist_result = result_sv1;
            4'd4:    bist_result = result_sv2;
            4'd5:    bist_result = result_sv3;
            4'd6:    bist_result = result_cw0;
            4'd7:    bist_result = result_cw1;
            4'd8:    bist_result = result_fb0;
            4'd9:    bist_result = result_fb1;
            default: bist_result = 82'd0;
        endcase
    end

endmodule
