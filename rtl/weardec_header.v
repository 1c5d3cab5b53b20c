// ============================================================================
// weardec_header.v : PHR Viterbi, SECDED check and reconfiguration output
// ============================================================================
module weardec_header (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       phr_valid,
    input  wire [5:0] phr_soft0,
    input  wire [5:0] phr_soft1,
    input  wire       phr_last,
    output reg        cfg_valid,
    output reg  [1:0] cfg_rate,
    output reg        cfg_code,
    output reg  [9:0] cfg_length,
    output reg        cfg_error,
    output reg        idle
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam [11:0] START_METRIC = 12'd512;

    integer state;
    integer bit_index;

    // ------------------------------------------------------------------------
    // ACS clock gate
    // ------------------------------------------------------------------------
    wire acs_clk;

    weardec_clock_gate u_acs_gate (
        .clk       (clk),
        .enable    (phr_valid),
        .scan_en   (scan_en),
        .gated_clk (acs_clk)
    );

    // ------------------------------------------------------------------------
    // Branch metrics
    // ------------------------------------------------------------------------
    wire [5:0] distance0_zero = {phr_soft0[5], ~phr_soft0[4:0]};
    wire [5:0] distance0_one  = {~phr_soft0[5], phr_soft0[4:0]};
    wire [5:0] distance1_zero = {phr_soft1[5], ~phr_soft1[4:0]};
    wire [5:0] distance1_one  = {~phr_soft1[5], phr_soft1[4:0]};

    // indexed by 2 c0 + c1
    wire [6:0] branch_metric [0:3];

    assign branch_metric[0] = {1'b0, distance0_zero} + {1'b0, distance1_zero};
    assign branch_metric[1] = {1'b0, distance0_zero} + {1'b0, distance1_one};
    assign branch_metric[2] = {1'b0, distance0_one} + {1'b0, distance1_zero};
    assign branch_metric[3] = {1'b0, distance0_one} + {1'b0, distance1_one};

    // ------------------------------------------------------------------------
    // Add, compare, select and register exchange
    // ------------------------------------------------------------------------
    reg  [11:0] path_metric [0:3];
    reg  [20:0] survivor    [0:3];
    reg  [11:0] next_metric [0:3];
    reg  [20:0] next_survivor [0:3];

    reg  [11:0] candidate0;
    reg  [11:0] candidate1;
    reg  [11:0] difference;
    reg         decision;

    always @(*) begin
        for (state = 0; state < 4; state = state + 1) begin
            candidate0 = path_metric[(state & 1) * 2] + {5'd0, branch_metric[(state & 1) * 2 + ((state >> 1) & 1)]};
            candidate1 = path_metric[(state & 1) * 2 + 1] + {5'd0, branch_metric[(state & 1) * 2 + (((state >> 1) & 1) ^ 1)]};
            difference = candidate0 - candidate1;
            decision = ~difference[11] & (|difference);
            if (decision) begin
                next_metric[state] = candidate1;
                next_survivor[state] = {survivor[(state & 1) * 2 + 1][19:0], state[1]};
            end else begin
                next_metric[state] = candidate0;
                next_survivor[state] = {survivor[(state & 1) * 2][19:0], state[1]};
            end
        end
    end

    // The metrics return to their start values on the last step, so the next
    // PHR needs no first-beat flag. Survivors shift out in 21 steps and need
    // no reset.
    always @(posedge acs_clk or negedge rst_n) begin
        if (!rst_n) begin
            path_metric[0] <= 12'd0;
            path_metric[1] <= START_METRIC;
            path_metric[2] <= START_METRIC;
            path_metric[3] <= START_METRIC;
        end else if (phr_last) begin
            path_metric[0] <= 12'd0;
            path_metric[1] <= START_METRIC;
            path_metric[2] <= START_METRIC;
            path_metric[3] <= START_METRIC;
        end else begin
            path_metric[0] <= next_metric[0];
            path_metric[1] <= next_metric[1];
            path_metric[2] <= next_metric[2];
            path_metric[3] <= next_metric[3];
        end
    end

    always @(posedge acs_clk) begin
        survivor[0] <= next_survivor[0];
        survivor[1] <= next_survivor[1];
        survivor[2] <= next_survivor[2];
        survivor[3] <= next_survivor[3];
    end

    // ------------------------------------------------------------------------
    // Decoded word
    // ------------------------------------------------------------------------
    // Bit j holds hj. State 0 after step 20 holds u(0) in bit 20.
    reg  [18:0] decoded;
    reg         decoded_valid;
    reg         phr_active;

    always @(posedge clk) begin
        if (phr_valid && phr_last) begin
            for (bit_index = 0; bit_index < 19; bit_index = bit_index + 1) begin
                decoded[bit_index] <= next_survivor[0][20 - bit_index];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decoded_valid <= 1'b0;
            phr_active <= 1'b0;
        end else begin
            decoded_valid <= phr_valid & phr_last;
            if (phr_valid) begin
                phr_active <= ~phr_last;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Syndrome and parity
    // ------------------------------------------------------------------------
    wire [12:0] information = decoded[12:0];
    wire [4:0]  check = decoded[17:13];

    // columns 3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17, 18 of h0 to h12
    wire [4:0] recomputed;

    assign recomputed[0] = information[0] ^ information[1] ^ information[3] ^ information[4] ^ information[6] ^ information[8] ^ information[10] ^ information[11];
    assign recomputed[1] = information[0] ^ information[2] ^ information[3] ^ information[5] ^ information[6] ^ information[9] ^ information[10] ^ information[12];
    assign recomputed[2] = information[1] ^ information[2] ^ information[3] ^ information[7] ^ information[8] ^ information[9] ^ information[10];
    assign recomputed[3] = information[4] ^ information[5] ^ information[6] ^ information[7] ^ information[8] ^ information[9] ^ information[10];
    assign recomputed[4] = information[11] ^ information[12];

    reg  [12:0] received;
    reg  [4:0]  syndrome;
    reg         parity;
    reg         syndrome_valid;

    always @(posedge clk) begin
        if (decoded_valid) begin
            received <= information;
            syndrome <= check ^ recomputed;
            parity <= ^decoded;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            syndrome_valid <= 1'b0;
        end else begin
            syndrome_valid <= decoded_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Correction and field check
    // ------------------------------------------------------------------------
    wire [12:0] flip;

    assign flip[0]  = (syndrome == 5'd3);
    assign flip[1]  = (syndrome == 5'd5);
    assign flip[2]  = (syndrome == 5'd6);
    assign flip[3]  = (syndrome == 5'd7);
    assign flip[4]  = (syndrome == 5'd9);
    assign flip[5]  = (syndrome == 5'd10);
    assign flip[6]  = (syndrome == 5'd11);
    assign flip[7]  = (syndrome == 5'd12);
    assign flip[8]  = (syndrome == 5'd13);
    assign flip[9]  = (syndrome == 5'd14);
    assign flip[10] = (syndrome == 5'd15);
    assign flip[11] = (syndrome == 5'd17);
    assign flip[12] = (syndrome == 5'd18);

    // syndrome 0 or a single one: h18 or a check bit, fields unchanged
    wire check_only = (syndrome == 5'd0) | (syndrome == 5'd1) | (syndrome == 5'd2) | (syndrome == 5'd4) | (syndrome == 5'd8) | (syndrome == 5'd16);
    wire correctable = parity ? (check_only | (|flip)) : (syndrome == 5'd0);

    wire [12:0] corrected = received ^ (parity ? flip : 13'd0);
    wire        illegal = (&corrected[1:0]) | ~(|corrected[12:3]);
    wire        phr_error = ~correctable | illegal;
    wire [12:0] fields = phr_error ? received : corrected;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid <= 1'b0;
            cfg_rate <= 2'd0;
            cfg_code <= 1'b0;
            cfg_length <= 10'd0;
            cfg_error <= 1'b0;
        end else begin
            cfg_valid <= syndrome_valid;
            if (syndrome_valid) begin
                cfg_rate <= fields[1:0];
                cfg_code <= fields[2];
                cfg_length <= fields[12:3];
                cfg_error <= phr_error;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Idle
    // ------------------------------------------------------------------------
    wire phr_active_next = phr_valid ? ~phr_last : phr_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle <= 1'b1;
        end else begin
            idle <= ~(phr_active_next | (phr_valid & phr_last) | decoded_valid | syndrome_valid);
        end
    end

endmodule
