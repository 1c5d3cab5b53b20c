#!/bin/bash
# ============================================================================
# hold_buffers.sh : hold buffer area under 8% of cell area
# ============================================================================
# Usage: hold_buffers.sh LAYOUT.def
set -u

REPO=$(cd "$(dirname "$0")/.." && pwd)
LIMIT=8.0

fail() {
    echo "hold_buffers: FAIL: $*"
    exit 1
}

layout=${1:-}
[ -f "$layout" ] || fail "usage: hold_buffers.sh LAYOUT.def; no layout '$layout'"
command -v openroad > /dev/null || fail "openroad not found"
WORK=${CHECK_WORK:-/var/cache/weardec/checks/hold_buffers/$(basename "$layout" .def)}
mkdir -p "$WORK"
log=$WORK/hold_buffers.log

LAYOUT=$layout timeout 1800 openroad -exit -no_init "$REPO/scripts/hold_buffers.tcl" > "$log" 2>&1 \
    || fail "openroad exit $? (see $log)"
grep "^AREA\|^HOLD_MASTER\|^TREE\|^RATIO" "$log" | cut -d' ' -f2-

ratio=$(sed -n 's/^RATIO hold \([0-9.]*\) % .*/\1/p' "$log")
[ -n "$ratio" ] || fail "no ratio in $log"

# Hold repair follows the clock tree, so a layout without one has no figure.
tree=$(sed -n 's/^TREE \([0-9]*\) .*/\1/p' "$log")
[ "${tree:-0}" -gt 0 ] || fail "the layout has no clock tree, so hold repair has not run and there is no figure"

if awk -v r="$ratio" -v l="$LIMIT" 'BEGIN { exit !(r < l) }'; then
    echo "hold_buffers: PASS hold buffers $ratio % of cell area, under $LIMIT %"
else
    fail "hold buffers $ratio % of cell area, not under $LIMIT %"
fi
