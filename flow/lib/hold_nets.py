"""Routes a metal-only patch while every other net keeps its wires.

layered  lists the nets whose wires touch the given layers
scratch  writes a DEF for the patch route: the patch's nets lose their wires,
         every other signal net becomes a special net whose wires are special
         wires of the same rectangles, which the router treats as fixed
splice   puts the routed patch nets of the scratch DEF into the patched DEF
"""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def sections(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return text[:start + 1], text[start + 1:end + 1], text[end + 1:]


def entries(nets_section):
    """The NETS section's header line and its entries, by net name."""
    lines = nets_section.split("\n", 1)
    header, body = lines[0], lines[1]
    found = {}
    order = []
    for block in re.split(r"\n(?=\s*- )", "\n" + body):
        block = block.strip("\n")
        if not block.strip():
            continue
        name = block.split()[1]
        found[name] = block
        order.append(name)
    return header, found, order


def layer_widths(lef_text):
    widths = {}
    for match in re.finditer(r"LAYER (\S+)\s+TYPE ROUTING ;(.*?)END \1", lef_text, re.S):
        width = re.search(r"\n\s*WIDTH ([\d.]+) ;", match.group(2))
        if width:
            widths[match.group(1)] = round(float(width.group(1)) * 1000)
    return widths


def rule_widths(def_text):
    rules = {}
    for match in re.finditer(r"- (\S+)((?:\s+\+ LAYER \S+ WIDTH \d+[^\n]*)+)", def_text):
        rules[match.group(1)] = {layer: int(width) for layer, width in
                                 re.findall(r"LAYER (\S+) WIDTH (\d+)", match.group(2))}
    return rules


def wiring(block):
    """The net's connections and its wiring statements, one a path."""
    head, _, rest = block.partition("+ ROUTED")
    if not rest:
        return block.rstrip(" ;\n"), []
    paths = re.split(r"\n\s*NEW ", "ROUTED" + rest)
    connections = head.rstrip()
    return connections, [path.strip().rstrip(";").strip() for path in paths]


def path_layers(paths):
    """Metal layers of the wires, and cut layers of the vias (VIAnm is Vn)."""
    layers = set()
    for path in paths:
        words = path.split()
        layers.add(words[1] if words[0] == "ROUTED" else words[0])
        for lower in re.findall(r"\bVIA(\d)\d\b", path):
            layers.add("V" + lower)
    return layers


def special_shapes(path, widths, rule):
    """Special wiring of one regular path: wires with their ends extended by
    half a width, as a regular wire's are, patches as rectangles, and vias."""
    words = path.split()
    if words[0] == "ROUTED":
        words = words[1:]
    layer = words[0]
    taper = "TAPER" in words
    width = widths[layer] if taper or rule is None else rule.get(layer, widths[layer])
    text = " ".join(words[1:])
    out = []
    points = []
    x = y = None
    for token in re.finditer(r"\([^)]*\)|RECT\s*\([^)]*\)|[A-Za-z]\w*", text):
        item = token.group(0)
        if item.startswith("RECT"):
            dx1, dy1, dx2, dy2 = (int(value) for value in re.findall(r"-?\d+", item))
            out.append("+ RECT %s ( %d %d ) ( %d %d )" % (layer, x + dx1, y + dy1, x + dx2, y + dy2))
        elif item.startswith("("):
            match = POINT.match(item)
            px = x if match.group(1) == "*" else int(match.group(1))
            py = y if match.group(2) == "*" else int(match.group(2))
            extension = width // 2 if match.group(3) is None else int(match.group(3))
            points.append((px, py, extension))
            x, y = px, py
        elif item in ("TAPER", "TAPERRULE", "MASK", "VIRTUAL", "STYLE"):
            continue
        else:
            out.append("NEW %s 0 ( %d %d ) %s" % (layer, x, y, item))
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        if x1 == x2:
            low, high = sorted([(y1, e1), (y2, e2)])
            out.append("NEW %s %d ( %d %d ) ( %d %d )" % (layer, width, x1, low[0] - low[1], x1, high[0] + high[1]))
        else:
            low, high = sorted([(x1, e1), (x2, e2)])
            out.append("NEW %s %d ( %d %d ) ( %d %d )" % (layer, width, low[0] - low[1], y1, high[0] + high[1], y1))
    if len(points) == 1 and not out:
        px, py, extension = points[0]
        out.append("+ RECT %s ( %d %d ) ( %d %d )" % (layer, px - extension, py - width // 2, px + extension, py + width // 2))
    return out


def special_entry(block, widths, rules):
    connections, paths = wiring(block)
    use = re.search(r"\+ USE (\w+)", block)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", block)
    rule = rules.get(rule.group(1)) if rule else None
    connections = re.sub(r"\s*\+ (USE|NONDEFAULTRULE|SOURCE|WEIGHT) \S+", "", connections)
    shapes = []
    for path in paths:
        shapes += special_shapes(path, widths, rule)
    lines = [connections + (" + USE %s" % use.group(1) if use else "")]
    rects = [shape for shape in shapes if shape.startswith("+ RECT")]
    wires = [shape for shape in shapes if not shape.startswith("+ RECT")]
    if wires:
        first = wires[0].replace("NEW", "+ ROUTED", 1)
        lines.append("      " + first)
        lines += ["      " + wire for wire in wires[1:]]
    lines += ["      " + rect for rect in rects]
    return "\n".join(lines) + " ;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["layered", "scratch", "splice"])
    parser.add_argument("--def", dest="def_file", required=True, help="the patched (or start) DEF")
    parser.add_argument("--nets", help="file of the patch's nets")
    parser.add_argument("--layers", nargs="*", default=[], help="layers and vias, for layered")
    parser.add_argument("--lef", help="technology LEF, for the wire widths")
    parser.add_argument("--routed", help="the scratch DEF after the patch route, for splice")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    before, nets_section, after = sections(text)
    header, found, order = entries(nets_section)

    if args.action == "layered":
        wanted = set(args.layers)
        with open(args.out, "w") as out:
            for name in order:
                if path_layers(wiring(found[name])[1]) & wanted:
                    out.write(name + "\n")
        return 0

    patch = [line.split()[0] for line in open(args.nets) if line.strip()]
    missing = [name for name in patch if name not in found]
    if missing:
        print("hold_nets: patch nets not in %s: %s" % (args.def_file, " ".join(missing)), file=sys.stderr)
        return 1

    if args.action == "scratch":
        widths = layer_widths(open(args.lef).read())
        rules = rule_widths(text)
        kept = []
        held = []
        for name in order:
            block = found[name]
            if name in patch:
                kept.append(wiring(block)[0].rstrip() + " ;")
            else:
                held.append(special_entry(block, widths, rules))
        nets = "NETS %d ;\n" % len(kept) + "\n".join(kept) + "\n"
        match = re.search(r"SPECIALNETS (\d+) ;", before + after)
        count = int(match.group(1)) + len(held)
        special_end = after.index("END SPECIALNETS") if "END SPECIALNETS" in after else None
        if special_end is None:
            special_end = before.index("END SPECIALNETS")
            before = (before[:special_end] + "\n".join(held) + "\n" + before[special_end:])
            before = before.replace(match.group(0), "SPECIALNETS %d ;" % count, 1)
        else:
            after = after[:special_end] + "\n".join(held) + "\n" + after[special_end:]
            after = after.replace(match.group(0), "SPECIALNETS %d ;" % count, 1)
        open(args.out, "w").write(before + nets + after)
        print("hold_nets: %d nets held as special, %d patch nets free" % (len(held), len(kept)))
        return 0

    routed = open(args.routed).read()
    _, routed_section, _ = sections(routed)
    _, routed_found, _ = entries(routed_section)
    for name in patch:
        if name not in routed_found:
            print("hold_nets: patch net %s missing from the routed DEF" % name, file=sys.stderr)
            return 1
        found[name] = routed_found[name]
    nets = header + "\n" + "\n".join(found[name] for name in order) + "\n"
    open(args.out, "w").write(before + nets + after)
    print("hold_nets: %d patch nets spliced into %d" % (len(patch), len(order)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
