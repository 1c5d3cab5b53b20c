// ============================================================================
// weardec_input_skid.v : input register, skid buffer and registered ready
// ============================================================================
module weardec_input_skid (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sym_valid,
    output reg         sym_ready,
    input  wire        sym_start,
    input  wire [5:0]  sym_soft0,
    input  wire [5:0]  sym_soft1,
    input  wire        allow,
    output wire        head_valid,
    output wire        head_start,
    output wire [11:0] head_data,
    input  wire        take,
    output wire        empty,
    output wire [1:0]  held
);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    reg        input_valid;
    reg [12:0] input_beat;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= sym_valid & sym_ready;
        end
    end

    always @(posedge clk) begin
        if (sym_valid && sym_ready) begin
            input_beat <= {sym_start, sym_soft1, sym_soft0};
        end
    end

    // ------------------------------------------------------------------------
    // Skid entries
    // ------------------------------------------------------------------------
    reg  [1:0]  skid_count;
    reg  [12:0] skid0;
    reg  [12:0] skid1;

    wire [12:0] head = (skid_count == 2'd0) ? input_beat : skid0;
    wire        taken = take & head_valid;

    assign head_valid = (skid_count != 2'd0) | input_valid;
    assign head_start = head[12];
    assign head_data = head[11:0];
    assign empty = ~head_valid;
    assign held = skid_count + {1'b0, input_valid};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_count <= 2'd0;
        end else begin
            skid_count <= skid_count + {1'b0, input_valid} - {1'b0, taken};
        end
    end

    always @(posedge clk) begin
        case (skid_count)
            2'd0: begin
                if (input_valid && !taken) begin
                    skid0 <= input_beat;
                end
            end
            2'd1: begin
                if (taken && input_valid) begin
                    skid0 <= input_beat;
                end else if (input_valid) begin
                    skid1 <= input_beat;
                end
            end
            default: begin
                if (taken) begin
                    skid0 <= skid1;
                end
                if (taken && input_valid) begin
                    skid1 <= input_beat;
                end
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Registered ready
    // ------------------------------------------------------------------------
    // Ready is raised only when the beats held, less the one taken now, plus
    // the one that may still arrive, leave at most one beat. Two skid entries
    // then hold every beat that arrives while the consumer stalls.
    wire [2:0] held_next = {2'b00, input_valid} + {1'b0, skid_count} - {2'b00, taken} + {2'b00, sym_ready};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_ready <= 1'b0;
        end else begin
            sym_ready <= allow & (held_next <= 3'd1);
        end
    end

endmodule
