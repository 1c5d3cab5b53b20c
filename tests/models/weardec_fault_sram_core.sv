// ============================================================================
// weardec_fault_sram_core.sv : SRAM macro model with stuck-at faults
// ============================================================================
// Behaviour follows the macro datasheets of the kit: BIST_EN selects the
// BIST pins of a port, an access happens on the rising edge of the selected
// clock with MEN high, WEN writes the bits that BM selects, REN with WEN
// returns the written word, REN alone returns the stored word, and DOUT holds
// its value until the next read of that port.
//
// Stuck-at faults are given as parameters or at run time with
//   +mbist_fault=MEM:ADDR:BIT:VALUE[,MEM:ADDR:BIT:VALUE...]
// where MEM is the memory name (sb0 ... fb1), matched against the instance
// path (u_MEM.u_ram, or u_MEM/u_ram and u_MEM_u_ram in a netlist), ADDR is a decimal word address or "all", BIT the data
// bit and VALUE 0 or 1. A faulty bit reads VALUE whatever was written.
module weardec_fault_sram_core #(
    parameter int DATA_WIDTH    = 32,
    parameter int ADDRESS_WIDTH = 9,
    parameter int TWO_PORT      = 1,
    parameter int FAULT_ENABLE  = 0,
    parameter int FAULT_ADDRESS = -1,
    parameter int FAULT_BIT     = 0,
    parameter int FAULT_VALUE   = 0
) (
    input  logic                     a_clk,
    input  logic                     a_men,
    input  logic                     a_wen,
    input  logic                     a_ren,
    input  logic [ADDRESS_WIDTH-1:0] a_addr,
    input  logic [DATA_WIDTH-1:0]    a_din,
    input  logic [DATA_WIDTH-1:0]    a_bm,
    output logic [DATA_WIDTH-1:0]    a_dout,
    input  logic                     a_bist_clk,
    input  logic                     a_bist_en,
    input  logic                     a_bist_men,
    input  logic                     a_bist_wen,
    input  logic                     a_bist_ren,
    input  logic [ADDRESS_WIDTH-1:0] a_bist_addr,
    input  logic [DATA_WIDTH-1:0]    a_bist_din,
    input  logic [DATA_WIDTH-1:0]    a_bist_bm,
    input  logic                     b_clk,
    input  logic                     b_men,
    input  logic                     b_wen,
    input  logic                     b_ren,
    input  logic [ADDRESS_WIDTH-1:0] b_addr,
    input  logic [DATA_WIDTH-1:0]    b_din,
    input  logic [DATA_WIDTH-1:0]    b_bm,
    output logic [DATA_WIDTH-1:0]    b_dout,
    input  logic                     b_bist_clk,
    input  logic                     b_bist_en,
    input  logic                     b_bist_men,
    input  logic                     b_bist_wen,
    input  logic                     b_bist_ren,
    input  logic [ADDRESS_WIDTH-1:0] b_bist_addr,
    input  logic [DATA_WIDTH-1:0]    b_bist_din,
    input  logic [DATA_WIDTH-1:0]    b_bist_bm
);

    localparam int DEPTH      = 1 << ADDRESS_WIDTH;
    localparam int MAX_FAULTS = 8;

    logic [DATA_WIDTH-1:0] memory [0:DEPTH-1];
    logic [DATA_WIDTH-1:0] a_read;
    logic [DATA_WIDTH-1:0] b_read;

    // Fault list
    int fault_count;
    int fault_address [MAX_FAULTS];
    int fault_bit     [MAX_FAULTS];
    int fault_value   [MAX_FAULTS];

    // ------------------------------------------------------------------------
    // Fault list from parameters and plusarg
    // ------------------------------------------------------------------------
    // A netlist may join the two instance names with "/" or "_".
    function automatic bit path_names(input string path, input string name);
        string separators;
        string key;
        separators = "./_";
        for (int s = 0; s < separators.len(); s++) begin
            key = {"u_", name, string'(separators.getc(s)), "u_ram"};
            for (int i = 0; i + key.len() <= path.len(); i++) begin
                if (path.substr(i, i + key.len() - 1) == key) begin
                    return 1'b1;
                end
            end
        end
        return 1'b0;
    endfunction

    function automatic int field_value(input string text);
        if (text == "all") begin
            return -1;
        end
        return text.atoi();
    endfunction

    initial begin
        string list;
        string entry;
        string fields [4];
        string path;
        int    field;
        int    start;

        fault_count = 0;
        if (FAULT_ENABLE != 0) begin
            fault_address[0] = FAULT_ADDRESS;
            fault_bit[0]     = FAULT_BIT;
            fault_value[0]   = FAULT_VALUE;
            fault_count      = 1;
        end

        path = $sformatf("%m");
        if ($value$plusargs("mbist_fault=%s", list)) begin
            start = 0;
            for (int i = 0; i <= list.len(); i++) begin
                if (i == list.len() || list.getc(i) == ",") begin
                    entry = list.substr(start, i - 1);
                    start = i + 1;
                    field = 0;
                    fields[0] = "";
                    fields[1] = "";
                    fields[2] = "";
                    fields[3] = "";
                    for (int j = 0; j < entry.len(); j++) begin
                        if (entry.getc(j) == ":") begin
                            field++;
                        end else if (field < 4) begin
                            fields[field] = {fields[field], string'(entry.getc(j))};
                        end
                    end
                    if (field != 3) begin
                        $fatal(1, "mbist_fault: bad entry '%s'", entry);
                    end
                    if (path_names(path, fields[0])) begin
                        if (fault_count == MAX_FAULTS) begin
                            $fatal(1, "mbist_fault: more than %0d faults in %s", MAX_FAULTS, path);
                        end
                        fault_address[fault_count] = field_value(fields[1]);
                        fault_bit[fault_count]     = fields[2].atoi();
                        fault_value[fault_count]   = fields[3].atoi();
                        if (fault_bit[fault_count] >= DATA_WIDTH || fault_address[fault_count] >= DEPTH) begin
                            $fatal(1, "mbist_fault: '%s' is outside %s", entry, path);
                        end
                        $display("mbist_fault: %s address %0d bit %0d stuck at %0d", path,
                                 fault_address[fault_count], fault_bit[fault_count], fault_value[fault_count]);
                        fault_count++;
                    end
                end
            end
        end
    end

    // Stuck bits of one word
    function automatic logic [DATA_WIDTH-1:0] faulty(input logic [ADDRESS_WIDTH-1:0] address,
                                                     input logic [DATA_WIDTH-1:0] word);
        logic [DATA_WIDTH-1:0] result;
        result = word;
        for (int i = 0; i < fault_count; i++) begin
            if (fault_address[i] < 0 || fault_address[i] == int'(address)) begin
                result[fault_bit[i]] = fault_value[i][0];
            end
        end
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Port A
    // ------------------------------------------------------------------------
    wire                     a_clock   = a_bist_en ? a_bist_clk  : a_clk;
    wire                     a_enable  = a_bist_en ? a_bist_men  : a_men;
    wire                     a_write   = a_bist_en ? a_bist_wen  : a_wen;
    wire                     a_readen  = a_bist_en ? a_bist_ren  : a_ren;
    wire [ADDRESS_WIDTH-1:0] a_address = a_bist_en ? a_bist_addr : a_addr;
    wire [DATA_WIDTH-1:0]    a_data    = a_bist_en ? a_bist_din  : a_din;
    wire [DATA_WIDTH-1:0]    a_mask    = a_bist_en ? a_bist_bm   : a_bm;

    always @(posedge a_clock) begin
        if (a_enable && a_write) begin
            memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
            if (a_readen) begin
                a_read <= faulty(a_address, (memory[a_address] & ~a_mask) | (a_data & a_mask));
            end
        end else if (a_enable && a_readen) begin
            a_read <= faulty(a_address, memory[a_address]);
        end
    end

    assign a_dout = a_read;

    // ------------------------------------------------------------------------
    // Port B
    // ------------------------------------------------------------------------
    generate
        if (TWO_PORT != 0) begin : g_port_b
            wire                     b_clock   = b_bist_en ? b_bist_clk  : b_clk;
            wire                     b_enable  = b_bist_en ? b_bist_men  : b_men;
            wire                     b_write   = b_bist_en ? b_bist_wen  : b_wen;
            wire                     b_readen  = b_bist_en ? b_bist_ren  : b_ren;
            wire [ADDRESS_WIDTH-1:0] b_address = b_bist_en ? b_bist_addr : b_addr;
            wire [DATA_WIDTH-1:0]    b_data    = b_bist_en ? b_bist_din  : b_din;
            wire [DATA_WIDTH-1:0]    b_mask    = b_bist_en ? b_bist_bm   : b_bm;

            always @(posedge b_clock) begin
                if (b_enable && b_write) begin
                    memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
                    if (b_readen) begin
                        b_read <= faulty(b_address, (memory[b_address] & ~b_mask) | (b_data & b_mask));
                    end
                end else if (b_enable && b_readen) begin
                    b_read <= faulty(b_address, memory[b_address]);
                end
            end
        end
    endgenerate

    assign b_dout = b_read;

endmodule
