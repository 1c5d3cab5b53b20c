#!/bin/bash
# ============================================================================
# idle_power.sh : idle power of the final netlist from simulation
# ============================================================================
# Usage: idle_power.sh NETLIST.v SPEF [WORK]
# IDLE_CASE=FILE adds the testbench plusargs held in FILE.
set -u

REPO=$(cd "$(dirname "$0")/.." && pwd)
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
SETTLE_NS=2000
WINDOW_NS=20000
MIN_ANNOTATED=95
CLOCKS="clk:8.68 s_axil_aclk:17.36 tck:50.0"
LEVELS="rst_n:1 s_axil_aresetn:1 trst_n:1 test_mode:0 scan_en:0 m_axis_tready:1"

fail() {
    echo "idle_power: FAIL: $*"
    exit 1
}

netlist=${1:-}
spef=${2:-}
[ -f "$netlist" ] || fail "usage: idle_power.sh NETLIST.v SPEF [WORK]; no netlist '$netlist'"
[ -f "$spef" ] || fail "no SPEF '$spef'"
netlist=$(readlink -f "$netlist")
spef=$(readlink -f "$spef")
label=$(basename "$netlist" .v)
WORK=${3:-/var/cache/weardec/checks/idle_power/$label}
case_file=${IDLE_CASE:-}
[ -z "$case_file" ] || [ -f "$case_file" ] || fail "no case file '$case_file'"

# The simulator command comes from the tool include (SIMULATOR).
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
command -v ${SIMULATOR%% *} > /dev/null || fail "simulator ${SIMULATOR%% *} not found"
command -v openroad > /dev/null || fail "openroad not found"
for file in "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" \
            "$REPO/tests/power/idle_tb.sv" "$REPO/constraints/weardec_func.sdc"; do
    [ -f "$file" ] || fail "no $file"
done
mkdir -p "$WORK"
rm -f "$WORK"/files.f "$WORK"/simulation.log "$WORK"/idle.vcd "$WORK"/power.log "$WORK"/power.txt \
      "$WORK"/instances.tsv "$WORK"/groups.tsv "$WORK"/idle_power.rst

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
{
    echo "+define+FUNCTIONAL"
    echo "--timescale 1ns/1ps"
    echo "+nospecify"
    echo "$netlist"
    echo "-v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "-v $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
    for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                 RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
                 RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
        [ -f "$KIT/sg13g2_sram/verilog/$macro.v" ] || fail "no SRAM model $macro"
        echo "-v $KIT/sg13g2_sram/verilog/$macro.v"
    done
    echo "$REPO/tests/power/idle_tb.sv"
} > "$WORK/files.f"

# A case's plusargs come first, so that they take precedence.
plusargs="+settle_ns=$SETTLE_NS +window_ns=$WINDOW_NS +vcd=$WORK/idle.vcd"
if [ -n "$case_file" ]; then
    plusargs="$(grep -v '^#' "$case_file" | tr '\n' ' ') $plusargs"
fi
status=0
timeout 900 $SIMULATOR -f "$WORK/files.f" --top idle_tb $plusargs > "$WORK/simulation.log" 2>&1 || status=$?
[ $status -eq 0 ] || fail "simulation exit $status (see $WORK/simulation.log)"
released=$(sed -n 's/^IDLE resets released at \([0-9.]*\) ns.*/\1/p' "$WORK/simulation.log")
start=$(sed -n 's/^IDLE window from \([0-9.]*\) ns$/\1/p' "$WORK/simulation.log")
end=$(sed -n 's/^IDLE window to \([0-9.]*\) ns, .*/\1/p' "$WORK/simulation.log")
[ -n "$released" ] && [ -n "$start" ] && [ -n "$end" ] || fail "no reset release or window in $WORK/simulation.log"
grep "^IDLE" "$WORK/simulation.log"

