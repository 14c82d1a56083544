#!/usr/bin/env bash
# Timing of a routed database at SS and FF in both modes
# Usage: flow/time.sh DATABASE SPEF PREFIX. Each corner and mode runs in an
# openroad session of its own, and PREFIX.MODE.CORNER.txt gets its figures.
set -u -o pipefail
database=$1
spef=$2
prefix=$3
mkdir -p "$(dirname "$prefix")"
rm -f "$prefix".*.txt

# Start the four sessions side by side
echo "time: timing $database at SS and FF in modes func and shift"
pids=()
for corner in slow fast; do
  for mode in func shift; do
    TIME_DB=$database TIME_SPEF=$spef TIME_CORNER=$corner TIME_MODE=$mode TIME_OUT=$prefix.$mode.$corner.txt \
      openroad -exit -no_init -threads 1 flow/time.tcl > "$prefix.$mode.$corner.log" 2>&1 &
    pids+=($!)
  done
done

# Require every session and every figure
failed=0
for pid in "${pids[@]}"; do
  wait "$pid" || failed=1
done
lines=$(cat "$prefix".*.txt 2>/dev/null | wc -l)
if [ $failed -ne 0 ] || [ "$lines" -ne 12 ]; then
  echo "time: a session failed or gave $lines of 12 figures, see $prefix.*.log"
  exit 1
fi
cat "$prefix".*.txt
