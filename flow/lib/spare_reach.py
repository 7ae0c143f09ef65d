"""Reach of spare cells over a laid-out top.

A net is covered when a spare buffer's input lies within the reach of its
driver: the longest tap with which the net stays within the bound (75 ps) at
SS. Transitions come from the kit's Liberty tables and the platform's wire
estimate (signal 32.3 ohm and 0.173 fF a micron, clock 51.4 ohm and 0.145 fF):
the driver's output transition at its present load plus the tap's wire and
input pin, degraded along the wire by its Elmore delay (ln 9 times the delay,
added in quadrature).
"""

import argparse
import bisect
import gzip
import math
import re
import sys
from collections import defaultdict, deque

import numpy

SIGNAL_WIRE = (0.0323151, 0.173323)
CLOCK_WIRE = (0.0513971, 0.144549)
LN9 = math.log(9.0)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
LENGTHS = numpy.arange(0.0, 300.0, 0.25)


class Liberty:
    """Pin capacitances and transition and delay tables of the cells used."""

    def __init__(self, paths, wanted):
        self.cells = {}
        self.cache = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for match in re.finditer(r"\bcell \(([\w]+)\) \{", text):
                name = match.group(1)
                if name in wanted and name not in self.cells:
                    self.cells[name] = self.parse_cell(text, match.end())
        missing = sorted(set(wanted) - set(self.cells))
        if missing:
            raise SystemExit(f"error: no Liberty for {', '.join(missing)}")

    @staticmethod
    def block(text, start):
        depth = 1
        index = start
        while depth:
            next_open = text.find("{", index)
            next_close = text.find("}", index)
            if next_close < 0:
                raise SystemExit("error: unbalanced Liberty block")
            if 0 <= next_open < next_close:
                depth += 1
                index = next_open + 1
            else:
                depth -= 1
                index = next_close + 1
        return text[start:index - 1]

    @staticmethod
    def numbers(text):
        return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]

    def parse_cell(self, text, start):
        body = self.block(text, start)
        cell = {"capacitance": {}, "arcs": defaultdict(list)}
        for match in re.finditer(r"\bpin \((\w+)\) \{", body):
            pin = match.group(1)
            pin_body = self.block(body, match.end())
            found = re.search(r"\n\s*capacitance : ([\d.]+);", pin_body)
            if found:
                cell["capacitance"][pin] = float(found.group(1))
            for timing in re.finditer(r"\btiming \(\) \{", pin_body):
                timing_body = self.block(pin_body, timing.end())
                related = re.search(r'related_pin : "(\w+)"', timing_body).group(1)
                arc = {"related": related}
                for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                    found = re.search(table + r" \(\w+\) \{", timing_body)
                    if not found:
                        continue
                    table_body = self.block(timing_body, found.end())
                    index_1 = self.numbers(re.search(r'index_1 \("([^"]*)"\)', table_body).group(1))
                    index_2 = self.numbers(re.search(r'index_2 \("([^"]*)"\)', table_body).group(1))
                    values = self.numbers(re.search(r"values \((.*?)\);", table_body, re.S).group(1))
                    if len(values) != len(index_1) * len(index_2):
                        raise SystemExit(f"error: table {table} of pin {pin} does not parse")
                    arc[table] = (index_1, index_2, values)
                cell["arcs"][pin].append(arc)
        return cell

    @staticmethod
    def lookup(table, slew, load):
        index_1, index_2, values = table

        def bracket(axis, value):
            position = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
            low, high = axis[position - 1], axis[position]
            return position - 1, (value - low) / (high - low)

        row, row_weight = bracket(index_1, slew)
        column, column_weight = bracket(index_2, load)
        width = len(index_2)

        def value(i, j):
            return values[i * width + j]

        low = value(row, column) * (1 - column_weight) + value(row, column + 1) * column_weight
        high = value(row + 1, column) * (1 - column_weight) + value(row + 1, column + 1) * column_weight
        return low * (1 - row_weight) + high * row_weight

    def curves(self, master, pin, slew, kinds):
        """Tables at one input transition, as functions of the load."""
        key = (master, pin, round(slew, 2), kinds)
        if key not in self.cache:
            found = []
            for arc in self.cells[master]["arcs"][pin]:
                for kind in kinds:
                    if kind in arc:
                        index_1, index_2, values = arc[kind]
                        width = len(index_2)
                        found.append((numpy.array(index_2), numpy.array(
                            [numpy.interp(slew, index_1, values[column::width]) for column in range(width)])))
            self.cache[key] = found
        return self.cache[key]

    def output(self, master, pin, slew, load, kinds):
        load = numpy.asarray(load, dtype=float)
        worst = numpy.zeros(load.shape)
        for loads, values in self.curves(master, pin, slew, kinds):
            inside = numpy.interp(load, loads, values)
            low = values[0] + (load - loads[0]) * (values[1] - values[0]) / (loads[1] - loads[0])
            high = values[-1] + (load - loads[-1]) * (values[-1] - values[-2]) / (loads[-1] - loads[-2])
            value = numpy.where(load < loads[0], low, numpy.where(load > loads[-1], high, inside))
            worst = numpy.maximum(worst, value)
        return worst

    def transition(self, master, pin, slew, load):
        return self.output(master, pin, slew, load, ("rise_transition", "fall_transition"))

    def delay(self, master, pin, slew, load):
        return self.output(master, pin, slew, load, ("cell_rise", "cell_fall"))

    def input_capacitance(self, master, pin):
        return self.cells[master]["capacitance"].get(pin, 0.0)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def xy(text):
    x, y = text.split(",")
    return float(x), float(y)


