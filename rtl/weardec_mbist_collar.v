// ============================================================================
// weardec_mbist_collar.v : memory BIST collar beside one macro
// ============================================================================
module weardec_mbist_collar #(
    parameter DATA_WIDTH    = 32,
    parameter ADDRESS_WIDTH = 9,
    parameter TWO_PORT      = 1
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     select,
    input  wire                     clear,
    input  wire                     op_valid,
    input  wire                     op_write,
    input  wire                     op_read,
    input  wire                     op_port_b,
    input  wire [8:0]               op_address,
    input  wire                     op_even,
    input  wire                     op_odd,
    output wire                     a_bist_men,
    output wire                     a_bist_wen,
    output wire                     a_bist_ren,
    output wire [ADDRESS_WIDTH-1:0] a_bist_addr,
    output wire [DATA_WIDTH-1:0]    a_bist_din,
    output wire [DATA_WIDTH-1:0]    a_bist_bm,
    input  wire [DATA_WIDTH-1:0]    a_dout,
    output wire                     b_bist_men,
    output wire                     b_bist_wen,
    output wire                     b_bist_ren,
    output wire [ADDRESS_WIDTH-1:0] b_bist_addr,
    output wire [DATA_WIDTH-1:0]    b_bist_din,
    output wire [DATA_WIDTH-1:0]    b_bist_bm,
    input  wire [DATA_WIDTH-1:0]    b_dout,
    output reg                      mismatch,
    output reg                      failed,
    output wire [81:0]              result
);

    wire                     in_depth;
    wire                     port_b;
    wire                     take;
    wire [DATA_WIDTH-1:0]    expected;
    wire [DATA_WIDTH-1:0]    read_data;
    wire                     read_fails;
    wire [8:0]               address_extended;
    wire [63:0]              data_extended;

    reg                      a_men_q;
    reg                      a_wen_q;
    reg                      a_ren_q;
    reg                      b_men_q;
    reg  [ADDRESS_WIDTH-1:0] address_q;
    reg                      even_q;
    reg                      odd_q;

    reg                      read_2;
    reg                      port_2;
    reg  [ADDRESS_WIDTH-1:0] address_2;
    reg                      even_2;
    reg                      odd_2;

    reg                      read_3;
    reg                      port_3;
    reg  [ADDRESS_WIDTH-1:0] address_3;
    reg                      even_3;
    reg                      odd_3;

    reg  [DATA_WIDTH-1:0]    a_dout_q;
    reg  [DATA_WIDTH-1:0]    b_dout_q;

    reg  [ADDRESS_WIDTH-1:0] fail_address;
    reg                      fail_port;
    reg  [DATA_WIDTH-1:0]    fail_data;
    reg  [7:0]               fail_count;

    // ------------------------------------------------------------------------
    // Operation decode
    // ------------------------------------------------------------------------
    // A memory shorter than the sweep skips the addresses beyond its depth.
    assign in_depth = (op_address >> ADDRESS_WIDTH) == 9'd0;
    assign port_b   = (TWO_PORT != 0) & op_port_b;
    assign take     = select & op_valid & in_depth;

    // ------------------------------------------------------------------------
    // Macro port registers
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_men_q <= 1'b0;
            a_wen_q <= 1'b0;
            a_ren_q <= 1'b0;
            b_men_q <= 1'b0;
        end else begin
            a_men_q <= take & (op_write | (op_read & ~port_b));
            a_wen_q <= take & op_write;
            a_ren_q <= take & op_read & ~port_b;
            b_men_q <= take & op_read & port_b;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            address_q <= {ADDRESS_WIDTH{1'b0}};
            even_q    <= 1'b0;
            odd_q     <= 1'b0;
        end else if (take) begin
            address_q <= op_address[ADDRESS_WIDTH-1:0];
            even_q    <= op_even;
            odd_q     <= op_odd;
        end
    end

    // Even bits carry even_q and odd bits odd_q.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < DATA_WIDTH; bit_index = bit_index + 1) begin : g_pattern
            if (bit_index % 2 == 0) begin : g_even
                assign a_bist_din[bit_index] = even_q;
                assign expected[bit_index]   = even_3;
            end else begin : g_odd
                assign a_bist_din[bit_index] = odd_q;
                assign expected[bit_index]   = odd_3;
            end
        end
    endgenerate

    assign a_bist_men  = a_men_q;
    assign a_bist_wen  = a_wen_q;
    assign a_bist_ren  = a_ren_q;
    assign a_bist_addr = address_q;
    assign a_bist_bm   = {DATA_WIDTH{1'b1}};

    // Port B only reads.
    assign b_bist_men  = b_men_q;
    assign b_bist_wen  = 1'b0;
    assign b_bist_ren  = b_men_q;
    assign b_bist_addr = address_q;
    assign b_bist_din  = {DATA_WIDTH{1'b0}};
    assign b_bist_bm   = {DATA_WIDTH{1'b0}};

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_2    <= 1'b0;
            port_2    <= 1'b0;
            address_2 <= {ADDRESS_WIDTH{1'b0}};
            even_2    <= 1'b0;
            odd_2     <= 1'b0;
            read_3    <= 1'b0;
            port_3    <= 1'b0;
            address_3 <= {ADDRESS_WIDTH{1'b0}};
            even_3    <= 1'b0;
            odd_3     <= 1'b0;
        end else begin
            read_2    <= a_ren_q | b_men_q;
            port_2    <= b_men_q;
            address_2 <= address_q;
            even_2    <= even_q;
            odd_2     <= odd_q;
            read_3    <= read_2;
            port_3    <= port_2;
            address_3 <= address_2;
            even_3    <= even_2;
            odd_3     <= odd_2;
        end
    end

    // DOUT goes straight into a register, because the macro's
    // clock-to-output leaves no time for logic in front of it.
    always @(posedge clk) begin
        a_dout_q <= a_dout;
    end

    always @(posedge clk) begin
        b_dout_q <= b_dout;
    end

    // ------------------------------------------------------------------------
    // Compare and capture
    // ------------------------------------------------------------------------
    assign read_data  = port_3 ? b_dout_q : a_dout_q;
    assign read_fails = read_3 & (read_data != expected);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch     <= 1'b0;
            failed       <= 1'b0;
            fail_address <= {ADDRESS_WIDTH{1'b0}};
            fail_port    <= 1'b0;
            fail_data    <= {DATA_WIDTH{1'b0}};
            fail_count   <= 8'd0;
        end else if (clear) begin
            mismatch     <= 1'b0;
            failed       <= 1'b0;
            fail_address <= {ADDRESS_WIDTH{1'b0}};
            fail_port    <= 1'b0;
            fail_data    <= {DATA_WIDTH{1'b0}};
            fail_count   <= 8'd0;
        end else begin
            mismatch <= read_fails;
            if (read_fails && !failed) begin
                failed       <= 1'b1;
                fail_address <= address_3;
                fail_port    <= port_3;
                fail_data    <= read_data;
            end
            if (read_fails && fail_count != 8'd255) begin
                fail_count <= fail_count + 8'd1;
            end
        end
    end

    // Result fields zero-extended
    generate
        if (ADDRESS_WIDTH < 9) begin : g_address_pad
            assign address_extended = {{(9 - ADDRESS_WIDTH){1'b0}}, fail_address};
        end else begin : g_address_full
            assign address_extended = fail_address;
        end

        if (DATA_WIDTH < 64) begin : g_data_pad
            assign data_extended = {{(64 - DATA_WIDTH){1'b0}}, fail_data};
        end else begin : g_data_full
            assign data_extended = fail_data;
        end
    endgenerate

    assign result = {fail_count, data_extended, fail_port, address_extended};

endmodule
