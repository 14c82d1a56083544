#!/usr/bin/env python3
# LLR lanes of -32 in the bench vectors

import argparse
import pathlib
import sys

FILES = ("llr_qam16.hex", "llr_qpsk.hex")
UNCHANGED = ("samples.hex", "sets.hex", "shape.hex")
LANES = 8
MINUS_32 = 0xE0
MINUS_31 = 0xE1


def read_words(path):
    """Words of a $readmemh file, after its one comment line."""
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("//"):
        raise SystemExit(f"eco: {path} does not start with its generator's comment")
    words = []
    for number, line in enumerate(lines[1:], start=2):
        if len(line) != 17 or any(c not in "0123456789abcdef" for c in line) or line[0] not in "01":
            raise SystemExit(f"eco: {path} line {number} is not a 65-bit word: {line!r}")
        words.append(int(line, 16))
    if not words:
        raise SystemExit(f"eco: {path} holds no words")
    return words


def lanes(word):
    return [(word >> (8 * lane)) & 0xFF for lane in range(LANES)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="release 1.1 vectors")
    parser.add_argument("--patched", required=True, help="vectors of the patched model")
    arguments = parser.parse_args()
    release = pathlib.Path(arguments.release)
    patched = pathlib.Path(arguments.patched)

    # Compare the inputs, which the change must leave alone
    failures = []
    for name in UNCHANGED:
        if (release / name).read_bytes() != (patched / name).read_bytes():
            failures.append(f"{patched / name} differs from release 1.1")
    print(f"eco: compared {', '.join(UNCHANGED)}")

    for name in FILES:
        before = read_words(release / name)
        after = read_words(patched / name)
        if len(before) != len(after):
            raise SystemExit(f"eco: {name} has {len(before)} words in {release} and {len(after)} in {patched}")

        # Count the lanes of -32 on each side
        count_before = sum(lanes(word).count(MINUS_32) for word in before)
        count_after = sum(lanes(word).count(MINUS_32) for word in after)
        print(f"eco: {name}: {count_before} lanes of -32 in {release}, {count_after} in {patched}")
        if count_after:
            failures.append(f"{count_after} lanes of -32 remain in {patched / name}")

        # Compare every beat, where only -32 may turn into -31
        changed = 0
        others = 0
        for index, (old, new) in enumerate(zip(before, after)):
            if old >> 64 != new >> 64:
                others += 1
                failures.append(f"{name} word {index}: tlast differs")
                continue
            for lane, (old_lane, new_lane) in enumerate(zip(lanes(old), lanes(new))):
                if old_lane == new_lane:
                    continue
                if old_lane == MINUS_32 and new_lane == MINUS_31:
                    changed += 1
                else:
                    others += 1
                    failures.append(f"{name} word {index} lane {lane}: {old_lane:02x} became {new_lane:02x}")
        print(f"eco: {name}: {changed} lanes went from -32 to -31, {others} other differences")

    for failure in failures[:20]:
        print(f"eco: FAIL {failure}")
    if failures:
        print(f"eco: LLR range check FAIL ({len(failures)} findings)")
        return 1
    print("eco: LLR range check PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
