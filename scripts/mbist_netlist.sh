#!/bin/bash
# ============================================================================
# mbist_netlist.sh : memory BIST runs with injected faults
# ============================================================================
# Usage: mbist_netlist.sh NETLIST.v|rtl [RUN...]
set -u

REPO=$(cd "$(dirname "$0")/.." && pwd)
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
    echo "mbist_netlist: FAIL: $*"
    exit 1
}

design=${1:-}
shift || true
if [ "$design" = rtl ]; then
    label=rtl
else
    [ -f "$design" ] || fail "usage: mbist_netlist.sh NETLIST.v|rtl [RUN...]; no netlist '$design'"
    design=$(readlink -f "$design")
    label=$(basename "$design" .v)
fi

# The simulator command comes from the tool include (SIMULATOR).
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
command -v ${SIMULATOR%% *} > /dev/null || fail "simulator ${SIMULATOR%% *} not found"
for model in weardec_fault_sram_core RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist; do
    [ -f "$REPO/tests/models/$model.sv" ] || fail "no memory model tests/models/$model.sv"
done
WORK=${CHECK_WORK:-/var/cache/weardec/checks/mbist_netlist/$label}
mkdir -p "$WORK"

# ----------------------------------------------------------------------------
# File lists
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
    echo "-v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "-v $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$REPO/tests/checks/mbist_netlist_tb.sv"
} > "$WORK/design.f"

{
    for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                 RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
                 RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
        [ -f "$KIT/sg13g2_sram/verilog/$macro.v" ] || fail "no SRAM model $macro"
        echo "-v $KIT/sg13g2_sram/verilog/$macro.v"
    done
} > "$WORK/kit.f"

{
    for model in weardec_fault_sram_core RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                 RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist; do
        echo "$REPO/tests/models/$model.sv"
    done
} > "$WORK/model.f"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# name, memory models, plusargs. Every fault listed must be taken by the
# model, one report line each.
RUNS="
clean_kit      kit   +algorithms=3
clean_model    model +algorithms=3
faults_all     model +algorithms=3 +mbist_fault=sb0:0:31:1,sb1:511:0:0,sv0:128:63:1,sv1:255:32:0,sv2:all:7:1,sv3:1:1:0,cw0:200:17:1,cw1:37:4:0,fb0:300:15:1,fb1:5:8:0
checkerboard   model +algorithms=2 +mbist_fault=cw1:37:4:1,fb0:0:0:0,sv1:10:3:1
march_masked   model +algorithms=1 +memories=0C3 +mbist_fault=sb0:3:3:1,cw1:255:31:0,sv2:9:9:1
go_no_go       model +algorithms=3 +go_no_go=1 +mbist_fault=cw0:17:3:1
"

selected="$*"
failures=0
count=0
while read -r name models plusargs; do
    [ -n "$name" ] || continue
    if [ -n "$selected" ] && ! echo " $selected " | grep -q " $name "; then
        continue
    fi
    count=$((count + 1))
    log=$WORK/$name.log
    status=0
    timeout 3600 $SIMULATOR -f "$WORK/design.f" -f "$WORK/$models.f" --top mbist_netlist_tb $plusargs \
        > "$log" 2>&1 || status=$?
    faults=$(echo "$plusargs" | sed -n 's/.*+mbist_fault=\([^ ]*\).*/\1/p' | tr ',' '\n' | grep -c .)
    taken=$(grep -c "^mbist_fault: .* stuck at" "$log")
    if [ $status -eq 0 ] && grep -q "^MBIST PASS$" "$log" && ! grep -q "^MBIST FAIL\|^MBIST error" "$log" \
       && grep -q "^MBIST length [0-9]* cycles" "$log" && [ "$faults" -eq "$taken" ]; then
        length=$(grep -m 1 '^MBIST length' "$log" | sed 's/^MBIST length \([0-9]*\) cycles.*/\1/')
        echo "PASS $label $name ($(grep -m 1 '^MBIST done' "$log" | sed 's/^MBIST //'), $length cycles, $taken faults)"
    else
        echo "FAIL $label $name, exit $status, $taken of $faults faults taken (see $log)"
        grep -m 12 "^MBIST error\|rror" "$log" | sed 's/^/    /'
        failures=$((failures + 1))
    fi
done <<< "$RUNS"

[ $count -gt 0 ] || fail "no run selected"
echo "mbist_netlist $label: $failures of $count runs failed"
[ $failures -eq 0 ]
