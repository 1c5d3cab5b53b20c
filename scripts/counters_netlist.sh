#!/bin/bash
# ============================================================================
# counters_netlist.sh : counter saturation run of the testbench on a netlist
# ============================================================================
# Usage: counters_netlist.sh NETLIST.v|rtl [RUN...]
set -u

REPO=$(cd "$(dirname "$0")/.." && pwd)
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
PERIOD_NS=8.68

fail() {
    echo "counters_netlist: FAIL: $*"
    exit 1
}

design=${1:-}
shift || true
if [ "$design" = rtl ]; then
    label=rtl
else
    [ -f "$design" ] || fail "usage: counters_netlist.sh NETLIST.v|rtl [RUN...]; no netlist '$design'"
    design=$(readlink -f "$design")
    label=$(basename "$design" .v)
fi
runs=${*:-saturation}

# The simulator command comes from the tool include (SIMULATOR).
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
command -v ${SIMULATOR%% *} > /dev/null || fail "simulator ${SIMULATOR%% *} not found"
[ -f "$REPO/tb/weardec_tb.sv" ] || fail "no testbench tb/weardec_tb.sv"
[ -d "$REPO/tests/cases" ] || fail "no case folder tests/cases"
WORK=${CHECK_WORK:-/var/cache/weardec/checks/counters_netlist/$label}
mkdir -p "$WORK"

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
{
    echo "+define+FUNCTIONAL"
    echo "--timescale 1ns/1ps"
    if [ "$label" = rtl ]; then
        ls "${RTL_DIR:-$REPO/rtl}"/*.v
    else
        echo "+nospecify"
        echo "$design"
    fi
    for file in "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"; do
        [ -f "$file" ] || fail "no cell model $file"
        echo "-v $file"
    done
    for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                 RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
                 RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
        [ -f "$KIT/sg13g2_sram/verilog/$macro.v" ] || fail "no SRAM model $macro"
        echo "-v $KIT/sg13g2_sram/verilog/$macro.v"
    done
    echo "$REPO/tb/weardec_tb.sv"
} > "$WORK/design.f"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The testbench reads its cases from tests/cases, so it runs in the
# repository root.
failures=0
count=0
for name in $runs; do
    count=$((count + 1))
    log=$WORK/$name.log
    status=0
    start=$(date +%s)
    (cd "$REPO" && timeout 3600 $SIMULATOR -f "$WORK/design.f" --top weardec_tb "+test=$name" \
        "+period_ns=$PERIOD_NS") > "$log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    if [ $status -eq 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q "^BENCH FAIL\|^MISMATCH" "$log"; then
        cycles=$(grep -m 1 "^FIGURE saturation_cycles" "$log" | awk '{print $3}')
        echo "PASS $label $name (${cycles:-?} cycles, $seconds s)"
    else
        echo "FAIL $label $name, exit $status, $seconds s (see $log)"
        grep -m 12 "^MISMATCH\|^BENCH\|rror" "$log" | sed 's/^/    /'
        failures=$((failures + 1))
    fi
done

[ $count -gt 0 ] || fail "no run selected"
echo "counters_netlist $label: $failures of $count runs failed"
[ $failures -eq 0 ]
