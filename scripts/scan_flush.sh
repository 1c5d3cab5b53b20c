#!/bin/bash
# ============================================================================
# scan_flush.sh : scan shift and capture simulation
# ============================================================================
# Usage: scan_flush.sh NETLIST.v|LAYOUT.def [CHAIN_REPORT]
set -u

REPO=$(cd "$(dirname "$0")/.." && pwd)
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
    echo "scan_flush: FAIL: $*"
    exit 1
}

netlist=${1:-}
report=${2:-}
[ -f "$netlist" ] || fail "usage: scan_flush.sh NETLIST.v|LAYOUT.def [CHAIN_REPORT]; no input '$netlist'"
netlist=$(readlink -f "$netlist")
# The simulator command comes from the tool include (SIMULATOR).
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
command -v ${SIMULATOR%% *} > /dev/null || fail "simulator ${SIMULATOR%% *} not found"
label=$(basename "$netlist" | sed 's/\.[a-z]*$//')
WORK=${CHECK_WORK:-/var/cache/weardec/checks/scan_flush/$label}
mkdir -p "$WORK"

# A layout is written out as a netlist first.
case "$netlist" in
    *.def|*.odb)
        LAYOUT=$netlist NETLIST=$WORK/$label.v timeout 900 openroad -exit -no_init \
            "$REPO/scripts/scan_flush.tcl" > "$WORK/netlist.log" 2>&1 \
            || fail "netlist from $netlist (see $WORK/netlist.log)"
        netlist=$WORK/$label.v
        ;;
esac

# ----------------------------------------------------------------------------
# Chains from the netlist
# ----------------------------------------------------------------------------
options=""
if [ -n "$report" ]; then
    [ -f "$report" ] || fail "no chain report '$report'"
    options="--report $report"
fi
python3 "$REPO/scripts/scan_flush.py" "$netlist" "$WORK/scan_flush_chains.svh" $options \
    > "$WORK/chains.log" 2>&1
status=$?
cat "$WORK/chains.log"
[ $status -eq 0 ] || fail "chain trace, exit $status"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
{
    echo "+define+FUNCTIONAL"
    echo "--timescale 1ns/1ps"
    echo "+nospecify"
    echo "+incdir+$WORK"
    echo "$netlist"
    echo "-v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "-v $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
    for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                 RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
                 RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
        [ -f "$KIT/sg13g2_sram/verilog/$macro.v" ] || fail "no SRAM model $macro"
        echo "-v $KIT/sg13g2_sram/verilog/$macro.v"
    done
    echo "$REPO/tests/checks/scan_flush_tb.sv"
} > "$WORK/files.f"

log=$WORK/sim.log
status=0
timeout 3600 $SIMULATOR -f "$WORK/files.f" --top scan_flush_tb > "$log" 2>&1 || status=$?
grep "^SCAN" "$log" | grep -v "^SCAN chain .*: scan_out" | head -40
if [ $status -eq 0 ] && grep -q "^SCAN PASS$" "$log" && ! grep -q "^SCAN FAIL\|^SCAN error" "$log"; then
    echo "scan_flush: PASS $(basename "$netlist")"
    exit 0
fi
grep -m 10 "rror\|^SCAN chain .*: scan_out" "$log" | sed 's/^/    /'
fail "$(basename "$netlist"), simulator exit $status (see $log)"
