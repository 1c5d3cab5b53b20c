#!/bin/bash
# ============================================================================
# ir_report.sh : IR record tables and drop maps
# ============================================================================
# Usage: [IR_STEM=NAME] ir_report.sh SIGNOFF_DIR LAYOUT [COMMIT]
set -u

REPO=$(cd "$(dirname "$0")/.." && pwd)
CASES=$REPO/tests/cases/checks

# Output names
# IR_STEM keeps a second layout's record apart from the 3:2 block's, as
# runs/ir_NAME_vdd.png and runs/ir_report_NAME_tables.rst.
suffix=${IR_STEM:+_$IR_STEM}
map_vdd=$REPO/runs/ir${suffix}_vdd.png
map_vss=$REPO/runs/ir${suffix}_vss.png
tables=$REPO/runs/ir_report${suffix}_tables.rst

# The copies go to a folder of their own. BUILD is not used, because make
# exports its own build folder under that name.
WORK=${IR_REPORT_WORK:-/var/cache/weardec/checks/ir_report$suffix}

signoff_dir=${1:-}
layout=${2:-}
commit=${3:-$(git -C "$REPO" rev-parse --short HEAD)}
if [ ! -f "$signoff_dir/report.json" ] || [ -z "$layout" ]; then
    echo "ir_report: FAIL: usage: ir_report.sh SIGNOFF_DIR LAYOUT [COMMIT]; no $signoff_dir/report.json"
    exit 1
fi
signoff_dir=$(cd "$signoff_dir" && pwd)
mkdir -p "$WORK"

# ----------------------------------------------------------------------------
# Maps and tables
# ----------------------------------------------------------------------------
status=0
python3 "$REPO/scripts/ir_map.py" "$signoff_dir" VDD:"$map_vdd" VSS:"$map_vss" || status=1
python3 "$REPO/scripts/ir_report.py" "$signoff_dir" "$tables" --layout "$layout" --commit "$commit" || status=1

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# bad NAME FOLDER FILE PATTERN: a copy of the run with one file edited by
# NAME's sed script must fail with PATTERN.
failures=0
bad() {
    local name=$1
    local folder=$2
    local file=$3
    local pattern=$4
    local copy=$WORK/$name
    rm -rf "$copy"
    mkdir -p "$copy/$folder"
    for entry in "$signoff_dir"/*; do
        [ "$(basename "$entry")" = "$folder" ] || ln -s "$entry" "$copy/"
    done
    for entry in "$signoff_dir/$folder"/*; do
        [ "$(basename "$entry")" = "$file" ] || ln -s "$entry" "$copy/$folder/"
    done
    sed -f "$CASES/ir_report_$name.sed" "$signoff_dir/$folder/$file" > "$copy/$folder/$file"
    if cmp -s "$signoff_dir/$folder/$file" "$copy/$folder/$file"; then
        echo "FAIL $name: the sed script changed nothing in $folder/$file"
        failures=$((failures + 1))
        return
    fi
    local log=$copy.log
    if python3 "$REPO/scripts/ir_report.py" "$copy" "$copy.rst" --layout bad --commit bad > "$log" 2>&1; then
        echo "FAIL $name: passed on a bad input (see $log)"
        failures=$((failures + 1))
    elif grep -q "$pattern" "$log"; then
        echo "PASS $name fails as it must: $(grep -m 1 "$pattern" "$log")"
    else
        echo "FAIL $name: '$pattern' not seen (see $log)"
        failures=$((failures + 1))
    fi
}

bad current ir VDD.current.csv "FAIL: VDD: Metal1 at .* is over"
bad idle_sram activity activity.tcl "FAIL: SV0: no enable activity"
bad drop ir VDD.log "FAIL: VDD: .* is not under 2.0%"

echo "ir_report: $failures of 3 bad inputs did not fail as they must"
[ $failures -eq 0 ] && [ $status -eq 0 ]
