// ============================================================================
// tb_header.sv : header path unit bench
// ============================================================================
`timescale 1ns/10ps
module tb_header;

    localparam MAX_CASES = 1024;
    localparam LATENCY   = 2;

    reg        clk = 1'b0;
    reg        rst_n;
    reg        phr_valid = 1'b0;
    reg  [5:0] phr_soft0 = 6'd0;
    reg  [5:0] phr_soft1 = 6'd0;
    reg        phr_last = 1'b0;
    wire       cfg_valid;
    wire [1:0] cfg_rate;
    wire       cfg_code;
    wire [9:0] cfg_length;
    wire       cfg_error;
    wire       idle;

    weardec_header dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .phr_valid  (phr_valid),
        .phr_soft0  (phr_soft0),
        .phr_soft1  (phr_soft1),
        .phr_last   (phr_last),
        .cfg_valid  (cfg_valid),
        .cfg_rate   (cfg_rate),
        .cfg_code   (cfg_code),
        .cfg_length (cfg_length),
        .cfg_error  (cfg_error),
        .idle       (idle)
    );

    always #4.34 clk = ~clk;

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------
    reg [11:0] beats [0:21*MAX_CASES-1];
    reg [15:0] expected [0:MAX_CASES-1];
    integer cases;
    integer errors = 0;
    integer passed = 0;
    integer cycle = 0;
    integer last_edge [0:MAX_CASES-1];
    integer sent = 0;
    integer checked = 0;
    integer worst_latency = 0;
    reg [13:0] held;
    integer checked_at_reset = 0;

    always @(posedge clk) cycle <= cycle + 1;

    // ------------------------------------------------------------------------
    // Checks at each edge
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst_n && phr_valid && phr_last) begin
            last_edge[sent] = cycle + 1;
            sent = sent + 1;
        end
    end

    always @(negedge clk) begin
        if (rst_n && cfg_valid) begin
            if (checked >= sent) begin
                $error("cfg_valid with no PHR pending at cycle %0d", cycle);
                errors = errors + 1;
            end else begin
                if ({cfg_error, cfg_length, cfg_code, cfg_rate} !== expected[checked][13:0]) begin
                    $error("case %0d: cfg %h expected %h", checked, {cfg_error, cfg_length, cfg_code, cfg_rate}, expected[checked][13:0]);
                    errors = errors + 1;
                end else begin
                    passed = passed + 1;
                end
                if (cycle - last_edge[checked] != LATENCY) begin
                    $error("case %0d: latency %0d edges", checked, cycle - last_edge[checked]);
                    errors = errors + 1;
                end
                if (cycle - last_edge[checked] > worst_latency) worst_latency = cycle - last_edge[checked];
                checked = checked + 1;
            end
            held = {cfg_error, cfg_length, cfg_code, cfg_rate};
        end else if (rst_n && checked > checked_at_reset && {cfg_error, cfg_length, cfg_code, cfg_rate} !== held) begin
            $error("cfg fields changed without cfg_valid at cycle %0d", cycle);
            errors = errors + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    integer index;
    integer step;
    integer gap;
    integer seed;
    integer file;
    reg [8*256-1:0] folder;

    initial begin
        if (!$value$plusargs("folder=%s", folder)) folder = ".";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        for (index = 0; index < MAX_CASES; index = index + 1) expected[index] = 16'hffff;
        $readmemh({folder, "/header_beats.hex"}, beats);
        $readmemh({folder, "/header_cfg.hex"}, expected);
        cases = 0;
        while (cases < MAX_CASES && expected[cases] !== 16'hffff) cases = cases + 1;
        if (cases == 0) $fatal(1, "no header cases read");
        if ($test$plusargs("corrupt")) expected[cases / 2] = expected[cases / 2] ^ 16'h0008;

        #1 rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        if (idle !== 1'b1) begin
            $error("idle low after reset");
            errors = errors + 1;
        end
        @(negedge clk);

        for (index = 0; index < cases; index = index + 1) begin

            // core reset in mid-PHR: the aborted PHR gives no result
            if (index == cases / 3) begin
                for (step = 0; step < 11; step = step + 1) begin
                    phr_valid = 1'b1;
                    phr_soft0 = beats[step][5:0];
                    phr_soft1 = beats[step][11:6];
                    phr_last = 1'b0;
                    @(negedge clk);
                end
                rst_n = 1'b0;
                phr_valid = 1'b0;
                @(negedge clk);
                if (cfg_valid !== 1'b0 || {cfg_error, cfg_length, cfg_code, cfg_rate} !== 14'd0 || idle !== 1'b1) begin
                    $error("outputs not cleared during reset");
                    errors = errors + 1;
                end
                rst_n = 1'b1;
                checked_at_reset = checked;
            end

            for (step = 0; step < 21; step = step + 1) begin
                phr_valid = 1'b1;
                phr_soft0 = beats[21 * index + step][5:0];
                phr_soft1 = beats[21 * index + step][11:6];
                phr_last = (step == 20);
                @(negedge clk);
                if (idle !== 1'b0) begin
                    $error("idle high during a PHR at cycle %0d", cycle);
                    errors = errors + 1;
                end
                gap = $urandom(seed) % 8;
                seed = seed + 1;
                if (gap > 4 && step != 20) begin
                    phr_valid = 1'b0;
                    phr_soft0 = $urandom(seed);
                    phr_soft1 = $urandom(seed + 7);
                    phr_last = $urandom(seed + 3);
                    repeat (gap - 4) @(negedge clk);
                end
            end
            phr_valid = 1'b0;
            phr_last = 1'b0;
            gap = $urandom(seed) % 4;
            seed = seed + 1;
            if (gap != 0) repeat (gap) @(negedge clk);
        end

        repeat (10) @(negedge clk);
        if (idle !== 1'b1) begin
            $error("idle low after the last PHR");
            errors = errors + 1;
        end
        if (checked != cases) begin
            $error("%0d results for %0d cases", checked, cases);
            errors = errors + 1;
        end
        $display("header: cases %0d, latency %0d edges from phr_last (worst %0d)", cases, LATENCY, worst_latency);
        $display("header: %0d passed, %0d failed", passed, cases - passed);
        if (errors != 0) $fatal(1, "header bench: %0d errors", errors);
        $finish;
    end

endmodule
