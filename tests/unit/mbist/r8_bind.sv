// ============================================================================
// r8_bind.sv : BIST_EN check bound into every memory wrapper
// ============================================================================
// Compiled with the top-level testbench, this checks every macro port of the
// whole design: no access (MEN or BIST_MEN) on the two edges before and the
// two edges after a change of BIST_EN.
module weardec_r8_monitor (
    input logic clk,
    input logic men,
    input logic bist_men,
    input logic bist_en
);

    logic enable_last  = 1'b0;
    logic access_last  = 1'b0;
    logic access_older = 1'b0;
    logic check_after  = 1'b0;
    int   changes      = 0;

    always @(posedge clk) begin
        logic access;
        access = men | bist_men;
        if (bist_en !== enable_last) begin
            changes++;
            if (access_older || access_last || access) begin
                $error("R8: BIST_EN of %m changes next to an access");
            end
            check_after = 1'b1;
        end else if (check_after) begin
            if (access) begin
                $error("R8: access right after a BIST_EN change in %m");
            end
            check_after = 1'b0;
        end
        if (bist_en === 1'b1 && men === 1'b1) begin
            $error("R8: functional access while BIST_EN is high in %m");
        end
        enable_last  = bist_en;
        access_older = access_last;
        access_last  = access;
    end

    final begin
        $display("R8 monitor %m: %0d BIST_EN changes", changes);
    end

endmodule

bind weardec_sram_2p_512x32 weardec_r8_monitor u_r8_a (.clk (clk), .men (a_men), .bist_men (a_bist_men), .bist_en (a_bist_en));
bind weardec_sram_2p_512x32 weardec_r8_monitor u_r8_b (.clk (clk), .men (b_men), .bist_men (b_bist_men), .bist_en (b_bist_en));
bind weardec_sram_1p_256x64 weardec_r8_monitor u_r8_a (.clk (clk), .men (a_men), .bist_men (a_bist_men), .bist_en (a_bist_en));
bind weardec_sram_2p_256x32 weardec_r8_monitor u_r8_a (.clk (clk), .men (a_men), .bist_men (a_bist_men), .bist_en (a_bist_en));
bind weardec_sram_2p_256x32 weardec_r8_monitor u_r8_b (.clk (clk), .men (b_men), .bist_men (b_bist_men), .bist_en (b_bist_en));
bind weardec_sram_2p_512x16 weardec_r8_monitor u_r8_a (.clk (clk), .men (a_men), .bist_men (a_bist_men), .bist_en (a_bist_en));
bind weardec_sram_2p_512x16 weardec_r8_monitor u_r8_b (.clk (clk), .men (b_men), .bist_men (b_bist_men), .bist_en (b_bist_en));
