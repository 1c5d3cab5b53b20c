# =============================================================================
# square.tcl : square outline, macro rows, pins and keep-outs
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
set gap       80.0
set row_pitch 3.78
set x_pitch   0.48

# Channel heights, pin edge to pin edge
# Channel N holds the payload Viterbi with its ACS array, channel S the
# input stage, header path and RS decoder, channel T the output stage.
set channel_n_height 440.0
set channel_t_height 110.0

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc ::snap_down {value origin pitch} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

# Rows, north to south
# Row 1 on the north edge, row 2 back to back with row 3, row 4 above
# channel T, row 5 on the south edge under the east half.
set row1_y [snap_down [expr {$core_y1 - $sv_height}] $core_y0 $row_pitch]
set row2_y [snap_down [expr {$row1_y - $channel_n_height - $sv_height}] $core_y0 $row_pitch]
set row3_top [expr {$row2_y - $back}]
set row3_sb [expr {$row3_top - $sb_height}]
set row3_cw [expr {$row3_top - $cw_height}]
set row5_y $core_y0
set row4_y [snap_down [expr {$row5_y + $fb_height + $channel_t_height}] $core_y0 $row_pitch]

# Columns
# The gap through rows 2 to 4 follows SV2. SB0 and SB1 end at it, CW0 and
# CW1 start after it, and row 5 stands flush with the east edge. Of the
# nets that cross row 2, about 260 take the gap, 160 the east end and 70
# the west edge. With SV2 flush with the core the die margin alone took the
# west share and ended a track over capacity, so SV2 stands 19.2 um east of
# the core edge.
set west_column 19.2
set row2_x [expr {$core_x0 + $west_column}]
set gap_x0 [expr {$row2_x + $sv_width}]
set gap_x1 [snap_down [expr {$gap_x0 + $gap + $x_pitch}] $core_x0 $x_pitch]
set sb_x [snap_down [expr {$gap_x0 - $sb_width}] $core_x0 $x_pitch]
set cw_x $gap_x1
set sv1_x [snap_down [expr {$core_x0 + $sv_width + $side + $x_pitch}] $core_x0 $x_pitch]
set fb1_x [snap_down [expr {$core_x1 - $fb_width}] $core_x0 $x_pitch]
set fb0_x [snap_down [expr {$fb1_x - $side - $fb_width}] $core_x0 $x_pitch]

