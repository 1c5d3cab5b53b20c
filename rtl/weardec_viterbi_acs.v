// ============================================================================
// weardec_viterbi_acs.v : add-compare-select for one trellis state
// ============================================================================
module weardec_viterbi_acs (
    input  wire [11:0] metric0,
    input  wire [11:0] metric1,
    input  wire [6:0]  branch0,
    input  wire [6:0]  branch1,
    output wire [11:0] metric,
    output wire        decision,
    output wire [7:0]  margin
);

    wire [11:0] candidate0;
    wire [11:0] candidate1;
    wire [11:0] difference;
    wire [11:0] magnitude;

    assign candidate0 = metric0 + {5'd0, branch0};
    assign candidate1 = metric1 + {5'd0, branch1};

    // modulo compare by the sign of the difference
    assign difference = candidate0 - candidate1;
    assign decision = ~difference[11] & (|difference[10:0]);
    assign metric = decision ? candidate1 : candidate0;

    // saturated margin
    assign magnitude = difference[11] ? (12'd0 - difference) : difference;
    assign margin = (|magnitude[11:8]) ? 8'hff : magnitude[7:0];

endmodule
