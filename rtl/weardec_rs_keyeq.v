// ============================================================================
// weardec_rs_keyeq.v : RS key equation, errata locator and evaluator
// ============================================================================
module weardec_rs_keyeq (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        syndrome_valid,
    input  wire [47:0] syndromes,
    input  wire [47:0] erasure_locators,
    input  wire [3:0]  erasure_count,
    input  wire [5:0]  syndrome_nsym,
    input  wire [2:0]  syndrome_firstbits,
    input  wire        syndrome_last,
    output wire        syndrome_taken,

    output wire        result_valid,
    output wire [53:0] errata,
    output wire [47:0] evaluator,
    output reg  [3:0]  errata_length,
    output reg  [3:0]  erasures,
    output reg         overflow,
    output reg  [5:0]  nsym,
    output reg  [2:0]  firstbits,
    output reg         last,
    input  wire        result_taken
);

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] ERASE  = 3'd1;
    localparam [2:0] PRIME  = 3'd2;
    localparam [2:0] DELTA  = 3'd3;
    localparam [2:0] UPDATE = 3'd4;
    localparam [2:0] CLEAR  = 3'd5;
    localparam [2:0] OMEGA  = 3'd6;
    localparam [2:0] DONE   = 3'd7;

    reg  [2:0] state;
    reg  [3:0] step;
    reg  [5:0] queue    [0:7];
    reg  [5:0] window   [0:7];
    reg  [5:0] locator  [0:8];
    reg  [5:0] previous [0:7];
    reg  [5:0] omega    [0:7];
    reg  [5:0] gamma;
    reg  [5:0] delta;

    wire       load;
    wire       shift;
    wire       gated_clk;
    wire [3:0] load_erasures;
    wire [5:0] erasure_locator [0:7];
    wire [5:0] scale;
    wire [5:0] correction;
    wire [5:0] operand  [0:8];
    wire [5:0] product  [0:8];
    wire [5:0] term     [0:8];
    wire [5:0] sum;
    wire [5:0] updated  [0:8];
    wire       lengthen;

    genvar     k;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    assign load          = (state == IDLE) & syndrome_valid;
    assign load_erasures = erasure_count[3] ? 4'd8 : erasure_count;
    assign result_valid  = (state == DONE);

    // The syndrome pass is held until its erasure locators have been read.
    assign syndrome_taken = (load && load_erasures == 4'd0)
                          | (state == ERASE && step == erasures - 4'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE : begin
                    if (load) begin
                        state <= (load_erasures == 4'd0) ? PRIME : ERASE;
                    end
                end
                ERASE : begin
                    if (step == erasures - 4'd1) begin
                        state <= (erasures == 4'd8) ? CLEAR : PRIME;
                    end
                end
                PRIME : begin
                    state <= DELTA;
                end
                DELTA : begin
                    state <= UPDATE;
                end
                UPDATE : begin
                    state <= (step == 4'd8) ? CLEAR : DELTA;
                end
                CLEAR : begin
                    state <= OMEGA;
                end
                OMEGA : begin
                    if (step == 4'd8) begin
                        state <= DONE;
                    end
                end
                default : begin
                    if (result_taken) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    weardec_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (load | (state != IDLE && state != DONE)),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Counts erasures in ERASE, the iteration r in PRIME to UPDATE, and the
    // evaluator coefficients in OMEGA.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 4'd0;
        end else if (load) begin
            step <= 4'd0;
        end else if (state == ERASE && step == erasures - 4'd1) begin
            step <= 4'd0;
        end else if (state == PRIME) begin
            step <= erasures + 4'd1;
        end else if (state == CLEAR) begin
            step <= 4'd0;
        end else if (state == ERASE || state == UPDATE || state == OMEGA) begin
            step <= step + 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Syndrome queue and window
    // ------------------------------------------------------------------------
    // The window holds S(r), S(r-1), ..., S(r-7) with zeros below S(1). The
    // queue turns exactly eight times up to CLEAR, so OMEGA starts at S(1).
    assign shift = (state == ERASE)
                 | (state == PRIME)
                 | (state == UPDATE && step != 4'd8)
                 | (state == OMEGA && step != 4'd8);

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_window
            always @(posedge gated_clk) begin
                if (load) begin
                    queue[k] <= syndromes[6*k +: 6];
                end else if (shift) begin
                    queue[k] <= queue[(k + 1) % 8];
                end
            end

            always @(posedge gated_clk) begin
                if (load || state == CLEAR) begin
                    window[k] <= 6'd0;
                end else if (shift) begin
                    if (k == 0) begin
                        window[k] <= queue[0];
                    end else begin
                        window[k] <= window[k - 1];
                    end
                end
            end

            assign erasure_locator[k] = erasure_locators[6*k +: 6];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Shared multipliers
    // ------------------------------------------------------------------------
    // product(j) is locator(j) times window(j) in DELTA and OMEGA, and
    // locator(j) times the scale otherwise. correction times previous(j-1)
    // completes the update. ERASE multiplies by (1 + X x), with previous
    // kept equal to the locator.
    assign scale      = (state == ERASE) ? 6'd1 : gamma;
    assign correction = (state == ERASE) ? erasure_locator[step[2:0]] : delta;

    generate
        for (k = 0; k <= 8; k = k + 1) begin : g_term
            if (k < 8) begin : g_windowed
                assign operand[k] = (state == DELTA || state == OMEGA) ? window[k] : scale;
            end else begin : g_top
                assign operand[k] = scale;
            end

            weardec_gf64_mul u_product (
                .a       (locator[k]),
                .b       (operand[k]),
                .product (product[k])
            );

            if (k == 0) begin : g_constant
                assign term[k] = 6'd0;
            end else begin : g_shifted
                weardec_gf64_mul u_term (
                    .a       (correction),
                    .b       (previous[k - 1]),
                    .product (term[k])
                );
            end

            assign updated[k] = product[k] ^ term[k];
            assign errata[6*k +: 6] = locator[k];
        end
    endgenerate

    assign sum = product[0] ^ product[1] ^ product[2] ^ product[3]
               ^ product[4] ^ product[5] ^ product[6] ^ product[7];

    // ------------------------------------------------------------------------
    // Berlekamp-Massey from the erasure locator, inversionless
    // ------------------------------------------------------------------------
    assign lengthen = (delta != 6'd0)
                    && ({errata_length, 1'b0} <= {1'b0, step} + {1'b0, erasures} - 5'd1);

    generate
        for (k = 0; k <= 8; k = k + 1) begin : g_locator
            always @(posedge gated_clk) begin
                if (load) begin
                    locator[k] <= (k == 0) ? 6'd1 : 6'd0;
                end else if (state == ERASE || state == UPDATE) begin
                    locator[k] <= updated[k];
                end
            end
        end

        for (k = 0; k < 8; k = k + 1) begin : g_previous
            always @(posedge gated_clk) begin
                if (load) begin
                    previous[k] <= (k == 0) ? 6'd1 : 6'd0;
                end else if (state == ERASE) begin
                    previous[k] <= updated[k];
                end else if (state == UPDATE) begin
                    if (lengthen) begin
                        previous[k] <= locator[k];
                    end else if (k == 0) begin
                        previous[k] <= 6'd0;
                    end else begin
                        previous[k] <= previous[k - 1];
                    end
                end
            end
        end
    endgenerate

    always @(posedge gated_clk) begin
        if (load) begin
            gamma <= 6'd1;
        end else if (state == UPDATE && lengthen) begin
            gamma <= delta;
        end
    end

    always @(posedge gated_clk) begin
        if (state == DELTA) begin
            delta <= sum;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            errata_length <= 4'd0;
            erasures      <= 4'd0;
            overflow      <= 1'b0;
            nsym          <= 6'd0;
            firstbits     <= 3'd0;
            last          <= 1'b0;
        end else if (load) begin
            errata_length <= load_erasures;
            erasures      <= load_erasures;
            overflow      <= erasure_count[3] & erasure_count[0];
            nsym          <= syndrome_nsym;
            firstbits     <= syndrome_firstbits;
            last          <= syndrome_last;
        end else if (state == UPDATE && lengthen) begin
            errata_length <= step + erasures - errata_length;
        end
    end

    // ------------------------------------------------------------------------
    // Errata evaluator, Omega = Lambda S mod x^8
    // ------------------------------------------------------------------------
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_omega
            always @(posedge gated_clk) begin
                if (state == OMEGA && step != 4'd0) begin
                    if (k == 7) begin
                        omega[k] <= sum;
                    end else begin
                        omega[k] <= omega[k + 1];
                    end
                end
            end

            assign evaluator[6*k +: 6] = omega[k];
        end
    endgenerate

endmodule
