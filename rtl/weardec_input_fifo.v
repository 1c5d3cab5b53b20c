// ============================================================================
// weardec_input_fifo.v : soft-beat FIFO over SB0 and SB1
// ============================================================================
module weardec_input_fifo (
    input  wire        clk,
    input  wire        rst_n,

    // writer
    input  wire        write_beat,
    input  wire        write_last,
    input  wire [11:0] write_data,
    input  wire        reserve,
    input  wire        fill,
    input  wire        fill_code,
    input  wire [9:0]  fill_length,
    input  wire        rollback,
    output wire        space,
    output wire        empty,

    // soft-beat stream
    output wire        sb_valid,
    input  wire        sb_ready,
    output wire        sb_desc,
    output wire [11:0] sb_data,
    output wire        sb_last,

    // SB0 and SB1, port A writes
    output reg         sb0_a_men,
    output wire        sb0_a_wen,
    output wire        sb0_a_ren,
    output wire [8:0]  sb0_a_addr,
    output wire [31:0] sb0_a_din,
    output wire [31:0] sb0_a_bm,
    output reg         sb1_a_men,
    output wire        sb1_a_wen,
    output wire        sb1_a_ren,
    output wire [8:0]  sb1_a_addr,
    output wire [31:0] sb1_a_din,
    output wire [31:0] sb1_a_bm,

    // SB0 and SB1, port B reads
    output reg         sb0_b_men,
    output wire        sb0_b_wen,
    output wire        sb0_b_ren,
    output wire [8:0]  sb0_b_addr,
    output wire [31:0] sb0_b_din,
    output wire [31:0] sb0_b_bm,
    input  wire [13:0] sb0_b_dout,
    output reg         sb1_b_men,
    output wire        sb1_b_wen,
    output wire        sb1_b_ren,
    output wire [8:0]  sb1_b_addr,
    output wire [31:0] sb1_b_din,
    output wire [31:0] sb1_b_bm,
    input  wire [13:0] sb1_b_dout
);

    // ------------------------------------------------------------------------
    // Word layout
    // ------------------------------------------------------------------------
    // Bit 13 descriptor, bit 12 last beat, bits 11:0 beat or descriptor.
    // Bits 31:14 are masked off and never written.
    localparam [31:0] WORD_MASK = 32'h0000_3fff;
    localparam        QUEUE_DEPTH = 4;

    integer entry;
    integer slot;

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------
    // Addresses are 10 bits, bit 9 selecting SB1, with one wrap bit above.
    reg  [10:0] write_pointer;
    reg  [10:0] read_pointer;
    reg  [10:0] descriptor_pointer;
    reg         descriptor_pending;

    wire [10:0] used = write_pointer - read_pointer;

    // 4 words cover the beats held in the input stage, the one that may
    // still arrive under the registered ready, and a descriptor.
    assign space = (used <= 11'd1020);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 11'd0;
            descriptor_pointer <= 11'd0;
            descriptor_pending <= 1'b0;
        end else if (rollback) begin
            write_pointer <= descriptor_pointer;
            descriptor_pending <= 1'b0;
        end else if (reserve) begin
            write_pointer <= write_pointer + 11'd1;
            descriptor_pointer <= write_pointer;
            descriptor_pending <= 1'b1;
        end else if (fill) begin
            descriptor_pending <= 1'b0;
        end else if (write_beat) begin
            write_pointer <= write_pointer + 11'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------------------
    // The command is registered, and the reader sees a word one cycle after
    // the macro has written it.
    reg  [8:0]  write_address;
    reg  [13:0] write_word;

    wire [9:0] write_target = fill ? descriptor_pointer[9:0] : write_pointer[9:0];
    wire       write_now = fill | write_beat;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sb0_a_men <= 1'b0;
            sb1_a_men <= 1'b0;
        end else begin
            sb0_a_men <= write_now & ~write_target[9];
            sb1_a_men <= write_now & write_target[9];
        end
    end

    always @(posedge clk) begin
        if (write_now) begin
            write_address <= write_target[8:0];
            write_word <= fill ? {2'b10, 1'b0, fill_code, fill_length} : {1'b0, write_last, write_data};
        end
    end

    assign sb0_a_wen = 1'b1;
    assign sb0_a_ren = 1'b0;
    assign sb0_a_addr = write_address;
    assign sb0_a_din = {18'd0, write_word};
    assign sb0_a_bm = WORD_MASK;
    assign sb1_a_wen = 1'b1;
    assign sb1_a_ren = 1'b0;
    assign sb1_a_addr = write_address;
    assign sb1_a_din = {18'd0, write_word};
    assign sb1_a_bm = WORD_MASK;

    // ------------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------------
    // The reader stops at an unfilled descriptor. Committed counts the queue
    // entries and the reads in flight, so the queue never overflows.
    wire [10:0] read_limit = descriptor_pending ? descriptor_pointer : write_pointer;
    wire        readable = (read_pointer != read_limit);
    wire        pop = sb_valid & sb_ready;
    reg  [2:0]  committed;
    wire        issue = readable & ((committed < QUEUE_DEPTH) | pop);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 11'd0;
            committed <= 3'd0;
        end else begin
            if (issue) begin
                read_pointer <= read_pointer + 11'd1;
            end
            committed <= committed + {2'd0, issue} - {2'd0, pop};
        end
    end

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------
    reg  [8:0]  read_address;
    reg         macro_valid;
    reg         macro_select;
    reg         dout_valid;
    reg         dout_select;
    reg  [13:0] dout0;
    reg  [13:0] dout1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sb0_b_men <= 1'b0;
            sb1_b_men <= 1'b0;
            macro_valid <= 1'b0;
            macro_select <= 1'b0;
            dout_valid <= 1'b0;
            dout_select <= 1'b0;
        end else begin
            sb0_b_men <= issue & ~read_pointer[9];
            sb1_b_men <= issue & read_pointer[9];
            macro_valid <= sb0_b_men | sb1_b_men;
            macro_select <= sb1_b_men;
            dout_valid <= macro_valid;
            dout_select <= macro_select;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            read_address <= read_pointer[8:0];
        end
    end

    // DOUT goes straight into a register of its own.
    always @(posedge clk) begin
        if (macro_valid && !macro_select) begin
            dout0 <= sb0_b_dout;
        end
        if (macro_valid && macro_select) begin
            dout1 <= sb1_b_dout;
        end
    end

    assign sb0_b_wen = 1'b0;
    assign sb0_b_ren = 1'b1;
    assign sb0_b_addr = read_address;
    assign sb0_b_din = 32'd0;
    assign sb0_b_bm = 32'd0;
    assign sb1_b_wen = 1'b0;
    assign sb1_b_ren = 1'b1;
    assign sb1_b_addr = read_address;
    assign sb1_b_din = 32'd0;
    assign sb1_b_bm = 32'd0;

    // ------------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------------
    // Entry 0 drives the stream, so every sb_* output comes from a register.
    reg  [QUEUE_DEPTH-1:0] queue_valid;
    reg  [13:0]            queue_word [0:QUEUE_DEPTH-1];
    wire [13:0]            arriving = dout_select ? dout1 : dout0;
    reg  [QUEUE_DEPTH-1:0] shifted_valid;
    reg                    slot_found;
    reg  [QUEUE_DEPTH-1:0] load_arriving;

    always @(*) begin
        shifted_valid = pop ? (queue_valid >> 1) : queue_valid;
        slot_found = 1'b0;
        for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin
            load_arriving[slot] = dout_valid & ~slot_found & ~shifted_valid[slot];
            slot_found = slot_found | ~shifted_valid[slot];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid <= {QUEUE_DEPTH{1'b0}};
        end else begin
            queue_valid <= shifted_valid | load_arriving;
        end
    end

    always @(posedge clk) begin
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin
            if (load_arriving[entry]) begin
                queue_word[entry] <= arriving;
            end else if (pop && entry < QUEUE_DEPTH - 1) begin
                queue_word[entry] <= queue_word[entry + 1];
            end
        end
    end

    assign sb_valid = queue_valid[0];
    assign sb_desc = queue_word[0][13];
    assign sb_last = queue_word[0][12];
    assign sb_data = queue_word[0][11:0];

    // ------------------------------------------------------------------------
    // Empty
    // ------------------------------------------------------------------------
    assign empty = (write_pointer == read_pointer) & (committed == 3'd0) & ~descriptor_pending;

endmodule
