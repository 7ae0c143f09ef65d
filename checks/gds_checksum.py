#!/usr/bin/env python3
"""SHA-256 of each released configuration's GDS. The write command records
them, and the compare command checks built layouts against that record.
Layouts are given as configuration=path."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

RECORD_LINE = re.compile(r"([0-9a-f]{64})  (\S+)")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def parse_layouts(items):
    layouts = {}
    for item in items:
        configuration, separator, path = item.partition("=")
        if not separator or not configuration or not path:
            sys.exit(f"FAIL gds checksums: not configuration=path: {item}")
        if configuration in layouts:
            sys.exit(f"FAIL gds checksums: {configuration} given twice")
        layouts[configuration] = path
    return layouts


def write(record, layouts):
    if not layouts:
        print("FAIL gds checksums: no layouts given")
        return 1
    missing = [path for path in layouts.values() if not Path(path).is_file()]
    for path in missing:
        print(f"FAIL gds checksums: no layout {path}")
    if missing:
        return 1

    lines = ["# written by checks/gds_checksum.py from the built layouts; run make gds-checksums to write it again"]
    for configuration, path in layouts.items():
        lines.append(f"{digest(path)}  {configuration}")
        print(f"{lines[-1]}  {path}")
    temporary = Path(record + ".new")
    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(record)
    print(f"gds checksums: {len(layouts)} configurations written to {record}")
    return 0


def read_record(record):
    recorded = {}
    unparsed = 0
    for number, line in enumerate(Path(record).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = RECORD_LINE.fullmatch(line)
        if not match or match.group(2) in recorded:
            print(f"unparsed {record} line {number}: {line[:100]}")
            unparsed += 1
            continue
        recorded[match.group(2)] = match.group(1)
    return recorded, unparsed


def compare(record, layouts):
    if not Path(record).is_file():
        print(f"FAIL gds checksums: no record {record}")
        return 1
    recorded, unparsed = read_record(record)
    if unparsed:
        print(f"FAIL gds checksums: unparsed lines in {record}")
        return 1
    if not recorded:
        print(f"FAIL gds checksums: no configurations in {record}")
        return 1

    matched, differing, missing = [], [], []
    for configuration, expected in recorded.items():
        path = layouts.get(configuration)
        if path is None:
            print(f"missing {configuration}: no built layout given")
            missing.append(configuration)
            continue
        if not Path(path).is_file():
            print(f"missing {configuration}: no layout {path}")
            missing.append(configuration)
            continue
        built = digest(path)
        if built == expected:
            print(f"match {configuration} {path}")
            matched.append(configuration)
        else:
            print(f"MISMATCH {configuration} {path}: sha256 {built}, recorded {expected}")
            differing.append(configuration)
    for configuration in [name for name in layouts if name not in recorded]:
        print(f"missing {configuration}: not in {record}")
        missing.append(configuration)

    total = len(recorded.keys() | layouts.keys())
    if differing or missing:
        verdict = f"FAIL gds checksums: {len(matched)} of {total} match"
        if differing:
            verdict += ", MISMATCH " + " ".join(differing)
        if missing:
            verdict += ", missing " + " ".join(missing)
        print(verdict)
        return 1
    print(f"gds checksums: {len(matched)} of {total} match")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("write", "compare"))
    parser.add_argument("--record", required=True, help="checksum file")
    parser.add_argument("layouts", nargs="*", help="configuration=path of each GDS")
    args = parser.parse_intermixed_args()

    layouts = parse_layouts(args.layouts)
    if args.command == "write":
        return write(args.record, layouts)
    return compare(args.record, layouts)


if __name__ == "__main__":
    sys.exit(main())