class Design:
    """The query of a placed top: rows, cells and the nets of its own cells."""

    def __init__(self, path):
        self.rows = []
        self.insts = {}
        self.nets = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "row" and len(fields) == 6:
                    self.rows.append((*map(float, fields[1:5]), fields[5]))
                elif fields[0] == "inst" and len(fields) == 11:
                    name, master, kind = fields[1:4]
                    self.insts[name] = {
                        "master": master, "kind": kind, "box": tuple(map(float, fields[4:8])),
                        "clock": fields[8], "inputs": fields[9].split(), "outputs": fields[10].split()}
                elif fields[0] == "net" and len(fields) == 11:
                    name, sig_type, driver, master, place, input_slew, capacitance, slew, hold = fields[1:10]
                    loads = []
                    for load in fields[10].split():
                        pin, _, where = load.rpartition("@")
                        loads.append((pin, xy(where)))
                    self.nets[name] = {
                        "type": sig_type, "driver": driver, "master": master, "place": xy(place),
                        "input_slew": float(input_slew), "capacitance": float(capacitance), "slew": float(slew),
                        "hold": float(hold), "loads": loads}
                else:
                    raise SystemExit(f"error: {path}:{number} does not parse")
        if not self.rows or not self.nets:
            raise SystemExit(f"error: {path} holds no rows or no nets")


def spare_clusters(design):
    """Spare cells by cluster, from their instance names."""
    clusters = defaultdict(list)
    for name, inst in design.insts.items():
        found = re.fullmatch(r"spare_(\w+?)_(\d+)", name)
        if found:
            clusters[found.group(1)].append(name)
    return clusters


def classify(design, spares):
    """Each net's kind, by what drives it and which registers it feeds."""
    driver_of = {}
    for name, inst in design.insts.items():
        for net in inst["outputs"]:
            driver_of[net] = name

    def sequential(name):
        return bool(SEQUENTIAL.match(design.insts[name]["master"]))

    # combinational fan-in of the register block's registers
    cones = {"read path": set(), "decode": set()}
    for name, inst in design.insts.items():
        if not name.startswith("u_top_regs.") or not sequential(name):
            continue
        cone = cones["read path" if name.startswith("u_top_regs.regs_rdata") else "decode"]
        queue = deque(inst["inputs"])
        while queue:
            net = queue.popleft()
            if net in cone or net not in driver_of:
                continue
            source = driver_of[net]
            if sequential(source) or design.insts[source]["kind"] != "cell":
                continue
            cone.add(net)
            queue.extend(design.insts[source]["inputs"])

    # the reset tree behind the synchronizers, through buffers and inverters
    reset = set()
    queue = deque(net for name, inst in design.insts.items() if name.startswith("u_reset_sync")
                  for net in inst["outputs"])
    users = defaultdict(list)
    for name, inst in design.insts.items():
        for net in inst["inputs"]:
            users[net].append(name)
    while queue:
        net = queue.popleft()
        if net in reset:
            continue
        reset.add(net)
        for user in users[net]:
            if PASS_THROUGH.match(design.insts[user]["master"]):
                queue.extend(design.insts[user]["outputs"])

    kinds = {}
    for name, net in design.nets.items():
        driver = net["driver"].rpartition("/")[0]
        master = net["master"]
        if driver in spares or master.startswith("TIE"):
            kinds[name] = "constant or spare"
        elif net["type"] == "CLOCK" or name.startswith("clknet_") or master.startswith("ICG"):
            kinds[name] = "clock"
        elif name in reset:
            kinds[name] = "reset"
        elif SEQUENTIAL.match(master):
            kinds[name] = "solver state" if driver.startswith("u_solver.") else "register output"
        elif name in cones["read path"]:
            kinds[name] = "read path"
        elif name in cones["decode"]:
            kinds[name] = "decode"
        else:
            kinds[name] = "other logic"
    return kinds


