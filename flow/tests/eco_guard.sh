#!/usr/bin/env bash
# ECO hold round guard test
set -u -o pipefail
database=${CHECK_DB:-build/fde/4_place.odb}
spef=${ECO_GUARD_SPEF:-estimate}
out=${SELFTEST_DIR:-build/selftest}/eco_guard
openroad="openroad -exit -no_init -threads ${NUM_THREADS:-4}"
rm -rf "$out"
mkdir -p "$out"
export TIME_GUARD_SLACK=60

# Print the reason and fail
fail() {
  echo "eco_guard: $*"
  echo FAIL
  exit 1
}

# List the slow corner's pins under the guard, as the ECO stage's timing does
echo "eco_guard: timing $database at the slow corner with wires from '$spef'"
TIME_DB=$database TIME_SPEF=$spef TIME_CORNER=slow TIME_MODE=func TIME_OUT=$out/slow.txt \
  TIME_GUARD_OUT=$out/guard.pins openroad -exit -no_init -threads 1 flow/time.tcl > "$out/time.log" 2>&1 \
  || fail "the slow corner's timing failed (see $out/time.log)"
grep "^time: wrote" "$out/time.log"

# Check that the list's least slack is the slow corner's worst setup slack
least=$(sort -g -k2 "$out/guard.pins" | head -1 | awk '{print $NF}')
worst=$(awk '$1 ~ /^setup_/ {print $4}' "$out/slow.txt" | sort -g | head -1)
[ -n "$least" ] && [ -n "$worst" ] || fail "no listed pin or no setup figure"
awk -v a="$least" -v b="$worst" 'BEGIN { exit (a - b > 0.01 || b - a > 0.01) }' \
  || fail "the list's least slack $least ps is not the slow corner's worst setup slack $worst ps"
echo "eco_guard: the list's least slack is $least ps, the slow corner's worst setup slack $worst ps"

# Read the hold round's view, as designed and with the fast corner's slack planted
pids=()
for fault in none fast_slack; do
  ECO_REPAIR=hold ECO_INPUT=$database ECO_SPEF=$spef ECO_GUARD=$out/guard.pins ECO_GUARD_FAULT=$fault \
    ECO_GUARD_VIEW=$out/view.$fault.txt FLOW_SDC=constraints/fde_func.sdc \
    $openroad flow/tests/eco_guard.tcl > "$out/view.$fault.log" 2>&1 &
  pids+=($!)
done
wait "${pids[0]}" || fail "the hold round's session failed (see $out/view.none.log)"
wait "${pids[1]}" || fail "the hold round's session with the fault failed (see $out/view.fast_slack.log)"

# Compare a view with the list: a listed pin reads its slack, any other at least the guard
compare() {
  awk -v guard="$TIME_GUARD_SLACK" '
    FNR == NR { listed[$1] = $2; next }
    { pins++ }
    $1 in listed { under++; if ($2 - listed[$1] > 0.005 || listed[$1] - $2 > 0.005) { wrong++; if (wrong <= 3) print "  " $1 " reads " $2 " ps, listed at " listed[$1] " ps" } ; next }
    $2 < guard { wrong++; if (wrong <= 3) print "  " $1 " reads " $2 " ps and is not listed" }
    END { printf "  %d pins, %d listed, %d read wrong\n", pins, under, wrong; exit (wrong > 0 || under < 40) }' \
    "$out/guard.pins" "$1"
}
echo "eco_guard: the hold round's view"
compare "$out/view.none.txt" || fail "the hold round's guard does not read the slow corner's slack"
echo "eco_guard: the hold round's view with the fast corner's slack planted"
if compare "$out/view.fast_slack.txt"; then
  fail "the planted fault passed"
fi
echo "eco_guard: the guard reads the slow corner's slack, and the planted fault failed"
echo PASS
