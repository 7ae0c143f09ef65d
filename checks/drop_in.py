#!/usr/bin/env python3
"""A later build of a level must drop into the parent of the released one: the
same die, and every signal pin of the released layout on the same layer,
shape and place, with no pin added or lost. With two insertion-delay reports
it also holds the mean clock arrival at the registers, per clock and corner,
to within a bound of the released one, and the spread of the registers'
arrivals to a bound of its own."""

import argparse
import re
import sys
from pathlib import Path


def read_pins(path):
    die, pins, section, statement = None, {}, None, []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            die = tuple(int(w) for w in words if re.fullmatch(r"-?\d+", w))
        elif words[0] == "PINS":
            section = "PINS"
        elif words[:2] == ["END", "PINS"]:
            section = None
        elif section:
            statement += words
            if statement[-1] == ";":
                text = " ".join(statement)
                statement = []
                if "USE POWER" in text or "USE GROUND" in text:
                    continue
                statement_name = text.split()[1].replace("\\", "")
                shapes = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                pins[statement_name] = (tuple(shapes), place.groups()[1:] if place else None)
    return die, pins


def read_arrivals(path):
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        found = re.fullmatch(r"(\S+) (\S+) (-?\d+(?:\.\d+)?) (\d+(?:\.\d+)?)", line.strip())
        if not found:
            raise ValueError(f"{path}: unparsed line '{line}'")
        arrivals[(found.group(1), found.group(2))] = (float(found.group(3)), float(found.group(4)))
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", help="DEF of the released layout")
    parser.add_argument("--new", help="DEF of the new layout")
    parser.add_argument("--released-arrivals", help="'corner clock ps' lines of the released layout")
    parser.add_argument("--new-arrivals", help="the same of the new layout")
    parser.add_argument("--bound-ps", type=float, default=10.0, help="largest shift of the mean arrival")
    parser.add_argument("--spread-ps", type=float, default=30.0, help="largest spread of the new layout's arrivals")
    args = parser.parse_args()

    failures = 0
    for path in (args.released, args.new, args.released_arrivals, args.new_arrivals):
        if path and not Path(path).is_file():
            print(f"FAIL no such file: {path}")
            return 1

    if bool(args.released) != bool(args.new):
        print("FAIL die and pins need both layouts")
        return 1
    if not (args.released or args.released_arrivals):
        print("FAIL nothing to compare")
        return 1
    if args.released:
        released_die, released = read_pins(args.released)
        new_die, new = read_pins(args.new)
        if not released or released_die is None:
            print(f"FAIL no die or pins in {args.released}")
            return 1
        if new_die != released_die:
            print(f"FAIL the die is {new_die}, released {released_die}")
            failures += 1
        lost = sorted(set(released) - set(new))
        added = sorted(set(new) - set(released))
        moved = sorted(name for name in set(released) & set(new) if released[name] != new[name])
        for label, names in (("lost", lost), ("added", added), ("moved or reshaped", moved)):
            if names:
                print(f"FAIL pins {label}: {len(names)}, such as {', '.join(names[:4])}")
                failures += 1
        print(f"die and {len(released) - len(moved) - len(lost)} of {len(released)} signal pins as released")

    if args.released_arrivals or args.new_arrivals:
        if not (args.released_arrivals and args.new_arrivals):
            print("FAIL insertion delay needs both reports")
            return 1
        try:
            before = read_arrivals(args.released_arrivals)
            after = read_arrivals(args.new_arrivals)
        except ValueError as error:
            print(f"FAIL {error}")
            return 1
        if not before or set(before) != set(after):
            print(f"FAIL the reports name different corners and clocks: {sorted(before)} and {sorted(after)}")
            return 1
        for key in sorted(before):
            shift = after[key][0] - before[key][0]
            verdict = "ok" if abs(shift) <= args.bound_ps else "FAIL"
            print(f"{verdict} mean clock arrival {key[1]} at {key[0]}: {after[key][0]:.1f} ps, released "
                  f"{before[key][0]:.1f} ps, {shift:+.1f} ps (within {args.bound_ps:g})")
            failures += verdict == "FAIL"
            verdict = "ok" if after[key][1] <= args.spread_ps else "FAIL"
            print(f"{verdict} arrival spread {key[1]} at {key[0]}: {after[key][1]:.1f} ps, released "
                  f"{before[key][1]:.1f} ps (at most {args.spread_ps:g})")
            failures += verdict == "FAIL"

    if failures:
        print(f"drop_in: {failures} failures")
        return 1
    print("drop_in: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
