#!/bin/bash
# ============================================================================
# bad_inputs.sh : each project check fails on its bad input
# ============================================================================
# Usage: bad_inputs.sh NETLIST.v LAYOUT.def [LAYOUT.spef]
set -u

REPO=$(cd "$(dirname "$0")/../.." && pwd)
CASES=$REPO/tests/cases/checks
WORK=${CHECK_WORK:-/var/cache/weardec/checks/bad_inputs}

netlist=${1:-}
layout=${2:-}
spef=${3:-}
if [ ! -f "$netlist" ] || [ ! -f "$layout" ]; then
    echo "bad_inputs: FAIL: usage: bad_inputs.sh NETLIST.v LAYOUT.def [LAYOUT.spef]"
    exit 1
fi
rm -rf "$WORK"
mkdir -p "$WORK"

# expect NAME PATTERN COMMAND...: the command must fail, and its output
# must show the fault that was put in.
failures=0
expect() {
    local name=$1
    local pattern=$2
    shift 2
    local log=$WORK/$name.log
    local status=0
    CHECK_WORK=$WORK/$name "$@" > "$log" 2>&1 || status=$?
    if [ $status -ne 0 ] && grep -q "$pattern" "$log"; then
        echo "PASS $name fails as it must: $(grep -m 1 "$pattern" "$log" | sed 's/^ *//')"
    else
        echo "FAIL $name: exit $status, '$pattern' not seen (see $log)"
        failures=$((failures + 1))
    fi
}

# Reset X check: s_axil_bvalid loses its reset
mkdir -p "$WORK/rtl_bvalid"
cp "$REPO"/rtl/*.v "$WORK/rtl_bvalid/"
sed -i -f "$CASES/reset_xcheck_bvalid.sed" "$WORK/rtl_bvalid/weardec_regs_axil.v"
expect reset_xcheck "XCHECK unknown s_axil_bvalid" "$REPO/scripts/reset_xcheck.sh" rtl "$WORK/rtl_bvalid"

# Scan flush: a test enable tied low, a scan input tied low
for bad in sce_tied scd_tied; do
    sed -f "$CASES/scan_flush_$bad.sed" "$netlist" > "$WORK/scan_$bad.v"
done
expect scan_flush_sce_tied "flops, [1-9][0-9]* mismatches" "$REPO/scripts/scan_flush.sh" "$WORK/scan_sce_tied.v"
expect scan_flush_scd_tied "is broken" "$REPO/scripts/scan_flush.sh" "$WORK/scan_scd_tied.v"

# Memory BIST: the fail count stops at 254
mkdir -p "$WORK/rtl_saturation"
cp "$REPO"/rtl/*.v "$WORK/rtl_saturation/"
sed -i -f "$CASES/mbist_netlist_saturation.sed" "$WORK/rtl_saturation/weardec_mbist_collar.v"
RTL_DIR=$WORK/rtl_saturation expect mbist_netlist "sv2 result" "$REPO/scripts/mbist_netlist.sh" rtl faults_all

# Memory BIST: one drain cycle more than the run length allows
mkdir -p "$WORK/rtl_flush"
cp "$REPO"/rtl/*.v "$WORK/rtl_flush/"
sed -i -f "$CASES/mbist_netlist_flush.sed" "$WORK/rtl_flush/weardec_mbist.v"
RTL_DIR=$WORK/rtl_flush expect mbist_netlist_length "MBIST error: length" "$REPO/scripts/mbist_netlist.sh" rtl clean_model

# Clock report: a delay cell in the clk tree
sed -f "$CASES/clock_report_slow_leaf.sed" "$layout" > "$WORK/clock_slow_leaf.def"
expect clock_report "FAIL slow func clk: skew" "$REPO/scripts/clock_report.sh" "$WORK/clock_slow_leaf.def" $spef

# Hold buffers: logic renamed as hold buffers
sed -f "$CASES/hold_buffers_excess.sed" "$layout" > "$WORK/hold_excess.def"
expect hold_buffers "not under 8.0 %" "$REPO/scripts/hold_buffers.sh" "$WORK/hold_excess.def"

# Spare cells: the cluster that alone covers the most flops dropped. The
# site list lies beside a results DEF, or in the results of a flow folder.
spare_sites=${SPARE_SITES:-$(dirname "$layout")/spare_sites.txt}
if [ -z "${SPARE_SITES:-}" ] && [ ! -f "$spare_sites" ]; then
    spare_sites=$(dirname "$layout")/results/ihp-sg13g2/weardec/base/spare_sites.txt
fi
cell_lef=${CELL_LEF:-${FLOW_HOME:-}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef}
spare_check() {
    python3 "$REPO/scripts/spare_check.py" "$@" --lef "$cell_lef" --sites "$spare_sites"
}
cluster=$(spare_check "$layout" --pick-sole 2> "$WORK/spare_pick.log")
python3 "$REPO/scripts/spare_drop.py" "$layout" "$cluster" "$WORK/spare_dropped.def" >> "$WORK/spare_pick.log" 2>&1
expect spare_check "farther than 250 um from a full spare cluster" spare_check "$WORK/spare_dropped.def"

# Reset paths: one core register moved onto the s_axil_aclk reset
python3 - "$netlist" "$WORK/reset_paths_bad.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
net = re.search(r"u_arst_sync\.u_bypass\s*\([^;]*?\.X\(([^)]*)\)", text).group(1).strip()
start = text.index("\\u_regs.u_core.frames[0]$_DFF_PN0_")
end = text.index(");", start)
cell = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(" + net + ")", text[start:end])
open(sys.argv[2], "w").write(text[:start] + cell + text[end:])
EOF
expect reset_paths "clk registers with another reset" python3 "$REPO/scripts/reset_paths.py" "$WORK/reset_paths_bad.v"

echo "bad_inputs: $failures of 9 checks did not fail as they must"
[ $failures -eq 0 ]