# The dump must cover exactly the window, which starts after the release
# and the settling time.
[ -s "$WORK/idle.vcd" ] || fail "no VCD $WORK/idle.vcd"
first=$(grep -m 1 '^#' "$WORK/idle.vcd" | tr -d '#')
last=$(tail -c 4096 "$WORK/idle.vcd" | grep '^#' | tail -1 | tr -d '#')
scale=$(grep -m 1 -A 1 '\$timescale' "$WORK/idle.vcd" | tr -d '\n' | sed -n 's/.*\$timescale *\([0-9]*\) *\([munpf]*s\).*/\1 \2/p')
[ "$scale" = "1 ps" ] || fail "VCD time scale '$scale', expected 1 ps"
awk -v first="$first" -v last="$last" -v start="$start" -v end="$end" -v released="$released" \
    -v settle="$SETTLE_NS" 'BEGIN {
        if (first == "" || last == "") exit 1
        if (first / 1000 < released + settle - 0.01) exit 1
        if ((first / 1000 - start) ^ 2 > 0.0001 || (last / 1000 - end) ^ 2 > 0.0001) exit 1
    }' || fail "VCD spans ${first:-?} to ${last:-?} ps, the window is $start to $end ns after a release at $released ns"
echo "idle_power: VCD from $start to $end ns, released at $released ns, $(du -h "$WORK/idle.vcd" | cut -f1)"

# Clock edges and static levels at the block's ports, counted in the dump.
# A clock passes within 1% and two edges of its edge count, and a static
# port holds its level from the start of the window without a change.
awk -v span="$(awk -v s="$start" -v e="$end" 'BEGIN { print e - s }')" \
    -v clocks="$CLOCKS" -v levels="$LEVELS" '
    BEGIN {
        split(clocks, list, " ")
        for (i in list) { split(list[i], pair, ":"); period[pair[1]] = pair[2]; wanted[pair[1]] = 1 }
        split(levels, list, " ")
        for (i in list) { split(list[i], pair, ":"); level[pair[1]] = pair[2]; wanted[pair[1]] = 1 }
    }
    /^\$scope/ { depth++; scope[depth] = $3; next }
    /^\$upscope/ { depth--; next }
    /^\$var/ && depth == 2 && scope[1] == "idle_tb" && scope[2] == "dut" && $3 == 1 && ($5 in wanted) {
        port[$4] = $5
        next
    }
    /^\$enddefinitions/ { body = 1; next }
    !body || /^#/ { next }
    /^\$dumpvars/ { initial = 1; next }
    /^\$end/ { initial = 0; next }
    {
        code = substr($0, 2)
        if (!(code in port)) next
        name = port[code]
        if (initial) start_value[name] = substr($0, 1, 1)
        else changes[name]++
    }
    END {
        failed = 0
        for (name in period) {
            expected = 2 * span / period[name]
            count = changes[name] + 0
            status = (count - expected) ^ 2 <= (0.01 * expected + 2) ^ 2 ? "ok" : "FAIL"
            printf "idle_power: %-15s %6d edges in the window, %.1f expected, %s\n", name, count, expected, status
            if (status != "ok") failed = 1
        }
        for (name in level) {
            status = start_value[name] == level[name] && changes[name] + 0 == 0 ? "ok" : "FAIL"
            printf "idle_power: %-15s starts at %s, %d changes, held at %s expected, %s\n", name, \
                start_value[name] == "" ? "?" : start_value[name], changes[name], level[name], status
            if (status != "ok") failed = 1
        }
        exit failed
    }' "$WORK/idle.vcd" || fail "a clock or static port of the dump is not as the idle case needs"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
status=0
NETLIST=$netlist SPEF=$spef VCD=$WORK/idle.vcd SCOPE=idle_tb/dut OUT=$WORK MIN_ANNOTATED=$MIN_ANNOTATED \
    timeout 1800 openroad -exit -no_init -threads 4 "$REPO/scripts/idle_power_vcd.tcl" \
    > "$WORK/power.log" 2>&1 || status=$?
grep -E "^idle_power|^power_groups|^Found|^Group|^Sequential|^Combinational|^Clock|^Macro|^Total" "$WORK/power.log"
[ $status -eq 0 ] || fail "power analysis exit $status (see $WORK/power.log)"
grep -q "^idle_power: activity checks passed" "$WORK/power.log" || fail "power analysis did not finish (see $WORK/power.log)"

python3 "$REPO/scripts/power_groups.py" --instances "$WORK/instances.tsv" --groups "$WORK/groups.tsv" \
    --power-report "$WORK/power.txt" \
    --run "Idle, $label, typ_1p20V_25C, window $start to $end ns ($WINDOW_NS ns) after ${SETTLE_NS} ns of settling" \
    | tee "$WORK/idle_power.rst"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "power groups of the idle run (see $WORK/idle_power.rst)"
echo "idle_power $label: PASS"
