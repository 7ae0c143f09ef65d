#!/usr/bin/env python3
"""Write simulation models of the kit's cells from their Liberty, for gate-level checks."""

import argparse
import re
import subprocess
from pathlib import Path


def family(cell):
    found = re.match(r"[A-Za-z]+?(?=x\d)", cell)
    return found.group(0) if found else cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--extra", action="append", default=[], help="own models; those of cells that Liberty lacks are added")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    part = out.with_suffix(".part")
    reads = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in args.liberty)
    subprocess.run([args.yosys, "-q", "-p", f"{reads} write_verilog -noattr {part}"], check=True)

    # read_liberty leaves out the clock gates, whose latch has no plain
    # function; an own model serves every drive and flavour of its family
    text = part.read_text()
    known = set(re.findall(r"^module (\w+)", text, re.M))
    models = {}
    for path in args.extra:
        for block in re.findall(r"^module .*?^endmodule", Path(path).read_text(), re.M | re.S):
            name = re.match(r"module (\w+)", block).group(1)
            models[family(name)] = (name, block)
    cells = set()
    for lib in args.liberty:
        cells |= set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", Path(lib).read_text(), re.M))
    missing = []
    for cell in sorted(cells - known):
        if family(cell) in models:
            name, block = models[family(cell)]
            text += "\n" + block.replace(name, cell, 1) + "\n"
            known.add(cell)
        else:
            missing.append(cell)
    if missing:
        print(f"cell_models: no model of {len(missing)} cells, as {' '.join(missing[:6])}")
    for master in ("ICGx1_ASAP7_75t_R", "ICGx8DC_ASAP7_75t_SL", "SDFHx1_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_R",
                   "DFFASRHQNx1_ASAP7_75t_R"):
        if master not in known:
            raise SystemExit(f"cell_models: no model of {master}")
    out.write_text(text)
    part.unlink()
    print(f"cell_models: {len(known)} cells in {out}")


if __name__ == "__main__":
    main()
