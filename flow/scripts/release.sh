#!/usr/bin/env bash
# ============================================================================
# release.sh  Every sign-off run and own check on the built levels
# ============================================================================
# Usage: release.sh BUILD_DIR JOBS RUN
#
# Runs the machine's signoff on both levels (the tile first, so that the
# top's levels check finds the tile's run), then each of the project's own
# checks and its damaged-input twin, by make, on the layouts in BUILD_DIR.
# Each item is one line of BUILD_DIR/release/verdicts.txt: PASS or FAIL,
# the item, the seconds it took and its log. A sign-off run passes only on
# its SIGNOFF PASS line; a make target passes only on exit status 0. The
# script runs every item, prints the table and exits 1 if any item failed
# or if the table is not complete.
set -u

build=${1:?build folder}
jobs=${2:?sign-off jobs}
run=${3:?run number of the layouts, for the hand-off manifest}
out=$build/release
mkdir -p "$out"
verdicts=$out/verdicts.txt
: > "$verdicts"

checks=(
    check-floorplan-tile check-floorplan-bad check-floorplan-top check-floorplan-bad-top
    check-cells-tile check-cells-top check-cells-bad
    power-share-tile power-share-top power-share-bad
    scan-sim-tile scan-sim-top scan-sim-bad scan-sim-race-bad
    xsim-tile xsim-top xsim-bad
    gating-sim gating-sim-bad
    flat-timing flat-timing-bad flat-timing-gate-bad
    handoff handoff-pins-bad handoff-lef-bad
)
expected=$((2 + ${#checks[@]}))

record() {  # verdict item seconds log
    printf '%-4s  %-28s %6d s  %s\n' "$1" "$2" "$3" "$4" | tee -a "$verdicts"
}

for level in meq_tile cooper_meq; do
    log=$out/signoff_$level.log
    start=$SECONDS
    signoff run signoff/$level.toml --record -j "$jobs" --out "$build/signoff/$level" > "$log" 2>&1
    if grep -q "^SIGNOFF PASS $level" "$log"; then verdict=PASS; else verdict=FAIL; fi
    record $verdict "signoff $level" $((SECONDS - start)) "$log"
done

for check in "${checks[@]}"; do
    log=$out/$check.log
    start=$SECONDS
    if make --no-print-directory BUILD_DIR="$build" RUN="$run" "$check" > "$log" 2>&1; then verdict=PASS; else verdict=FAIL; fi
    record $verdict "$check" $((SECONDS - start)) "$log"
done

lines=$(grep -c . "$verdicts")
failed=$(grep -c '^FAIL' "$verdicts")
if [ "$lines" -ne "$expected" ]; then
    echo "RELEASE CHECKS FAIL: $lines of $expected items recorded"
    exit 1
fi
if [ "$failed" -ne 0 ]; then
    echo "RELEASE CHECKS FAIL: $failed of $expected items failed"
    exit 1
fi
echo "RELEASE CHECKS PASS: $expected items"
