#!/usr/bin/env bash
# Timing targets of the ECO stage
# Usage: flow/targets.sh PREFIX, where PREFIX.MODE.CORNER.txt are the figures of
# flow/time.sh. Prints each miss and a last line "targets: met", "targets: hold"
# or "targets: setup", and exits 0 only when every target is met. Hold comes
# first, because its buffers can take setup slack that a later round repairs.
set -u -o pipefail
prefix=$1
setup=${ECO_SETUP_TARGET:?set in flow/backend.mk}
hold=${ECO_HOLD_TARGET:?set in flow/backend.mk}
port=${ECO_PORT_HOLD_TARGET:?set in flow/backend.mk}
interclock=${ECO_INTERCLOCK_HOLD_TARGET:?set in flow/backend.mk}

# Require the twelve figures of both modes and corners
expected="func.slow:setup_clk,setup_cfg_clk func.fast:hold,hold_from_ports,hold_to_ports,hold_clk_to_cfg,hold_cfg_to_clk
shift.slow:setup_clk,setup_cfg_clk shift.fast:hold,hold_from_ports,hold_to_ports"
files=()
for entry in $expected; do
  file=$prefix.${entry%%:*}.txt
  files+=("$file")
  if [ ! -f "$file" ]; then
    echo "targets: $file is missing"
    echo "targets: incomplete"
    exit 2
  fi
  kinds=${entry#*:}
  for kind in ${kinds//,/ }; do
    count=$(awk -v kind="$kind" -v where="${entry%%:*}" '$1 == kind && $2 "." $3 == where &&
      $4 ~ /^-?[0-9]+(\.[0-9]+)?$/ && $5 == "ps"' "$file" | wc -l)
    if [ "$count" -ne 1 ]; then
      echo "targets: $file has $count readable $kind lines, not 1"
      echo "targets: incomplete"
      exit 2
    fi
  done
  unknown=$(awk -v kinds=",$kinds," 'index(kinds, "," $1 ",") == 0' "$file" | wc -l)
  if [ "$unknown" -ne 0 ]; then
    echo "targets: $file has $unknown lines of no known kind"
    echo "targets: incomplete"
    exit 2
  fi
done

# Compare each figure with its target
cat "${files[@]}" | awk -v setup="$setup" -v hold="$hold" -v port="$port" -v interclock="$interclock" '
  function check(target, kind) {
    if ($4 + 0 < target + 0) {
      printf "targets: %s %s %s %.2f ps, under the %s ps target\n", $1, $2, $3, $4, target
      missed[kind] = 1
    }
  }
  $1 ~ /^setup_/ { check(setup, "setup") }
  $1 == "hold" { check(hold, "hold") }
  $1 ~ /^hold_(from|to)_ports$/ { check(port, "hold") }
  $1 ~ /^hold_(clk_to_cfg|cfg_to_clk)$/ { check(interclock, "hold") }
  END {
    verdict = ("hold" in missed) ? "hold" : ("setup" in missed) ? "setup" : "met"
    print "targets: " verdict
    exit verdict != "met"
  }'
