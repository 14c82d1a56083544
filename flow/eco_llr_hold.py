"""Hold the routed nets of a DEF as special wiring, or splice routed nets back."""

import argparse
import re
import sys


def read_widths(lef):
    """Default wire width of each routing layer, in DEF units of 1/1000 um."""
    widths = {}
    layer = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "WIDTH" and layer and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    if not widths:
        sys.exit(f"eco_llr_hold: {lef} gives no layer widths")
    return widths


def split_def(path):
    """Return the lines before NETS, the net statements, and the lines after."""
    head, statements, tail = [], [], []
    part = head
    current = []
    with open(path) as handle:
        for line in handle:
            if part is head and re.match(r"^NETS \d+ ;", line):
                part = statements
                continue
            if part is statements and line.startswith("END NETS"):
                part = tail
            if part is statements:
                current.append(line)
                if line.rstrip().endswith(";"):
                    statements.append("".join(current))
                    current = []
            else:
                part.append(line)
    if not statements or current:
        sys.exit(f"eco_llr_hold: {path} has no complete NETS section")
    return head, statements, tail


def net_name(statement):
    return statement.split()[1]


def read_rules(head):
    """Width of each layer under each non-default rule."""
    rules = {}
    rule = None
    for line in head:
        words = line.split()
        if len(words) == 2 and words[0] == "-":
            rule = words[1]
            rules[rule] = {}
        elif rule and len(words) >= 5 and words[:2] == ["+", "LAYER"] and words[3] == "WIDTH":
            rules[rule][words[2]] = int(words[4])
    return rules


