// ============================================================================
// weardec_rs_chien.v : RS Chien search, Forney values and verdict
// ============================================================================
module weardec_rs_chien (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        key_valid,
    input  wire [53:0] errata,
    input  wire [47:0] evaluator,
    input  wire [3:0]  errata_length,
    input  wire [3:0]  erasures,
    input  wire        overflow,
    input  wire [5:0]  key_nsym,
    input  wire [2:0]  key_firstbits,
    input  wire        key_last,
    output wire        key_taken,

    output wire        result_valid,
    output reg         fail,
    output wire [47:0] pair_positions,
    output wire [47:0] pair_values,
    output reg  [3:0]  pair_count,
    output reg  [5:0]  nsym,
    output reg  [2:0]  firstbits,
    output reg         last,
    input  wire        result_taken
);

    // alpha^-j for the locator terms (j = 0 to 8) and alpha^-(j+1) for the
    // evaluator terms (j = 0 to 7), term j at bits 6j+5:6j
    localparam [53:0] LOCATOR_STEP   = {6'b101110, 6'b011111, 6'b111110,
                                        6'b111111, 6'b111101, 6'b111001,
                                        6'b110001, 6'b100001, 6'b000001};
    localparam [47:0] EVALUATOR_STEP = {6'b101110, 6'b011111, 6'b111110,
                                        6'b111111, 6'b111101, 6'b111001,
                                        6'b110001, 6'b100001};

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] SEARCH = 2'd1;
    localparam [1:0] DRAIN  = 2'd2;
    localparam [1:0] DONE   = 2'd3;

    reg  [1:0] state;
    reg  [5:0] position;
    reg  [5:0] locator_term   [0:8];
    reg  [5:0] evaluator_term [0:7];
    reg  [3:0] length;
    reg  [3:0] erased;
    reg        overflowed;
    reg        outside;
    reg  [3:0] root_count;
    reg        root_valid;
    reg  [5:0] root_position;
    reg  [5:0] root_numerator;
    reg  [5:0] root_denominator;
    reg  [5:0] pair_position [0:7];
    reg  [5:0] pair_value    [0:7];

    wire       load;
    wire       gated_clk;
    wire [5:0] locator_next   [0:8];
    wire [5:0] evaluator_next [0:7];
    wire [5:0] even_sum;
    wire [5:0] odd_sum;
    wire [5:0] numerator;
    wire       root;
    wire       sent_position;
    wire [5:0] denominator_inverse;
    wire [5:0] error_value;

    genvar     k;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    assign load         = (state == IDLE) & key_valid;
    assign key_taken    = load;
    assign result_valid = (state == DONE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE : begin
                    if (load) begin
                        state <= SEARCH;
                    end
                end
                SEARCH : begin
                    if (position == 6'd62) begin
                        state <= DRAIN;
                    end
                end
                DRAIN : begin
                    state <= DONE;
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
        .enable    (load | state == SEARCH | state == DRAIN),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Search over positions 0 to 62, X = alpha^p
    // ------------------------------------------------------------------------
    // Term j holds Lambda(j) X^-j and Omega(j) X^-(j+1), so numerator is
    // X^-1 Omega(X^-1) and odd_sum is X^-1 Lambda'(X^-1).
    generate
        for (k = 0; k <= 8; k = k + 1) begin : g_locator
            weardec_gf64_mul u_step (
                .a       (locator_term[k]),
                .b       (LOCATOR_STEP[6*k +: 6]),
                .product (locator_next[k])
            );

            always @(posedge gated_clk) begin
                if (load) begin
                    locator_term[k] <= errata[6*k +: 6];
                end else if (state == SEARCH) begin
                    locator_term[k] <= locator_next[k];
                end
            end
        end

        for (k = 0; k < 8; k = k + 1) begin : g_evaluator
            weardec_gf64_mul u_step (
                .a       (evaluator_term[k]),
                .b       (EVALUATOR_STEP[6*k +: 6]),
                .product (evaluator_next[k])
            );

            always @(posedge gated_clk) begin
                if (load) begin
                    evaluator_term[k] <= evaluator[6*k +: 6];
                end else if (state == SEARCH) begin
                    evaluator_term[k] <= evaluator_next[k];
                end
            end
        end
    endgenerate

    assign even_sum  = locator_term[0] ^ locator_term[2] ^ locator_term[4]
                     ^ locator_term[6] ^ locator_term[8];
    assign odd_sum   = locator_term[1] ^ locator_term[3] ^ locator_term[5]
                     ^ locator_term[7];
    assign numerator = evaluator_term[0] ^ evaluator_term[1] ^ evaluator_term[2]
                     ^ evaluator_term[3] ^ evaluator_term[4] ^ evaluator_term[5]
                     ^ evaluator_term[6] ^ evaluator_term[7];
    assign root      = (state == SEARCH) && (even_sum == odd_sum);
    assign sent_position = (position < nsym);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            position   <= 6'd0;
            root_count <= 4'd0;
            outside    <= 1'b0;
            root_valid <= 1'b0;
        end else if (load) begin
            position   <= 6'd0;
            root_count <= 4'd0;
            outside    <= 1'b0;
            root_valid <= 1'b0;
        end else begin
            if (state == SEARCH) begin
                position <= position + 6'd1;
            end
            if (root && sent_position) begin
                root_count <= root_count + 4'd1;
            end
            if (root && !sent_position) begin
                outside <= 1'b1;
            end
            root_valid <= root & sent_position;
        end
    end

    always @(posedge gated_clk) begin
        if (root) begin
            root_position    <= position;
            root_numerator   <= numerator;
            root_denominator <= odd_sum;
        end
    end

    // ------------------------------------------------------------------------
    // Forney values, one root behind the search
    // ------------------------------------------------------------------------
    weardec_gf64_inv u_inverse (
        .element (root_denominator),
        .inverse (denominator_inverse)
    );

    weardec_gf64_mul u_value (
        .a       (root_numerator),
        .b       (denominator_inverse),
        .product (error_value)
    );

    // A locator of degree at most 8 has at most 8 roots, so the index
    // never passes 7.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_count <= 4'd0;
        end else if (load) begin
            pair_count <= 4'd0;
        end else if (root_valid) begin
            pair_count <= pair_count + 4'd1;
        end
    end

    always @(posedge gated_clk) begin
        if (root_valid) begin
            pair_position[pair_count[2:0]] <= root_position;
            pair_value[pair_count[2:0]]    <= error_value;
        end
    end

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_pair
            assign pair_positions[6*k +: 6] = pair_position[k];
            assign pair_values[6*k +: 6]    = pair_value[k];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            length     <= 4'd0;
            erased     <= 4'd0;
            overflowed <= 1'b0;
            nsym       <= 6'd0;
            firstbits  <= 3'd0;
            last       <= 1'b0;
            fail       <= 1'b0;
        end else if (load) begin
            length     <= errata_length;
            erased     <= erasures;
            overflowed <= overflow;
            nsym       <= key_nsym;
            firstbits  <= key_firstbits;
            last       <= key_last;
            fail       <= 1'b0;
        end else if (state == DRAIN) begin
            fail <= overflowed
                  | ({length, 1'b0} > {1'b0, erased} + 5'd8)
                  | (root_count != length)
                  | outside;
        end
    end

endmodule
