#!/usr/bin/env bash
# =============================================================================
# run.sh : lint and unit bench of the register file
# =============================================================================
# usage: run.sh [BUILD_FOLDER]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
rtl=${RTL:-$(cd "$here/../../../rtl" && pwd)}
build=${1:-/var/cache/weardec/unit_top/regs}
mkdir -p "$build"
sources="$rtl/weardec_regs.v $rtl/weardec_regs_axil.v $rtl/weardec_regs_core.v"
failed=0

# Lint
if verilator --lint-only -Wall --top-module weardec_regs $sources > "$build/lint.log" 2>&1; then
    echo "PASS lint"
else
    echo "FAIL lint"
    cat "$build/lint.log"
    failed=1
fi

# Bench, with s_axil_aclk on the even and on the odd clk edges
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
        --top-module tb_regs -Mdir "$build/obj" "$here/tb_regs.sv" $sources > "$build/build.log" 2>&1; then
    echo "FAIL build"
    tail -20 "$build/build.log"
    exit 1
fi

for phase in 0 1; do
    log="$build/phase$phase.log"
    timeout 300 "$build/obj/Vtb_regs" +phase=$phase > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^PASS" "$log"; then
        echo "PASS bench phase $phase"
    else
        echo "FAIL bench phase $phase (exit $status)"
        grep -E "ERROR|Fatal|FAIL" "$log" | head -20
        failed=1
    fi
done

exit $failed
