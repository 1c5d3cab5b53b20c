# =============================================================================
# 3x2.tcl : 3:2 outline, macro rows, pins and keep-outs
# =============================================================================
# Sets ::fp (a dict, microns) for the macro, pin and keep-out scripts.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Macro sizes
set sv_width  784.48
set sv_height 118.78
set sb_width  685.49
set sb_height 219.77
set cw_width  702.83
set cw_height 136.97
set fb_width  402.61
set fb_height 219.77

# Spacing
set halo      40.0
set back      10.0
set side      10.0
set row_pitch 3.78
set x_pitch   0.48

# The gap through rows 2 and 3 is the one way north and south between the
# west edge and the east end of row 3. At 40 um the global route used 95%
# of its derated Metal2 and Metal4 tracks and overflowed after repair; at
# 80 um it keeps more than 10% free after every global route.
set gap       80.0

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc ::snap_down {value origin pitch} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

# Vertical stack, south to north: row 4, channel S, row 3, back gap, row 2,
# channel N, row 1. Channel S is the taller (400:340), since it holds the
# input stage, header path, RS decoder, output stage and BIST controller.
set stack [expr {$sv_height + $sv_height + $back + $sb_height + $sb_height}]
set free [expr {$core_y1 - $core_y0 - $stack}]
set channel_n [expr {$free * 340.0 / 740.0}]

set row4_y $core_y0
set row1_y [snap_down [expr {$core_y1 - $sv_height}] $core_y0 $row_pitch]
set row2_y [snap_down [expr {$row1_y - $channel_n - $sv_height}] $core_y0 $row_pitch]
set row3_top [expr {$row2_y - $back}]

# Horizontal: the gap through rows 2 and 3 follows SV2, and SB0 ends at it.
set gap_x0 [expr {$core_x0 + $sv_width}]
set gap_x1 [snap_down [expr {$gap_x0 + $gap + $x_pitch}] $core_x0 $x_pitch]
set sb_x [snap_down [expr {$gap_x0 - $sb_width}] $core_x0 $x_pitch]
set fb_x [snap_down [expr {$gap_x1 + $cw_width + $side + $x_pitch}] $core_x0 $x_pitch]
set sv1_x [snap_down [expr {$core_x0 + $sv_width + $side + $x_pitch}] $core_x0 $x_pitch]

set ::fp [dict create \
    core [list $core_x0 $core_y0 $core_x1 $core_y1] \
    die [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
              [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    halo $halo back $back \
    row1 [list $row1_y R0] \
    row2 [list $row2_y MX] \
    row3_top $row3_top \
    row4 [list $row4_y MX] \
    gap [list $gap_x0 $gap_x1] \
    slit [list [expr {$gap_x1 + $cw_width}] $fb_x] \
    band_east [expr {max($gap_x1 + $sv_width, $fb_x + $fb_width)}] \
    sb_x $sb_x fb_x $fb_x sv1_x $sv1_x cw_x $gap_x1 \
    channel_s [list [expr {$row4_y + $sb_height + $halo}] [expr {$row3_top - $sb_height - $halo}]] \
    channel_n [list [expr {$row2_y + $sv_height + $halo}] [expr {$row1_y - $halo}]] \
    row1_east [expr {$sv1_x + $sv_width}] \
    row4_east [expr {$fb_x + $fb_width}] \
    heights [dict create SV $sv_height SB $sb_height CW $cw_height FB $fb_height]]

# Macros
# Lower-left corner of each SRAM, in placement order
set cw_x $gap_x1
set row3_sb [expr {$row3_top - $sb_height}]
dict set ::fp macros [list \
    [list u_sv0.* SV $core_x0 $row1_y R0] \
    [list u_sv1.* SV $sv1_x $row1_y R0] \
    [list u_sv2.* SV $core_x0 $row2_y MX] \
    [list u_sv3.* SV $gap_x1 $row2_y MX] \
    [list u_sb0.* SB $sb_x $row3_sb R0] \
    [list u_cw0.* CW $cw_x [expr {$row3_top - $cw_height}] R0] \
    [list u_fb0.* FB $fb_x [expr {$row3_top - $fb_height}] R0] \
    [list u_sb1.* SB $sb_x $row4_y MX] \
    [list u_cw1.* CW $cw_x $row4_y MX] \
    [list u_fb1.* FB $fb_x $row4_y MX]]

# Placement keep-outs besides the halos
# The gap through rows 2 and 3
dict set ::fp keepouts [list \
    [list gap $gap_x0 $row3_sb $gap_x1 [expr {$row2_y + $sv_height}]]]

# Routing obstructions on Metal2 to Metal4
# Back gap west and east of the gap, and the slit between CW0 and FB0
set band_x1 [dict get $::fp band_east]
lassign [dict get $::fp slit] slit_x0 slit_x1
set layers {Metal2 Metal3 Metal4}
dict set ::fp closed [list \
    [list $core_x0 $row3_top $gap_x0 $row2_y $layers] \
    [list $gap_x1 $row3_top $band_x1 $row2_y $layers] \
    [list $slit_x0 [expr {$row3_top - $cw_height}] $slit_x1 $row3_top $layers]]

# Signal pins by edge
# West and east pins face channel S, north pins the register corner east of
# row 1, south pins the free south edge east of row 4.
lassign [dict get $::fp channel_s] channel_y0 channel_y1
dict set ::fp pins [list \
    [list west Metal3 $channel_y0 $channel_y1 0.42 {sym_valid sym_ready sym_start sym_soft0* sym_soft1* clk rst_n
        cfg_valid cfg_rate* cfg_code cfg_length* cfg_error}] \
    [list east Metal3 $channel_y0 $channel_y1 0.42 {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser* m_axis_tkeep*
        m_axis_tdata*}] \
    [list north Metal2 [expr {[dict get $::fp row1_east] + 20.0}] [expr {$core_x1 - 5.0}] 0.48 {s_axil_aclk s_axil_aresetn
        s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r* s_axil_irq}] \
    [list south Metal2 [expr {[dict get $::fp row4_east] + 20.0}] [expr {$core_x1 - 5.0}] 0.48 {tck trst_n tms tdi tdo
        test_mode scan_en scan_in* scan_out*}]]
