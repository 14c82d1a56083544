#!/usr/bin/env python3
# Hand-off check

import argparse
import concurrent.futures
import csv
import hashlib
import os
import pathlib
import re
import subprocess
import sys
import time

FLOW = pathlib.Path(__file__).resolve().parent

# The view and the check time one netlist and SPEF with one tool, so they
# agree to the view's printed precision. 0.5 ps is far below what the check
# must catch, such as a driving cell on a clock port, which moves every arc by
# about 25 ps, or a view of another corner, which moves them by tens of ps.
TOLERANCE_PS = 0.5

# Pin sides and layers from the floorplan script
SIDES = (
    (r"pt_in_|smp_", "west", "M4"),
    (r"pt_out_|llr_", "east", "M4"),
    (r"axil_|chn_|clk$|cfg_clk$|rst_n$|cfg_rst_n$", "north", "M5"),
    (r"scan_", "south", "M5"),
)
BLOCKED = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8")
SUPPLY_LAYER = "M9"
SUPPLY_PITCH = 21.6
SDC_LOAD_FF = 10.0
EPSILON = 1e-3

# Sessions: name, script, corner, mode
SESSIONS = (
    ("abstract", "handoff_check_abstract.tcl", "TT", ""),
    ("arcs_SS", "handoff_check_arcs.tcl", "SS", "func"),
    ("arcs_FF", "handoff_check_arcs.tcl", "FF", "func"),
    ("sdc_func_SS", "handoff_check_sdc.tcl", "SS", "func"),
    ("sdc_shift_SS", "handoff_check_sdc.tcl", "SS", "shift"),
    ("sdc_func_TT", "handoff_check_sdc.tcl", "TT", "func"),
    ("sdc_func_FF", "handoff_check_sdc.tcl", "FF", "func"),
    ("sdc_shift_FF", "handoff_check_sdc.tcl", "FF", "shift"),
)


class Judge:
    def __init__(self):
        self.failures = 0

    def item(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name:<22} {text}", flush=True)
        if not ok:
            self.failures += 1


def read_csv(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream))


# Liberty

def parse_liberty(path):
    """Pins of the cell with their direction and timing groups, from the view's own format."""
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
    simple = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')
    complex_ = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')
    stack = [{"kind": "root", "name": "", "attributes": {}, "children": []}]
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        if line.strip() == "}":
            if len(stack) < 2:
                raise ValueError(f"{path}:{number}: unbalanced brace")
            stack.pop()
        elif match := group.match(line):
            node = {"kind": match.group(1), "name": match.group(2), "attributes": {}, "children": []}
            stack[-1]["children"].append(node)
            stack.append(node)
        elif match := complex_.match(line):
            stack[-1]["attributes"][match.group(1)] = [
                float(value) for value in match.group(2).strip('"').split(",") if value.strip()
            ] if match.group(1) in ("values", "index_1") else match.group(2)
        elif match := simple.match(line):
            stack[-1]["attributes"][match.group(1)] = match.group(2).strip()
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    cells = [node for library in stack[0]["children"] for node in library["children"] if node["kind"] == "cell"]
    if len(cells) != 1 or cells[0]["name"] != "fde":
        raise ValueError(f"{path}: expected one cell fde")
    pins = {}
    for node in cells[0]["children"]:
        for pin in [node] if node["kind"] == "pin" else [child for child in node["children"] if child["kind"] == "pin"]:
            timings = [child for child in pin["children"] if child["kind"] == "timing"]
            pins[pin["name"]] = (pin["attributes"].get("direction"), timings)
    templates = [node for node in stack[0]["children"][0]["children"] if node["kind"] == "lu_table_template"]
    return pins, templates


def liberty_arcs(pins, loads):
    """{(port, arc, clock, edge, load): value} for setup, hold and clock-to-output."""
    arcs = {}
    kinds = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}
    for name, (_, timings) in pins.items():
        for timing in timings:
            kind = timing["attributes"].get("timing_type")
            clock = timing["attributes"].get("related_pin")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            if kind not in kinds:
                raise ValueError(f"{name}: timing type {kind} is not compared")
            for table in timing["children"]:
                edge = "rise" if "rise" in table["kind"] else "fall"
                if table["kind"] in ("rise_constraint", "fall_constraint"):
                    arcs[(name, kinds[kind], clock, edge, "")] = table["attributes"]["values"][0]
                elif table["kind"] in ("cell_rise", "cell_fall"):
                    index = table["attributes"]["index_1"]
                    for load in loads:
                        matches = [i for i, value in enumerate(index) if abs(value - load) < EPSILON]
                        if not matches:
                            raise ValueError(f"{name}: {load} fF is no index of its table")
                        arcs[(name, kinds[kind], clock, edge, f"{load:.5f}")] = \
                            table["attributes"]["values"][matches[0]]
    return arcs


