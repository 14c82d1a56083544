#!/usr/bin/env bash
# Four-state reset simulation
set -u
here=$(dirname "$0")
out=${XCHECK_DIR:-build/xcheck}
rtl=${XCHECK_RTL:-rtl}
design=${XCHECK_DESIGN:-design.json}
fault=${XCHECK_FAULT:-}
mkdir -p "$out"

# Print the reason and fail
fail() {
  echo "xcheck: $*"
  echo FAIL
  exit 1
}

# Copy the RTL with the selects that Icarus cannot elaborate rewritten
echo "xcheck: copying $rtl/ to $out/rtl${fault:+ with fault $fault}"
rm -rf "$out/rtl"
tclsh "$here/copy_rtl.tcl" "$rtl" "$out/rtl" $fault || fail "could not copy the RTL"

# Compile the design.json files from the copy, the macro models and the clock gate model
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") \
  || fail "could not read $design"
sources=()
for file in $files; do
  sources+=("$out/rtl/$(basename "$file")")
done
echo "xcheck: compiling ${#sources[@]} RTL files with Icarus"
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb "${sources[@]}" tb/macros/*.sv "$here/../scan_sim/kit_cells.v" \
  "$here/xcheck_tb.sv" > "$out/compile.log" 2>&1 || { grep -v "sorry: constant selects" "$out/compile.log"; \
  fail "Icarus could not compile (see $out/compile.log)"; }

# Simulate
start=$(date +%s)
timeout 600 vvp -n "$out/xcheck.vvp" 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
echo "xcheck: simulated in $(( $(date +%s) - start )) s"
[ "$status" -eq 0 ] || fail "the simulation stopped with status $status (see $out/sim.log)"
grep -qx "XCHECK PASS" "$out/sim.log" && ! grep -q "XCHECK FAIL" "$out/sim.log" || fail "the RTL failed (see $out/sim.log)"
echo PASS
