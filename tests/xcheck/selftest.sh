#!/usr/bin/env bash
# Four-state reset simulation self-test
set -u
here=$(dirname "$0")
out=${XCHECK_DIR:-build/xcheck}/bad
fault=bvalid_no_reset

# Take one control register's reset away in a copy and require the check to fail
echo "selftest: $fault in $out"
if XCHECK_DIR=$out XCHECK_FAULT=$fault "$here/xcheck.sh" > "$out.log" 2>&1; then
  echo "selftest: $fault passed the check (see $out.log)"
  echo FAIL
  exit 1
fi
grep -E "^(copy_rtl: fde_regs|FAIL axil_bvalid)" "$out.log"
if ! grep -q "^FAIL axil_bvalid " "$out.log"; then
  echo "selftest: $fault failed, but not on axil_bvalid (see $out.log)"
  echo FAIL
  exit 1
fi
echo "selftest: the copy without the reset failed the check"
echo PASS