# Sessions

def run_session(name, script, corner, mode, handoff, out, loads):
    log = out / f"{name}.log"
    env = dict(os.environ, HANDOFF_DIR=str(handoff), CHECK_CORNER=corner, CHECK_MODE=mode,
               CHECK_LOGS=str(out), CHECK_LOADS=" ".join(f"{load:.5f}" for load in loads),
               QT_QPA_PLATFORM="offscreen")
    started = time.time()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(FLOW / script)],
                                    stdout=stream, stderr=subprocess.STDOUT, env=env).returncode
        except OSError as error:
            stream.write(f"handoff_check: could not start openroad: {error}\n")
            status = 127
    return name, status, time.time() - started


def session_log(path):
    """Phases of a session log with the warnings and errors of each, and whether it finished."""
    phases = {}
    phase = "start"
    done = False
    for line in open(path, errors="replace"):
        if match := re.match(r"handoff_check: phase (\S+)", line):
            phase = match.group(1)
            phases.setdefault(phase, [])
        elif line.startswith("handoff_check: session done"):
            done = True
        elif re.match(r"\[(WARNING|ERROR)|Warning:|Error:", line) and phase != "kit":
            phases.setdefault(phase, []).append(line.strip())
    return phases, done


def judge_session(judge, name, log, status, phases_wanted):
    phases, done = session_log(log)
    if status != 0 or not done:
        judge.item(False, f"session/{name}", f"ended with status {status} before it finished (see {log})")
        return False
    for phase in phases_wanted:
        if phase not in phases:
            judge.item(False, f"{phase}/{name}", f"the session never reached this step (see {log})")
            continue
        messages = phases[phase]
        judge.item(not messages, f"{phase}/{name}", f"{len(messages)} warnings or errors"
                   + (f", first: {messages[0]}" if messages else ""))
    return True


# Checks

def check_manifest(judge, handoff):
    manifest = handoff / "MANIFEST.txt"
    if not manifest.is_file():
        judge.item(False, "manifest", f"{manifest} is missing")
        return
    lines = manifest.read_text().splitlines()
    commit = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Commit:")), "")
    rows = [line.split() for line in lines if re.search(r"\s[0-9a-f]{64}$", line)]
    wrong = []
    for row in rows:
        path = handoff / row[0]
        if not path.is_file() or hashlib.sha256(path.read_bytes()).hexdigest() != row[-1]:
            wrong.append(row[0])
    files = {str(p.relative_to(handoff)) for p in handoff.rglob("*") if p.is_file()} - {"MANIFEST.txt"}
    unlisted = sorted(files - {row[0] for row in rows})
    judge.item(re.fullmatch(r"[0-9a-f]{40}", commit) is not None and rows and not wrong and not unlisted,
               "manifest", f"{len(rows)} files of commit {commit[:12] or 'none'}, {len(wrong)} with another "
               f"SHA-256 {wrong[:3]}, {len(unlisted)} unlisted {unlisted[:3]}")


