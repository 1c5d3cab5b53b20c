#!/usr/bin/env bash
# =============================================================================
# run.sh : lint, read check and integration bench of the top level
# =============================================================================
# usage: run.sh [--checks] [BUILD_FOLDER]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
rtl=${RTL:-$repo/rtl}
checks_only=0
if [ "${1:-}" = "--checks" ]; then
    checks_only=1
    shift
fi
build=${1:-/var/cache/weardec/unit_top/top}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"
failed=0

# Edited copy of the RTL
# RTL_EDIT names a sed script or a patch of rtl/ for a bad input.
if [ -n "${RTL_EDIT:-}" ]; then
    rm -rf "$build/edited"
    mkdir -p "$build/edited/rtl"
    cp "$rtl"/*.v "$build/edited/rtl/"
    case "$RTL_EDIT" in
        *.sed)   sed -i -f "$RTL_EDIT" "$build/edited/rtl"/*.v ;;
        *.patch) patch -s -p1 -d "$build/edited" < "$RTL_EDIT" ;;
        *)       false ;;
    esac
    if [ $? -ne 0 ] || diff -rq "$rtl" "$build/edited/rtl" > /dev/null; then
        echo "FAIL edit $RTL_EDIT does not apply"
        exit 1
    fi
    rtl=$build/edited/rtl
fi

macros="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
behaviour="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
library=""
for file in $macros $behaviour $cells; do
    library="$library -v $file"
done

# Lint of the whole design, kit models read as libraries
verilator --lint-only -Wall --timescale 1ns/1ps --top-module weardec "$here/lint.vlt" "$rtl"/*.v $library > "$build/lint.log" 2>&1
own=$(grep -E "^%(Warning|Error)-" "$build/lint.log" | grep "$rtl/" || true)
if [ -z "$own" ]; then
    echo "PASS lint"
else
    echo "FAIL lint"
    echo "$own" | sed "s|$rtl/||" | sort | uniq
    failed=1
fi

# Read check
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
cat > "$build/read_check.ys" <<YOSYS
read_liberty -lib $liberty
read_verilog -DFUNCTIONAL -lib $(echo $macros)
read_verilog -sv $(ls "$rtl"/*.v | tr '\n' ' ')
hierarchy -check -top weardec
proc
flatten
check
YOSYS
if yosys -q -l "$build/read_check.log" "$build/read_check.ys" > /dev/null 2>&1 \
        && grep -q "Found and reported 0 problems" "$build/read_check.log"; then
    echo "PASS read check"
else
    echo "FAIL read check"
    grep -E -A2 "ERROR|problems|conflicting" "$build/read_check.log" | head -20
    failed=1
fi

if [ $checks_only -eq 1 ]; then
    exit $failed
fi

# Integration bench
if ! verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
        -DFUNCTIONAL --timescale 1ns/1ps --top-module tb_top -Mdir "$build/obj" \
        "$here/tb_top.sv" "$rtl"/*.v $library > "$build/build.log" 2>&1; then
    echo "FAIL build"
    grep -E "%Error" "$build/build.log" | head -20
    exit 1
fi

for case in ${CASES:-phr short}; do
    log="$build/$case.log"
    timeout 600 "$build/obj/Vtb_top" +cases="$repo/tests/cases" +case="$case" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^PASS" "$log"; then
        echo "PASS bench $case"
    else
        echo "FAIL bench $case (exit $status)"
        grep -E "ERROR|Fatal|FAIL" "$log" | head -20
        failed=1
    fi
done

exit $failed