REQUIRED = ("register output", "solver state", "decode", "reset", "read path")


class Reach:
    def __init__(self, liberty, bound, buffer_master):
        self.liberty = liberty
        self.bound = bound
        self.tap_pin = liberty.input_capacitance(buffer_master, "A")

    def estimate(self, net, length, wire=SIGNAL_WIRE, tap_pin=None, pin=None):
        """Worst transition of a net with a tap of this length from its driver."""
        resistance, capacitance = wire
        tap_pin = self.tap_pin if tap_pin is None else tap_pin
        pin = pin or net["driver"].rpartition("/")[2]
        length = numpy.asarray(length, dtype=float)
        before = self.liberty.transition(net["master"], pin, net["input_slew"], net["capacitance"])
        added = capacitance * length + tap_pin
        after = self.liberty.transition(net["master"], pin, net["input_slew"], net["capacitance"] + added)
        elmore = resistance * length * (capacitance * length / 2 + tap_pin)
        at_tap = numpy.hypot(after, LN9 * elmore)
        return numpy.maximum(net["slew"] + after - before, at_tap)

    def length(self, net, wire=SIGNAL_WIRE, tap_pin=None, bound=None, pin=None):
        """Longest tap within the bound, in steps of 0.25 um; -1 where no tap fits at all."""
        bound = self.bound if bound is None else bound
        within = self.estimate(net, LENGTHS, wire, tap_pin, pin) <= bound
        if not within[0]:
            return -1.0
        return float(LENGTHS[len(within) - 1 if within.all() else int(numpy.argmin(within)) - 1])

    def hop(self, buffer_master):
        """A spare buffer driving another spare buffer's input, arriving at the bound."""
        net = {"master": buffer_master, "input_slew": self.bound, "capacitance": 0.0, "slew": 0.0,
               "driver": "hop/Y"}
        return self.length(net)


def lef_widths(paths):
    widths = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY", text, re.S):
            widths[name] = float(width)
    return widths


def leaves(design, layered):
    """Clock leaf nets free of the kept layers, by clock."""
    found = defaultdict(list)
    for name, net in design.nets.items():
        match = re.fullmatch(r"clknet_leaf_\d+_(\w+)", name)
        if match and name not in layered and not any(
                design.insts.get(pin.rpartition("/")[0], {}).get("kind") == "macro" for pin, _ in net["loads"]):
            found[match.group(1)].append(name)
    return {clock: Leaves(design, names) for clock, names in found.items()}


class Leaves:
    """Clock leaf nets with their sinks' places, for quick nearest-sink queries."""

    def __init__(self, design, names):
        self.names = list(names)
        self.nets = [design.nets[name] for name in self.names]
        self.sinks = [numpy.array([where for _, where in net["loads"]]) for net in self.nets]


def flop_leaf(reach, liberty, leaves, place, flop_master):
    """The best clock leaf for a spare flop at this place: figures, or None."""
    clock_pin = liberty.input_capacitance(flop_master, "CLK")
    resistance, capacitance = CLOCK_WIRE
    best = None
    for name, net, sinks in zip(leaves.names, leaves.nets, leaves.sinks):
        length = float(numpy.abs(sinks - numpy.asarray(place)).sum(axis=1).min())
        if length > LENGTHS[-1]:
            continue
        transition = float(reach.estimate(net, length, CLOCK_WIRE, clock_pin))
        pin = net["driver"].rpartition("/")[2]
        added = capacitance * length + clock_pin
        shift = float(liberty.delay(net["master"], pin, net["input_slew"], net["capacitance"] + added)
                      - liberty.delay(net["master"], pin, net["input_slew"], net["capacitance"]))
        if transition <= reach.clock_bound and net["hold"] - shift >= 0:
            figures = (length, name, transition, shift, net["hold"])
            if best is None or figures < best:
                best = figures
    return best


