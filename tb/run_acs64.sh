#!/usr/bin/env bash
# =============================================================================
# run_acs64.sh : top-level bench with the block at 64 ACS units
# =============================================================================
# usage: run_acs64.sh [BUILD_FOLDER] [RUN ...]
# The bench sets no parameter, so a copy of the RTL gets ACS_UNITS = 64 as
# the default of weardec. Runs come from design.json unless named.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/.." && pwd)
build=${1:-/var/cache/weardec/bench_acs64}
shift || true
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build" && build=$(cd "$build" && pwd) || { echo "FAIL build folder $build"; exit 1; }

# RTL copy at 64 units
rm -rf "$build/rtl"
mkdir -p "$build/rtl"
cp "$repo"/rtl/*.v "$build/rtl/"
sed -i 's/^\(    parameter ACS_UNITS = \)32$/\164/' "$build/rtl/weardec.v"
if [ "$(diff "$repo/rtl/weardec.v" "$build/rtl/weardec.v" | grep -c '^>')" != 1 ] \
        || ! grep -q "^    parameter ACS_UNITS = 64$" "$build/rtl/weardec.v"; then
    echo "FAIL ACS_UNITS = 32 not found once in weardec"
    exit 1
fi

# Sources in design.json order
sources=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"]))
' "$repo/design.json") || { echo "FAIL design.json unreadable"; exit 1; }
files=""
for file in $sources; do
    files="$files $build/$file"
done
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
library=""
for file in $models; do
    library="$library -v $file"
done

# Build
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
        -DFUNCTIONAL --timescale 1ns/1ps --top-module weardec_tb -Mdir "$build/obj" \
        "$repo/tb/weardec_tb.sv" $files $library > "$build/build.log" 2>&1; then
    echo "FAIL build"
    grep -E "%Error" "$build/build.log" | head -20
    exit 1
fi

# Runs, each passing on a last line BENCH PASS before the simulator's report
if [ $# -gt 0 ]; then
    runs=("$@")
else
    mapfile -t runs < <(python3 -c '
import json, sys
for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(plusargs)
' "$repo/design.json")
fi
period=$(python3 -c '
import json, sys
print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])
' "$repo/design.json")
if [ ${#runs[@]} -eq 0 ] || [ -z "$period" ]; then
    echo "FAIL no runs or no clk period in design.json"
    exit 1
fi
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' ',_')
    log="$build/$name.log"
    (cd "$repo" && timeout 300 "$build/obj/Vweardec_tb" $run +period_ns=$period) > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
            && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
        echo "PASS $run"
    else
        echo "FAIL $run (exit $status)"
        grep -E "%Error|BENCH FAIL|Assertion" "$log" | head -10
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "ACS64 BENCH FAIL"
    exit 1
fi
echo "ACS64 BENCH PASS, ${#runs[@]} runs"
