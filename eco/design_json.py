#!/usr/bin/env python3
# Release 1.2 design description

import json
import pathlib
import sys

# Keys whose paths move into the copy
SOURCE_KEYS = ("files", "inc")
BENCH_KEYS = ("files", "inc", "data")
SINGLE_KEYS = ("spec", "model")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: eco/design_json.py ROOT_DESIGN_JSON COPY")
    source = pathlib.Path(sys.argv[1])
    copy = pathlib.Path(sys.argv[2])
    design = json.loads(source.read_text())

    # Prefix each path with the copy, since signoff reads them from the project's root
    moved = []
    for key in SOURCE_KEYS:
        design[key] = [str(copy / path) for path in design[key]]
        moved += design[key]
    for key in BENCH_KEYS:
        design["bench"][key] = [str(copy / path) for path in design["bench"][key]]
        moved += design["bench"][key]
    for key in SINGLE_KEYS:
        design[key] = str(copy / design[key])
        moved.append(design[key])

    # Check that the copy holds every file named
    missing = [path for path in moved if not pathlib.Path(path).exists()]
    if missing:
        raise SystemExit("eco: the copy lacks " + ", ".join(missing))

    target = copy / "design.json"
    target.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco: wrote {target} ({len(moved)} paths under {copy})")


if __name__ == "__main__":
    main()
