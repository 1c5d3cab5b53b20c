// ============================================================================
// mbist_netlist_tb.sv : memory BIST through the TAP pins
// ============================================================================
`timescale 1ns / 1ps

module mbist_netlist_tb;

    localparam real CLK_HALF   = 4.34;
    localparam real TCK_HALF   = 25.0;
    localparam int  MEMORIES   = 10;
    localparam int  DONE_LIMIT = 400000;

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------
    localparam string MEMORY_NAME [MEMORIES] = '{"sb0", "sb1", "sv0", "sv1", "sv2", "sv3", "cw0", "cw1", "fb0", "fb1"};
    localparam int DEPTH [MEMORIES] = '{512, 512, 256, 256, 256, 256, 256, 256, 512, 512};
    localparam int WIDTH [MEMORIES] = '{32, 32, 64, 64, 64, 64, 32, 32, 16, 16};
    localparam bit TWO_PORT [MEMORIES] = '{1, 1, 0, 0, 0, 0, 1, 1, 1, 1};

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    wire         sym_ready;
    wire         cfg_valid;
    wire  [1:0]  cfg_rate;
    wire         cfg_code;
    wire  [9:0]  cfg_length;
    wire         cfg_error;
    wire         m_axis_tvalid;
    wire  [31:0] m_axis_tdata;
    wire  [3:0]  m_axis_tkeep;
    wire         m_axis_tlast;
    wire  [1:0]  m_axis_tuser;
    logic        s_axil_aclk = 1'b0;
    logic        s_axil_aresetn = 1'b0;
    wire         s_axil_awready;
    wire         s_axil_wready;
    wire         s_axil_bvalid;
    wire  [1:0]  s_axil_bresp;
    wire         s_axil_arready;
    wire         s_axil_rvalid;
    wire  [31:0] s_axil_rdata;
    wire  [1:0]  s_axil_rresp;
    wire         s_axil_irq;
    logic        tck = 1'b0;
    logic        trst_n = 1'b0;
    logic        tms = 1'b1;
    logic        tdi = 1'b0;
    wire         tdo;
    wire  [15:0] scan_out;

    weardec dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .sym_valid      (1'b0),
        .sym_ready      (sym_ready),
        .sym_start      (1'b0),
        .sym_soft0      (6'd0),
        .sym_soft1      (6'd0),
        .cfg_valid      (cfg_valid),
        .cfg_rate       (cfg_rate),
        .cfg_code       (cfg_code),
        .cfg_length     (cfg_length),
        .cfg_error      (cfg_error),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (1'b1),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tuser   (m_axis_tuser),
        .s_axil_aclk    (s_axil_aclk),
        .s_axil_aresetn (s_axil_aresetn),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (8'd0),
        .s_axil_awprot  (3'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b1),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (8'd0),
        .s_axil_arprot  (3'd0),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b1),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_irq     (s_axil_irq),
        .tck            (tck),
        .trst_n         (trst_n),
        .tms            (tms),
        .tdi            (tdi),
        .tdo            (tdo),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    initial begin
        forever begin
            #(CLK_HALF);
            clk = 1'b1;
            s_axil_aclk = !s_axil_aclk;
            #(CLK_HALF);
            clk = 1'b0;
        end
    end

    initial begin
        #3.0;
        forever begin
            #(TCK_HALF);
            tck = 1'b1;
            #(TCK_HALF);
            tck = 1'b0;
        end
    end

    int failures = 0;

    task automatic error(input string message);
        $display("MBIST error: %s", message);
        failures++;
    endtask

    // ------------------------------------------------------------------------
    // TAP access
    // ------------------------------------------------------------------------
    localparam logic [3:0] IR_IDCODE      = 4'b0001;
    localparam logic [3:0] IR_BIST_CTRL   = 4'b1000;
    localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
    localparam logic [3:0] IR_BIST_SELECT = 4'b1010;
    localparam logic [3:0] IR_BIST_RESULT = 4'b1011;

    // tms and tdi change after the falling edge, tdo is read before the
    // rising edge.
    task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
        @(negedge tck);
        tms = tms_value;
        tdi = tdi_value;
        @(posedge tck);
        tdo_value = tdo;
    endtask

    task automatic tap_steps(input logic tms_value, input int count);
        logic ignored;
        repeat (count) tap_step(tms_value, 1'b0, ignored);
    endtask

    // From Run-Test/Idle back to Run-Test/Idle
    task automatic tap_ir(input logic [3:0] code);
        logic [3:0] captured;
        tap_steps(1'b1, 2);
        tap_steps(1'b0, 2);
        for (int i = 0; i < 4; i++) begin
            tap_step(i == 3, code[i], captured[i]);
        end
        tap_steps(1'b1, 1);
        tap_steps(1'b0, 1);
        if (captured !== 4'b0001) begin
            error($sformatf("IR captured %b", captured));
        end
    endtask

    task automatic tap_dr(input logic [81:0] data_in, input int length, output logic [81:0] data_out);
        data_out = '0;
        tap_steps(1'b1, 1);
        tap_steps(1'b0, 2);
        for (int i = 0; i < length; i++) begin
            tap_step(i == length - 1, data_in[i], data_out[i]);
        end
        tap_steps(1'b1, 1);
        tap_steps(1'b0, 1);
    endtask

    task automatic bist_start(input logic [1:0] algorithms, input logic [9:0] memories, input logic go_no_go);
        logic [81:0] ignored;
        tap_ir(IR_BIST_CTRL);
        tap_dr(82'({3'b001, go_no_go, memories, algorithms}), 16, ignored);
    endtask

    task automatic bist_status(output logic [15:0] status);
        logic [81:0] data;
        tap_ir(IR_BIST_STATUS);
        tap_dr(82'd0, 16, data);
        status = data[15:0];
    endtask

    task automatic bist_result(input int memory, output logic [81:0] result);
        logic [81:0] ignored;
        tap_ir(IR_BIST_SELECT);
        tap_dr(82'(memory), 4, ignored);
        tap_ir(IR_BIST_RESULT);
        tap_dr(82'd0, 82, result);
    endtask

    // ------------------------------------------------------------------------
    // Expected results
    // ------------------------------------------------------------------------
    // Faults come from the same plusarg as the memory model's: a stuck bit
    // reads its value at one address or at all of them.
    int fault_memory  [$];
    int fault_address [$];
    int fault_bit     [$];
    int fault_value   [$];

    task automatic read_faults();
        string list;
        string entry;
        string field [4];
        int    count;
        int    start;

        if (!$value$plusargs("mbist_fault=%s", list)) begin
            return;
        end
        start = 0;
        for (int i = 0; i <= list.len(); i++) begin
            if (i < list.len() && list.getc(i) != ",") begin
                continue;
            end
            entry = list.substr(start, i - 1);
            start = i + 1;
            field = '{"", "", "", ""};
            count = 0;
            for (int j = 0; j < entry.len(); j++) begin
                if (entry.getc(j) == ":") begin
                    count++;
                end else if (count < 4) begin
                    field[count] = {field[count], string'(entry.getc(j))};
                end
            end
            if (count != 3) begin
                error({"bad fault entry ", entry});
                continue;
            end
            for (int m = 0; m <= MEMORIES; m++) begin
                if (m == MEMORIES) begin
                    error({"fault names no memory: ", entry});
                end else if (field[0] == MEMORY_NAME[m]) begin
                    fault_memory.push_back(m);
                    fault_address.push_back(field[1] == "all" ? -1 : field[1].atoi());
                    fault_bit.push_back(field[2].atoi());
                    fault_value.push_back(field[3].atoi());
                    break;
                end
            end
        end
    endtask

    // Pattern kinds: 0 zeros, 1 ones, 2 checkerboard, 3 inverse checkerboard
    function automatic logic [63:0] pattern(input int kind, input int address, input int width);
        logic [63:0] word;
        word = '0;
        for (int i = 0; i < width; i++) begin
            case (kind)
                0:       word[i] = 1'b0;
                1:       word[i] = 1'b1;
                2:       word[i] = (i + address) % 2 == 1;
                default: word[i] = (i + address) % 2 == 0;
            endcase
        end
        return word;
    endfunction

    function automatic logic [63:0] read_back(input int memory, input int address, input logic [63:0] word);
        for (int f = 0; f < fault_memory.size(); f++) begin
            if (fault_memory[f] == memory && (fault_address[f] < 0 || fault_address[f] == address)) begin
                word[fault_bit[f]] = fault_value[f][0];
            end
        end
        return word;
    endfunction

    bit          expect_fail [MEMORIES];
    int          expect_address [MEMORIES];
    int          expect_port [MEMORIES];
    logic [63:0] expect_data [MEMORIES];
    int          expect_count [MEMORIES];
    int          expect_operations;
    int          expect_issued;

    // Reads still issued and compared after the first failing one of a
    // go/no-go run
    localparam int GO_NO_GO_TAIL = 4;

    // Cycles beyond the issued operations: 8 of idle core before the grant,
    // 3 after BIST_EN rises, 1 to end, 6 to drain, 3 after BIST_EN falls,
    // and 2 more of sym_ready low around them.
    localparam int OVERHEAD_CYCLES = 21;
    localparam int HOLD_CYCLES     = 2;

    typedef struct {
        bit down;
        int operations;
        bit write [2];
        int kind [2];
        bit port_b;
    } element_t;

    // All selected memories step through one operation a cycle over the
    // depth of the deepest one. A read of port B is a read of port A in a
    // single-port memory.
    task automatic predict(input logic [1:0] algorithms, input logic [9:0] memories, input logic go_no_go);
        element_t elements [$];
        int       top;
        int       step;
        int       first_fail;
        int       last_step;

        elements = {};
        if (algorithms[0]) begin
            elements.push_back('{down: 0, operations: 1, write: '{1, 0}, kind: '{0, 0}, port_b: 0});
            elements.push_back('{down: 0, operations: 2, write: '{0, 1}, kind: '{0, 1}, port_b: 0});
            elements.push_back('{down: 0, operations: 2, write: '{0, 1}, kind: '{1, 0}, port_b: 0});
            elements.push_back('{down: 1, operations: 2, write: '{0, 1}, kind: '{0, 1}, port_b: 0});
            elements.push_back('{down: 1, operations: 2, write: '{0, 1}, kind: '{1, 0}, port_b: 0});
            elements.push_back('{down: 0, operations: 1, write: '{0, 0}, kind: '{0, 0}, port_b: 1});
        end
        if (algorithms[1]) begin
            elements.push_back('{down: 0, operations: 1, write: '{1, 0}, kind: '{2, 0}, port_b: 0});
            elements.push_back('{down: 0, operations: 1, write: '{0, 0}, kind: '{2, 0}, port_b: 1});
            elements.push_back('{down: 0, operations: 1, write: '{1, 0}, kind: '{3, 0}, port_b: 0});
            elements.push_back('{down: 0, operations: 1, write: '{0, 0}, kind: '{3, 0}, port_b: 1});
        end

        top = 256;
        for (int m = 0; m < MEMORIES; m++) begin
            if (memories[m] && DEPTH[m] > top) begin
                top = DEPTH[m];
            end
        end

        // The first pass finds the failing step that ends a go/no-go run.
        first_fail = -1;
        for (int pass = 0; pass < 2; pass++) begin
            last_step = (go_no_go && first_fail >= 0) ? first_fail + GO_NO_GO_TAIL : 1 << 30;
            for (int m = 0; m < MEMORIES; m++) begin
                expect_fail[m]    = 1'b0;
                expect_address[m] = 0;
                expect_port[m]    = 0;
                expect_data[m]    = '0;
                expect_count[m]   = 0;
            end
            step = 0;
            foreach (elements[k]) begin
                for (int n = 0; n < top; n++) begin
                    int address;
                    address = elements[k].down ? top - 1 - n : n;
                    for (int o = 0; o < elements[k].operations; o++) begin
                        if (step <= last_step && !elements[k].write[o]) begin
                            for (int m = 0; m < MEMORIES; m++) begin
                                logic [63:0] wanted;
                                logic [63:0] seen;
                                if (!memories[m] || address >= DEPTH[m]) begin
                                    continue;
                                end
                                wanted = pattern(elements[k].kind[o], address, WIDTH[m]);
                                seen   = read_back(m, address, wanted);
                                if (seen == wanted) begin
                                    continue;
                                end
                                if (first_fail < 0) begin
                                    first_fail = step;
                                end
                                if (!expect_fail[m]) begin
                                    expect_fail[m]    = 1'b1;
                                    expect_address[m] = address;
                                    expect_port[m]    = elements[k].port_b && TWO_PORT[m];
                                    expect_data[m]    = seen;
                                end
                                if (expect_count[m] < 255) begin
                                    expect_count[m]++;
                                end
                            end
                        end
                        step++;
                    end
                end
            end
            if (!go_no_go || first_fail < 0) begin
                break;
            end
        end
        expect_operations = step;
        expect_issued     = (go_no_go && first_fail >= 0) ? first_fail + GO_NO_GO_TAIL + 1 : step;
    endtask

    // ------------------------------------------------------------------------
    // Run length
    // ------------------------------------------------------------------------
    // sym_ready is low from the BIST request to its end on an idle decoder.
    // It is sampled on the falling edge, away from the registers' updates.
    bit measuring = 1'b0;
    int low_cycles;
    int low_periods;
    bit ready_before;

    always @(negedge clk) begin
        if (measuring) begin
            if (!sym_ready) begin
                low_cycles++;
                if (ready_before) begin
                    low_periods++;
                end
            end
            ready_before = sym_ready;
        end
    end

    // ------------------------------------------------------------------------
    // One BIST
    // ------------------------------------------------------------------------
    task automatic run(input logic [1:0] algorithms, input logic [9:0] memories, input logic go_no_go);
        logic [15:0] status;
        logic [81:0] result;
        logic [81:0] wanted;
        logic [9:0]  failed;
        realtime     started;
        int          polls;
        int          length;

        predict(algorithms, memories, go_no_go);
        failed = '0;
        for (int m = 0; m < MEMORIES; m++) begin
            failed[m] = expect_fail[m];
        end

        if (sym_ready !== 1'b1) begin
            error("sym_ready is not high on the idle decoder before the BIST");
        end
        low_cycles   = 0;
        low_periods  = 0;
        ready_before = 1'b1;
        measuring    = 1'b1;
        bist_start(algorithms, memories, go_no_go);
        started = $realtime;
        polls = 0;
        do begin
            bist_status(status);
            polls++;
            if ($realtime - started > DONE_LIMIT) begin
                error($sformatf("BIST not done after %0.0f ns, status %b", $realtime - started, status));
                return;
            end
        end while (status[2:0] !== 3'b100);
        measuring = 1'b0;
        $display("MBIST done after %0.1f us (%0d status reads)", ($realtime - started) / 1000.0, polls);

        length = expect_issued + OVERHEAD_CYCLES + HOLD_CYCLES;
        $display("MBIST length %0d cycles, expected %0d (%0d of %0d operations issued, %0.2f us at %0.2f ns)",
                 low_cycles, length, expect_issued, expect_operations, low_cycles * CLK_HALF * 2.0 / 1000.0,
                 CLK_HALF * 2.0);
        if (low_periods != 1 || low_cycles != length) begin
            error($sformatf("length %0d cycles in %0d periods of sym_ready low, %0d cycles in 1 period expected",
                            low_cycles, low_periods, length));
        end

        wanted = 82'({1'b0, failed, 1'b0, |failed, 3'b100});
        $display("MBIST status %b, expected %b", status, wanted[15:0]);
        if (status !== wanted[15:0]) begin
            error($sformatf("status %b, %b expected", status, wanted[15:0]));
        end
        for (int m = 0; m < MEMORIES; m++) begin
            bist_result(m, result);
            wanted = {8'(expect_count[m]), expect_data[m], 1'(expect_port[m]), 9'(expect_address[m])};
            $display("MBIST %s: address %0d port %0d data %h count %0d, expected address %0d port %0d data %h count %0d",
                     MEMORY_NAME[m], result[8:0], result[9], result[73:10], result[81:74],
                     expect_address[m], expect_port[m], expect_data[m], expect_count[m]);
            if (result !== wanted) begin
                error($sformatf("%s result: address %0d port %0d data %h count %0d, expected address %0d port %0d data %h count %0d",
                                MEMORY_NAME[m], result[8:0], result[9], result[73:10], result[81:74],
                                expect_address[m], expect_port[m], expect_data[m], expect_count[m]));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    logic [1:0]  algorithms;
    logic [9:0]  memories;
    logic        go_no_go;
    logic [81:0] idcode;

    initial begin
        if (!$value$plusargs("algorithms=%h", algorithms)) begin
            algorithms = 2'b11;
        end
        if (!$value$plusargs("memories=%h", memories)) begin
            memories = 10'h3FF;
        end
        if (!$value$plusargs("go_no_go=%d", go_no_go)) begin
            go_no_go = 1'b0;
        end
        read_faults();
        $display("MBIST algorithms %b memories %b go/no-go %b, %0d faults", algorithms, memories, go_no_go,
                 fault_memory.size());

        // Every reset, then the TAP to Run-Test/Idle with IDCODE selected
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n          = 1'b1;
        s_axil_aresetn = 1'b1;
        trst_n         = 1'b1;
        repeat (16) @(posedge clk);
        tap_steps(1'b1, 5);
        tap_steps(1'b0, 1);
        tap_dr(82'd0, 32, idcode);
        if (idcode[31:0] !== 32'h3574_4001) begin
            error($sformatf("IDCODE 0x%08h", idcode[31:0]));
        end

        run(algorithms, memories, go_no_go);

        if (failures == 0) begin
            $display("MBIST PASS");
        end else begin
            $display("MBIST FAIL %0d", failures);
            $error("memory BIST check failed");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #5ms;
        $display("MBIST error: watchdog");
        $display("MBIST FAIL watchdog");
        $fatal(1, "watchdog");
    end

endmodule
