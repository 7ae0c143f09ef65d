#!/usr/bin/env python3
"""Stand-in for the frozen check of an ECO that changed nothing: the ECO's
layout must be the start layout line for line, so that every frozen item
(ports, logic, clock tree, pins, pin order, outline) is unchanged. A layout
that differs fails here, because this check cannot judge which change is
allowed; the sign-off's frozen check judges that case."""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO's layout")
    args = parser.parse_args()

    for path in (args.start, args.final):
        if not Path(path).is_file():
            print(f"FAIL no layout: {path}")
            return 1
    start = Path(args.start).read_text().splitlines()
    final = Path(args.final).read_text().splitlines()
    if not start or not final:
        print("FAIL an empty layout")
        return 1
    for number, (before, after) in enumerate(zip(start, final), 1):
        if before != after:
            print(f"FAIL the layouts differ from line {number}:")
            print(f"  start: {before.strip()[:120]}")
            print(f"  final: {after.strip()[:120]}")
            return 1
    if len(start) != len(final):
        print(f"FAIL the layouts differ in length: {len(start)} and {len(final)} lines")
        return 1
    print(f"unchanged layout: all {len(start)} lines alike, so every frozen item holds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
