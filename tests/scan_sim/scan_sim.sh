#!/usr/bin/env bash
# Scan shift simulation
set -u
here=$(dirname "$0")
flow_build=${FLOW_BUILD:-build/fde}
out=${SCAN_SIM_DIR:-build/scan_sim}
chains=${SCAN_SIM_CHAINS:-}
netlist=${SCAN_SIM_NETLIST:-}
threads=${SCAN_SIM_THREADS:-4}
seed=${SCAN_SIM_SEED:-1}
mkdir -p "$out"

# Print the reason and fail
fail() {
  echo "scan_sim: $*"
  echo FAIL
  exit 1
}

# Pick the netlist of the latest database with scan
if [ -z "$netlist" ]; then
  latest=$(ls -t "$flow_build"/6_final.v "$flow_build"/[456]_*.odb 2>/dev/null | head -1)
  [ -n "$latest" ] || fail "no netlist or database with scan in $flow_build"
  if [ "${latest%.v}" != "$latest" ]; then
    netlist=$latest
  else
    netlist=$out/$(basename "$latest" .odb).v
    if [ ! "$netlist" -nt "$latest" ]; then
      echo "scan_sim: writing $netlist from $latest"
      SCAN_SIM_DB=$latest SCAN_SIM_NETLIST=$netlist \
        openroad -threads "$threads" -no_init -exit "$here/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
        || fail "could not write $netlist (see $out/write_netlist.log)"
    fi
  fi
fi
[ -f "$netlist" ] || fail "$netlist is missing"

# Pick the chain list of the netlist's stage
# The clock tree stage restitches the chains by clock leaf and writes its own list.
if [ -z "$chains" ]; then
  case $(basename "$netlist") in
    5_*|6_*) chains=$flow_build/scan_chains_cts.txt ;;
    *) chains=$flow_build/scan_chains.txt ;;
  esac
fi
[ -f "$chains" ] || fail "$chains is missing"
echo "scan_sim: netlist $netlist ($(date -r "$netlist" '+%F %T'))"
echo "scan_sim: chains $chains ($(date -r "$chains" '+%F %T'))"
if [ "$chains" -nt "$netlist" ]; then
  echo "scan_sim: note that the chain list is newer than the netlist"
fi

# Model the kit's cells from their Liberty functions
# Clock gates have no function there, and fill cells no pins, so kit_cells.v adds both.
cells=$out/cells.v
if [ ! -s "$cells" ]; then
  echo "scan_sim: modelling cells from Liberty into $cells"
  libraries=()
  for vt in LVT SLVT RVT; do
    for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
                 SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
      libraries+=("$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$group")
    done
  done
  yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $cells.new" \
    > /dev/null 2>&1 || fail "yosys could not model the cells (see $out/cells.log)"
  mv "$cells.new" "$cells"
fi

# Build the bench
name=$(basename "$netlist" .v)
build=$out/$name
rm -rf "$build"
mkdir -p "$build"
echo "scan_sim: building $build with Verilator"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -j "$threads" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module scan_sim_tb --Mdir "$build" -o scan_sim \
  "$here/kit_cells.v" "$cells" tb/macros/*.sv "$netlist" "$here/scan_sim_tb.sv" > "$build/build.log" 2>&1 \
  || fail "Verilator could not build the bench (see $build/build.log)"
echo "scan_sim: built in $(( $(date +%s) - start )) s"

# Shift
start=$(date +%s)
timeout 600 "$build/scan_sim" +chains="$chains" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
  +verilator+quiet 2>&1 | tee "$build/sim.log"
status=${PIPESTATUS[0]}
echo "scan_sim: simulated in $(( $(date +%s) - start )) s"
[ "$status" -eq 0 ] || fail "the simulation stopped with status $status (see $build/sim.log)"
grep -qx "SCAN PASS" "$build/sim.log" && ! grep -q "SCAN FAIL" "$build/sim.log" \
  || fail "$netlist failed (see $build/sim.log)"
echo PASS
