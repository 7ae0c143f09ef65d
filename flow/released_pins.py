#!/usr/bin/env python3
"""Writes the signal pins of a routed DEF as a table of boxes, so that a later
layout can place each pin exactly where the released one has it."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the released layout")
    parser.add_argument("--source", required=True, help="what the DEF is, for the table's header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    section, statement, rows = None, [], []
    for line in Path(args.def_file).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PINS":
            section = "PINS"
            continue
        if words[:2] == ["END", "PINS"]:
            break
        if not section:
            continue
        statement += words
        if statement[-1] != ";":
            continue
        text = " ".join(statement)
        statement = []
        if "USE POWER" in text or "USE GROUND" in text:
            continue
        name = text.split()[1].replace("\\", "")
        shapes = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if len(shapes) != 1 or not place or place.group(4) != "N":
            sys.exit(f"released_pins: {name} is not one shape placed north-up")
        layer, x0, y0, x1, y1 = shapes[0]
        x, y = int(place.group(2)), int(place.group(3))
        rows.append(f"{name} {layer} {x + int(x0)} {y + int(y0)} {x + int(x1)} {y + int(y1)}")

    if not rows:
        sys.exit(f"released_pins: no signal pins in {args.def_file}")
    header = [
        f"# signal pins of {args.source}: name, layer and box in database units,",
        "# written by flow/released_pins.py",
    ]
    Path(args.out).write_text("\n".join(header + rows) + "\n")
    print(f"released_pins: {len(rows)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
