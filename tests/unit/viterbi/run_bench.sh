#!/bin/sh
# =============================================================================
# run_bench.sh : build and run the payload Viterbi unit bench
# =============================================================================
# Usage: run_bench.sh [CASE ...]. Every case runs with 64 and 32 ACS units;
# the stress runs add random input gaps and long ring holds.
set -e

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-/var/cache/weardec/unit_viterbi2/bench}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MACROS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CASES=${*:-"clean lengths k7_noisy k3_noisy mixed faults ties workload"}
mkdir -p "$BUILD"

# build
for UNITS in 64 32; do
    verilator --binary --timing -j 4 -O2 -DFUNCTIONAL \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --top-module tb_viterbi -GACS_UNITS=$UNITS -Mdir "$BUILD/obj$UNITS" \
        "$HERE/tb_viterbi.sv" \
        "$ROOT"/rtl/weardec_viterbi*.v "$ROOT/rtl/weardec_clock_gate.v" \
        "$ROOT/rtl/weardec_sram_1p_256x64.v" "$ROOT/rtl/weardec_sram_2p_256x32.v" \
        "$MACROS/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$MACROS/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
        "$MACROS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$MACROS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" > "$BUILD/build$UNITS.log" 2>&1 \
        || { tail -20 "$BUILD/build$UNITS.log"; exit 1; }
done

# run
FAILED=0
run() {
    NAME=$1
    UNITS=$2
    TAG=$3
    shift 3
    WORDS=$(python3 "$HERE/viterbi_cases.py" generate "$NAME" "$BUILD")
    LOG="$BUILD/$NAME.$UNITS$TAG.log"
    "$BUILD/obj$UNITS/Vtb_viterbi" +stim="$BUILD/$NAME.stim" +words="$WORDS" "$@" > "$LOG" 2>&1 || true
    python3 "$HERE/viterbi_cases.py" check "$BUILD/$NAME.expect" "$LOG" || FAILED=1
    grep -h "^STAT\|^FIGURE" "$LOG" | sed 's/^/    /'
}

for NAME in $CASES; do
    for UNITS in 64 32; do
        run "$NAME" $UNITS "" +release_min=4 +release_max=60
    done
done

# input gaps and ring stalls
for UNITS in 64 32; do
    run mixed $UNITS .stall +gap=30 +release_min=1500 +release_max=3000 +seed=7 +max_cycles=2000000
    run lengths $UNITS .stall +gap=50 +release_min=200 +release_max=2500 +seed=3 +max_cycles=2000000
done

if [ $FAILED -ne 0 ]; then
    echo "VITERBI BENCH FAIL"
    exit 1
fi
echo "VITERBI BENCH PASS"
