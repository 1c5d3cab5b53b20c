// ============================================================================
// tb_sram_model.sv : trace bench comparing memory models
// ============================================================================
// Drives the same seeded random accesses into one macro of each type and
// writes every read port's DOUT each cycle to the file +log names. The bench
// is built once with the kit's models and once with the project's fault
// model, and the two traces must match.
`timescale 1ns/1ps

module tb_sram_model;

    localparam int CYCLES = 20000;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Stimulus, one set per memory
    // ------------------------------------------------------------------------
    typedef struct packed {
        logic        bist_en;
        logic        men;
        logic        wen;
        logic        ren;
        logic [8:0]  addr;
        logic [63:0] din;
        logic [63:0] bm;
        logic        bist_men;
        logic        bist_wen;
        logic        bist_ren;
        logic [8:0]  bist_addr;
        logic [63:0] bist_din;
        logic [63:0] bist_bm;
    } port_t;

    port_t port_a [4];
    port_t port_b [4];
    wire [63:0] a_dout [4];
    wire [63:0] b_dout [4];
    localparam int DEPTH [4] = '{512, 256, 256, 512};

    function automatic port_t random_port(input int depth, input logic bist_en, input int fill);
        port_t p;
        p.bist_en   = bist_en;
        p.men       = $urandom_range(3) != 0;
        p.wen       = $urandom_range(1);
        p.ren       = $urandom_range(1);
        p.addr      = 9'($urandom_range(depth - 1));
        p.din       = {$urandom, $urandom};
        p.bm        = $urandom_range(1) ? '1 : {$urandom, $urandom};
        p.bist_men  = $urandom_range(3) != 0;
        p.bist_wen  = $urandom_range(1);
        p.bist_ren  = $urandom_range(1);
        p.bist_addr = 9'($urandom_range(depth - 1));
        p.bist_din  = {$urandom, $urandom};
        p.bist_bm   = $urandom_range(1) ? '1 : {$urandom, $urandom};
        if (fill >= 0) begin
            p.bist_en = 1'b0;
            p.men     = 1'b1;
            p.wen     = 1'b1;
            p.ren     = 1'b0;
            p.addr    = 9'(fill);
            p.bm      = '1;
        end
        return p;
    endfunction

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------
    generate
        begin : u_sb0
            RM_IHPSG13_2P_512x32_c2_bm_bist u_ram (
                .A_CLK (clk), .A_MEN (port_a[0].men), .A_WEN (port_a[0].wen), .A_REN (port_a[0].ren),
                .A_ADDR (port_a[0].addr[8:0]), .A_DIN (port_a[0].din[31:0]), .A_DLY (1'b1),
                .A_DOUT (a_dout[0][31:0]), .A_BM (port_a[0].bm[31:0]),
                .A_BIST_CLK (clk), .A_BIST_EN (port_a[0].bist_en), .A_BIST_MEN (port_a[0].bist_men),
                .A_BIST_WEN (port_a[0].bist_wen), .A_BIST_REN (port_a[0].bist_ren),
                .A_BIST_ADDR (port_a[0].bist_addr[8:0]), .A_BIST_DIN (port_a[0].bist_din[31:0]),
                .A_BIST_BM (port_a[0].bist_bm[31:0]),
                .B_CLK (clk), .B_MEN (port_b[0].men), .B_WEN (port_b[0].wen), .B_REN (port_b[0].ren),
                .B_ADDR (port_b[0].addr[8:0]), .B_DIN (port_b[0].din[31:0]), .B_DLY (1'b1),
                .B_DOUT (b_dout[0][31:0]), .B_BM (port_b[0].bm[31:0]),
                .B_BIST_CLK (clk), .B_BIST_EN (port_b[0].bist_en), .B_BIST_MEN (port_b[0].bist_men),
                .B_BIST_WEN (port_b[0].bist_wen), .B_BIST_REN (port_b[0].bist_ren),
                .B_BIST_ADDR (port_b[0].bist_addr[8:0]), .B_BIST_DIN (port_b[0].bist_din[31:0]),
                .B_BIST_BM (port_b[0].bist_bm[31:0])
            );
        end

        begin : u_sv0
            RM_IHPSG13_1P_256x64_c2_bm_bist u_ram (
                .A_CLK (clk), .A_MEN (port_a[1].men), .A_WEN (port_a[1].wen), .A_REN (port_a[1].ren),
                .A_ADDR (port_a[1].addr[7:0]), .A_DIN (port_a[1].din), .A_DLY (1'b1),
                .A_DOUT (a_dout[1]), .A_BM (port_a[1].bm),
                .A_BIST_CLK (clk), .A_BIST_EN (port_a[1].bist_en), .A_BIST_MEN (port_a[1].bist_men),
                .A_BIST_WEN (port_a[1].bist_wen), .A_BIST_REN (port_a[1].bist_ren),
                .A_BIST_ADDR (port_a[1].bist_addr[7:0]), .A_BIST_DIN (port_a[1].bist_din),
                .A_BIST_BM (port_a[1].bist_bm)
            );
        end

        begin : u_cw0
            RM_IHPSG13_2P_256x32_c2_bm_bist u_ram (
                .A_CLK (clk), .A_MEN (port_a[2].men), .A_WEN (port_a[2].wen), .A_REN (port_a[2].ren),
                .A_ADDR (port_a[2].addr[7:0]), .A_DIN (port_a[2].din[31:0]), .A_DLY (1'b1),
                .A_DOUT (a_dout[2][31:0]), .A_BM (port_a[2].bm[31:0]),
                .A_BIST_CLK (clk), .A_BIST_EN (port_a[2].bist_en), .A_BIST_MEN (port_a[2].bist_men),
                .A_BIST_WEN (port_a[2].bist_wen), .A_BIST_REN (port_a[2].bist_ren),
                .A_BIST_ADDR (port_a[2].bist_addr[7:0]), .A_BIST_DIN (port_a[2].bist_din[31:0]),
                .A_BIST_BM (port_a[2].bist_bm[31:0]),
                .B_CLK (clk), .B_MEN (port_b[2].men), .B_WEN (port_b[2].wen), .B_REN (port_b[2].ren),
                .B_ADDR (port_b[2].addr[7:0]), .B_DIN (port_b[2].din[31:0]), .B_DLY (1'b1),
                .B_DOUT (b_dout[2][31:0]), .B_BM (port_b[2].bm[31:0]),
                .B_BIST_CLK (clk), .B_BIST_EN (port_b[2].bist_en), .B_BIST_MEN (port_b[2].bist_men),
                .B_BIST_WEN (port_b[2].bist_wen), .B_BIST_REN (port_b[2].bist_ren),
                .B_BIST_ADDR (port_b[2].bist_addr[7:0]), .B_BIST_DIN (port_b[2].bist_din[31:0]),
                .B_BIST_BM (port_b[2].bist_bm[31:0])
            );
        end

        begin : u_fb0
            RM_IHPSG13_2P_512x16_c2_bm_bist u_ram (
                .A_CLK (clk), .A_MEN (port_a[3].men), .A_WEN (port_a[3].wen), .A_REN (port_a[3].ren),
                .A_ADDR (port_a[3].addr[8:0]), .A_DIN (port_a[3].din[15:0]), .A_DLY (1'b1),
                .A_DOUT (a_dout[3][15:0]), .A_BM (port_a[3].bm[15:0]),
                .A_BIST_CLK (clk), .A_BIST_EN (port_a[3].bist_en), .A_BIST_MEN (port_a[3].bist_men),
                .A_BIST_WEN (port_a[3].bist_wen), .A_BIST_REN (port_a[3].bist_ren),
                .A_BIST_ADDR (port_a[3].bist_addr[8:0]), .A_BIST_DIN (port_a[3].bist_din[15:0]),
                .A_BIST_BM (port_a[3].bist_bm[15:0]),
                .B_CLK (clk), .B_MEN (port_b[3].men), .B_WEN (port_b[3].wen), .B_REN (port_b[3].ren),
                .B_ADDR (port_b[3].addr[8:0]), .B_DIN (port_b[3].din[15:0]), .B_DLY (1'b1),
                .B_DOUT (b_dout[3][15:0]), .B_BM (port_b[3].bm[15:0]),
                .B_BIST_CLK (clk), .B_BIST_EN (port_b[3].bist_en), .B_BIST_MEN (port_b[3].bist_men),
                .B_BIST_WEN (port_b[3].bist_wen), .B_BIST_REN (port_b[3].bist_ren),
                .B_BIST_ADDR (port_b[3].bist_addr[8:0]), .B_BIST_DIN (port_b[3].bist_din[15:0]),
                .B_BIST_BM (port_b[3].bist_bm[15:0])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    // Two writes to one word on one edge are undefined for the macro, so
    // port B never writes the address that port A may write.
    initial begin
        string path;
        int    file;
        logic  bist_en [4];

        if (!$value$plusargs("log=%s", path)) begin
            $fatal(1, "no +log");
        end
        file = $fopen(path, "w");
        void'($urandom(7));
        for (int m = 0; m < 4; m++) begin
            bist_en[m] = 1'b0;
            port_a[m]  = random_port(DEPTH[m], 1'b0, 0);
            port_b[m]  = random_port(DEPTH[m], 1'b0, 0);
            port_b[m].men = 1'b0;
        end

        // Fill every word, then random accesses
        for (int n = 0; n < 512; n++) begin
            @(negedge clk);
            for (int m = 0; m < 4; m++) begin
                port_a[m] = random_port(DEPTH[m], 1'b0, n % DEPTH[m]);
                port_b[m].men = 1'b0;
            end
        end
        for (int n = 0; n < CYCLES; n++) begin
            @(negedge clk);
            for (int m = 0; m < 4; m++) begin
                if ($urandom_range(63) == 0) begin
                    bist_en[m] = ~bist_en[m];
                end
                port_a[m] = random_port(DEPTH[m], bist_en[m], -1);
                port_b[m] = random_port(DEPTH[m], bist_en[m], -1);
                if (port_b[m].addr == port_a[m].addr) begin
                    port_b[m].wen = 1'b0;
                end
                if (port_b[m].bist_addr == port_a[m].bist_addr) begin
                    port_b[m].bist_wen = 1'b0;
                end
            end
            $fwrite(file, "%0d %h %h %h %h %h %h %h\n", n, a_dout[0][31:0], b_dout[0][31:0], a_dout[1],
                    a_dout[2][31:0], b_dout[2][31:0], a_dout[3][15:0], b_dout[3][15:0]);
        end
        $fclose(file);
        $display("PASS trace of %0d cycles", CYCLES);
        $finish;
    end

endmodule
