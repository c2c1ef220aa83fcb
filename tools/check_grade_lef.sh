#!/bin/bash
# usage: check_grade_lef.sh BASE.lef GRADE.lef
set -u
if [ $# -ne 2 ] || [ ! -s "$1" ] || [ ! -s "$2" ]; then
    echo "GRADE LEF FAIL: two LEF files are needed"
    exit 1
fi

# The first line names the revision that the abstract was built from.
if ! differences=$(diff <(tail -n +2 "$1") <(tail -n +2 "$2")); then
    echo "$differences" | head -20
    echo "GRADE LEF FAIL: $2 differs from $1 in $(echo "$differences" | grep -c '^[<>]') lines"
    exit 1
fi
echo "GRADE LEF PASS: $2 equals $1 but for its first line"
