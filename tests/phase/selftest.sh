#!/usr/bin/env bash
# Engine phase assertion self-test
set -u
here=$(dirname "$0")
out=${PHASE_DIR:-build/phase}
jobs=${PHASE_JOBS:-2}

# Print the reason and fail
fail() {
  echo "selftest: $*"
  echo FAIL
  exit 1
}

rm -rf "$out"
mkdir -p "$out"

# Copy the RTL with the engine's read-to-write latency taken from 10 to 11
echo "selftest: copying rtl/ to $out/rtl with one more engine write stage"
tclsh "$here/add_stage.tcl" rtl "$out/rtl" | tee "$out/add_stage.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the stage could not be added"
assertion=$(sed -n 's/^add_stage: phase assertion at //p' "$out/add_stage.log")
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
echo "selftest: signoff run $out/fde.toml --only lock,design,bench -j $jobs --out $out/signoff"
start=$(date +%s)
signoff run "$out/fde.toml" --only lock,design,bench -j "$jobs" --out "$out/signoff" > "$out/signoff.log" 2>&1
status=$?
echo "selftest: signoff ran in $(( $(date +%s) - start )) s with exit $status"
tail -3 "$out/signoff.log"

# Require design to pass, and every failed bench run to stop at the phase assertion
# Lock is n/a in a checkout without the locked files beside it, so only a lock failure stops the test.
python3 - "$out/signoff/report.json" "$assertion" <<'PY' || fail "the bench did not fail at $assertion (see $out/signoff.log)"
import json, sys
path, assertion = sys.argv[1:]
checks = json.load(open(path))["checks"]
for name, allowed in (("lock", ("pass", "n/a")), ("design", ("pass",))):
    print(f"selftest: {name} {checks[name]['status']}")
    if checks[name]["status"] not in allowed:
        sys.exit(1)
bench = checks["bench"]
failed = [item for item in bench["items"] if item["status"] == "fail" and item["name"].startswith("run/")]
caught = [item for item in failed if f"{assertion}: Assertion failed" in item["text"]]
print(f"selftest: bench {bench['status']}, {len(failed)} runs failed, {len(caught)} at {assertion}")
for item in failed:
    print(f"selftest: {item['name']}: {item['text'].split(';')[0]}")
if bench["status"] != "fail" or not caught or len(caught) != len(failed):
    sys.exit(1)
PY
[ "$status" -eq 1 ] || fail "signoff exited with $status, not 1"
echo "selftest: the copy with a read-to-write latency of 11 failed the bench at $assertion"
echo PASS
