// ============================================================================
// weardec_tap.v : IEEE 1149.1 TAP with BIST data registers
// ============================================================================
module weardec_tap (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output reg         tdo,
    output reg         bist_start_toggle,
    output reg         bist_stop_toggle,
    output reg  [1:0]  bist_algorithms,
    output reg  [9:0]  bist_memories,
    output reg         bist_go_no_go,
    output reg  [3:0]  bist_select,
    input  wire        bist_start_ack,
    input  wire        bist_busy,
    input  wire [14:0] bist_status,
    input  wire [81:0] bist_result
);

    // ------------------------------------------------------------------------
    // Controller states
    // ------------------------------------------------------------------------
    localparam [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam [3:0] SELECT_DR        = 4'h7;
    localparam [3:0] CAPTURE_DR       = 4'h6;
    localparam [3:0] SHIFT_DR         = 4'h2;
    localparam [3:0] EXIT1_DR         = 4'h1;
    localparam [3:0] PAUSE_DR         = 4'h3;
    localparam [3:0] EXIT2_DR         = 4'h0;
    localparam [3:0] UPDATE_DR        = 4'h5;
    localparam [3:0] SELECT_IR        = 4'h4;
    localparam [3:0] CAPTURE_IR       = 4'hE;
    localparam [3:0] SHIFT_IR         = 4'hA;
    localparam [3:0] EXIT1_IR         = 4'h9;
    localparam [3:0] PAUSE_IR         = 4'hB;
    localparam [3:0] EXIT2_IR         = 4'h8;
    localparam [3:0] UPDATE_IR        = 4'hD;

    // Instructions
    localparam [3:0] IDCODE      = 4'b0001;
    localparam [3:0] BIST_CTRL   = 4'b1000;
    localparam [3:0] BIST_STATUS = 4'b1001;
    localparam [3:0] BIST_SELECT = 4'b1010;
    localparam [3:0] BIST_RESULT = 4'b1011;

    localparam [31:0] IDCODE_VALUE = 32'h35744001;

    reg  [3:0]  state;
    reg  [3:0]  state_next;
    reg  [3:0]  instruction;
    reg  [3:0]  instruction_shift;
    reg  [81:0] data_shift;
    reg  [81:0] data_shifted;
    reg  [81:0] capture_value;

    wire        start_ack_sync;
    wire        busy_sync;
    wire [14:0] status_sync;
    wire        start_pending;
    wire        locked;

    // ------------------------------------------------------------------------
    // State register
    // ------------------------------------------------------------------------
    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    // trst_n clears the controller at once, so it follows tms from the
    // first rising tck edge after release.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // ------------------------------------------------------------------------
    // Instruction register
    // ------------------------------------------------------------------------
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction_shift <= IDCODE;
            instruction       <= IDCODE;
        end else begin
            if (state == CAPTURE_IR) begin
                instruction_shift <= 4'b0001;
            end else if (state == SHIFT_IR) begin
                instruction_shift <= {tdi, instruction_shift[3:1]};
            end

            if (state == TEST_LOGIC_RESET) begin
                instruction <= IDCODE;
            end else if (state == UPDATE_IR) begin
                instruction <= instruction_shift;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status from the core clock
    // ------------------------------------------------------------------------
    weardec_sync u_start_ack_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (bist_start_ack),
        .q     (start_ack_sync)
    );

    weardec_sync u_busy_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (bist_busy),
        .q     (busy_sync)
    );

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 15; bit_index = bit_index + 1) begin : g_status_sync
            weardec_sync u_sync (
                .clk   (tck),
                .rst_n (trst_n),
                .d     (bist_status[bit_index]),
                .q     (status_sync[bit_index])
            );
        end
    endgenerate

    // A START is pending from its Update-DR until the core echoes the
    // toggle back. The controls and the results are held while a start is
    // pending or a BIST is requested or running, so the core can sample
    // the controls and the TAP can read the results without a handshake.
    assign start_pending = bist_start_toggle ^ start_ack_sync;
    assign locked        = start_pending | busy_sync;

    // ------------------------------------------------------------------------
    // Data registers
    // ------------------------------------------------------------------------
    always @(*) begin
        capture_value = 82'd0;
        case (instruction)
            IDCODE:      capture_value[31:0]  = IDCODE_VALUE;
            BIST_CTRL:   capture_value[12:0]  = {bist_go_no_go, bist_memories, bist_algorithms};
            BIST_STATUS: capture_value[14:0]  = status_sync;
            BIST_SELECT: capture_value[3:0]   = bist_select;
            BIST_RESULT: capture_value        = locked ? 82'd0 : bist_result;
            default:     capture_value        = 82'd0;
        endcase
    end

    // tdi enters at the top bit of the selected register.
    always @(*) begin
        data_shifted = {1'b0, data_shift[81:1]};
        case (instruction)
            IDCODE:      data_shifted[31] = tdi;
            BIST_CTRL:   data_shifted[15] = tdi;
            BIST_STATUS: data_shifted[15] = tdi;
            BIST_SELECT: data_shifted[3]  = tdi;
            BIST_RESULT: data_shifted[81] = tdi;
            default:     data_shifted[0]  = tdi;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            data_shift <= 82'd0;
        end else if (state == CAPTURE_DR) begin
            data_shift <= capture_value;
        end else if (state == SHIFT_DR) begin
            data_shift <= data_shifted;
        end
    end

    // ------------------------------------------------------------------------
    // BIST controls
    // ------------------------------------------------------------------------
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            bist_algorithms   <= 2'd0;
            bist_memories     <= 10'd0;
            bist_go_no_go     <= 1'b0;
            bist_start_toggle <= 1'b0;
            bist_stop_toggle  <= 1'b0;
            bist_select       <= 4'd0;
        end else if (state == UPDATE_DR) begin
            if (instruction == BIST_CTRL) begin
                if (!locked) begin
                    bist_algorithms <= data_shift[1:0];
                    bist_memories   <= data_shift[11:2];
                    bist_go_no_go   <= data_shift[12];
                end
                if (!locked && data_shift[13] && !data_shift[14]) begin
                    bist_start_toggle <= ~bist_start_toggle;
                end
                if (data_shift[14]) begin
                    bist_stop_toggle <= ~bist_stop_toggle;
                end
            end
            if (instruction == BIST_SELECT) begin
                bist_select <= data_shift[3:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Test data out
    // ------------------------------------------------------------------------
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_DR) begin
            tdo <= data_shift[0];
        end else if (state == SHIFT_IR) begin
            tdo <= instruction_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