def check_abstract(judge, out, handoff):
    shapes = read_csv(out / "abstract.csv")
    ports = {row["name"]: row["direction"] for row in read_csv(out / "ports.csv")}
    size = [row for row in shapes if row["kind"] == "size"]
    if len(size) != 1:
        judge.item(False, "abstract", "the session listed no size")
        return
    width, height = float(size[0]["x1"]), float(size[0]["y1"])

    # Compare the outline with the DEF's die
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", (handoff / "6_final.def").read_text(), re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", (handoff / "6_final.def").read_text(), re.M)
    if not die or not units:
        judge.item(False, "abstract/outline", "the DEF has no die area at the origin")
    else:
        die_width, die_height = (int(value) / int(units.group(1)) for value in die.groups())
        judge.item(size[0]["use"] == "BLOCK" and abs(width - die_width) < EPSILON
                   and abs(height - die_height) < EPSILON, "abstract/outline",
                   f"class {size[0]['use']}, {width:.3f} x {height:.3f} um, DEF die {die_width:.3f} x {die_height:.3f} um")

    # Compare signal pins with the netlist's ports
    pins = {}
    for row in shapes:
        if row["kind"] == "pin" and row["use"] == "SIGNAL":
            pins.setdefault(row["name"], []).append(row)
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    turned = sorted(name for name in set(pins) & set(ports) if pins[name][0]["direction"] != ports[name])
    judge.item(not missing and not extra and not turned and ports, "abstract/pins",
               f"{len(pins)} signal pins, {len(ports)} netlist ports; missing {missing[:5]}, "
               f"extra {extra[:5]}, other direction {turned[:5]}")

    # Hold each pin to its side and layer
    wrong = []
    for name, rows in sorted(pins.items()):
        rule = next(((side, layer) for pattern, side, layer in SIDES if re.match(pattern, name)), None)
        for row in rows:
            x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            touches = {"west": x0 < EPSILON, "east": x1 > width - EPSILON,
                       "south": y0 < EPSILON, "north": y1 > height - EPSILON}
            if rule is None or not touches[rule[0]] or row["layer"] != rule[1]:
                wrong.append(f"{name} ({row['layer']})")
    judge.item(not wrong and pins, "abstract/sides", f"{len(pins) - len(wrong)} of {len(pins)} signal pins on "
               f"their side and layer; wrong: {wrong[:5]}")

    # Print the span of each interface along its edge
    print("handoff_check: pin spans of the abstract (not judged)")
    for group in ("pt_in_", "smp_", "pt_out_", "llr_", "axil_", "chn_", "clk cfg_clk rst_n cfg_rst_n", "scan_"):
        names = [name for name in pins if any(name == word or (word.endswith("_") and name.startswith(word))
                                              for word in group.split())]
        if not names:
            continue
        rows = [row for name in names for row in pins[name]]
        side = next(side for pattern, side, _ in SIDES if re.match(pattern, names[0]))
        low, high = ("y0", "y1") if side in ("west", "east") else ("x0", "x1")
        print(f"  {side:<5} {group:<27} {len(names):3} pins on {rows[0]['layer']}, "
              f"{min(float(row[low]) for row in rows):.3f} to {max(float(row[high]) for row in rows):.3f} um")

    # Check the supply pins
    text = []
    ok = True
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        rows = [row for row in shapes if row["kind"] == "pin" and row["name"] == net]
        lefts = sorted(float(row["x0"]) for row in rows)
        steps = {round(b - a, 3) for a, b in zip(lefts, lefts[1:])}
        good = (rows and all(row["layer"] == SUPPLY_LAYER and row["use"] == use for row in rows)
                and steps == {SUPPLY_PITCH})
        ok = ok and good
        if rows:
            strap = float(rows[0]["x1"]) - float(rows[0]["x0"])
            text.append(f"{net} {len(rows)} straps on {rows[0]['layer']}, {strap:.2f} um wide, pitch {sorted(steps)}, "
                        f"first centre at x {lefts[0] + strap / 2:.3f} um")
        else:
            text.append(f"{net} has no pin")
    judge.item(ok, "abstract/supplies", "; ".join(text))

    # Check the blockages
    blocked = {row["layer"] for row in shapes if row["kind"] == "blockage"
               and float(row["x0"]) < EPSILON and float(row["y0"]) < EPSILON
               and float(row["x1"]) > width - EPSILON and float(row["y1"]) > height - EPSILON}
    on_supply = [row for row in shapes if row["kind"] == "blockage" and row["layer"] == SUPPLY_LAYER]
    open_layers = [layer for layer in BLOCKED if layer not in blocked]
    judge.item(not open_layers and not on_supply, "abstract/blockages",
               f"{', '.join(layer for layer in BLOCKED if layer in blocked)} blocked over the whole block; "
               f"not blocked: {open_layers}; {len(on_supply)} blockages on {SUPPLY_LAYER}")
    return ports


def check_liberty_pins(judge, corner, pins, ports):
    directions = {name: direction.upper() for name, (direction, _) in pins.items()}
    missing = sorted(set(ports) - set(directions))
    extra = sorted(set(directions) - set(ports))
    turned = sorted(name for name in set(ports) & set(directions) if directions[name] != ports[name])
    judge.item(not missing and not extra and not turned, f"liberty_pins/{corner}",
               f"{len(directions)} pins; missing {missing[:5]}, extra {extra[:5]}, other direction {turned[:5]}")


def check_arcs(judge, corner, arcs, measured_path):
    measured = {}
    crossing = []
    for row in read_csv(measured_path):
        key = (row["port"], row["arc"], row["clock"], row["edge"], row["load_ff"])
        measured[key] = float(row["value_ps"])
        if row["path_clock"] and row["path_clock"] != row["clock"]:
            crossing.append(row["port"])
    only_view = sorted(set(arcs) - set(measured))
    only_block = sorted(set(measured) - set(arcs))
    worst = {}
    beyond = []
    for key in set(arcs) & set(measured):
        difference = arcs[key] - measured[key]
        if abs(difference) > abs(worst.get(key[1], (0.0, None))[0]):
            worst[key[1]] = (difference, key)
        if abs(difference) > TOLERANCE_PS:
            beyond.append(key)
    summary = ", ".join(f"{arc} {value:+.3f} ps ({key[0]} {key[3]}{' at ' + key[4] + ' fF' if key[4] else ''})"
                        for arc, (value, key) in sorted(worst.items()))
    judge.item(not only_view and not only_block and not crossing and not beyond and arcs, f"arcs/{corner}",
               f"{len(arcs)} arcs, worst view less block: {summary or 'none'}; {len(beyond)} beyond "
               f"{TOLERANCE_PS} ps {beyond[:3]}; only in the view {only_view[:3]}; only in the block "
               f"{only_block[:3]}; timed across clocks {crossing[:3]}")


