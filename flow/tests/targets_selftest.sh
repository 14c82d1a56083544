#!/usr/bin/env bash
# Timing target check self-test
set -u
out=${SELFTEST_DIR:-build/selftest}/targets
rm -rf "$out"
mkdir -p "$out"

# Write a set of figures that meets every target, each line as flow/time.tcl writes it
write_figures() {
  local prefix=$1 kind mode corner slack
  while read -r kind mode corner slack; do
    printf "%-16s %-6s %-5s %8.2f ps  %s -> %s\n" "$kind" "$mode" "$corner" "$slack" \
      "u_start/CLK" "u_end/D" >> "$prefix.$mode.$corner.txt"
  done <<'EOF'
setup_clk func slow 9.60
setup_cfg_clk func slow 285.60
hold func fast 3.80
hold_from_ports func fast 5.30
hold_to_ports func fast 50.20
hold_clk_to_cfg func fast 47.00
hold_cfg_to_clk func fast 57.00
setup_clk shift slow 5626.60
setup_cfg_clk shift slow 285.60
hold shift fast 3.80
hold_from_ports shift fast 5.30
hold_to_ports shift fast 50.20
EOF
}

# Require the clean figures to meet every target
echo "selftest: clean figures"
write_figures "$out/clean"
if ! flow/targets.sh "$out/clean" > "$out/clean.log" 2>&1 || ! grep -qx "targets: met" "$out/clean.log"; then
  cat "$out/clean.log"
  echo "selftest: the clean figures failed the check"
  echo FAIL
  exit 1
fi

# Plant one fault in a copy each and require the check to fail with the expected verdict
# Each entry is the fault, the file, the figure's kind, the planted text and the verdict.
failed=0
while read -r fault file kind planted verdict; do
  prefix=$out/$fault
  write_figures "$prefix"
  case $planted in
    delete) sed -i "/^$kind /d" "$prefix.$file.txt" ;;
    remove) rm "$prefix.$file.txt" ;;
    *) sed -i -E "s/^($kind +[a-z]+ +[a-z]+ +)[-0-9.]+ ps/\\1$planted ps/" "$prefix.$file.txt" ;;
  esac
  flow/targets.sh "$prefix" > "$out/$fault.log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] || ! grep -qx "targets: $verdict" "$out/$fault.log"; then
    echo "selftest: $fault gave exit $status and '$(tail -1 "$out/$fault.log")', not a failure with '$verdict'"
    failed=1
  else
    echo "selftest: $fault failed: $(grep -v "^targets: $verdict$" "$out/$fault.log" | head -1)"
  fi
done <<'EOF'
hold_at_ff func.fast hold 1.00 hold
hold_in_shift shift.fast hold 1.90 hold
port_hold_in shift.fast hold_from_ports 3.00 hold
port_hold_out func.fast hold_to_ports 4.99 hold
interclock_hold func.fast hold_clk_to_cfg 4.00 hold
setup_clk func.slow setup_clk -1.00 setup
setup_cfg_clk shift.slow setup_cfg_clk -0.01 setup
figure_missing func.fast hold_cfg_to_clk delete incomplete
file_missing shift.slow setup_clk remove incomplete
figure_unread func.fast hold_to_ports nan incomplete
EOF
if [ "$failed" -ne 0 ]; then
  echo FAIL
  exit 1
fi
echo "selftest: every fault failed the timing target check"
echo PASS
