// ============================================================================
// weardec_rs_syndrome.v : RS syndrome and erasure pass
// ============================================================================
module weardec_rs_syndrome (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        queue_valid,
    input  wire [5:0]  queue_nsym,
    input  wire [2:0]  queue_firstbits,
    input  wire        queue_last,
    output wire        queue_take,

    output wire        read_request,
    output wire [5:0]  read_position,
    input  wire        read_grant,

    input  wire        data_valid,
    input  wire [5:0]  data_position,
    input  wire [5:0]  data_symbol,
    input  wire        data_erased,

    output reg         result_valid,
    output wire [47:0] syndromes,
    output wire [47:0] erasure_locators,
    output reg  [3:0]  erasure_count,
    output reg  [5:0]  nsym,
    output reg  [2:0]  firstbits,
    output reg         last,
    input  wire        result_taken
);

    // alpha^1 to alpha^8, index k at bits 6k+5:6k
    localparam [53:0] ALPHA_POWER = {6'b001100, 6'b000110, 6'b000011,
                                     6'b100000, 6'b010000, 6'b001000,
                                     6'b000100, 6'b000010, 6'b000000};

    reg        issuing;
    reg [5:0]  issue_position;
    reg        collecting;
    reg        first_symbol;
    reg [5:0]  syndrome [1:8];
    reg [5:0]  locator  [0:7];

    wire       gated_clk;
    wire [5:0] scaled [1:8];
    wire [5:0] position_power;

    genvar     k;

    // ------------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------------
    assign queue_take    = queue_valid & ~issuing & ~collecting & ~result_valid;
    assign read_request  = issuing;
    assign read_position = issue_position;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing        <= 1'b0;
            issue_position <= 6'd0;
        end else if (queue_take) begin
            issuing        <= 1'b1;
            issue_position <= queue_nsym - 6'd1;
        end else if (read_grant) begin
            issuing        <= (issue_position != 6'd0);
            issue_position <= issue_position - 6'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Pass state
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            collecting   <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            if (queue_take) begin
                collecting <= 1'b1;
            end else if (data_valid && data_position == 6'd0) begin
                collecting <= 1'b0;
            end

            if (data_valid && data_position == 6'd0) begin
                result_valid <= 1'b1;
            end else if (result_taken) begin
                result_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Datapath clock
    // ------------------------------------------------------------------------
    weardec_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (queue_take | data_valid),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Syndromes by Horner's rule, highest position first
    // ------------------------------------------------------------------------
    generate
        for (k = 1; k <= 8; k = k + 1) begin : g_syndrome
            weardec_gf64_mul u_scale (
                .a       (syndrome[k]),
                .b       (ALPHA_POWER[6*k +: 6]),
                .product (scaled[k])
            );

            always @(posedge gated_clk) begin
                if (data_valid) begin
                    if (first_symbol) begin
                        syndrome[k] <= data_symbol;
                    end else begin
                        syndrome[k] <= scaled[k] ^ data_symbol;
                    end
                end
            end

            assign syndromes[6*(k-1) +: 6] = syndrome[k];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Erasure locators
    // ------------------------------------------------------------------------
    weardec_gf64_exp u_position_power (
        .exponent (data_position),
        .element  (position_power)
    );

    always @(posedge gated_clk) begin
        if (data_valid && data_erased && !erasure_count[3]) begin
            locator[erasure_count[2:0]] <= position_power;
        end
    end

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_locator
            assign erasure_locators[6*k +: 6] = locator[k];
        end
    endgenerate

    // A count of 9 stands for more than 8 flags, which fails the codeword.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            erasure_count <= 4'd0;
            first_symbol  <= 1'b0;
            nsym          <= 6'd0;
            firstbits     <= 3'd0;
            last          <= 1'b0;
        end else if (queue_take) begin
            erasure_count <= 4'd0;
            first_symbol  <= 1'b1;
            nsym          <= queue_nsym;
            firstbits     <= queue_firstbits;
            last          <= queue_last;
        end else if (data_valid) begin
            first_symbol <= 1'b0;
            if (data_erased && erasure_count != 4'd9) begin
                erasure_count <= erasure_count + 4'd1;
            end
        end
    end

endmodule