def print_figures(out):
    """Port slacks and clock slews with the hand-off SDC, for the integration notes."""
    print("handoff_check: figures with the hand-off SDC (not judged)")
    for name in ("sdc_func_SS", "sdc_func_FF", "sdc_shift_SS", "sdc_shift_FF"):
        _, mode, corner = name.split("_")
        path = out / f"ports_{mode}_{corner}.csv"
        if not path.is_file():
            continue
        for row in read_csv(path):
            if (row["check"] == "setup") == (corner == "SS") or row["check"] == "clock_slew":
                print(f"  {mode:<5} {corner} {row['interface']:<12} {row['direction']:<6} {row['check']:<10} "
                      f"{float(row['slack_ps']):8.2f} ps  {row['startpoint']} -> {row['endpoint']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="run only these sessions (for the self-test)")
    options = parser.parse_args()
    handoff, out = options.handoff.resolve(), options.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in list(out.glob("*.csv")) + list(out.glob("*.log")):
        stale.unlink()
    judge = Judge()
    started = time.time()
    print(f"handoff_check: reading {handoff}")

    # Read the views' own files
    check_manifest(judge, handoff)
    libraries = {}
    for corner in ("SS", "TT", "FF"):
        try:
            libraries[corner] = parse_liberty(handoff / f"fde_{corner}.lib")
        except (OSError, ValueError) as error:
            judge.item(False, f"liberty_file/{corner}", str(error))

    # Find the table load nearest the SDC's, and the largest
    loads = []
    if "SS" in libraries:
        templates = libraries["SS"][1]
        if templates and "index_1" in templates[0]["attributes"]:
            index = templates[0]["attributes"]["index_1"]
            loads = [min(index, key=lambda load: abs(load - SDC_LOAD_FF)), max(index)]
    if not loads:
        judge.item(False, "liberty_loads", "the SS view has no load table to compare at")
        loads = [SDC_LOAD_FF]

    # Run the sessions
    unknown = sorted(set(options.only or []) - {session[0] for session in SESSIONS})
    if unknown or options.only == []:
        judge.item(False, "sessions", f"no such sessions: {unknown}")
    sessions = [session for session in SESSIONS if not options.only or session[0] in options.only]
    print(f"handoff_check: {len(sessions)} sessions on {options.threads} threads, loads {loads} fF")
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.threads)) as pool:
        futures = [pool.submit(run_session, name, script, corner, mode, handoff, out, loads)
                   for name, script, corner, mode in sessions]
        for future in concurrent.futures.as_completed(futures):
            name, status, seconds = future.result()
            results[name] = status
            print(f"handoff_check: session {name} ended with status {status} after {seconds:.0f} s", flush=True)

    # Judge each session
    ports = None
    for name, script, corner, mode in sessions:
        log = out / f"{name}.log"
        if name == "abstract":
            if judge_session(judge, name, log, results[name], ("lef", "netlist")):
                ports = check_abstract(judge, out, handoff)
            continue
        wanted = ["liberty", "netlist", "spef", "sdc", "timing"]
        if not judge_session(judge, name, log, results[name], wanted):
            continue
        spef = re.search(r"spef leaves (\d+) drivers unannotated, (\d+) of them with loads, (\d+) partially",
                         log.read_text())
        judge.item(bool(spef) and spef.group(2) == "0" and spef.group(3) == "0", f"annotation/{name}",
                   f"{spef.group(1)} drivers without parasitics, {spef.group(2)} of them with loads, "
                   f"{spef.group(3)} partly" if spef else "no annotation count in the log")
        if name.startswith("arcs_") and corner in libraries:
            try:
                check_arcs(judge, corner, liberty_arcs(libraries[corner][0], loads), out / f"arcs_{corner}.csv")
            except (OSError, ValueError, KeyError) as error:
                judge.item(False, f"arcs/{corner}", f"could not compare: {error}")
    if ports is None and (not options.only or "abstract" in options.only):
        judge.item(False, "abstract/pins", "the netlist's ports were not read")
    if ports:
        for corner, (pins, _) in libraries.items():
            check_liberty_pins(judge, corner, pins, ports)

    print_figures(out)
    print(f"handoff_check: {judge.failures} failed items, {time.time() - started:.0f} s")
    print("FAIL" if judge.failures else "PASS")
    return 1 if judge.failures else 0


if __name__ == "__main__":
    sys.exit(main())
