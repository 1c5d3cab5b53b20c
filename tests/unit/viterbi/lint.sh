#!/bin/sh
# =============================================================================
# lint.sh : Verilator lint of the payload Viterbi at 64 and 32 ACS units
# =============================================================================
# The kit's cell models, read only for the clock gate, carry a timescale and
# specify blocks that the RTL lacks, so TIMESCALEMOD and SPECIFYIGN are off.
# Their other warnings are waived in lint.vlt.
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
STATUS=0

for UNITS in 64 32; do
    if verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DFUNCTIONAL \
        --top-module weardec_viterbi -GACS_UNITS=$UNITS "$HERE/lint.vlt" \
        "$ROOT"/rtl/weardec_viterbi*.v "$ROOT/rtl/weardec_clock_gate.v" \
        -v "$CELLS/sg13g2_stdcell.v" -v "$CELLS/sg13g2_udp.v"; then
        echo "lint ACS_UNITS=$UNITS PASS"
    else
        echo "lint ACS_UNITS=$UNITS FAIL"
        STATUS=1
    fi
done
exit $STATUS