def special_shapes(statement, widths, rules):
    """Rectangles and vias of one net's regular wiring."""
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
    rule_widths = rules.get(rule.group(1), {}) if rule else {}
    body = " ".join(statement.split())
    routing = body.partition("+ ROUTED ")[2]
    if not routing:
        return None
    routing = re.split(r" \+ (?!ROUTED)", routing)[0]
    rectangles, vias = [], []
    for part in re.split(r" NEW ", routing):
        tokens = part.rstrip(" ;").split()
        layer = tokens.pop(0)
        taper = False
        if tokens and tokens[0] == "TAPER":
            taper = True
            tokens.pop(0)
        width = widths[layer] if taper else rule_widths.get(layer, widths[layer])
        text = " ".join(tokens)
        points = []
        previous = None
        for x, y, extension in re.findall(r"\( (\S+) (\S+) ?(\S*) \)", text.split("RECT")[0]):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            previous = (x, y)
            points.append((x, y, int(extension) if extension else width // 2))
        after = re.sub(r"\([^)]*\)", "", text).split()
        if "RECT" in text:
            dx1, dy1, dx2, dy2 = map(int, re.search(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)", text).groups())
            x, y, _ = points[0]
            rectangles.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
        elif after:
            if len(points) != 1:
                sys.exit(f"eco_llr_hold: a wire ends in a via in {net_name(statement)}")
            x, y, _ = points[0]
            vias.append((layer, x, y, after[0]))
        elif len(points) >= 2:
            for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
                if y1 == y2:
                    low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                    rectangles.append((layer, low, y1 - width // 2, high, y1 + width // 2))
                elif x1 == x2:
                    low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                    rectangles.append((layer, x1 - width // 2, low, x1 + width // 2, high))
                else:
                    sys.exit(f"eco_llr_hold: diagonal wire in {net_name(statement)}")
        elif len(points) == 1:
            x, y, extension = points[0]
            rectangles.append((layer, x - extension, y - width // 2, x + extension, y + width // 2))
    return rectangles, vias


def hold(arguments):
    """Move every routed net but the listed ones into SPECIALNETS."""
    widths = read_widths(arguments.lef)
    keep = set(line.strip() for line in open(arguments.nets) if line.strip())
    head, statements, tail = split_def(arguments.source)
    rules = read_rules(head)
    regular, special = [], []
    for statement in statements:
        name = net_name(statement)
        shapes = None if name in keep else special_shapes(statement, widths, rules)
        if shapes is None:
            regular.append(statement)
            continue
        rectangles, vias = shapes
        connections = " ".join(statement.split()).partition(" + ")[0]
        use = re.search(r"\+ USE (\S+)", statement)
        lines = [f"    {connections}" + (f" + USE {use.group(1)}" if use else "")]
        for index, (layer, x, y, via) in enumerate(vias):
            lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
        for layer, x1, y1, x2, y2 in rectangles:
            lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        special.append("\n".join(lines) + " ;\n")
    with open(arguments.output, "w") as out:
        for line in head:
            match = re.match(r"^SPECIALNETS (\d+) ;", line)
            if match:
                out.write(f"SPECIALNETS {int(match.group(1)) + len(special)} ;\n")
            elif line.startswith("END SPECIALNETS"):
                out.writelines(special)
                out.write(line)
            else:
                out.write(line)
        out.write(f"NETS {len(regular)} ;\n")
        out.writelines(regular)
        out.writelines(tail)
    print(f"eco_llr_hold: {len(special)} nets held as special wiring, {len(regular)} left to the router")


def splice(arguments):
    """Copy the listed nets' routing from the routed scratch DEF."""
    keep = set(line.strip() for line in open(arguments.nets) if line.strip())
    _, routed_statements, _ = split_def(arguments.routed)
    routed = {net_name(s): s for s in routed_statements if net_name(s) in keep}
    missing = sorted(keep - set(routed))
    if missing:
        sys.exit(f"eco_llr_hold: {len(missing)} listed nets are not in {arguments.routed}: {' '.join(missing[:5])}")
    unrouted = [name for name, s in routed.items() if "+ ROUTED" not in s and len(re.findall(r"\( ", s.partition("+")[0])) > 1]
    if unrouted:
        sys.exit(f"eco_llr_hold: {len(unrouted)} listed nets have no wires: {' '.join(unrouted[:5])}")
    head, statements, tail = split_def(arguments.source)
    with open(arguments.output, "w") as out:
        out.writelines(head)
        out.write(f"NETS {len(statements)} ;\n")
        for statement in statements:
            out.write(routed.get(net_name(statement), statement))
        out.writelines(tail)
    print(f"eco_llr_hold: spliced the wires of {len(routed)} nets into {arguments.output}")


def read_via_metal(lef, head):
    """Metal rectangles of each via, from the technology LEF and the DEF's VIAS."""
    vias = {}
    name = layer = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name, layer = words[1], None
                vias[name] = []
            elif name and len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif name and layer and words and words[0] == "RECT":
                x0, y0, x1, y1 = (round(float(value) * 1000) for value in words[1:5])
                vias[name].append((layer, x0, y0, x1, y1))
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    for line in head:
        match = re.match(r"^\s*- (\S+) (.*\+ RECT .*);", line)
        if match:
            vias[match.group(1)] = [(layer, int(x0), int(y0), int(x1), int(y1)) for layer, x0, y0, x1, y1 in
                                    re.findall(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", match.group(2))]
    return vias


def patch(arguments):
    """Extend a changed net's shape across each corner-to-corner gap."""
    widths = read_widths(arguments.lef)
    head, statements, tail = split_def(arguments.source)
    rules = read_rules(head)
    vias = read_via_metal(arguments.lef, head)
    changed = set(line.strip() for line in open(arguments.nets) if line.strip())
    index = {net_name(statement): number for number, statement in enumerate(statements)}
    patches = {}
    for line in open(arguments.violations):
        words = line.split()
        if not words:
            continue
        layer, box, kind = words[0], tuple(map(int, words[1:5])), words[5]
        names = [name.strip("{}") for name in words[6:]]
        if kind != "Corner_Spacing":
            sys.exit(f"eco_llr_hold: no patch for {kind} at {box}")
        mx0, my0, mx1, my1 = box
        corners = {(mx0, my0), (mx0, my1), (mx1, my0), (mx1, my1)}
        found = None
        for name in names:
            if name not in changed or name not in index:
                continue
            rectangles, net_vias = special_shapes(statements[index[name]], widths, rules)
            for via_layer, x, y, via in net_vias:
                rectangles += [(metal, x + x0, y + y0, x + x1, y + y1) for metal, x0, y0, x1, y1 in vias.get(via, [])]
            for shape in rectangles:
                if shape[0] != layer:
                    continue
                _, x0, y0, x1, y1 = shape
                if {(x0, y0), (x0, y1), (x1, y0), (x1, y1)} & corners:
                    found = (name, shape)
                    break
            if found:
                break
        if not found:
            sys.exit(f"eco_llr_hold: no shape of a changed net has a corner at {layer} {box}")

        # Grow the shape across the gap and 4 nm past the other corner
        name, (_, x0, y0, x1, y1) = found
        overlap = 4
        if my1 - my0 <= mx1 - mx0:
            if y1 == my0:
                grown = (x0, y1 - 1, x1, my1 + overlap)
            else:
                grown = (x0, my0 - overlap, x1, y0 + 1)
        else:
            if x1 == mx0:
                grown = (x1 - 1, y0, mx1 + overlap, y1)
            else:
                grown = (mx0 - overlap, y0, x0 + 1, y1)
        gx0, gy0, gx1, gy1 = grown
        patches.setdefault(name, []).append(f"NEW {layer} ( {gx0} {gy0} ) RECT ( 0 0 {gx1 - gx0} {gy1 - gy0} )")
        print(f"eco_llr_hold: {name} grows on {layer} to {grown} at the gap {box}")
    with open(arguments.output, "w") as out:
        out.writelines(head)
        out.write(f"NETS {len(statements)} ;\n")
        for statement in statements:
            name = net_name(statement)
            if name in patches:
                body = statement.rstrip().rstrip(";").rstrip()
                statement = body + "\n      " + "\n      ".join(patches[name]) + " ;\n"
            out.write(statement)
        out.writelines(tail)
    print(f"eco_llr_hold: {sum(len(p) for p in patches.values())} patches on {len(patches)} nets")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["hold", "splice", "patch"])
    parser.add_argument("--source", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--routed")
    parser.add_argument("--violations")
    arguments = parser.parse_args()
    if arguments.mode == "hold":
        hold(arguments)
    elif arguments.mode == "splice":
        splice(arguments)
    else:
        patch(arguments)


if __name__ == "__main__":
    main()
