#!/bin/bash
# ============================================================================
# clock_report.sh : clock skew and insertion at both corners
# ============================================================================
# Usage: clock_report.sh LAYOUT.def [LAYOUT.spef]
set -u

REPO=$(cd "$(dirname "$0")/.." && pwd)
SKEW_LIMIT=0.6

fail() {
    echo "clock_report: FAIL: $*"
    exit 1
}

layout=${1:-}
spef=${2:-}
[ -f "$layout" ] || fail "usage: clock_report.sh LAYOUT.def [LAYOUT.spef]; no layout '$layout'"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no SPEF '$spef'"
command -v openroad > /dev/null || fail "openroad not found"
label=$(basename "$layout" .def)
WORK=${CHECK_WORK:-/var/cache/weardec/checks/clock_report/$label}
mkdir -p "$WORK"

# ----------------------------------------------------------------------------
# One session a corner and mode
# ----------------------------------------------------------------------------
# func holds clk, s_axil_aclk and the TAP's tck; scan_shift holds tck at
# every scan flop and SRAM clock pin.
sessions="slow:func slow:scan_shift fast:func fast:scan_shift"
for session in $sessions; do
    corner=${session%%:*}
    mode=${session##*:}
    LAYOUT=$layout SPEF=$spef CORNER=$corner MODE=$mode timeout 1800 openroad -exit -no_init \
        "$REPO/scripts/clock_report.tcl" > "$WORK/${corner}_$mode.log" 2>&1 &
done
wait

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
failures=0
printf "%-5s %-10s %-12s %-8s %6s %7s %7s %7s %7s\n" corner mode clock sinks count min mean max skew
for session in $sessions; do
    corner=${session%%:*}
    mode=${session##*:}
    log=$WORK/${corner}_$mode.log
    header=$(grep "^CLOCKS " "$log")
    if [ -z "$header" ] || ! grep -q "^CLOCK .* all " "$log" || grep -q "^Error\|ERROR" "$log"; then
        echo "FAIL $corner $mode: no report (see $log)"
        grep -m 5 "Error\|ERROR" "$log" | sed 's/^/    /'
        failures=$((failures + 1))
        continue
    fi
    grep "^CLOCK " "$log" | cut -d' ' -f2-
    grep "^BALANCE " "$log" | cut -d' ' -f2-
    case "$header" in
        *" tree 0 "*)
            echo "FAIL $corner $mode: the layout has no clock tree; the clocks are ideal and these figures are not a measurement"
            failures=$((failures + 1))
            continue
            ;;
    esac
    unclocked=$(echo "$header" | sed -n 's/.* unclocked \([0-9]*\) .*/\1/p')
    if [ "$unclocked" != 0 ]; then
        echo "FAIL $corner $mode: $unclocked sinks without a clock"
        failures=$((failures + 1))
    fi
    while read -r _ _ _ clock _ count minimum mean maximum skew; do
        if awk -v s="$skew" -v l="$SKEW_LIMIT" 'BEGIN { exit !(s > l) }'; then
            echo "FAIL $corner $mode $clock: skew $skew ns over $SKEW_LIMIT ns, earliest and latest sinks:"
            grep "^SINK $corner *$mode *$clock " "$log" | awk '{print "    " $5 " ns " $6}'
            failures=$((failures + 1))
        fi
    done < <(grep "^CLOCK .* all " "$log")
done

echo "clock_report $label: $(echo "$header" | sed -n 's/.*parasitics \("[^"]*"\).*/parasitics \1/p'), $failures failures"
[ $failures -eq 0 ]
