#!/usr/bin/env bash
# Run one equivalence proof
set -u

if [ $# -ne 2 ]; then
    echo "usage: prove.sh FOLDER NAME" >&2
    exit 2
fi
folder=$1
name=$2
checker=${EQUIVALENCE:-eqcheck --config}

# The checker runs in the job's own folder, with its inputs one folder below.
cd "$folder" || exit 1
echo "equiv: proving $name in $folder"
start=$(date +%s)
$checker "$name.yaml" 2>&1 | tee "$name.out" | grep --line-buffered -o 'search is at work.*' | sed 's/^/equiv: /'
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: .*' "$name.out" | tail -1 | cut -c1-400)
echo "$name exit $status after $seconds s: $verdict" > "$name.summary"

# Only exit 0 passes. Exit 2 means no answer within the budget, which can hide a real difference.
case $status in
    0) echo "equiv: $name equivalent after $seconds s" ;;
    1) echo "equiv: $name NOT equivalent after $seconds s" ;;
    2) echo "equiv: $name gave no answer after $seconds s, which fails" ;;
    *) echo "equiv: $name could not be checked (exit $status)" ;;
esac
echo "equiv: $verdict"
if [ $status -ne 0 ]; then
    grep -m 8 'diagnosis:' "$name.out" | cut -c1-300
    echo "equiv: see $folder/$name.out and $name.log"
    exit 1
fi
