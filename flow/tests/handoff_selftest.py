#!/usr/bin/env python3
# Hand-off check self-test

import argparse
import concurrent.futures
import hashlib
import pathlib
import re
import shutil
import subprocess
import sys

CHECK = pathlib.Path(__file__).resolve().parent.parent / "handoff_check.py"


def remove_pin(text):
    damaged, count = re.subn(r"^  PIN llr_tvalid\n.*?^  END llr_tvalid\n", "", text, flags=re.M | re.S)
    return damaged if count == 1 else None


def move_pin(text):
    """Move smp_tvalid from the west edge to the east edge."""
    size = re.search(r"SIZE ([0-9.]+) BY", text)
    pin = re.search(r"^  PIN smp_tvalid\n.*?RECT\s+0 ([0-9.]+) ([0-9.]+) ([0-9.]+) ;", text, re.M | re.S)
    if not size or not pin:
        return None
    width = float(size.group(1))
    y0, x1, y1 = (float(value) for value in pin.groups())
    rect = f"RECT  {width - x1:.3f} {y0:.3f} {width:.3f} {y1:.3f} ;"
    start, end = pin.span()
    block = text[start:end]
    return text[:start] + block[:block.rindex("RECT")] + rect + text[end:]


def shift_arc(text):
    """Make the setup of smp_tvalid 2 ps longer at SS."""
    pin = text.find('pin("smp_tvalid") {')
    setup = text.find("timing_type : setup_rising;", pin)
    value = re.compile(r'values\("([-0-9.]+)"\);').search(text, setup)
    if pin < 0 or setup < 0 or not value or text.find("pin(", pin + 1, value.start()) >= 0:
        return None
    return text[:value.start(1)] + f"{float(value.group(1)) + 2.0:.5f}" + text[value.end(1):]


def add_unmatched(text):
    return text + "set_load -pin_load 10.0000 [get_ports {llr_tvalid_spare}]\n"


# Fault, damaged file, damage, sessions to run, check item that must fail
FAULTS = (
    ("pin_removed", "fde.lef", remove_pin, ["abstract"], "abstract/pins"),
    ("pin_moved", "fde.lef", move_pin, ["abstract"], "abstract/sides"),
    ("arc_shifted", "fde_SS.lib", shift_arc, ["arcs_SS"], "arcs/SS"),
    ("sdc_unmatched", "fde_func.sdc", add_unmatched, ["sdc_func_SS"], "sdc/sdc_func_SS"),
)


def make_copy(handoff, copy, name, damage):
    """Link the hand-off into a copy with one file damaged and its manifest row updated."""
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    for path in handoff.iterdir():
        if path.name not in (name, "MANIFEST.txt"):
            (copy / path.name).symlink_to(path)
    original = (handoff / name).read_text()
    damaged = damage(original)
    if damaged is None or damaged == original:
        return False
    (copy / name).write_text(damaged)
    old = hashlib.sha256(original.encode()).hexdigest()
    new = hashlib.sha256(damaged.encode()).hexdigest()
    (copy / "MANIFEST.txt").write_text((handoff / "MANIFEST.txt").read_text().replace(old, new))
    return True


def run_fault(fault, handoff, out):
    name, file, damage, sessions, item = fault
    folder = out / name
    if not make_copy(handoff, folder / "handoff", file, damage):
        return name, False, f"could not damage {file}"
    log = folder / "check.log"
    with open(log, "w") as stream:
        status = subprocess.run([sys.executable, str(CHECK), "--handoff", str(folder / "handoff"),
                                 "--out", str(folder / "check"), "--threads", "1", "--only", *sessions],
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    failed = re.findall(r"^FAIL (\S+)", log.read_text(), re.M)
    if status == 0:
        return name, False, f"passed the check (see {log})"
    if failed != [item]:
        return name, False, f"failed {failed} instead of {item} alone (see {log})"
    line = re.search(rf"^FAIL {re.escape(item)} .*$", log.read_text(), re.M).group(0)
    return name, True, line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    handoff, out = options.handoff.resolve(), options.out.resolve()
    if not (handoff / "MANIFEST.txt").is_file():
        print(f"selftest: {handoff} holds no hand-off")
        print("FAIL")
        return 1

    # Run every fault, each with one session at a time
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.threads)) as pool:
        for fault in FAULTS:
            print(f"selftest: {fault[0]} in {fault[1]}, expecting {fault[4]} to fail", flush=True)
        for name, ok, text in pool.map(lambda fault: run_fault(fault, handoff, out), FAULTS):
            print(f"selftest: {name}: {text}", flush=True)
            failures += not ok
    if failures:
        print(f"selftest: {failures} faults were not caught")
        print("FAIL")
        return 1
    print("selftest: every fault failed its check")
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
