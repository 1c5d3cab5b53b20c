# =============================================================================
# weardec.toml : sign-off configuration of the flat block
# =============================================================================

include = "signoff/weardec.limits.toml"
name = "weardec"
design = "design.json"
patience = 2

# s_axil_aclk is clk's source divided by two, so the two keep a fixed phase
# and their paths are timed as synchronous.
related_clocks = [["clk", "s_axil_aclk"]]

# Results are read from build/ unless -D build=DIR names a copy of them.
[vars]
build = "build"

[files]
synth = "$build/synth/weardec.v"
def = "$build/flow/final.def"
gds = "$build/flow/results/ihp-sg13g2/weardec/base/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen interface
# -----------------------------------------------------------------------------

# The start is release 1.2's layout eco1-c reduced to its die, rows, SRAMs,
# pins and top-layer wiring (scripts/frozen_start.py).
[frozen]
start = "signoff/weardec_eco1c_start.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]
except = ["VSS"]
reason = "the block is laid out again with spare cells, and the chip's top takes its views in place of release 1.2's, so ports, pins, outline and the supply layers stay as they were, but for VSS, whose TopMetal2 edge straps, their TopVia2 cuts and the inner ends of its pins lie 3 um further in, 5 um from VDD's edge straps as the kit's rule TM2.bR asks"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# Placed instances without fill and macros: release 1.1's bound of 52,500
# plus release 1.3's 669 spare cells and their ties. Release 1.5 holds 670
# (doc/plan.rst section 7.3) within the same bound. The clock network's
# power and the total power on the workload at the typical corner keep
# release 1.1's bounds.
[[goal]]
figure = "placed_cells"
max = 53169

[[goal]]
figure = "clock_power_mw"
max = 8.8

[[goal]]
figure = "power_mw"
max = 56.22

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/weardec_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/weardec_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/weardec_scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/weardec_mbist.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------

# The kit's extra DRC rules run on one core for over an hour on this die.
# Routine runs leave them out, as a release of this size does, and
# weardec_extra.toml runs them once on the layout to be released.
[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched into 16 chains by the layout flow, and the RTL ties scan_out low"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "the register file answers every access with OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
         "s_axil_awprot", "s_axil_arprot", "s_axil_wstrb[2]", "s_axil_wstrb[3]",
         "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are word aligned, protection is not used, and no register has a field in these data bits"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func", "mbist"]
reason = "each synchronous reset enters only the first stage of a two-flop synchronizer on its own clock, on assertion and release"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_mbist.u_tap_reset_sync.stage1"]
reason = "the TAP reset reaches the core clock only through the BIST's two-flop synchronizer, which aborts a running BIST; in scan capture the same synchronizer runs on tck"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
reason = "IEEE 1149.1 asynchronous TAP reset on the TAP's own flip-flops; the tester holds tms high while it releases trst_n, so the controller stays in Test-Logic-Reset whatever the release timing"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start_toggle", "u_tap.bist_stop_toggle"]
reason = "BIST start and stop cross from tck to clk as toggles through two-flop synchronizers and are edge-detected"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.aborted", "u_mbist.busy", "u_mbist.done", "u_mbist.fail", "u_mbist.requested",
        "u_mbist.running", "u_mbist.start_seen", "u_mbist.u_*_collar.failed"]
to = ["u_tap.*"]
reason = "BIST status levels cross from clk to tck through two-flop synchronizers in the TAP; a scan chain that ends on one of these flip-flops reaches scan_out, which the scan_out entry covers"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_algorithms", "u_tap.bist_memories", "u_tap.bist_go_no_go"]
to = ["u_mbist.*"]
reason = "the TAP holds the BIST controls from a START until the controller echoes it, and the controller samples them on the synchronized START toggle"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.u_*_collar.fail_address", "u_mbist.u_*_collar.fail_count",
        "u_mbist.u_*_collar.fail_data", "u_mbist.u_*_collar.fail_port"]
to = ["u_tap.*"]
reason = "BIST results are static while the synchronized busy flag is low, and the TAP captures them only then"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func", "mbist"]
reason = "scan_out carries the last flip-flop of each chain, which only the tester samples, in test mode on tck; outside test mode nothing samples it"

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# The error counters stop at 65,535 (release 1.2). Each of these faults
# undoes part of that.
[[fault]]
patch = "tests/faults/counters_wrap_phr.patch"
fails = "bench"

[[fault]]
name = "fcs_fails_wrap"
patch = "tests/faults/counters_wrap.patch"
command = "bash tests/unit/regs/run.sh build/ci/fault_fcs"
says = "expected 0x0000ffff"

[[fault]]
name = "clear_at_limit"
patch = "tests/faults/counters_clear.patch"
command = "bash tests/unit/regs/run.sh build/ci/fault_clear"
says = "expected 0x00000000"

# STATUS.COUNT_LIMIT (release 1.4) and the identifiers of release 1.5, each
# undone in part. A bit stuck at 0 and the old identifiers fail the bench,
# whose saturation run takes PHR_ERRORS to 65,535 through the ports. FRAMES
# at 65,535 and RS_FAILS alone at the limit are reached only by the register
# block's unit bench, since 65,536 frames through the ports take too long.
# A bit that holds through COUNT_CLEAR is left to the same bench, which
# clears each error counter at the limit.
[[fault]]
name = "count_limit_stuck"
patch = "tests/faults/count_limit_stuck.patch"
fails = "bench"

[[fault]]
name = "count_limit_frames"
patch = "tests/faults/count_limit_frames.patch"
command = "bash tests/unit/regs/run.sh build/ci/fault_frames"
says = "STATUS.COUNT_LIMIT 1, expected 0 one clk cycle after FRAMES 65535"

[[fault]]
name = "count_limit_no_rs"
patch = "tests/faults/count_limit_no_rs.patch"
command = "bash tests/unit/regs/run.sh build/ci/fault_no_rs"
says = "STATUS.COUNT_LIMIT 0, expected 1 one clk cycle after FRAMES 0 FCS_FAILS 65534 PHR_ERRORS 65534 RS_FAILS 65535"

[[fault]]
name = "count_limit_sticky"
patch = "tests/faults/count_limit_sticky.patch"
command = "bash tests/unit/regs/run.sh build/ci/fault_sticky"
says = "STATUS.COUNT_LIMIT 1, expected 0 one clk cycle after FRAMES 0 FCS_FAILS 0"

[[fault]]
name = "block_id_old"
patch = "tests/faults/block_id_old.patch"
fails = "bench"

[[fault]]
name = "idcode_old"
patch = "tests/faults/idcode_old.patch"
fails = "bench"

# The block at 64 ACS units, which the layouts do not build: a branch
# metric pair taken from the wrong half for states 4 to 63 decodes K=7
# payloads wrong only there, so only the bench built at 64 units sees it.
[[fault]]
name = "viterbi_half_index"
patch = "tests/faults/viterbi_half_index.patch"
command = "bash tb/run_acs64.sh build/ci/fault_acs64 +test=frames_k7"
says = "frame 0 beat 0: expected tuser 00 tlast 1 tkeep 0001 tdata 00000081"
