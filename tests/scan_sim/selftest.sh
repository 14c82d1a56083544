#!/usr/bin/env bash
# Scan shift simulation self-test
set -u
here=$(dirname "$0")
flow_build=${FLOW_BUILD:-build/fde}
out=${SCAN_SIM_DIR:-build/scan_sim}
chain=${SCAN_SIM_BROKEN_CHAIN:-5}
mkdir -p "$out/selftest"

# Check the intact netlist first, which also writes it
echo "selftest: intact netlist"
SCAN_SIM_DIR=$out "$here/scan_sim.sh" > "$out/selftest/intact.log" 2>&1
status=$?
netlist=$(sed -n 's/^scan_sim: netlist \(.*\) (.*$/\1/p' "$out/selftest/intact.log")
chains=$(sed -n 's/^scan_sim: chains \(.*\) (.*$/\1/p' "$out/selftest/intact.log")
if [ $status -ne 0 ] || [ -z "$netlist" ] || [ -z "$chains" ]; then
  tail -5 "$out/selftest/intact.log"
  echo "selftest: the intact netlist failed (see $out/selftest/intact.log)"
  echo FAIL
  exit 1
fi
echo "selftest: intact netlist $netlist passed with $chains"

# Break one chain in a copy and require the simulation to fail on it
failures=0
for fault in swap cut; do
  copy=$out/selftest/${fault}_chain$chain.v
  echo "selftest: $fault in chain $chain"
  if ! python3 "$here/break_chain.py" "$netlist" "$chains" "$fault" "$chain" "$copy"; then
    echo "selftest: could not make $copy"
    failures=$((failures + 1))
    continue
  fi
  if SCAN_SIM_DIR=$out SCAN_SIM_NETLIST=$copy SCAN_SIM_CHAINS=$chains "$here/scan_sim.sh" > "$out/selftest/$fault.log" 2>&1; then
    echo "selftest: $fault passed the simulation"
    failures=$((failures + 1))
  elif ! grep -q "^FAIL chain *$chain " "$out/selftest/$fault.log"; then
    echo "selftest: $fault failed, but not in chain $chain (see $out/selftest/$fault.log)"
    failures=$((failures + 1))
  fi
  grep -E "^(FAIL chain|scan_sim: [0-9]+ failures)" "$out/selftest/$fault.log"
done

if [ $failures -ne 0 ]; then
  echo FAIL
  exit 1
fi
echo "selftest: every broken chain failed the simulation"
echo PASS