class Registers:
    """The top's own registers and their clocks, for the one nearest a place."""

    def __init__(self, design):
        names = [name for name, inst in design.insts.items()
                 if inst["kind"] == "cell" and inst["clock"] != "-" and not name.startswith("spare_")]
        boxes = numpy.array([design.insts[name]["box"] for name in names])
        self.places = numpy.stack([(boxes[:, 0] + boxes[:, 2]) / 2, (boxes[:, 1] + boxes[:, 3]) / 2], axis=1)
        self.clocks = [re.sub(r"^clknet_\w+_\d+_(\w+)$", r"\1", design.insts[name]["clock"]) for name in names]

    def clock(self, place):
        return self.clocks[int(numpy.abs(self.places - numpy.asarray(place)).sum(axis=1).argmin())]


def connected(places, reaches):
    """Components of clusters joined where both ends reach the other."""
    names = list(places)
    component = {name: index for index, name in enumerate(names)}
    edges = []
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            distance = manhattan(places[first], places[second])
            edges.append((distance, first, second))
    edges.sort()
    tree = []

    def root(name):
        while component[name] != component[names[component[name]]]:
            component[name] = component[names[component[name]]]
        return names[component[name]]

    parent = {name: name for name in names}

    def find(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for distance, first, second in edges:
        if find(first) != find(second):
            parent[find(first)] = find(second)
            tree.append((distance, first, second, min(reaches[first], reaches[second])))
    return tree


def setup(arguments):
    if not arguments.liberty:
        raise SystemExit("error: no Liberty given")
    design = Design(arguments.query)
    layered = set()
    if arguments.layered:
        with open(arguments.layered) as handle:
            layered = set(handle.read().split())
    masters = {net["master"] for net in design.nets.values()} | set(arguments.masters) \
        | {inst["master"] for name, inst in design.insts.items() if name.startswith("spare_")}
    liberty = Liberty(arguments.liberty, masters)
    reach = Reach(liberty, arguments.bound, arguments.tap_buffer)
    reach.clock_bound = arguments.clock_bound
    return design, layered, liberty, reach


def cover(design, reach, kinds, least_tap):
    """Each net's tap reach, in microns from its driver; -1 where it is shorter
    than the least tap (by default 1.5 um, about the wire from a driver's pin
    to a buffer's input in the next free sites of its row or the row above),
    so the net has no headroom."""
    lengths = {}
    for name, net in design.nets.items():
        if kinds[name] in REQUIRED or kinds[name] == "other logic":
            length = reach.length(net)
            lengths[name] = length if length >= least_tap else -1.0
    return lengths


def reach_table(reach, liberty, masters):
    lines = []
    for master in masters:
        pin = "QN" if master.startswith(("DFF", "SDF")) else "Y"
        for load in (1.0, 4.0):
            net = {"master": master, "input_slew": 20.0, "capacitance": load, "slew": 0.0, "driver": f"x/{pin}"}
            net["slew"] = liberty.transition(master, pin, 20.0, load)
            lines.append(f"reach {master:24s} at {load:3.1f} fF: {reach.length(net):6.1f} um")
    return lines


def check(arguments):
    design, layered, liberty, reach = setup(arguments)
    clusters = spare_clusters(design)
    spares = {name for names in clusters.values() for name in names}
    kinds = classify(design, spares)
    lengths = cover(design, reach, kinds, arguments.least_tap)
    buffers = [design.insts[name] for name in spares if design.insts[name]["master"].startswith("BUF")]
    taps = [((inst["box"][0] + inst["box"][2]) / 2, (inst["box"][1] + inst["box"][3]) / 2) for inst in buffers]
    if not taps:
        print("spare reach: no spare buffer in the layout")
    failures = 0
    totals = defaultdict(lambda: [0, 0, 0])
    misses = []
    for name, length in sorted(lengths.items()):
        net = design.nets[name]
        nearest = min((manhattan(net["place"], tap) for tap in taps), default=math.inf)
        kind = kinds[name]
        totals[kind][0] += 1
        if length < 0:
            totals[kind][2] += 1
            if kind in REQUIRED:
                misses.append(f"no room  {kind:16s} {name} ({net['driver']} {net['master']}, {net['slew']:.1f} ps now)")
        elif nearest <= length:
            totals[kind][1] += 1
        elif kind in REQUIRED:
            failures += 1
            misses.append(f"MISS     {kind:16s} {name} ({net['driver']} {net['master']}, {net['slew']:.1f} ps now): "
                          f"reach {length:.1f} um, nearest spare buffer {nearest:.1f} um")
    print(f"spare reach: {len(clusters)} clusters, {len(spares)} cells, bound {reach.bound:.0f} ps at SS")
    for kind in REQUIRED + ("other logic",):
        total, covered, no_room = totals[kind]
        share = 100.0 * covered / max(total - no_room, 1)
        print(f"cover {kind:16s} {covered:5d} of {total - no_room:5d} ({share:5.1f}%), {no_room} without room for a tap"
              + ("" if kind in REQUIRED else ", recorded only"))
    for kind in sorted(set(kinds.values()) - set(REQUIRED) - {"other logic"}):
        print(f"not counted {kind:16s} {sum(1 for value in kinds.values() if value == kind)} nets")
    for line in misses:
        print(line)

    # spare flops and their clock leaves: clk always, and the clock of the
    # nearest register where that is another domain (hclk by the AHB slave)
    clocks = leaves(design, layered)
    registers = Registers(design)
    released = set(arguments.released_clusters)
    for cluster, names in sorted(clusters.items(), key=lambda item: int(item[0]) if item[0].isdigit() else item[0]):
        for name in sorted(names):
            inst = design.insts[name]
            if not SEQUENTIAL.match(inst["master"]):
                continue
            place = ((inst["box"][0] + inst["box"][2]) / 2, (inst["box"][1] + inst["box"][3]) / 2)
            for wanted in sorted({"clk", registers.clock(place)}):
                found = flop_leaf(reach, liberty, clocks[wanted], place, inst["master"]) if wanted in clocks else None
                if found:
                    length, leaf, transition, shift, hold = found
                    print(f"flop {name} ({wanted}): {leaf}, {length:.1f} um added, clock {transition:.1f} ps, "
                          f"shift {shift:.2f} ps against hold {hold:.1f} ps")
                elif cluster in released:
                    print(f"flop {name} ({wanted}): no {wanted} leaf in reach within {reach.clock_bound:.0f} ps "
                          f"and hold; a released cluster, kept in place and not counted")
                else:
                    failures += 1
                    print(f"FLOP {name} ({wanted}): no {wanted} leaf in reach within {reach.clock_bound:.0f} ps and hold")

    # hops between clusters on their strongest buffers
    places = {}
    hops = {}
    for cluster, names in clusters.items():
        boxes = [design.insts[name]["box"] for name in names]
        places[cluster] = (sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes),
                           sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes))
        strongest = [design.insts[name]["master"] for name in names if design.insts[name]["master"].startswith("BUF")]
        hops[cluster] = max((reach.hop(master) for master in strongest), default=0.0)
    for distance, first, second, limit in connected(places, hops):
        verdict = "hop" if distance <= limit else "HOP OVER"
        if distance > limit:
            failures += 1
        print(f"{verdict} {first} - {second}: {distance:.1f} um, reach {limit:.1f} um")
    print(f"spare reach: {'FAIL' if failures else 'PASS'} ({failures} misses)")
    return 1 if failures else 0


