#!/bin/bash
# ============================================================================
# clock_report.sh : clock skew and insertion at both corners
# ============================================================================
# Usage: clock_report.sh LAYOUT.def [LAYOUT.spef]
#        clock_report.sh --logs FOLDER
set -u

REPO=$(cd "$(dirname "$0")/.." && pwd)
SKEW_LIMIT=0.6

# Bounds in ns, held only where set
BALANCE_BOUND=${BALANCE_BOUND:-}
TEST_GROUP_BOUND=${TEST_GROUP_BOUND:-}

fail() {
    echo "clock_report: FAIL: $*"
    exit 1
}

sessions="slow:func slow:scan_shift fast:func fast:scan_shift"

# ----------------------------------------------------------------------------
# One session a corner and mode
# ----------------------------------------------------------------------------
# func holds clk, s_axil_aclk and the TAP's tck; scan_shift holds tck at
# every scan flop and SRAM clock pin. --logs judges the logs of an earlier
# run again, without new sessions.
if [ "${1:-}" = "--logs" ]; then
    WORK=${2:-}
    [ -d "$WORK" ] || fail "usage: clock_report.sh --logs FOLDER; no folder '$WORK'"
    label=$(basename "$WORK")
else
    layout=${1:-}
    spef=${2:-}
    [ -f "$layout" ] || fail "usage: clock_report.sh LAYOUT.def [LAYOUT.spef]; no layout '$layout'"
    [ -z "$spef" ] || [ -f "$spef" ] || fail "no SPEF '$spef'"
    command -v openroad > /dev/null || fail "openroad not found"
    label=$(basename "$layout" .def)
    WORK=${CHECK_WORK:-/var/cache/weardec/checks/clock_report/$label}
    mkdir -p "$WORK"
    for session in $sessions; do
        corner=${session%%:*}
        mode=${session##*:}
        LAYOUT=$layout SPEF=$spef CORNER=$corner MODE=$mode timeout 1800 openroad -exit -no_init \
            "$REPO/scripts/clock_report.tcl" > "$WORK/${corner}_$mode.log" 2>&1 &
    done
    wait
fi

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
number() {
    [[ "$1" =~ ^-?[0-9]+\.[0-9]+$ ]]
}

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
    grep "^BALANCE " "$log"
    grep "^TEST_GROUPS " "$log"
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

    # s_axil_aclk against clk at their registers
    if [ "$mode" = func ]; then
        balance=$(grep "^BALANCE $corner *func .* at registers " "$log" | awk '{print $NF}')
        if ! number "$balance"; then
            echo "FAIL $corner func: no BALANCE figure"
            failures=$((failures + 1))
        elif [ -n "$BALANCE_BOUND" ] && awk -v b="$balance" -v l="$BALANCE_BOUND" 'BEGIN { exit !(b > l || -b > l) }'; then
            echo "FAIL $corner func: s_axil_aclk mean insertion $balance ns from clk's, bound $BALANCE_BOUND ns"
            failures=$((failures + 1))
        fi
    fi

    # Three tck groups in test mode
    if [ "$mode" = scan_shift ]; then
        clk_mean= aclk_mean= tap_mean=
        read -r clk_mean aclk_mean tap_mean < <(grep "^TEST_GROUPS $corner *scan_shift " "$log" \
            | awk '$4 == "clk" && $6 == "aclk" && $8 == "tap" {print $5, $7, $9}')
        if ! number "${clk_mean:-}" || ! number "${aclk_mean:-}" || ! number "${tap_mean:-}"; then
            echo "FAIL $corner scan_shift: no TEST_GROUPS figures"
            failures=$((failures + 1))
        else
            spread=$(echo "$clk_mean $aclk_mean $tap_mean" | awk '{
                low = $1; high = $1
                for (i = 2; i <= 3; i++) { if ($i < low) low = $i; if ($i > high) high = $i }
                printf "%.3f", high - low }')
            if [ -n "$TEST_GROUP_BOUND" ] && awk -v s="$spread" -v l="$TEST_GROUP_BOUND" 'BEGIN { exit !(s > l) }'; then
                echo "FAIL $corner scan_shift: test groups spread $spread ns (clk $clk_mean, aclk $aclk_mean, tap $tap_mean), bound $TEST_GROUP_BOUND ns"
                failures=$((failures + 1))
            fi
        fi
    fi
done

echo "clock_report $label: $(echo "$header" | sed -n 's/.*parasitics \("[^"]*"\).*/parasitics \1/p'), $failures failures"
[ $failures -eq 0 ]
