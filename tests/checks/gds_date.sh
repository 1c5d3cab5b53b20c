#!/bin/bash
# ============================================================================
# gds_date.sh : fixed GDS dates make two copies identical
# ============================================================================
# Usage: gds_date.sh LAYOUT.gds [SECOND.gds]
set -u

REPO=$(cd "$(dirname "$0")/../.." && pwd)
GDS_DATE="python3 $REPO/scripts/gds_date.py"
WORK=${CHECK_WORK:-/tmp/gds_date.$$}

first=${1:-}
second=${2:-}
if [ ! -f "$first" ] || { [ -n "$second" ] && [ ! -f "$second" ]; }; then
    echo "gds_date: FAIL: usage: gds_date.sh LAYOUT.gds [SECOND.gds]"
    exit 1
fi
rm -rf "$WORK"
mkdir -p "$WORK"
failures=0

pass() { echo "PASS $*"; }
fail() { echo "FAIL $*"; failures=$((failures + 1)); }

# Two copies with different dates
# Without a second build the copy is dated 2011-06-15 by the script itself.
cp "$first" "$WORK/first.gds"
if [ -n "$second" ]; then
    cp "$second" "$WORK/second.gds"
else
    $GDS_DATE "$first" --date "2011-06-15 08:30:00" -o "$WORK/second.gds" > "$WORK/second.log" 2>&1 \
        || fail "can't date the second copy: $(tail -1 "$WORK/second.log")"
fi
if cmp -s "$WORK/first.gds" "$WORK/second.gds"; then
    fail "the two copies are identical before the dates are fixed, so nothing is shown"
fi

# Both fixed in place
for copy in first second; do
    if $GDS_DATE "$WORK/$copy.gds" > "$WORK/$copy.fixed.log" 2>&1; then
        pass "$(cat "$WORK/$copy.fixed.log")"
    else
        fail "$copy: $(tail -1 "$WORK/$copy.fixed.log")"
    fi
done
if cmp "$WORK/first.gds" "$WORK/second.gds" > "$WORK/cmp.log" 2>&1; then
    pass "the two copies are identical after the dates are fixed"
else
    fail "the copies still differ: $(head -1 "$WORK/cmp.log")"
fi

# Only date fields changed
# Every byte that differs from the original must lie in the 24 date bytes of
# a BGNLIB or BGNSTR header found by a plain byte search, independent of the
# script's own record walk. An original that already has the fixed date
# changes in no byte.
LC_ALL=C grep -obUaP '\x00\x1c(\x01|\x05)\x02' "$first" | cut -d: -f1 > "$WORK/date_records.txt"
cmp -l "$first" "$WORK/first.gds" | awk '{print $1 - 1}' > "$WORK/changed_bytes.txt"
outside=$(awk 'NR == FNR { start[NR] = $1 + 4; count = NR; next }
               { while (record < count && start[record + 1] <= $1) record++
                 if (record == 0 || $1 >= start[record] + 24) outside++ }
               END { print outside + 0 }' "$WORK/date_records.txt" "$WORK/changed_bytes.txt")
changed=$(wc -l < "$WORK/changed_bytes.txt")
if [ "$outside" -eq 0 ] && [ "$(stat -c %s "$first")" -eq "$(stat -c %s "$WORK/first.gds")" ]; then
    pass "$changed bytes changed, all inside $(wc -l < "$WORK/date_records.txt") date records"
else
    fail "$changed bytes changed, $outside outside the date records"
fi

# Every date record holds 2000-01-01 00:00:00 twice
expected=07d000010001000000000000
dates=$(while read -r offset; do
            od -An -tx1 -j $((offset + 4)) -N 24 "$WORK/first.gds" | tr -d ' \n'
            echo
        done < "$WORK/date_records.txt" | sort | uniq -c)
if [ "$(echo "$dates" | wc -l)" -eq 1 ] && [ "$(echo "$dates" | awk '{print $2}')" = "$expected$expected" ]; then
    pass "all $(echo "$dates" | awk '{print $1}') date records read $expected$expected"
else
    fail "date records read: $(echo "$dates" | head -3 | tr '\n' ' ')"
fi

# Bad inputs: truncated streams
# One is cut inside a record, one just before ENDLIB. Each must fail and
# leave its file as it was.
head -c 1000000 "$first" > "$WORK/cut_record.gds"
head -c -4 "$first" > "$WORK/cut_endlib.gds"
for name in cut_record cut_endlib; do
    cp "$WORK/$name.gds" "$WORK/$name.orig"
    if $GDS_DATE "$WORK/$name.gds" > "$WORK/$name.log" 2>&1; then
        fail "$name: a truncated stream was accepted"
    elif ! grep -q "^gds_date: FAIL" "$WORK/$name.log"; then
        fail "$name: no FAIL line: $(tail -1 "$WORK/$name.log")"
    elif ! cmp -s "$WORK/$name.gds" "$WORK/$name.orig"; then
        fail "$name: the file was changed after a failure"
    else
        pass "$name fails as it must: $(tail -1 "$WORK/$name.log")"
    fi
done

if [ $failures -ne 0 ]; then
    echo "gds_date: FAIL: $failures failed"
    exit 1
fi
echo "gds_date: PASS"
