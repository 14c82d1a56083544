#!/usr/bin/env bash
# Phase assertion self-test
set -u
here=$(dirname "$0")
unit=${1:-}
source_rtl=${PHASE_RTL:-rtl}
out=${PHASE_DIR:-build/phase}/$unit
jobs=${PHASE_JOBS:-2}

# Print the reason and fail
fail() {
  echo "selftest $unit: $*"
  echo FAIL
  exit 1
}

case "$unit" in
  engine)
    plant=(tclsh "$here/add_stage.tcl" "$source_rtl" "$out/rtl")
    fault="one more engine write stage (read-to-write latency 11)"
    ;;
  framer)
    plant=(tclsh "$here/add_delay.tcl" "$source_rtl" "$out/rtl" "$unit")
    fault="one more register on the framer's bank writes"
    ;;
  demap-bank)
    plant=(tclsh "$here/add_delay.tcl" "$source_rtl" "$out/rtl" "$unit")
    fault="one more register on the demapper's bank reads"
    ;;
  demap-llr)
    plant=(tclsh "$here/add_delay.tcl" "$source_rtl" "$out/rtl" "$unit")
    fault="one more register on the demapper's LLR writes"
    ;;
  weight)
    plant=(tclsh "$here/add_delay.tcl" "$source_rtl" "$out/rtl" "$unit")
    fault="one more register on the weight unit's weight writes"
    ;;
  *)
    fail "unknown unit '$unit' (engine, framer, demap-bank, demap-llr or weight)"
    ;;
esac

rm -rf "$out"
mkdir -p "$out"

# Copy the RTL with the planted stage
echo "selftest $unit: copying $source_rtl/ to $out/rtl with $fault"
"${plant[@]}" | tee "$out/plant.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the stage could not be planted"
assertion=$(sed -n 's/^add_[a-z]*: phase assertion at //p' "$out/plant.log")
[ -n "$assertion" ] || fail "the phase assertion was not found in the copy"

# Point a copy of design.json and of the configuration at the copied RTL
# The copy keeps the configuration's name, so that lock still finds the locked limits.
python3 - design.json "$out/design.json" "$out/rtl" <<'PY' || fail "could not copy design.json"
import json, os, sys
source, target, rtl = sys.argv[1:]
design = json.load(open(source))
moved = [os.path.join(rtl, os.path.basename(f)) for f in design["files"] if f.startswith("rtl/")]
if len(moved) != len(design["files"]):
    sys.exit("selftest: design.json names files outside rtl/")
design["files"] = moved
json.dump(design, open(target, "w"), indent=2)
print(f"selftest: {target} names {len(moved)} files in {rtl}")
PY
sed "s|^design = \"design.json\"$|design = \"$out/design.json\"|" signoff/fde.toml > "$out/fde.toml"
grep -qx "design = \"$out/design.json\"" "$out/fde.toml" || fail "signoff/fde.toml has no line 'design = \"design.json\"'"

# Run lock, design and bench on the copy
echo "selftest $unit: signoff run $out/fde.toml --only lock,design,bench -j $jobs --out $out/signoff"
start=$(date +%s)
signoff run "$out/fde.toml" --only lock,design,bench -j "$jobs" --out "$out/signoff" > "$out/signoff.log" 2>&1
status=$?
echo "selftest $unit: signoff ran in $(( $(date +%s) - start )) s with exit $status"
tail -3 "$out/signoff.log"

# Require design to pass, and every failed bench run to stop at the phase assertion
# Lock is n/a in a checkout without the locked files beside it, so only a lock failure stops the test.
python3 - "$out/signoff/report.json" "$assertion" "$unit" <<'PY' || fail "the bench did not fail at $assertion (see $out/signoff.log)"
import json, sys
path, assertion, unit = sys.argv[1:]
checks = json.load(open(path))["checks"]
for name, allowed in (("lock", ("pass", "n/a")), ("design", ("pass",))):
    print(f"selftest {unit}: {name} {checks[name]['status']}")
    if checks[name]["status"] not in allowed:
        sys.exit(1)
bench = checks["bench"]
failed = [item for item in bench["items"] if item["status"] == "fail" and item["name"].startswith("run/")]
caught = [item for item in failed if f"{assertion}: Assertion failed" in item["text"]]
print(f"selftest {unit}: bench {bench['status']}, {len(failed)} runs failed, {len(caught)} at {assertion}")
for item in failed:
    print(f"selftest {unit}: {item['name']}: {item['text'].split(';')[0]}")
if bench["status"] != "fail" or not caught or len(caught) != len(failed):
    sys.exit(1)
PY
[ "$status" -eq 1 ] || fail "signoff exited with $status, not 1"
echo "selftest $unit: the copy with $fault failed the bench at $assertion"
echo PASS
