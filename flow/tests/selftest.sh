#!/usr/bin/env bash
# Check self-tests
set -u
what=$1
database=${CHECK_DB:-build/fde/4_place.odb}
chains=${CHECK_CHAINS:-build/fde/scan_chains.txt}
out=${SELFTEST_DIR:-build/selftest}
openroad="openroad -threads ${NUM_THREADS:-4} -no_init -exit"
mkdir -p "$out"

# Run a check on a faulty input and require the named check to fail
expect_fail() {
  local fault=$1 check=$2 log=$3
  shift 3
  if "$@" > "$log" 2>&1; then
    echo "selftest: $fault passed the check"
    exit 1
  fi
  if ! grep -q "^FAIL *$check" "$log"; then
    echo "selftest: $fault failed, but not in $check (see $log)"
    exit 1
  fi
  grep "^FAIL *$check" "$log" | head -3
}

case $what in
  floorplan)
    for entry in macro_flipped:macro pin_moved:pin_sides chain_broken:chain cells_added:utilization; do
      fault=${entry%%:*}
      echo "selftest: $fault"
      if ! CHECK_DB=$database FAULT=$fault FAULT_DB=$out/$fault.odb \
          $openroad flow/tests/floorplan_faults.tcl > "$out/$fault.make.log" 2>&1; then
        echo "selftest: could not make $fault (see $out/$fault.make.log)"
        exit 1
      fi
      expect_fail "$fault" "${entry#*:}" "$out/$fault.log" \
        env CHECK_DB="$out/$fault.odb" CHECK_CHAINS="$chains" CHECK_STAGE="${CHECK_STAGE:-placed}" \
        $openroad flow/check_floorplan.tcl
    done
    ;;
  slvt)
    netlist=${SLVT_NETLIST:-build/fde/1_synth.v}
    echo "selftest: slvt_heavy from $netlist"
    if [ ! -f "$netlist" ]; then
      echo "selftest: $netlist is missing"
      exit 1
    fi
    # Move every third LVT cell to SLVT
    awk '/_ASAP7_75t_L /{n++; if (n % 3 == 0) sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ")} {print}' \
      "$netlist" > "$out/slvt_heavy.v"
    expect_fail slvt_heavy "" "$out/slvt_heavy.log" \
      env SLVT_INPUT="$out/slvt_heavy.v" $openroad flow/slvt_share.tcl
    grep "^slvt_share:" "$out/slvt_heavy.log"
    ;;
  *)
    echo "selftest: unknown check $what"
    exit 1
    ;;
esac
echo "selftest: every fault failed its check"
echo PASS
