// ============================================================================
// weardec_rs.v : RS(63,55) errors-and-erasures decoder
// ============================================================================
module weardec_rs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    output wire        idle,

    input  wire        cw_done,
    input  wire [5:0]  cw_nsym,
    input  wire [2:0]  cw_firstbits,
    input  wire        cw_last,
    output reg         cw_release,

    output reg         cw0_b_men,
    output wire        cw0_b_wen,
    output reg         cw0_b_ren,
    output wire [7:0]  cw0_b_addr,
    output wire [31:0] cw0_b_din,
    output wire [31:0] cw0_b_bm,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] cw0_b_dout,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg         cw1_b_men,
    output wire        cw1_b_wen,
    output reg         cw1_b_ren,
    output wire [7:0]  cw1_b_addr,
    output wire [31:0] cw1_b_din,
    output wire [31:0] cw1_b_bm,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] cw1_b_dout,
    /* verilator lint_on UNUSEDSIGNAL */

    output wire        dq_valid,
    input  wire        dq_ready,
    output wire [5:0]  dq_symbol,
    output wire [2:0]  dq_nbits,
    output wire        dq_fail,
    output wire        dq_last,

    output wire        ev_rs_fail
);

    // ------------------------------------------------------------------------
    // Ring slots and codeword queue
    // ------------------------------------------------------------------------
    // Pointers carry one bit above the slot number, so that eight held
    // slots and none are told apart.
    reg  [3:0]  done_pointer;
    reg  [3:0]  syndrome_pointer;
    reg  [3:0]  release_pointer;
    reg  [2:0]  syndrome_slot;
    reg  [9:0]  queue [0:7];

    wire        queue_valid;
    wire        queue_take;
    wire [9:0]  queue_head;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_pointer     <= 4'd0;
            syndrome_pointer <= 4'd0;
            release_pointer  <= 4'd0;
            syndrome_slot    <= 3'd0;
        end else begin
            if (cw_done) begin
                done_pointer <= done_pointer + 4'd1;
            end
            if (queue_take) begin
                syndrome_pointer <= syndrome_pointer + 4'd1;
                syndrome_slot    <= syndrome_pointer[2:0];
            end
            if (cw_release) begin
                release_pointer <= release_pointer + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (cw_done) begin
            queue[done_pointer[2:0]] <= {cw_nsym, cw_firstbits, cw_last};
        end
    end

    assign queue_valid = (done_pointer != syndrome_pointer);
    assign queue_head  = queue[syndrome_pointer[2:0]];

    // ------------------------------------------------------------------------
    // Port B reads
    // ------------------------------------------------------------------------
    // The correction pass has priority, because it feeds the stream. Its
    // slot is always the oldest held one.
    reg         read_owner;
    reg  [5:0]  read_position;
    reg  [7:0]  read_address;
    reg         access_valid;
    reg         access_owner;
    reg         access_memory;
    reg  [5:0]  access_position;
    reg         data_valid;
    reg         data_owner;
    reg         data_memory;
    reg  [5:0]  data_position;
    reg  [6:0]  dout0;
    reg  [6:0]  dout1;

    wire        syndrome_request;
    wire [5:0]  syndrome_position;
    wire        syndrome_grant;
    wire        correct_request;
    wire [5:0]  correct_position;
    wire        grant;
    wire [2:0]  grant_slot;
    wire [5:0]  grant_position;
    wire [6:0]  data_word;

    assign grant          = correct_request | syndrome_request;
    assign syndrome_grant = syndrome_request & ~correct_request;
    assign grant_slot     = correct_request ? release_pointer[2:0] : syndrome_slot;
    assign grant_position = correct_request ? correct_position : syndrome_position;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cw0_b_men <= 1'b0;
            cw0_b_ren <= 1'b0;
            cw1_b_men <= 1'b0;
            cw1_b_ren <= 1'b0;
        end else begin
            cw0_b_men <= grant & ~grant_slot[2];
            cw0_b_ren <= grant & ~grant_slot[2];
            cw1_b_men <= grant & grant_slot[2];
            cw1_b_ren <= grant & grant_slot[2];
        end
    end

    always @(posedge clk) begin
        if (grant) begin
            read_owner    <= correct_request;
            read_position <= grant_position;
            read_address  <= {grant_slot[1:0], grant_position};
        end
    end

    assign cw0_b_addr = read_address;
    assign cw1_b_addr = read_address;
    assign cw0_b_wen  = 1'b0;
    assign cw1_b_wen  = 1'b0;
    assign cw0_b_din  = 32'd0;
    assign cw1_b_din  = 32'd0;
    assign cw0_b_bm   = 32'd0;
    assign cw1_b_bm   = 32'd0;

    // access: the macro samples the read; data: DOUT is registered
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            data_valid   <= 1'b0;
        end else begin
            access_valid <= cw0_b_men | cw1_b_men;
            data_valid   <= access_valid;
        end
    end

    always @(posedge clk) begin
        access_owner    <= read_owner;
        access_memory   <= cw1_b_men;
        access_position <= read_position;
        data_owner      <= access_owner;
        data_memory     <= access_memory;
        data_position   <= access_position;
    end

    always @(posedge clk) begin
        dout0 <= cw0_b_dout[6:0];
        dout1 <= cw1_b_dout[6:0];
    end

    assign data_word = data_memory ? dout1 : dout0;

    // The slot is freed once the macro has sampled its last read.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cw_release <= 1'b0;
        end else begin
            cw_release <= access_valid & access_owner & (access_position == 6'd8);
        end
    end

    // ------------------------------------------------------------------------
    // Stages
    // ------------------------------------------------------------------------
    wire        syndrome_valid;
    wire [47:0] syndromes;
    wire [47:0] erasure_locators;
    wire [3:0]  erasure_count;
    wire [5:0]  syndrome_nsym;
    wire [2:0]  syndrome_firstbits;
    wire        syndrome_last;
    wire        syndrome_taken;

    wire        key_valid;
    wire [53:0] errata;
    wire [47:0] evaluator;
    wire [3:0]  errata_length;
    wire [3:0]  erasures;
    wire        overflow;
    wire [5:0]  key_nsym;
    wire [2:0]  key_firstbits;
    wire        key_last;
    wire        key_taken;

    wire        chien_valid;
    wire        chien_fail;
    wire [47:0] pair_positions;
    wire [47:0] pair_values;
    wire [3:0]  pair_count;
    wire [5:0]  chien_nsym;
    wire [2:0]  chien_firstbits;
    wire        chien_last;
    wire        chien_taken;

    wire        correct_drained;

    weardec_rs_syndrome u_syndrome (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .queue_valid      (queue_valid),
        .queue_nsym       (queue_head[9:4]),
        .queue_firstbits  (queue_head[3:1]),
        .queue_last       (queue_head[0]),
        .queue_take       (queue_take),
        .read_request     (syndrome_request),
        .read_position    (syndrome_position),
        .read_grant       (syndrome_grant),
        .data_valid       (data_valid & ~data_owner),
        .data_position    (data_position),
        .data_symbol      (data_word[5:0]),
        .data_erased      (data_word[6]),
        .result_valid     (syndrome_valid),
        .syndromes        (syndromes),
        .erasure_locators (erasure_locators),
        .erasure_count    (erasure_count),
        .nsym             (syndrome_nsym),
        .firstbits        (syndrome_firstbits),
        .last             (syndrome_last),
        .result_taken     (syndrome_taken)
    );

    weardec_rs_keyeq u_keyeq (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .syndrome_valid     (syndrome_valid),
        .syndromes          (syndromes),
        .erasure_locators   (erasure_locators),
        .erasure_count      (erasure_count),
        .syndrome_nsym      (syndrome_nsym),
        .syndrome_firstbits (syndrome_firstbits),
        .syndrome_last      (syndrome_last),
        .syndrome_taken     (syndrome_taken),
        .result_valid       (key_valid),
        .errata             (errata),
        .evaluator          (evaluator),
        .errata_length      (errata_length),
        .erasures           (erasures),
        .overflow           (overflow),
        .nsym               (key_nsym),
        .firstbits          (key_firstbits),
        .last               (key_last),
        .result_taken       (key_taken)
    );

    weardec_rs_chien u_chien (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .key_valid      (key_valid),
        .errata         (errata),
        .evaluator      (evaluator),
        .errata_length  (errata_length),
        .erasures       (erasures),
        .overflow       (overflow),
        .key_nsym       (key_nsym),
        .key_firstbits  (key_firstbits),
        .key_last       (key_last),
        .key_taken      (key_taken),
        .result_valid   (chien_valid),
        .fail           (chien_fail),
        .pair_positions (pair_positions),
        .pair_values    (pair_values),
        .pair_count     (pair_count),
        .nsym           (chien_nsym),
        .firstbits      (chien_firstbits),
        .last           (chien_last),
        .result_taken   (chien_taken)
    );

    weardec_rs_correct u_correct (
        .clk            (clk),
        .rst_n          (rst_n),
        .chien_valid    (chien_valid),
        .fail           (chien_fail),
        .pair_positions (pair_positions),
        .pair_values    (pair_values),
        .pair_count     (pair_count),
        .nsym           (chien_nsym),
        .firstbits      (chien_firstbits),
        .last           (chien_last),
        .chien_taken    (chien_taken),
        .read_request   (correct_request),
        .read_position  (correct_position),
        .read_grant     (correct_request),
        .data_valid     (data_valid & data_owner),
        .data_position  (data_position),
        .data_symbol    (data_word[5:0]),
        .dq_valid       (dq_valid),
        .dq_ready       (dq_ready),
        .dq_symbol      (dq_symbol),
        .dq_nbits       (dq_nbits),
        .dq_fail        (dq_fail),
        .dq_last        (dq_last),
        .ev_rs_fail     (ev_rs_fail),
        .drained        (correct_drained)
    );

    // ------------------------------------------------------------------------
    // Idle
    // ------------------------------------------------------------------------
    // Every stage works on a held slot, and a slot is released only by the
    // correction pass, so no held slot and a drained stream mean idle.
    assign idle = (done_pointer == release_pointer) & correct_drained;

endmodule
