// ============================================================================
// weardec_rs_correct.v : RS correction pass and data symbol stream
// ============================================================================
module weardec_rs_correct (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        chien_valid,
    input  wire        fail,
    input  wire [47:0] pair_positions,
    input  wire [47:0] pair_values,
    input  wire [3:0]  pair_count,
    input  wire [5:0]  nsym,
    input  wire [2:0]  firstbits,
    input  wire        last,
    output wire        chien_taken,

    output wire        read_request,
    output wire [5:0]  read_position,
    input  wire        read_grant,

    input  wire        data_valid,
    input  wire [5:0]  data_position,
    input  wire [5:0]  data_symbol,

    output wire        dq_valid,
    input  wire        dq_ready,
    output wire [5:0]  dq_symbol,
    output wire [2:0]  dq_nbits,
    output wire        dq_fail,
    output wire        dq_last,
    output reg         ev_rs_fail,

    output wire        drained
);

    localparam DEPTH = 4;


    reg        active;
    reg        issuing;
    reg [5:0]  issue_position;
    reg [2:0]  outstanding;
    reg [3:0]  remaining;
    reg [10:0] entry [0:DEPTH-1];
    reg        entry_valid [0:DEPTH-1];

    wire        start;
    wire        finish;
    wire        pop;
    wire [2:0]  held;
    wire        room;
    wire [2:0]  pair_index;
    wire        match;
    wire [5:0]  corrected;
    wire [5:0]  sent_mask;
    wire        first;
    wire [10:0] incoming;
    wire [10:0] shifted [0:DEPTH-1];
    wire        shifted_valid [0:DEPTH-1];
    wire        fill [0:DEPTH-1];

    genvar      k;

    // ------------------------------------------------------------------------
    // Codeword sequence
    // ------------------------------------------------------------------------
    assign start       = chien_valid & ~active;
    assign finish      = data_valid & (data_position == 6'd8);
    assign chien_taken = finish;
    assign drained     = ~active & ~entry_valid[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active     <= 1'b0;
            ev_rs_fail <= 1'b0;
        end else begin
            if (start) begin
                active <= 1'b1;
            end else if (finish) begin
                active <= 1'b0;
            end
            ev_rs_fail <= start & fail;
        end
    end

    // ------------------------------------------------------------------------
    // Read issue, data positions n-1 down to 8
    // ------------------------------------------------------------------------
    // A read is issued only when its symbol is sure of a FIFO entry three
    // cycles later, counting the entry that leaves in this cycle.
    assign pop  = entry_valid[0] & dq_ready;
    assign held = {2'b00, entry_valid[0]} + {2'b00, entry_valid[1]}
                + {2'b00, entry_valid[2]} + {2'b00, entry_valid[3]};
    assign room = (held - {2'b00, pop} + outstanding) < 3'd4;

    assign read_request  = issuing & room;
    assign read_position = issue_position;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing        <= 1'b0;
            issue_position <= 6'd0;
        end else if (start) begin
            issuing        <= 1'b1;
            issue_position <= nsym - 6'd1;
        end else if (read_grant) begin
            issuing        <= (issue_position != 6'd8);
            issue_position <= issue_position - 6'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 3'd0;
        end else begin
            outstanding <= outstanding + {2'b00, read_grant} - {2'b00, data_valid};
        end
    end

    // ------------------------------------------------------------------------
    // Correction
    // ------------------------------------------------------------------------
    // Roots were found in rising position order and symbols arrive in
    // falling order, so only the highest pair not yet used can match.
    assign pair_index = remaining[2:0] - 3'd1;
    assign match      = ~fail
                      & (remaining != 4'd0)
                      & (pair_positions[6*pair_index +: 6] == data_position);
    assign corrected  = match ? data_symbol ^ pair_values[6*pair_index +: 6] : data_symbol;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= 4'd0;
        end else if (start) begin
            remaining <= pair_count;
        end else if (data_valid && match) begin
            remaining <= remaining - 4'd1;
        end
    end

    // The unsent bits of the first symbol are sent as zeros.
    assign first     = (data_position == nsym - 6'd1);
    assign sent_mask = first ? ~(6'b111111 << firstbits) : 6'b111111;
    assign incoming  = {corrected & sent_mask,
                        first ? firstbits : 3'd6,
                        fail,
                        last & (data_position == 6'd8)};

    // ------------------------------------------------------------------------
    // Output FIFO, entry 0 drives the stream
    // ------------------------------------------------------------------------
    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
            if (k < DEPTH - 1) begin : g_inner
                assign shifted[k]       = pop ? entry[k + 1] : entry[k];
                assign shifted_valid[k] = pop ? entry_valid[k + 1] : entry_valid[k];
            end else begin : g_end
                assign shifted[k]       = entry[k];
                assign shifted_valid[k] = entry_valid[k] & ~pop;
            end

            if (k == 0) begin : g_head
                assign fill[k] = data_valid & ~shifted_valid[k];
            end else begin : g_tail
                assign fill[k] = data_valid & ~shifted_valid[k] & shifted_valid[k - 1];
            end

            always @(posedge clk) begin
                if (fill[k]) begin
                    entry[k] <= incoming;
                end else begin
                    entry[k] <= shifted[k];
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry_valid[k] <= 1'b0;
                end else begin
                    entry_valid[k] <= shifted_valid[k] | fill[k];
                end
            end
        end
    endgenerate

    assign dq_valid  = entry_valid[0];
    assign dq_symbol = entry[0][10:5];
    assign dq_nbits  = entry[0][4:2];
    assign dq_fail   = entry[0][1];
    assign dq_last   = entry[0][0];

endmodule
