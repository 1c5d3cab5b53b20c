// ============================================================================
// weardec_input_length.v : payload beat count from the PHR fields
// ============================================================================
module weardec_input_length (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        code,
    input  wire [9:0]  length,
    input  wire        clear,
    output reg  [13:0] last_index,
    output reg         valid
);

    integer block;
    integer position;

    // ------------------------------------------------------------------------
    // Block boundaries
    // ------------------------------------------------------------------------
    // Bit j is set when 8N exceeds 330 (j+1). The codeword count is one plus
    // the number of bits set, so no divider is needed.
    wire [12:0] payload_bits = {length, 3'b000};
    reg  [23:0] beyond;
    reg  [12:0] boundary;

    always @(*) begin
        boundary = 13'd0;
        for (block = 0; block < 24; block = block + 1) begin
            boundary = boundary + 13'd330;
            beyond[block] = (payload_bits > boundary);
        end
    end

    reg  [12:0] bits_stage1;
    reg         code_stage1;
    reg  [23:0] beyond_stage1;
    reg         valid_stage1;

    always @(posedge clk) begin
        if (start) begin
            bits_stage1 <= payload_bits;
            code_stage1 <= code;
            beyond_stage1 <= beyond;
        end
    end

    // ------------------------------------------------------------------------
    // Codeword count
    // ------------------------------------------------------------------------
    reg [4:0] beyond_count;

    always @(*) begin
        beyond_count = 5'd0;
        for (position = 0; position < 24; position = position + 1) begin
            beyond_count = beyond_count + {4'd0, beyond_stage1[position]};
        end
    end

    reg  [12:0] bits_stage2;
    reg         code_stage2;
    reg  [4:0]  codewords;
    reg         valid_stage2;

    always @(posedge clk) begin
        if (valid_stage1) begin
            bits_stage2 <= bits_stage1;
            code_stage2 <= code_stage1;
            codewords <= beyond_count + 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Last beat index
    // ------------------------------------------------------------------------
    // T - 1 = 8N + 48 ncw + K - 2
    wire [13:0] parity_bits = {3'd0, codewords, 6'd0} - {5'd0, codewords, 4'd0};
    wire [13:0] tail_offset = code_stage2 ? 14'd5 : 14'd1;

    always @(posedge clk) begin
        if (valid_stage2) begin
            last_index <= {1'b0, bits_stage2} + parity_bits + tail_offset;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_stage1 <= 1'b0;
            valid_stage2 <= 1'b0;
            valid <= 1'b0;
        end else if (clear) begin
            valid_stage1 <= 1'b0;
            valid_stage2 <= 1'b0;
            valid <= 1'b0;
        end else begin
            valid_stage1 <= start;
            valid_stage2 <= valid_stage1;
            valid <= valid | valid_stage2;
        end
    end

endmodule
