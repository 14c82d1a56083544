#!/usr/bin/env bash
# Complex multiplier unit test self-test
set -u
here=$(dirname "$0")
out=${CMUL_DIR:-build/cmul}/selftest
rtl=rtl/fde_cmul.sv
rows=rtl/fde_booth_rows.sv
fault=no_minus_two

# Recode the digit -2 (bits 100) as 0, a Booth recoding fault
pattern='assign two_next[i] = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);'
replacement='assign two_next[i] = ~group[2] & group[1] & group[0];'

# Print the reason and fail
fail() {
  echo "selftest: $*"
  echo FAIL
  exit 1
}

# Count the wrong products of each form in a test log
mismatch_counts() {
  sed -n -E -e 's/^cmul: (.*) PASS: .*/\1|0/p' -e 's/^cmul: (.*) FAIL: ([0-9]+) of .*/\1|\2/p' "$1"
}

rm -rf "$out"
mkdir -p "$out/clean" "$out/fault"

# Plant the fault in a copy, which the test finds beside the multiplier
echo "selftest: planting $fault in $out/fault/fde_booth_rows.sv"
cp "$rtl" "$out/fault/fde_cmul.sv"
python3 - "$rows" "$out/fault/fde_booth_rows.sv" "$pattern" "$replacement" <<'PY' || fail "the fault could not be planted"
import sys
source, target, pattern, replacement = sys.argv[1:]
text = open(source).read()
count = text.count(pattern)
if count != 1:
    sys.exit(f"selftest: '{pattern}' occurs {count} times in {source}, expected once")
open(target, "w").write(text.replace(pattern, replacement))
PY

# Run the test on the clean RTL, which gives the mismatches to beat
echo "selftest: running the test on $rtl"
CMUL_DIR=$out/clean "$here/cmul_test.sh" > "$out/clean.log" 2>&1
grep -E "^cmul: .* (PASS|FAIL):" "$out/clean.log" || fail "no verdict from the clean run (see $out/clean.log)"

# Run the test on the faulty copy
echo "selftest: running the test on the copy with $fault"
if CMUL_RTL=$out/fault/fde_cmul.sv CMUL_DIR=$out/fault "$here/cmul_test.sh" > "$out/fault.log" 2>&1; then
  fail "the copy with $fault passed the test (see $out/fault.log)"
fi
grep -E "^cmul: .* (mismatch|PASS|FAIL)" "$out/fault.log" | head -4
grep -E "^cmul: .* (PASS|FAIL):" "$out/fault.log"
grep -q "could not build" "$out/fault.log" && fail "the copy did not build (see $out/fault.log)"

# Require more wrong products in every form than the clean RTL gives
clean_counts=$(mismatch_counts "$out/clean.log")
fault_counts=$(mismatch_counts "$out/fault.log")
[ -n "$fault_counts" ] || fail "no verdict from the faulty run (see $out/fault.log)"
while IFS='|' read -r label count; do
  clean=$(echo "$clean_counts" | sed -n "s/^$label|//p")
  [ -n "$clean" ] || fail "$label has no verdict in the clean run"
  echo "selftest: $label: $clean wrong products on the clean RTL, $count with $fault"
  [ "$count" -gt "$clean" ] || fail "$fault added no wrong product in $label"
done <<< "$fault_counts"
echo "selftest: every form caught $fault"
echo PASS
