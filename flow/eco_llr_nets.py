"""Nets and layers that an ECO changed, from the DEF before and after."""

import argparse
import re
import sys
from collections import defaultdict


def read_def(path):
    """Return the via layers and, for each net, its pins and routing shapes."""
    vias = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if re.match(r"^(VIAS|NETS|SPECIALNETS) \d+ ;$", text):
                section = text.split()[0]
                continue
            if text.startswith("END ") and text[4:] == section:
                section = None
                continue
            if section is None or not text:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            if section == "VIAS":
                name = body.split()[1]
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
                if layers:
                    vias[name] = list(layers.groups())
            else:
                name, pins, shapes = parse_net(body)
                nets[(section, name)] = (pins, shapes)
    if statement:
        sys.exit(f"eco_llr_nets: {path} ends inside a statement")
    return vias, nets


def parse_net(body):
    """Split a net statement into its name, pins and normalised shapes."""
    name = body.split()[1]
    head, _, routing = body.partition("+ ROUTED")
    pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0]))
    shapes = set()
    for part in re.split(r"\bNEW\b", routing):
        part = re.sub(r"\+ (SHAPE|USE|SOURCE|WEIGHT)\s+\S+", "", part).rstrip(" ;")
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        rest = " ".join(tokens[1:])
        points = []
        previous = None
        for x, y, extension in re.findall(r"\(\s*(\S+)\s+(\S+)\s*(\S*)\s*\)", rest):
            if previous is not None:
                x = previous[0] if x == "*" else x
                y = previous[1] if y == "*" else y
            previous = (x, y)
            points.append((x, y, extension))
        tail = re.sub(r"\([^)]*\)", "", rest).split()
        shapes.add((layer, tuple(sorted(points)), tuple(tail)))
    return name, pins, frozenset(shapes)


def shape_layers(shape, vias):
    """Layers that one wire, via or patch lies on."""
    layer, points, tail = shape
    layers = {layer}
    for token in tail:
        if token in vias:
            layers.update(vias[token])
        elif re.match(r"^VIA(\d)(\d)$", token):
            low, high = token[3], token[4]
            layers.update({f"M{low}", f"V{low}", f"M{high}"})
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # Read both layouts
    print(f"eco_llr_nets: reading {arguments.before}", flush=True)
    vias_before, before = read_def(arguments.before)
    print(f"eco_llr_nets: reading {arguments.after}", flush=True)
    vias_after, after = read_def(arguments.after)
    if not before or not after:
        sys.exit("eco_llr_nets: a DEF holds no nets")
    vias = {**vias_before, **vias_after}

    # Compare each net's pins and shapes
    added = sorted(key for key in after if key not in before)
    removed = sorted(key for key in before if key not in after)
    repinned = []
    rerouted = []
    layers = defaultdict(set)
    for key in sorted(set(before) & set(after)):
        pins_before, shapes_before = before[key]
        pins_after, shapes_after = after[key]
        if pins_before != pins_after:
            repinned.append(key)
        if shapes_before != shapes_after:
            rerouted.append(key)
            for shape in shapes_before ^ shapes_after:
                for layer in shape_layers(shape, vias):
                    layers[layer].add(key[1])
    for key in added:
        for shape in after[key][1]:
            for layer in shape_layers(shape, vias):
                layers[layer].add(key[1])

    # Write the report
    untouched = [pins for pins in repinned if pins not in rerouted]
    with open(arguments.report, "w") as report:
        report.write(f"nets before {len(before)}\nnets after {len(after)}\n")
        report.write(f"nets added {len(added)}\nnets removed {len(removed)}\n")
        report.write(f"nets with changed pins {len(repinned)}\n")
        report.write(f"nets with changed wires {len(rerouted)}\n")
        for layer in sorted(layers, key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0)):
            report.write(f"layer {layer} changed by {len(layers[layer])} nets\n")
        for section, name in added:
            report.write(f"added {name}\n")
        for section, name in removed:
            report.write(f"removed {name}\n")
        for section, name in repinned:
            report.write(f"pins {name}\n")
        for section, name in rerouted:
            report.write(f"wires {name}\n")
    for line in open(arguments.report):
        if line.startswith(("nets ", "layer ")):
            print(f"eco_llr_nets: {line.rstrip()}", flush=True)
    if untouched:
        print(f"eco_llr_nets: {len(untouched)} nets changed pins but not wires", flush=True)


if __name__ == "__main__":
    main()
