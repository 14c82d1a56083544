#!/usr/bin/env bash
# Clock report self-test
set -u
database=$1
out=$2

# Report at SS, the one corner where the report holds the clock pin slew
corner=SS
parallel=4
openroad="openroad -threads 1 -no_init -exit"
faults="weak_leaves:pin_slew_clk weak_cfg_leaves:pin_slew_cfg_clk gate_at_register:tree_clk floating_register:registers_clocked
  gate_at_cfg_leaf:tree_cfg_clk late_register:skew_clk late_cfg_register:skew_cfg_clk
  late_port_register:port_skew_clk late_cfg_port_register:port_skew_cfg_clk late_cfg_root:balance"

if [ ! -f "$database" ]; then
  echo "selftest: $database is missing"
  echo FAIL
  exit 1
fi
mkdir -p "$out"
rm -f "$out"/*.odb "$out"/*.log "$out"/*.spef

# Make a fault and report it at the corner
run() {
  local name=$1 started=$SECONDS report=$database
  if [ "$name" != unmodified ]; then
    report=$out/$name.odb
    if ! FAULT=$name CLOCK_DB=$database FAULT_DB=$report \
        $openroad flow/tests/clock_faults.tcl > "$out/$name.make.log" 2>&1; then
      echo "selftest: could not make $name (see $out/$name.make.log)"
      return
    fi
  fi
  CLOCK_DB=$report CLOCK_CORNER=$corner CLOCK_LOGS=$out $openroad flow/clock_report.tcl > "$out/$name.log" 2>&1
  echo "selftest: reported $name in $((SECONDS - started)) s"
}

# Read an item's figure from a report log
# A tree item counts the registers missed and the pins of other cells, and
# balance the difference of the means. The rest give theirs first.
figure() {
  local line
  line=$(grep -E "^(PASS|FAIL) +$1 " "$2") || return 1
  case $1 in
    registers_clocked) echo "$line" | sed -E 's/.*, ([0-9]+) on neither.*/\1/' ;;
    tree_*) echo "$line" | sed -E 's/.* ([0-9]+) missed .* ([0-9]+) pins of other cells.*/\1 \2/' | awk '{print $1 + $2}' ;;
    balance) echo "$line" | sed -E 's/.*differ by ([-0-9.]+) ps.*/\1/' ;;
    *) echo "$line" | awk '{print $3}' ;;
  esac
}

# Report the unmodified database and every fault, a few at a time
echo "selftest: planting $(echo $faults | wc -w) clock faults in $database, reporting each at $corner, $parallel at a time"
started=$SECONDS
for name in unmodified $(for entry in $faults; do echo "${entry%%:*}"; done); do
  run "$name" &
  while [ "$(jobs -rp | wc -l)" -ge $parallel ]; do wait -n; done
done
wait

# Show the unmodified database's result for each aimed item
if ! grep -qs "^clock_report: $corner took" "$out/unmodified.log"; then
  echo "selftest: the unmodified database did not report (see $out/unmodified.log)"
  echo FAIL
  exit 1
fi
base_failed=""
for entry in $faults; do
  grep -qE "^FAIL +${entry#*:} " "$out/unmodified.log" && base_failed="$base_failed ${entry#*:}"
done
echo "selftest: the unmodified database fails${base_failed:- none} of the aimed items"

# Require each fault to fail its item
# Where the unmodified database fails that item too, the fault must also make
# its figure worse, or the failure would prove nothing.
missed=0
for entry in $faults; do
  name=${entry%%:*}
  item=${entry#*:}
  line=$(grep -E "^FAIL +$item " "$out/$name.log" 2>/dev/null)
  if ! grep -qs "^clock_report: $corner took" "$out/$name.log"; then
    result="did not report (see $out/$name.log)"
    missed=$((missed + 1))
  elif [ -z "$line" ]; then
    result="no FAIL line, PASS $(grep -E "^PASS +$item " "$out/$name.log" | sed -E "s/^PASS +$item +//" | cut -c1-80)"
    missed=$((missed + 1))
  else
    result="FAIL seen, $(echo "$line" | sed -E "s/^FAIL +$item +//" | cut -c1-80)"
    if [[ " $base_failed " == *" $item "* ]]; then
      before=$(figure "$item" "$out/unmodified.log")
      after=$(figure "$item" "$out/$name.log")
      if awk -v a="$after" -v b="$before" 'BEGIN {exit !(a > b)}'; then
        result="$result (unmodified $before)"
      else
        result="$result, no worse than unmodified $before"
        missed=$((missed + 1))
      fi
    fi
  fi
  printf "selftest: %-22s aims at %-17s %s\n" "$name" "$item" "$result"
done

echo "selftest: took $((SECONDS - started)) s"
if [ $missed -gt 0 ]; then
  echo "selftest: $missed of $(echo $faults | wc -w) faults did not fail their item"
  echo FAIL
  exit 1
fi
echo "selftest: every fault failed its item"
echo PASS
