#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

MIRRORED = {"FN", "FS", "S", "N"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ASPECT = {"cervia_slice": 1.5, "cervia_top": 5.0}
SLVT_SHARE = 0.25
HOLD_SHARE = 0.08
# the AHB port's pins stand within this span of the top's north edge (Cervia-RA plan, Top floorplan)
AHB_WINDOW_UM = 40.0


def settings(path):
    # a configuration's settings may source another's, and override them
    values = {}
    for line in Path(path).read_text().splitlines():
        sourced = re.match(r"source (flow/\S+/setup\.tcl)$", line.strip())
        if sourced:
            values.update(settings(sourced.group(1)))
        found = re.match(r"set (\w+) (\S.*)$", line.strip())
        if found:
            values[found.group(1)] = found.group(2).strip("{}")
    return values


def lef_sizes(paths):
    sizes, kinds, outputs = {}, {}, {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"]:
                kinds[name] = words[1]
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
            elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs.setdefault(name, set()).add(pin)
    return sizes, kinds, outputs


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "wire_layers": set()}
    section = None
    statement = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            design["die"] = numbers[:4]
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement += words
            if statement[-1] == ";":
                store(design, section, statement)
                statement = []
    return design


def store(design, section, words):
    name = unescape(words[1])
    if section == "COMPONENTS":
        status = next((w for w in ("PLACED", "FIXED", "COVER") if w in words), None)
        entry = {"master": words[2], "status": status}
        if status:
            at = words.index(status)
            entry["x"], entry["y"], entry["orient"] = int(words[at + 2]), int(words[at + 3]), words[at + 5]
        design["components"][name] = entry
    elif section == "PINS":
        entry = {"use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL"}
        if "LAYER" in words:
            entry["layer"] = words[words.index("LAYER") + 1]
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                entry["x"], entry["y"] = int(words[at + 2]), int(words[at + 3])
        design["pins"][name] = entry
    elif section == "NETS":
        end = words.index("+") if "+" in words else len(words)
        pairs = re.findall(r"\( (\S+) (\S+) \)", " ".join(words[2:end]))
        design["nets"][name] = [(unescape(a), unescape(b)) for a, b in pairs]
        design["wire_layers"] |= {w for w in words[end:] if w in LAYERS}
    else:
        design["special_layers"] |= {w for w in words if w in LAYERS}


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if not condition:
            self.failures += 1
            print(f"FAIL {message}")
        return condition


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="configuration, such as cervia_slice_g11")
    parser.add_argument("--design", help="the level that the configuration builds (default: --level)")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--ball-order", default="flow/ball_order.tcl")
    parser.add_argument("--lef", action="append", default=[], help="views of hardened blocks")
    parser.add_argument("--unlegalized", action="store_true", help="cells may still sit in keep-outs")
    parser.add_argument("--hold-prefix", action="append", default=[],
                        help="name prefix of the buffers that hold repair inserts (default hold)")
    args = parser.parse_args()

    check = Checker()
    setup = settings(args.settings or f"flow/{args.level}/setup.tcl")
    limits = tomllib.loads(Path(f"signoff/{args.level}.limits.toml").read_text())
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ["FLOW_HOME"]) / "platforms/asap7"))
    lefs = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted((platform / "lef").glob("fake*.lef")) + args.lef
    sizes, kinds, outputs = lef_sizes(lefs)
    level = args.design or args.level
    design = read_def(args.def_file)
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    margin = float(setup["core_margin"])
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    components = design["components"]

    def box(name):
        entry = components[name]
        width, height = sizes[entry["master"]]
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = entry["x"] / dbu, entry["y"] / dbu
        return [x, y, x + width, y + height]

    # routing layers
    top_layer = limits["routing"]["top_layer"]
    ceiling = LAYERS.index(top_layer)
    signal_top = setup["signal_layers"].split("-")[1].replace("$top_layer", setup.get("top_layer", ""))
    check.expect(signal_top == top_layer, f"signal layers end at {signal_top}, the limit is {top_layer}")
    check.expect(LAYERS.index(setup["clock_layers"].split("-")[1].replace("$top_layer", setup.get("top_layer", ""))) <= ceiling, "clock layers above the limit")
    above = {layer for layer in design["wire_layers"] if LAYERS.index(layer) > ceiling}
    check.expect(not above, f"signal wires on {sorted(above)}")
    supply_top = limits["routing"]["top_supply_layer"]
    check.expect(max(design["special_layers"], key=LAYERS.index, default=supply_top) == supply_top,
                 f"supply grid does not end on {supply_top}")

    # utilization; the top's is set by its slices and channels
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
               if not c["master"].startswith(("FILLER", "DECAP")))
    utilization = used / core_area
    print(f"utilization {100 * utilization:.1f}% of {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    if "core_utilization" in setup:
        target = float(setup["core_utilization"])
        check.expect(abs(target - 0.52) < 1e-6, f"core utilization set to {target}, the target is 0.52")
        check.expect(target - 0.01 <= utilization <= target + 0.08,
                     f"utilization {100 * utilization:.1f}% is not within {100 * target - 1:.0f} to {100 * target + 8:.0f}%")

    # aspect, long edges east to west
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    wanted_aspect = ASPECT[level]
    print(f"aspect {aspect:.2f}:1")
    check.expect(abs(aspect / wanted_aspect - 1) <= 0.05, f"aspect {aspect:.2f}:1, about {wanted_aspect}:1 wanted")

    # cell mix: slvt share, and the buffers that hold repair inserted, by their
    # instance names, which the repair gives a prefix of its own
    spares = {name: c for name, c in components.items() if name.startswith("spare_")}
    standard = {name: c["master"] for name, c in components.items() if kinds.get(c["master"]) == "CORE"
                and not c["master"].startswith(("FILLER", "DECAP", "TAPCELL")) and name not in spares}
    area = {name: sizes[master][0] * sizes[master][1] for name, master in standard.items()}
    slvt = sum(1 for master in standard.values() if master.endswith("_SL"))
    prefixes = tuple(args.hold_prefix or ["hold"])
    hold = [name for name, master in standard.items() if name.startswith(prefixes) and master.startswith(("HB", "BUF"))]
    slvt_share = slvt / max(len(standard), 1)
    hold_share = sum(area[name] for name in hold) / max(sum(area.values()), 1e-9)
    print(f"slvt {slvt} of {len(standard)} cells ({100 * slvt_share:.1f}%)")
    print(f"hold buffers {len(hold)}, {sum(area[name] for name in hold):.1f} of {sum(area.values()):.1f} um2 "
          f"({100 * hold_share:.1f}%)")
    check.expect(slvt_share <= SLVT_SHARE, f"slvt cells are {100 * slvt_share:.1f}% of cells, at most {100 * SLVT_SHARE:.0f}%")
    check.expect(hold_share < HOLD_SHARE, f"hold buffers are {100 * hold_share:.1f}% of cell area, under {100 * HOLD_SHARE:.0f}%")

    # macros: facing pairs flush with the north edge, pins toward the channel
    macros = sorted((name for name, c in components.items() if kinds.get(c["master"]) == "BLOCK"
                     and not c["master"].startswith("cervia_slice")), key=lambda name: components[name]["x"])
    halo = float(setup["macro_halo"])
    channel = float(setup.get("logic_channel", 12))
    if level == "cervia_slice":
        order = [r"bank\D*0", r"bank\D*1", r"tally", r"row", r"bank\D*2", r"bank\D*3"]
        check.expect(len(macros) == 6, f"{len(macros)} macros, six expected")
        for index, (name, pattern) in enumerate(zip(macros, order)):
            check.expect(re.search(pattern, name), f"macro {index} from the west is {name}, not /{pattern}/")
            orient = components[name]["orient"]
            wanted = "FN" if index % 2 == 0 else "N"
            check.expect(orient == wanted, f"{name} is {orient}, {wanted} expected")
            check.expect(abs(box(name)[3] - core[3]) < 0.001, f"{name} is not flush with the north edge")
            check.expect(components[name]["status"] == "FIXED", f"{name} is not fixed")
        for west, east in zip(macros[0::2], macros[1::2]):
            gap = box(east)[0] - box(west)[2]
            check.expect(abs(gap - channel) < 0.06, f"channel between {west} and {east} is {gap:.2f} um")

    if level == "cervia_top":
        slices = sorted((n for n, c in components.items() if c["master"] == "cervia_slice"), key=lambda n: components[n]["x"])
        check.expect(slices == [f"u_slice{k}" for k in range(4)], f"slices west to east are {slices}")
        for name in slices:
            check.expect(components[name]["orient"] == "N", f"{name} is mirrored or turned")
            lift = box(name)[1] - core[1]
            check.expect(1.9 <= lift <= 2.5, f"{name} stands {lift:.2f} um above the core's south edge")
        for west, east in zip(slices, slices[1:]):
            gap = box(east)[0] - box(west)[2]
            check.expect(gap <= 12.0, f"channel between {west} and {east} is {gap:.2f} um")
        memories = [n for n in macros if not components[n]["master"].startswith("cervia")]
        for name in memories:
            check.expect(components[name]["orient"] == "FN", f"{name} does not face east")
            check.expect(box(name)[2] <= box(slices[0])[0], f"{name} is not in the west zone")
        macros = memories + slices

    # keep-outs
    keepouts = [box(name) for name in macros]
    keepouts = [[b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo] for b in keepouts]
    intruders = 0
    for name, entry in components.items():
        if name in macros or entry["status"] is None or kinds.get(entry["master"]) != "CORE":
            continue
        cell = box(name)
        if any(cell[0] < k[2] - 1e-6 and k[0] < cell[2] - 1e-6 and cell[1] < k[3] - 1e-6 and k[1] < cell[3] - 1e-6
               for k in keepouts):
            intruders += 1
    if not args.unlegalized:
        check.expect(intruders == 0, f"{intruders} cells inside macro keep-outs")

    # spare cells: clear of every macro, inputs on their cluster's tie cell,
    # outputs open
    if "spare_cluster" in setup:
        clearance = float(setup["spare_clearance"])
        near = [b + [clearance] for b in (box(name) for name in macros)]
        close = [name for name in spares if any(
            box(name)[0] < b[2] + c and b[0] - c < box(name)[2] and box(name)[1] < b[3] + c and b[1] - c < box(name)[3]
            for *b, c in near)]
        check.expect(not close, f"{len(close)} spare cells within {clearance} um of a macro")
        ties = {name for name, c in spares.items() if c["master"].startswith("TIE")}
        tie_nets = {net for net, terms in design["nets"].items() if any(inst in ties for inst, _ in terms)}
        astray = set()
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                if inst in spares and inst not in ties and (pin in outputs.get(spares[inst]["master"], ()) or net not in tie_nets):
                    astray.add(inst)
        check.expect(not astray, f"{len(astray)} spare cells with a loaded output or an untied input")
        check.expect(not any(inst not in spares and net in tie_nets for net, terms in design["nets"].items()
                             for inst, _ in terms), "a spare tie net reaches a cell that is not a spare")
        spare_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in spares.values())
        share = spare_area / max(sum(area.values()), 1e-9)
        mix = {}
        for c in spares.values():
            kind = c["master"].split("_ASAP7")[0]
            mix[kind] = mix.get(kind, 0) + 1
        print(f"spare cells {len(spares)} in {len(ties)} clusters, {spare_area:.1f} um2 "
              f"({100 * share:.2f}% of the other cells' area): "
              + ", ".join(f"{count} {kind}" for kind, count in sorted(mix.items())))
        check.expect(0.005 <= share <= 0.02, f"spare cells are {100 * share:.2f}% of the cell area, about 1% wanted")
    else:
        check.expect(not spares, f"{len(spares)} spare cells, but the settings name none")

    # pins: capture pins south in ball order, every other one north
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    for name, pin in pins.items():
        check.expect(LAYERS.index(pin.get("layer", "M1")) <= ceiling, f"pin {name} on {pin.get('layer')}")
    if level == "cervia_slice":
        ball_order = re.findall(r"^\s+(\S+)$", Path(args.ball_order).read_text(), re.M)
        south = sorted((name for name, pin in pins.items() if pin["y"] / dbu < die[1] + 1), key=lambda n: pins[n]["x"])
        check.expect(south == ball_order, "south pins are not the capture pins in ball order")
        north = {name for name, pin in pins.items() if pin["y"] / dbu > die[3] - 1}
        stray = set(pins) - set(south) - north
        check.expect(not stray, f"pins on neither edge: {sorted(stray)[:5]}")
        check.expect(set(pins) - set(ball_order) <= north, "a north pin is elsewhere")
    if level == "cervia_top":
        ball_order = re.findall(r"^\s+(\S+)$", Path(args.ball_order).read_text(), re.M)
        south = {name for name, pin in pins.items() if pin["y"] / dbu < die[1] + 1}
        north = {name for name, pin in pins.items() if pin["y"] / dbu > die[3] - 1}
        for index, name in enumerate(slices):
            left, _, right, _ = box(name)
            ports = [pin.replace("cap_", f"cap{index}_") for pin in ball_order]
            placed = sorted((p for p in ports if p in south), key=lambda n: pins[n]["x"])
            check.expect(placed == ports, f"capture pins of channel {index} are not south in ball order")
            check.expect(all(left <= pins[p]["x"] / dbu <= right for p in ports if p in pins),
                         f"capture pins of channel {index} are not under {name}")
        channel = (box(slices[1])[2], box(slices[2])[0])
        for name in ("pf_valid", "pf_fail"):
            check.expect(name in south and channel[0] <= pins[name]["x"] / dbu <= channel[1],
                         f"{name} is not south in the channel between slices 1 and 2")
        records = [n for n in pins if n.startswith("rec_")]
        check.expect(all(n in south and pins[n]["x"] / dbu <= box(slices[0])[0] for n in records),
                     "the record stream is not south at the west end")
        rest = set(pins) - {n for n in pins if n.startswith(("cap", "rec_", "pf_"))}
        check.expect(rest <= north, f"pins off the north edge: {sorted(rest - north)[:5]}")
        # the AHB port in one window, the pins that the slave does not read included
        ahb = [n for n in pins if n.startswith("ahb_") or n == "hresetn"]
        xs = [pins[n]["x"] / dbu for n in ahb]
        spread = max(xs) - min(xs) if xs else float("inf")
        check.expect(spread <= AHB_WINDOW_UM, f"the AHB pins spread over {spread:.1f} um, more than {AHB_WINDOW_UM} um")
    if level in ("cervia_slice", "cervia_top"):
        check.expect(abs(pins["clk"]["x"] / dbu - (die[0] + die[2]) / 2) < 1.0, "clk is not at the centre of the north edge")

    # scan chains
    chains, domains = {}, {}
    for line in Path(args.chains).read_text().splitlines():
        header = re.match(r"# chain (\d+) (\S+)", line)
        if header:
            domains.setdefault(header.group(2), []).append(int(header.group(1)))
        if line.startswith("#"):
            continue
        chain, position, name = line.split()
        chains.setdefault(int(chain), []).append(unescape(name))
    wanted = [int(n) for n in re.findall(r"\d+", setup["scan_domains"])]
    check.expect(sorted(chains) == sorted(wanted), f"chains {sorted(chains)}, expected {sorted(wanted)}")
    flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    listed = [name for names in chains.values() for name in names]
    check.expect(len(listed) == len(set(listed)), "a flop is in two chains")
    check.expect(set(listed) == flops, f"{len(flops - set(listed))} scan flops are in no chain, "
                 f"{len(set(listed) - flops)} listed flops are not scan flops")
    lengths = [len(names) for names in chains.values()]
    wanted_domains = re.findall(r"(\w+) \{([\d ]+)\}", setup["scan_domains"])
    for domain, numbers in wanted_domains:
        members = [int(n) for n in numbers.split()]
        check.expect(sorted(domains.get(domain, [])) == members, f"chains of {domain} are {domains.get(domain)}")
        sizes_of = [len(chains.get(n, [])) for n in members]
        check.expect(max(sizes_of) - min(sizes_of) <= max(1, 0.1 * max(sizes_of)), f"{domain} chain lengths {sizes_of}")

    sinks, drivers = {}, {}
    for net, terms in design["nets"].items():
        for term in terms:
            sinks.setdefault(term, net)
    loads = {net: terms for net, terms in design["nets"].items()}
    passes = ("BUF", "HB", "INV")

    def reach(net, seen=None):
        # pins reached from a net through buffers and inverters
        seen = seen or set()
        if net in seen:
            return set()
        seen.add(net)
        found = set(loads.get(net, []))
        for inst, pin in list(found):
            if inst != "PIN" and components.get(inst, {}).get("master", "").startswith(passes) and pin == "A":
                output = sinks.get((inst, "Y"))
                if output:
                    found |= reach(output, seen)
        return found

    for chain, names in sorted(chains.items()):
        start = sinks.get(("PIN", f"scan_in[{chain}]"))
        check.expect(start and (names[0], "SI") in reach(start), f"scan_in[{chain}] does not reach {names[0]}")
        broken = 0
        for current, following in zip(names, names[1:] + [None]):
            output = sinks.get((current, "QN"))
            target = (following, "SI") if following else ("PIN", f"scan_out[{chain}]")
            if not output or target not in reach(output):
                broken += 1
        check.expect(broken == 0, f"chain {chain}: {broken} broken links")
        enable = sinks.get(("PIN", "scan_en"))
        reached = reach(enable) if enable else set()
        off = sum(1 for name in names if (name, "SE") not in reached)
        check.expect(off == 0, f"chain {chain}: {off} flops without scan_en")

    print(f"{len(chains)} chains of {lengths} flops")
    if check.failures:
        print(f"check_floorplan: {check.failures} failures")
        sys.exit(1)
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
