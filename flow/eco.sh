#!/usr/bin/env bash
# ECO rounds on the routed database of fde
set -u -o pipefail
build=$FLOW_BUILD
rounds=${ECO_ROUNDS:-3}
: "${ECO_SETUP_TARGET:?}" "${ECO_HOLD_TARGET:?}" "${ECO_PORT_HOLD_TARGET:?}" "${ECO_INTERCLOCK_HOLD_TARGET:?}"
openroad="openroad -exit -no_init -threads ${NUM_THREADS:-4}"
work=$build/eco
summary=$build/reports/5_eco.timing.txt
rm -rf "$work"
mkdir -p "$work" "$build/reports"
: > "$summary"
echo "eco: targets setup $ECO_SETUP_TARGET ps, hold $ECO_HOLD_TARGET ps, hold at ports $ECO_PORT_HOLD_TARGET ps, hold between clk and cfg_clk $ECO_INTERCLOCK_HOLD_TARGET ps, at most $rounds rounds"

database=$build/5_route.odb
for ((round = 0; ; round++)); do
  # Extract the round's database
  spef=$work/round$round.spef
  echo "eco: round $round, extracting $database"
  if ! EXTRACT_DB=$database EXTRACT_SPEF=$spef $openroad flow/extract.tcl > "$work/round$round.extract.log" 2>&1; then
    echo "eco: extraction failed, see $work/round$round.extract.log"
    exit 1
  fi

  # Time each corner and mode as sign-off does
  # The slow corner's session also lists the pins that the hold round's guard
  # counts as long, since that round loads the fast corner alone.
  export TIME_GUARD_OUT=$work/round$round.guard.pins TIME_GUARD_SLACK=60
  if ! flow/time.sh "$database" "$spef" "$work/round$round" > "$work/round$round.time.log"; then
    cat "$work/round$round.time.log"
    exit 1
  fi
  sed "s/^/round $round  /" "$work"/round$round.*.txt | tee -a "$summary"

  # Compare with the targets
  flow/targets.sh "$work/round$round" | tee "$work/round$round.targets.log"
  verdict=$(sed -n 's/^targets: \(met\|hold\|setup\)$/\1/p' "$work/round$round.targets.log")
  if [ -z "$verdict" ]; then
    echo "eco: round $round's figures could not be compared with the targets"
    exit 1
  fi
  if [ "$verdict" = met ]; then
    echo "eco: round $round meets every target" | tee -a "$summary"
    if [ $round -eq 0 ]; then
      cp "$build/reports/5_route.drc.rpt" "$build/reports/5_eco.drc.rpt"
    fi
    cp "$database" "$build/5_eco.odb"
    echo "eco: wrote $build/5_eco.odb from $database"
    exit 0
  fi
  # Pass the last round on when the rounds run out
  # The layout then goes on to GDS and sign-off, so that it is recorded in
  # full, and make timing-targets fails on the finished database's figures.
  if [ $round -ge "$rounds" ]; then
    echo "eco: $verdict target still missed after $rounds rounds, passing round $round on" | tee -a "$summary"
    cp "$database" "$build/5_eco.odb"
    echo "eco: wrote $build/5_eco.odb from $database"
    exit 0
  fi

  # Repair and route again
  next=$work/round$((round + 1)).odb
  echo "eco: round $round misses the $verdict target, repairing into $next"
  if ! ECO_REPAIR=$verdict ECO_INPUT=$database ECO_SPEF=$spef ECO_GUARD=$TIME_GUARD_OUT ECO_OUTPUT=$next \
      $openroad flow/eco.tcl > "$work/round$((round + 1)).repair.log" 2>&1; then
    echo "eco: repair failed, see $work/round$((round + 1)).repair.log"
    exit 1
  fi
  grep -E "^eco: |routing violations" "$work/round$((round + 1)).repair.log"
  database=$next
done
