#!/usr/bin/env bash
# Complex multiplier unit test
set -u
here=$(dirname "$0")
rtl=${CMUL_RTL:-rtl/fde_cmul.sv}
out=${CMUL_DIR:-build/cmul}
threads=${CMUL_THREADS:-2}
limit=${CMUL_SECONDS:-300}
mkdir -p "$out"

# Print the reason and fail
fail() {
  echo "cmul: $*"
  echo FAIL
  exit 1
}

[ -f "$rtl" ] || fail "$rtl is missing"
command -v verilator > /dev/null || fail "verilator is not installed"

# Choose the forms from the module's parameters
if grep -Eq '^\s*parameter\b[^;=]*\bPRODUCTS\b' "$rtl"; then
  forms=(4 3)
  echo "cmul: $rtl has a PRODUCTS parameter, testing PRODUCTS = 4 and 3"
else
  forms=(default)
  echo "cmul: $rtl has no PRODUCTS parameter, so only its default form is tested"
fi

status=0
for form in "${forms[@]}"; do
  build=$out/products_$form
  label="PRODUCTS=$form"
  parameter=()
  if [ "$form" != default ]; then
    parameter=(-GPRODUCTS="$form")
  else
    label="default form"
  fi

  # Build the form, with the RTL folder searched for any submodule
  echo "cmul: building $label in $build"
  start=$(date +%s)
  rm -rf "$build"
  if ! verilator --cc --exe --build --build-jobs "$threads" -O3 -Wno-fatal -Wno-lint -Wno-style \
      --top-module fde_cmul "${parameter[@]}" -Mdir "$build" -CFLAGS -O2 \
      -y "$(dirname "$rtl")" -y rtl +libext+.sv \
      rtl/fde_pkg.sv "$rtl" tests/scan_sim/kit_cells.v "$here/cmul_tb.cpp" > "$build.log" 2>&1; then
    tail -20 "$build.log"
    echo "cmul: $label FAIL: Verilator could not build it (see $build.log)"
    status=1
    continue
  fi
  echo "cmul: built $label in $(( $(date +%s) - start )) s"

  # Run the sweep
  start=$(date +%s)
  timeout "$limit" "$build/Vfde_cmul" "$label" "${CMUL_SHOWN:-10}" 2>&1 | tee "$build/run.log"
  result=${PIPESTATUS[0]}
  echo "cmul: ran $label in $(( $(date +%s) - start )) s"
  if [ "$result" -eq 124 ]; then
    echo "cmul: $label FAIL: no verdict within $limit s"
    status=1
  elif [ "$result" -ne 0 ] || ! grep -q "^cmul: $label PASS" "$build/run.log"; then
    grep -q "^cmul: $label FAIL" "$build/run.log" || echo "cmul: $label FAIL: the run stopped with status $result"
    status=1
  fi
done

[ "$status" -eq 0 ] || fail "at least one form is wrong"
echo PASS