def free_places(design, width, step):
    """Left ends of every free run of the rows that holds this width, at this step."""
    occupied = defaultdict(list)
    for inst in design.insts.values():
        if inst["kind"] not in ("filler", "macro"):
            occupied[round(inst["box"][1], 3)].append((inst["box"][0], inst["box"][2]))
    macros = [inst["box"] for inst in design.insts.values() if inst["kind"] == "macro"]
    places = []
    for left, bottom, right, top, orient in design.rows:
        blocked = [span for span in occupied[round(bottom, 3)] if span[0] < right and span[1] > left]
        blocked += [(box[0], box[2]) for box in macros
                    if box[1] < top and box[3] > bottom and box[0] < right and box[2] > left]
        blocked.sort()
        cursor = left
        for begin, end in blocked + [(right, right)]:
            x = cursor
            while x + width <= begin + 1e-6:
                places.append((x, bottom, orient))
                x += step
            cursor = max(cursor, end)
    return places


class Places:
    """Free places of one kind of cluster, taken one by one."""

    def __init__(self, design, masters, widths, offset_master, step):
        self.masters = masters
        self.width = sum(widths[master] for master in masters)
        offset = masters.index(offset_master)
        self.offset = sum(widths[master] for master in masters[:offset]) + widths[offset_master] / 2
        self.rows = free_places(design, self.width, step)
        self.points = numpy.array([(x + self.offset, bottom + 0.135) for x, bottom, _ in self.rows])
        self.open = numpy.ones(len(self.rows), dtype=bool)

    def take(self, index, others):
        x, bottom, _ = self.rows[index]
        for places in others:
            same = numpy.array([abs(row[1] - bottom) < 0.01 for row in places.rows])
            lefts = numpy.array([row[0] for row in places.rows])
            places.open &= ~(same & (lefts < x + self.width) & (lefts + places.width > x))