set ::fp [dict create \
    core [list $core_x0 $core_y0 $core_x1 $core_y1] \
    die [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
              [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    halo $halo back $back \
    gap [list $gap_x0 $gap_x1] \
    channel_n [list [expr {$row2_y + $sv_height + $halo}] [expr {$row1_y - $halo}]] \
    channel_s [list [expr {$row4_y + $sb_height + $halo}] [expr {$row3_sb - $halo}]] \
    channel_t [list [expr {$row5_y + $fb_height + $halo}] [expr {$row4_y - $back}]] \
    row1_east [expr {$sv1_x + $sv_width}] \
    heights [dict create SV $sv_height SB $sb_height CW $cw_height FB $fb_height]]

# Macros
# Lower-left corner of each SRAM, in placement order
dict set ::fp macros [list \
    [list u_sv0.* SV $core_x0 $row1_y R0] \
    [list u_sv1.* SV $sv1_x $row1_y R0] \
    [list u_sv2.* SV $row2_x $row2_y MX] \
    [list u_sv3.* SV $gap_x1 $row2_y MX] \
    [list u_sb0.* SB $sb_x $row3_sb R0] \
    [list u_cw0.* CW $cw_x $row3_cw R0] \
    [list u_sb1.* SB $sb_x $row4_y MX] \
    [list u_cw1.* CW $cw_x $row4_y MX] \
    [list u_fb0.* FB $fb0_x $row5_y MX] \
    [list u_fb1.* FB $fb1_x $row5_y MX]]

# Placement keep-outs besides the halos
# The gap through rows 2 and 3, and the opening under it in row 4, without
# rows. The opening reaches down through row 4's back halo, since the supply
# stacks of the rows there had filled its mouth.
dict set ::fp keepouts [list \
    [list gap $gap_x0 $row3_sb $gap_x1 [expr {$row2_y + $sv_height}] cut] \
    [list opening $gap_x0 [expr {$row4_y - $back}] $gap_x1 [expr {$row4_y + $sb_height}] cut]]

# Routing obstructions
# The back gap west and east of the gap is closed on Metal2 and Metal3 only.
# Rows 2 to 4 leave the gap, the row 2 east end and the die margin as the
# only openings, about 143 um together, for over 390 nets that cross at
# placement, so Metal4 stays open over the SRAMs wherever their own Metal4
# leaves tracks free.
set layers {Metal2 Metal3}
dict set ::fp closed [list \
    [list $row2_x $row3_top $gap_x0 $row2_y $layers] \
    [list $gap_x1 $row3_top [expr {max($gap_x1 + $sv_width, $cw_x + $cw_width)}] $row2_y $layers]]

# Global route reserve in the gap
# Detailed routing had moved about 20 of the gap's nets from Metal2 to
# Metal4, past Metal4's 10% reserve. A larger reserve on both layers through
# rows 2 and 3 leaves each layer under 95% of its tracks once routed, room
# for an ECO.
set gap_box [list $gap_x0 $row3_sb $gap_x1 [expr {$row2_y + $sv_height}]]
dict set ::fp route_reserve [list \
    [list $gap_box Metal2 0.25] \
    [list $gap_box Metal4 0.30]]

# Signal pins by edge
# West pins face channel S, east pins channel T and the east passage,
# north pins the free east end of row 1, south pins the band west of row 5.
# The north pins alternate between Metal2 and Metal4, so that the pins of
# one layer stand 1.92 um apart and the abstract's openings around them,
# 1.4 um wide, never overlap.
lassign [dict get $::fp channel_s] channel_y0 channel_y1
dict set ::fp pins [list \
    [list west Metal3 $channel_y0 $channel_y1 0.42 {sym_valid sym_ready sym_start sym_soft0* sym_soft1* clk rst_n
        cfg_valid cfg_rate* cfg_code cfg_length* cfg_error}] \
    [list east Metal3 [lindex [dict get $::fp channel_t] 0] [expr {$row4_y + $sb_height}] 0.42 {m_axis_tvalid
        m_axis_tready m_axis_tlast m_axis_tuser* m_axis_tkeep* m_axis_tdata*}] \
    [list north {Metal2 Metal4} [expr {$sv1_x + $sv_width + 20.0}] [expr {$core_x1 - 5.0}] 0.48 {s_axil_aclk s_axil_aresetn
        s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r* s_axil_irq}] \
    [list south Metal2 [expr {$fb0_x - 440.0}] [expr {$fb0_x - 20.0}] 0.48 {tck trst_n tms tdi tdo
        test_mode scan_en scan_in* scan_out*}]]

# TAP regions
# The TAP controller, its instruction register and tdo stand beside the test
# pins. The data registers capture BIST_RESULT, the result of one memory's
# collar chosen by BIST_SELECT, and BIST_STATUS, and drive the BIST
# controller, so they stand in channel S among the collars. Only a few shift
# and control nets then cross row 4.
dict set ::fp regions [list \
    [list tap_controller {508.0 21.0 628.0 81.0} {u_tap.state* u_tap.instruction* u_tap.tdo*}] \
    [list tap_data {720.0 610.0 900.0 700.0} {u_tap.data_shift* u_tap.bist_* u_tap.u_* u_tap.g_*}]]

# Anchors of the regions' cells
# Every cell of a region must stand within the bound (um, Manhattan) of its
# anchor, the centre of the named pins or cells: the test pins for the
# controller, the result registers of the ten collars for the data
# registers.
dict set ::fp anchors [list \
    [list tap_controller {pins tck trst_n tms tdi tdo} 200.0] \
    [list tap_data {cells u_mbist.u_*_collar.fail_* u_mbist.u_*_collar.failed*} 250.0]]

# Clock root
# The die centre falls in the gap, so the test clock multiplexers, where the
# trunks start, stand in channel S under it.
lassign [dict get $::fp channel_s] channel_y0 channel_y1
dict set ::fp clock_root [list [expr {($gap_x0 + $gap_x1) / 2.0}] [expr {($channel_y0 + $channel_y1) / 2.0}]]
