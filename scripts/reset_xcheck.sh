#!/bin/bash
# ============================================================================
# reset_xcheck.sh : four-state reset check of the top
# ============================================================================
# Usage: reset_xcheck.sh rtl [RTL_DIR]
#        reset_xcheck.sh netlist NETLIST.v
set -u

REPO=$(cd "$(dirname "$0")/.." && pwd)
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
CASES="all rst_n s_axil_aresetn trst_n"

fail() {
    echo "reset_xcheck: FAIL: $*"
    exit 1
}

kind=${1:-}
source=${2:-}
case "$kind" in
    rtl)
        source=${source:-$REPO/rtl}
        [ -f "$source/weardec.v" ] || fail "no top $source/weardec.v"
        label=rtl
        ;;
    netlist)
        [ -f "$source" ] || fail "no netlist '$source'"
        label=$(basename "$source" .v)
        ;;
    *)
        fail "usage: reset_xcheck.sh rtl [RTL_DIR] | netlist NETLIST.v"
        ;;
esac
# The simulator command comes from the tool include (SIMULATOR).
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set"
command -v ${SIMULATOR%% *} > /dev/null || fail "simulator ${SIMULATOR%% *} not found"
for file in "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"; do
    [ -f "$file" ] || fail "no cell model $file"
done

WORK=${CHECK_WORK:-/var/cache/weardec/checks/reset_xcheck/$label}
mkdir -p "$WORK"

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
# Cell and SRAM models are read from the kit at run time.
{
    echo "+define+FUNCTIONAL"
    echo "--timescale 1ns/1ps"
    if [ "$kind" = rtl ]; then
        ls "$source"/*.v
    else
        echo "+nospecify"
        echo "$source"
    fi
    echo "-v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "-v $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
    for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                 RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
                 RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist; do
        [ -f "$KIT/sg13g2_sram/verilog/$macro.v" ] || fail "no SRAM model $macro"
        echo "-v $KIT/sg13g2_sram/verilog/$macro.v"
    done
    echo "$REPO/tests/checks/reset_xcheck_tb.sv"
} > "$WORK/files.f"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
failures=0
for name in $CASES; do
    log=$WORK/$name.log
    status=0
    timeout 1800 $SIMULATOR -f "$WORK/files.f" --top reset_xcheck_tb "+reset=$name" \
        > "$log" 2>&1 || status=$?
    if [ $status -eq 0 ] && grep -q "^XCHECK PASS $name\$" "$log" && ! grep -q "XCHECK FAIL\|XCHECK error" "$log"; then
        echo "PASS $label $name ($(grep '^XCHECK case' "$log"))"
    else
        echo "FAIL $label $name, exit $status (see $log)"
        grep -m 12 "XCHECK\|rror" "$log" | sed 's/^/    /'
        failures=$((failures + 1))
    fi
done

echo "reset_xcheck $label: $failures of $(echo $CASES | wc -w) cases failed"
[ $failures -eq 0 ]