def plan(arguments):
    design, layered, liberty, reach = setup(arguments)
    clusters = spare_clusters(design)
    spares = {name for names in clusters.values() for name in names}
    kinds = classify(design, spares)
    widths = lef_widths(arguments.lef)
    full = Places(design, arguments.masters, widths, arguments.tap_buffer, arguments.step)
    taps = Places(design, arguments.tap_masters, widths, arguments.tap_buffer, 4 * arguments.site)
    hops = Places(design, arguments.hop_masters, widths, arguments.hop_buffer, 4 * arguments.site)
    kinds_of_places = [full, taps, hops]
    print(f"plan: free places for {len(full.rows)} full clusters ({full.width:.3f} um), "
          f"{len(taps.rows)} tap points ({taps.width:.3f} um), {len(hops.rows)} hop points ({hops.width:.3f} um)")

    # required nets, each planned a little inside its reach for the tap's pin
    # and the route's detour, with release 1.1's spare buffers' cover first
    lengths = cover(design, reach, kinds, arguments.least_tap)
    required = [name for name, length in lengths.items() if kinds[name] in REQUIRED and length >= 0]
    drivers = numpy.array([design.nets[name]["place"] for name in required])
    reaches = numpy.maximum(numpy.array([lengths[name] for name in required]) - arguments.margin, 0.0)
    old_taps = [((inst["box"][0] + inst["box"][2]) / 2, (inst["box"][1] + inst["box"][3]) / 2)
                for inst in (design.insts[name] for name in spares) if inst["master"].startswith("BUF")]
    uncovered = numpy.ones(len(required), dtype=bool)
    for tap in old_taps:
        uncovered &= numpy.abs(drivers - tap).sum(axis=1) > reaches
    print(f"plan: {len(required)} required nets, {int(uncovered.sum())} beyond release 1.1's spare buffers")

    # Tap points, hardest net first: of the free places within its reach, the
    # one that covers most nets still uncovered. A net with no free place
    # inside the margin takes one within its whole reach, and a net with none
    # there stays uncovered.
    full_reaches = numpy.array([lengths[name] for name in required])
    chosen = []
    unplaced = numpy.zeros(len(required), dtype=bool)
    for index in numpy.argsort(reaches, kind="stable"):
        if not uncovered[index]:
            continue
        distances = numpy.abs(taps.points - drivers[index]).sum(axis=1)
        near = numpy.flatnonzero(taps.open & (distances <= reaches[index]))
        if not len(near):
            near = numpy.flatnonzero(taps.open & (distances <= full_reaches[index]))
            if len(near):
                best = int(near[int(distances[near].argmin())])
                taps.take(best, kinds_of_places)
                chosen.append(("tap", best))
                uncovered &= numpy.abs(drivers - taps.points[best]).sum(axis=1) > reaches
                uncovered[index] = False
                print(f"plan: {required[index]} ({kinds[required[index]]}) tapped {distances[best]:.1f} um away, "
                      f"inside its reach of {full_reaches[index]:.1f} um but not its margin")
                continue
            print(f"plan: no free place within {full_reaches[index]:.1f} um of {required[index]} ({kinds[required[index]]})")
            uncovered[index] = False
            unplaced[index] = True
            continue
        distance = numpy.abs(taps.points[near][:, None, :] - drivers[None, uncovered, :]).sum(axis=2)
        gains = (distance <= reaches[None, uncovered]).sum(axis=1)
        best = int(near[int(gains.argmax())])
        taps.take(best, kinds_of_places)
        chosen.append(("tap", best))
        uncovered &= numpy.abs(drivers - taps.points[best]).sum(axis=1) > reaches
    print(f"plan: {len(chosen)} tap points")

    # Full clusters: a gate mix, a hold cell, a strong buffer and a flop within
    # a share of a tap buffer's hop of every tap point (by default half, so
    # that the gate's output has the rest of a hop to its load), each flop
    # within reach of a clock leaf of its neighbourhood's clock.
    clocks = leaves(design, layered)
    registers = Registers(design)
    flop = next(master for master in arguments.masters if SEQUENTIAL.match(master))

    def qualifies(index):
        place = full.points[index]
        return all(wanted in clocks and flop_leaf(reach, liberty, clocks[wanted], place, flop) is not None
                   for wanted in {"clk", registers.clock(place)})

    tap_hop = reach.hop(arguments.tap_buffer)
    strong_hop = reach.hop(arguments.hop_buffer)
    old_places = {name: tuple(numpy.mean([[(design.insts[n]["box"][0] + design.insts[n]["box"][2]) / 2,
                                           (design.insts[n]["box"][1] + design.insts[n]["box"][3]) / 2]
                                          for n in names], axis=0)) for name, names in clusters.items()}
    served = numpy.array([taps.points[index] for kind, index in chosen])
    serve = tap_hop * arguments.serve
    unserved = numpy.ones(len(served), dtype=bool)
    refused = set()
    while unserved.any():
        distance = numpy.abs(full.points[:, None, :] - served[None, unserved, :]).sum(axis=2)
        gains = (distance <= serve).sum(axis=1) * full.open
        for index in refused:
            gains[index] = 0
        best = None
        for index in numpy.argsort(-gains, kind="stable"):
            if gains[index] == 0:
                break
            if qualifies(int(index)):
                best = int(index)
                break
            refused.add(int(index))
        if best is None:
            for point in served[unserved]:
                print(f"plan: no qualifying full cluster within {serve:.1f} um of the tap point at "
                      f"{point[0]:.3f} {point[1]:.3f}")
            break
        full.take(best, kinds_of_places)
        chosen.append(("full", best))
        unserved &= numpy.abs(served - full.points[best]).sum(axis=1) > serve
    print(f"plan: {sum(1 for kind, _ in chosen if kind == 'full')} full clusters, each tap point within {serve:.1f} um "
          f"of one (tap buffer hop {tap_hop:.1f} um)")

    # full clusters among the registers of the other clocks (hclk: the AHB
    # slave and the configuration bridge), their flops on that clock's leaves
    for other in sorted(set(registers.clocks) - {"clk"}):
        points = registers.places[[clock == other for clock in registers.clocks]]
        unserved = numpy.ones(len(points), dtype=bool)
        for kind, index in chosen:
            if kind == "full" and registers.clock(full.points[index]) == other:
                unserved &= numpy.abs(points - full.points[index]).sum(axis=1) > serve
        refused = set()
        while unserved.any():
            distance = numpy.abs(full.points[:, None, :] - points[None, unserved, :]).sum(axis=2)
            gains = (distance <= serve).sum(axis=1) * full.open
            best = None
            for index in numpy.argsort(-gains, kind="stable"):
                if gains[index] == 0:
                    break
                if int(index) not in refused and registers.clock(full.points[index]) == other \
                        and qualifies(int(index)):
                    best = int(index)
                    break
                refused.add(int(index))
            if best is None:
                print(f"plan: {int(unserved.sum())} {other} registers without a full cluster on {other} in reach")
                break
            full.take(best, kinds_of_places)
            chosen.append(("full", best))
            unserved &= numpy.abs(points - full.points[best]).sum(axis=1) > serve
            print(f"plan: full cluster on {other} at {full.rows[best][0]:.3f} {full.rows[best][1]:.3f}")

    # hop points where two clusters lie beyond the reach of their buffers, a
    # share of it kept back since a cluster's place is its cells' mean
    reach_of = {"full": strong_hop, "tap": tap_hop, "hop": strong_hop}
    source = {"full": full, "tap": taps, "hop": hops}
    while True:
        cluster_places = {f"old{name}": place for name, place in old_places.items()}
        cluster_reach = {f"old{name}": max((reach.hop(design.insts[n]["master"]) for n in clusters[name]
                                            if design.insts[n]["master"].startswith("BUF")), default=0.0)
                         for name in old_places}
        for number, (kind, index) in enumerate(chosen):
            cluster_places[f"{kind}{number}"] = tuple(source[kind].points[index])
            cluster_reach[f"{kind}{number}"] = reach_of[kind]
        gaps = [edge for edge in connected(cluster_places, cluster_reach) if edge[0] > arguments.hop_share * edge[3]]
        if not gaps:
            break
        distance, first, second, limit = gaps[0]
        begin, end = numpy.array(cluster_places[first]), numpy.array(cluster_places[second])
        score = numpy.maximum(numpy.abs(hops.points - begin).sum(axis=1), numpy.abs(hops.points - end).sum(axis=1))
        score[~hops.open] = numpy.inf
        best = int(score.argmin())
        if not score[best] < distance:
            raise SystemExit(f"error: no free place for a hop between {first} and {second}")
        hops.take(best, kinds_of_places)
        chosen.append(("hop", best))
        print(f"plan: hop point at {hops.rows[best][0]:.3f} {hops.rows[best][1]:.3f} between {first} and {second} "
              f"({distance:.1f} um, reach {limit:.1f})")

    with open(arguments.out, "w") as handle:
        handle.write("# spare clusters placed by reach: number, left, row, orientation, kind;"
                     " written by flow/lib/spare_reach.py plan\n")
        for number, (kind, index) in enumerate(chosen, arguments.first):
            x, bottom, orient = source[kind].rows[index]
            handle.write(f"{number} {x:.3f} {bottom:.3f} {orient} {kind}\n")
    counts = {kind: sum(1 for chosen_kind, _ in chosen if chosen_kind == kind) for kind in ("full", "tap", "hop")}
    cells = counts["full"] * len(full.masters) + counts["tap"] * len(taps.masters) + counts["hop"] * len(hops.masters)
    print(f"plan: {len(chosen)} clusters ({counts['full']} full, {counts['tap']} tap, {counts['hop']} hop), {cells} cells, "
          f"{int(uncovered.sum() + unplaced.sum())} required nets left uncovered")
    return 0


