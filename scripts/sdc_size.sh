#!/usr/bin/env bash
# =============================================================================
# sdc_size.sh : size limit of constraint files
# =============================================================================
# usage: sdc_size.sh LIMIT_BYTES FILE...
set -uo pipefail

limit=$1
shift
if [ $# -eq 0 ]; then
    echo "sdc_size: FAIL no file given"
    exit 1
fi
failed=0
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "FAIL  $file missing"
        failed=1
        continue
    fi
    size=$(stat -c %s "$file")
    if [ "$size" -lt "$limit" ]; then
        echo "PASS  $file $size bytes"
    else
        echo "FAIL  $file $size bytes, limit $limit"
        failed=1
    fi
done
if [ $failed -ne 0 ]; then
    echo "sdc_size: FAIL"
    exit 1
fi
echo "sdc_size: PASS $# files under $limit bytes"
