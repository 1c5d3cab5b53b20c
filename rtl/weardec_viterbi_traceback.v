// ============================================================================
// weardec_viterbi_traceback.v : traceback pointer through one survivor bank
// ============================================================================
module weardec_viterbi_traceback (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         start,
    input  wire [1:0]   start_bank,
    input  wire [7:0]   start_top,
    input  wire [5:0]   start_state,
    input  wire         start_k7,
    output reg          busy,
    output reg          read_enable,
    output reg  [1:0]   read_bank,
    output reg  [7:0]   read_address,
    input  wire [255:0] words,
    output wire         bit_valid,
    output wire         bit_value,
    output wire [7:0]   bit_address,
    output reg          done,
    output reg  [5:0]   final_state
);

    reg         k7;
    reg  [5:0]  state;
    reg         valid1;
    reg         valid2;
    reg  [7:0]  address1;
    reg  [7:0]  address2;
    wire [63:0] word;
    wire        decision;
    wire [5:0]  previous;

    // ------------------------------------------------------------------------
    // Read addresses, top step down to 0
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            read_enable <= 1'b0;
            read_bank <= 2'd0;
            read_address <= 8'd0;
            k7 <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
            read_enable <= 1'b1;
            read_bank <= start_bank;
            read_address <= start_top;
            k7 <= start_k7;
        end else begin
            if (read_enable) begin
                read_address <= read_address - 8'd1;
                if (read_address == 8'd0) begin
                    read_enable <= 1'b0;
                end
            end
            if (done) begin
                busy <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word in the bank's output register two cycles after its read
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            done <= 1'b0;
        end else begin
            valid1 <= read_enable;
            valid2 <= valid1;
            done <= valid2 & (address2 == 8'd0);
        end
    end

    always @(posedge clk) begin
        address1 <= read_address;
        address2 <= address1;
    end

    // ------------------------------------------------------------------------
    // State update
    // ------------------------------------------------------------------------
    assign word = words[64 * read_bank +: 64];
    assign decision = word[state];
    assign previous = k7 ? {state[4:0], decision} : {4'd0, state[0], decision};

    always @(posedge clk) begin
        if (start) begin
            state <= start_state;
        end else if (valid2) begin
            state <= previous;
        end
        if (valid2) begin
            final_state <= previous;
        end
    end

    assign bit_valid = valid2;
    assign bit_value = k7 ? state[5] : state[1];
    assign bit_address = address2;

endmodule