def trial(arguments):
    """Each net of a routed trial: the patch stage's estimate against the routed transition."""
    design = Design(arguments.query)
    estimates = []
    with open(arguments.record) as handle:
        for line in handle:
            found = re.match(r"net (\S+)\s+(\S+)\s+(\d+) pins\s+([\d.]+) um\s+([\d.]+) ps", line)
            if found:
                estimates.append((found.group(1), found.group(2), int(found.group(3)), float(found.group(4)),
                                  float(found.group(5))))
    if not estimates:
        raise SystemExit(f"error: no net lines in {arguments.record}")
    print(f"{'net':24s} {'driver':24s} {'pins':>4s} {'span um':>8s} {'estimated ps':>12s} {'routed ps':>10s} {'ratio':>6s}")
    over = 0
    ratios = []
    for name, master, pins, span, estimate in estimates:
        if name not in design.nets:
            raise SystemExit(f"error: net {name} is not in the routed query")
        routed = design.nets[name]["slew"]
        ratio = routed / estimate if estimate > 0 else float("nan")
        ratios.append(ratio)
        over += routed > arguments.limit
        print(f"{name:24s} {master:24s} {pins:4d} {span:8.1f} {estimate:12.1f} {routed:10.1f} {ratio:6.2f}"
              + ("  over" if routed > arguments.limit else ""))
    print(f"ratio of routed to estimated transition: mean {numpy.nanmean(ratios):.2f}, worst {numpy.nanmax(ratios):.2f}")
    print(f"trial: {over} of {len(estimates)} nets over {arguments.limit:.0f} ps at SS after routing")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["plan", "check", "table", "trial"])
    parser.add_argument("--query", required=True)
    parser.add_argument("--record")
    parser.add_argument("--limit", type=float, default=90.0)
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--layered")
    parser.add_argument("--bound", type=float, default=75.0)
    parser.add_argument("--least-tap", type=float, default=1.5)
    parser.add_argument("--serve", type=float, default=0.5)
    parser.add_argument("--hop-share", type=float, default=0.95)
    parser.add_argument("--margin", type=float, default=0.5)
    parser.add_argument("--clock-bound", type=float, default=60.0)
    parser.add_argument("--masters", nargs="+", default=[])
    parser.add_argument("--tap-buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--hop-buffer", default="BUFx6f_ASAP7_75t_R")
    parser.add_argument("--tap-masters", nargs="+", default=["TIELOx1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"])
    parser.add_argument("--hop-masters", nargs="+", default=["TIELOx1_ASAP7_75t_R", "BUFx6f_ASAP7_75t_R"])
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--site", type=float, default=0.054)
    parser.add_argument("--step", type=float, default=1.998)
    parser.add_argument("--first", type=int, default=8)
    parser.add_argument("--released-clusters", nargs="*", default=[])
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.mode == "check":
        return check(arguments)
    if arguments.mode == "plan":
        return plan(arguments)
    if arguments.mode == "trial":
        return trial(arguments)
    design, layered, liberty, reach = setup(arguments)
    for line in reach_table(reach, liberty, arguments.masters):
        print(line)
    for master in arguments.masters:
        if master.startswith("BUF"):
            print(f"hop {master}: {reach.hop(master):.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
