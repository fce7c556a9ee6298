#!/usr/bin/env bash
# Sign-off of every level and the checks across the levels

set -u -o pipefail

build=${BUILD:-build}
make_command=${MAKE:-make}
signoff_command=${SIGNOFF:-signoff}
signoff_flags=${SIGNOFF_FLAGS:-}
folder=$build/signoff/summary
mkdir -p "$folder"
rm -f "$folder"/*.log

# Release 1.6: the partitions of release 1.4 with their whole sign-off runs, in which the top's levels check
# reads their verdicts, then a new run of every level in a folder of its own with the top from the patched
# copy, the top's whole sign-off, the checks across the levels and the hand-off views on that folder, and
# the function checks of the change. The IR sum reads the new top's sign-off run.
steps=()
for level in ppht_accum ppht_walker; do
    steps+=("$level|$signoff_command run signoff/$level.toml -j 4 $signoff_flags")
done
steps+=("r16-layout|$make_command --no-print-directory BUILD=$build r16-layout")
steps+=("r16-release-defs|$make_command --no-print-directory BUILD=$build r16-release-defs")
steps+=("keady_ppht_r16|$signoff_command run signoff/keady_ppht_r16.toml -j 4 $signoff_flags")

# Checks across the levels. Each level's equivalence runs on its own, so that one failure leaves the
# others to run.
for target in r16-floorplan r16-check-spares r16-scan-shift four-state-r16 r16-equiv-ppht_accum \
        r16-equiv-ppht_walker r16-equiv-keady_ppht r16-flat-timing r16-clock-report r16-ir-sum; do
    steps+=("$target|$make_command --no-print-directory BUILD=$build $target")
done

# Hand-off views of every level, their check and the comparison of each level's pins with release 1.1
for target in r16-views r16-check-views r16-compare-pins; do
    steps+=("$target|$make_command --no-print-directory BUILD=$build $target")
done

# The change's own tests on the patched RTL, and on release 1.5's, where they must fail
for target in r16-bench-old r16-reg-capture r16-reg-capture-old r16-phase-probe r16-phase-probe-old; do
    steps+=("$target|$make_command --no-print-directory BUILD=$build $target")
done

# Release 1.4 stays as signed off, so the final DEFs of the main build must still be the release's.
steps+=("release-defs|$make_command --no-print-directory BUILD=$build release-defs")

# The measurement reads the flat timing and the clock report, so it comes last.
steps+=("r16-measure|$make_command --no-print-directory BUILD=$build r16-measure")

# Run each step with its log and keep its verdict, its time and the line that gives it
names=()
verdicts=()
times=()
notes=()
count=${#steps[@]}
started=$SECONDS
for index in "${!steps[@]}"; do
    name=${steps[$index]%%|*}
    command=${steps[$index]#*|}
    log=$folder/$name.log
    echo "signoff_all: [$((index + 1))/$count] $name: $command"
    begin=$SECONDS
    $command 2>&1 | tee "$log"
    code=$?
    seconds=$((SECONDS - begin))

    # A level's verdict is the one that sign-off prints. Only PASS signs it off, although OPEN and PARTIAL
    # exit 0 with items pending or left out.
    if [[ $command == "$signoff_command run "* ]]; then
        note=$(grep -a '^SIGNOFF ' "$log" | tail -1 | cut -c1-90)
        verdict=$(echo "$note" | awk '{print $2}')
        if [[ $code -ne 0 && $verdict == PASS ]] || [[ -z $verdict ]]; then verdict=FAIL; fi
        note=${note:-no verdict line, exit $code}
    else
        note=$(grep -av '^make\(\[[0-9]*\]\)\?: \|^\s*$' "$log" | tail -1 | cut -c1-90)
        if [[ $code -eq 0 ]]; then verdict=PASS; else verdict=FAIL; fi
        note=${note:-exit $code}
    fi
    echo "signoff_all: $name: $verdict after $((seconds / 60)) min $((seconds % 60)) s"
    names+=("$name")
    verdicts+=("$verdict")
    times+=("$((seconds / 60)) min $((seconds % 60)) s")
    notes+=("$note")
done

# Summary table, also kept beside the logs
failed=0
for verdict in "${verdicts[@]}"; do
    [[ $verdict == PASS ]] || failed=$((failed + 1))
done
{
    rule="======================  =======  ==========  $(printf '=%.0s' {1..90})"
    echo "$rule"
    printf '%-22s  %-7s  %-10s  %s\n' Step Verdict Time "Last line"
    echo "$rule"
    for index in "${!names[@]}"; do
        printf '%-22s  %-7s  %-10s  %s\n' "${names[$index]}" "${verdicts[$index]}" "${times[$index]}" "${notes[$index]}"
    done
    echo "$rule"
} | tee "$folder/summary.rst"
total=$((SECONDS - started))
echo "signoff_all: $((count - failed)) of $count steps passed in $((total / 60)) min $((total % 60)) s, logs in $folder"
if [[ $failed -ne 0 ]]; then
    echo "signoff_all: FAIL"
    exit 1
fi
echo "signoff_all: PASS"
