#!/usr/bin/env bash
# ECO rounds on the routed database of fde
set -u -o pipefail
build=$FLOW_BUILD
rounds=${ECO_ROUNDS:-3}
export ECO_SETUP_TARGET=${ECO_SETUP_TARGET:-0}
export ECO_HOLD_TARGET=${ECO_HOLD_TARGET:-2}
export ECO_PORT_HOLD_TARGET=${ECO_PORT_HOLD_TARGET:-5}
export ECO_INTERCLOCK_HOLD_TARGET=${ECO_INTERCLOCK_HOLD_TARGET:-5}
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
  if ! flow/time.sh "$database" "$spef" "$work/round$round" > "$work/round$round.time.log"; then
    cat "$work/round$round.time.log"
    exit 1
  fi
  sed "s/^/round $round  /" "$work"/round$round.*.txt | tee -a "$summary"

  # Compare with the targets
  # Hold comes first, because its buffers can take setup slack that the next
  # round then repairs.
  verdict=$(awk -v setup="$ECO_SETUP_TARGET" -v hold="$ECO_HOLD_TARGET" -v port="$ECO_PORT_HOLD_TARGET" \
      -v interclock="$ECO_INTERCLOCK_HOLD_TARGET" '
    $1 ~ /^setup_/ && $4 < setup { setup_missed = 1 }
    $1 == "hold" && $4 < hold { hold_missed = 1 }
    $1 ~ /^hold_(from|to)_ports$/ && $4 < port { hold_missed = 1 }
    $1 ~ /^hold_(clk_to_cfg|cfg_to_clk)$/ && $4 < interclock { hold_missed = 1 }
    END { print hold_missed ? "hold" : setup_missed ? "setup" : "met" }' "$work"/round$round.*.txt)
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
  # The layout then goes on to GDS and sign-off, whose timing check fails on
  # the miss, so that a pass that misses a target is still recorded in full.
  if [ $round -ge "$rounds" ]; then
    echo "eco: $verdict target still missed after $rounds rounds, passing round $round on to sign-off" | tee -a "$summary"
    cp "$database" "$build/5_eco.odb"
    echo "eco: wrote $build/5_eco.odb from $database"
    exit 0
  fi

  # Repair and route again
  next=$work/round$((round + 1)).odb
  echo "eco: round $round misses the $verdict target, repairing into $next"
  if ! ECO_REPAIR=$verdict ECO_INPUT=$database ECO_SPEF=$spef ECO_OUTPUT=$next \
      $openroad flow/eco.tcl > "$work/round$((round + 1)).repair.log" 2>&1; then
    echo "eco: repair failed, see $work/round$((round + 1)).repair.log"
    exit 1
  fi
  grep -E "^eco: |routing violations" "$work/round$((round + 1)).repair.log"
  database=$next
done
