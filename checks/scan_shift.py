#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a stitched netlist and check it at each scan output."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|\d*'[bBhH][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S")
DECLARATIONS = ("input", "output", "inout", "wire")

BENCH = """`timescale 1ns/1ps
module scan_bench;
  logic clk = 0;
  logic [@LAST@:0] scan_in = '0;
  wire [@LAST@:0] scan_out;
  int length [@WIDTH@] = '{@LENGTHS@};
  bit parity [@WIDTH@] = '{@PARITIES@};
  bit sent [@WIDTH@][$];
  int compared [@WIDTH@];
  int wrong [@WIDTH@];

  @TOP@ dut (@CONNECTIONS@);

  always #5 clk = ~clk;

  // a bit driven before edge n leaves the last flop of a chain of length L at edge n + L - 1
  initial begin
    void'($urandom(@SEED@));
    for (int cycle = 1; cycle <= @CYCLES@; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < @WIDTH@; k++) begin
        if (cycle > length[k]) begin
          compared[k]++;
          if (scan_out[k] !== (sent[k][cycle - length[k]] ^ parity[k])) begin
            wrong[k]++;
            if (wrong[k] <= 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k],
                       sent[k][cycle - length[k]] ^ parity[k]);
          end
        end
        if (cycle == 1)
          sent[k].push_back(1'b0);
        sent[k].push_back(1'($urandom));
        scan_in[k] = sent[k][cycle];
      end
    end
    for (int k = 0; k < @WIDTH@; k++)
      $display("CHAIN %0d %0d flops %0d compared %0d wrong", k, length[k], compared[k], wrong[k]);
    $finish;
  end
endmodule
"""

# shift mode: scan enable and test mode high, resets released, both clocks from one source
TIED = {"clk": "clk", "hclk": "clk", "scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "hresetn": "1'b1",
        "scan_in": "scan_in", "scan_out": "scan_out"}


class Module:
    def __init__(self, header):
        self.name = header[1]
        self.ports = [word for word in header[2:] if word not in ("(", ")", ",")]
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


def statements(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    statement = []
    for word in TOKEN.findall(text):
        if word in (";", "endmodule"):
            if statement:
                yield statement
            statement = []
            if word == "endmodule":
                yield [word]
        else:
            statement.append(word)


def connections(words):
    # .PIN(expression) pairs of an instance
    pins, at = {}, 0
    while at < len(words):
        if words[at] != ".":
            at += 1
            continue
        pin, depth, at = words[at + 1], 0, at + 2
        start = at + 1
        while True:
            depth += {"(": 1, ")": -1}.get(words[at], 0)
            at += 1
            if depth == 0:
                break
        pins[pin] = words[start:at - 1]
    return pins


def parse(paths):
    modules = {}
    module = None
    for path in paths:
        for statement in statements(Path(path).read_text()):
            head = statement[0]
            if head == "module":
                module = Module(statement)
                modules[module.name] = module
            elif head == "endmodule" or module is None:
                module = None
            elif head in DECLARATIONS:
                names = statement[1:]
                span = None
                if names[0] == "[":
                    span = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name != ",":
                        if span:
                            module.ranges[name] = span
                        if head != "wire":
                            module.direction[name] = head
            elif head == "assign":
                equal = statement.index("=")
                module.assigns.append((statement[1:equal], statement[equal + 1:]))
            elif len(statement) > 2 and statement[2] == "(":
                module.instances.append((statement[0], statement[1], connections(statement[3:-1])))
    return modules


def expand(module, words):
    # bits of a connection, most significant first
    if words[0] == "{":
        result, part, depth = [], [], 0
        for word in words[1:-1] + [","]:
            depth += {"{": 1, "}": -1}.get(word, 0)
            if word == "," and depth == 0:
                result += expand(module, part)
                part = []
            else:
                part.append(word)
        return result
    if "'" in words[0]:
        size, value = words[0].split("'")
        bits = value[1:] if value[0] in "bB" else "".join(bin(int(d, 16))[2:].zfill(4) for d in value[1:])
        return ["1'b" + bit for bit in bits.zfill(int(size or 32))[-int(size or 32):]]
    if len(words) == 4:
        return [f"{words[0]}[{words[2]}]"]
    if len(words) == 6:
        high, low = int(words[2]), int(words[4])
        step = -1 if high >= low else 1
        return [f"{words[0]}[{i}]" for i in range(high, low + step, step)]
    return module.bits(words[0])


class Design:
    # per module: scan loads of each net (SI pins, buffer and inverter inputs,
    # blocks' scan_in bits), driven nets of outputs, and the scan_out bits
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.loads, self.drives, self.scan_outs, self.find = {}, {}, {}, {}
        for module in modules.values():
            self.index(module)

    def index(self, module):
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for left, right in module.assigns:
            for a, b in zip(expand(module, left), expand(module, right)):
                parent[find(a)] = find(b)
        loads, drives = {}, {}
        for master, name, pins in module.instances:
            block = self.modules.get(master)
            for pin, words in pins.items():
                if not words:
                    continue
                bits = expand(module, words)
                if block and pin == "scan_in":
                    for position, bit in enumerate(bits):
                        loads.setdefault(find(bit), []).append((name, master, pin, position))
                elif block and pin == "scan_out":
                    for position, bit in enumerate(bits):
                        drives[(name, pin, position)] = find(bit)
                elif not block and pin in ("SI", "A"):
                    loads.setdefault(find(bits[0]), []).append((name, master, pin, 0))
                elif not block:
                    drives[(name, pin, 0)] = find(bits[0])
        self.loads[module.name] = loads
        self.drives[module.name] = drives
        self.scan_outs[module.name] = {find(bit): bit for bit in module.bits("scan_out")}
        self.find[module.name] = find

    def follow(self, path, net):
        # scan inputs and scan outputs reached from a net through buffers,
        # inverters and block ports, with the inversions on the way
        found, stack, seen = [], [(path, net, 0)], set()
        while stack:
            path, net, inversions = stack.pop()
            if (tuple(path), net) in seen:
                continue
            seen.add((tuple(path), net))
            module = path[-1][1]
            for name, master, pin, position in self.loads[module].get(net, []):
                if master in self.modules:
                    inner = self.modules[master].bits(pin)[position]
                    stack.append((path + [(name, master)], self.find[master](inner), inversions))
                elif pin == "SI" and master.startswith("SDFH"):
                    found.append(("flop", path, name, inversions))
                elif master.startswith(("BUF", "HB", "INV")) and (name, "Y", 0) in self.drives[module]:
                    flip = 1 if master.startswith("INV") else 0
                    stack.append((path, self.drives[module][(name, "Y", 0)], inversions + flip))
            bit = self.scan_outs[module].get(net)
            if bit and len(path) == 1:
                found.append(("port", path, bit, inversions))
            elif bit:
                position = self.modules[module].bits("scan_out").index(bit)
                outer = self.drives[path[-2][1]].get((path[-1][0], "scan_out", position))
                if outer:
                    stack.append((path[:-1], outer, inversions))
        return found

    def chain(self, index):
        path = [(None, self.top)]
        net = self.find[self.top](f"scan_in[{index}]")
        flops, inversions = [], 0
        while True:
            found = self.follow(path, net)
            if len(found) != 1:
                reached = ", ".join(f"{kind} {name}" for kind, _, name, _ in found[:4]) or "nothing"
                after = flops[-1] if flops else f"scan_in[{index}]"
                raise ValueError(f"chain {index}: after {after} the scan path reaches {reached}")
            kind, path, name, flips = found[0]
            inversions += flips
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise ValueError(f"chain {index} ends on {name}")
                return flops, inversions
            flops.append(".".join([step[0] for step in path[1:]] + [name]))
            inversions += 1
            net = self.drives[path[-1][1]].get((name, "QN", 0))
            if net is None:
                raise ValueError(f"chain {index}: {flops[-1]} drives nothing")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its blocks'")
    parser.add_argument("--models", nargs="+", required=True, help="models of the cells and memories")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--verilate", required=True, help="the simulator's command that takes Verilator's options")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    design = Design(parse(args.netlist), args.top)
    top = design.modules[args.top]
    if len(top.bits("scan_in")) != args.chains or len(top.bits("scan_out")) != args.chains:
        sys.exit(f"scan_shift: {args.top} has not {args.chains} scan inputs and outputs")

    # chains as the netlist wires them
    chains = []
    for index in range(args.chains):
        try:
            flops, inversions = design.chain(index)
        except ValueError as error:
            sys.exit(f"FAIL {error}")
        if not flops:
            sys.exit(f"FAIL chain {index} holds no flop")
        chains.append((flops, inversions))
        print(f"chain {index}: {len(flops)} flops, {inversions} inversions")
    with open(work / "chains.txt", "w") as listing:
        for index, (flops, _) in enumerate(chains):
            listing.writelines(f"{index} {position} {name}\n" for position, name in enumerate(flops))

    # the bench, built and run in two states from a random start
    ports = [f".{port}({TIED[port]})" if port in TIED else f".{port}('0)"
             for port in top.ports if port in TIED or top.direction[port] == "input"]
    fields = {"@LAST@": args.chains - 1, "@WIDTH@": args.chains, "@TOP@": args.top, "@SEED@": args.seed,
              "@CONNECTIONS@": ", ".join(ports), "@CYCLES@": max(len(flops) for flops, _ in chains) + 100,
              "@LENGTHS@": ", ".join(str(len(flops)) for flops, _ in chains),
              "@PARITIES@": ", ".join(str(inversions % 2) for _, inversions in chains)}
    bench = BENCH
    for field, value in fields.items():
        bench = bench.replace(field, str(value))
    (work / "scan_bench.sv").write_text(bench)
    build = shlex.split(args.verilate) + [
        "--binary", "--timing", "--top-module", "scan_bench", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-initial", "unique", "--x-assign", "unique", "-O1", "-j", "4", "--Mdir", str(work / "obj"),
        "-o", "scan_bench"] + args.models + args.netlist + [str(work / "scan_bench.sv")]
    with open(work / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode:
            print((work / "build.log").read_text()[-3000:])
            sys.exit("scan_shift: the bench did not build")
    run = subprocess.run([str(work / "obj" / "scan_bench"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                         capture_output=True, text=True, timeout=1800)
    (work / "run.log").write_text(run.stdout + run.stderr)
    print("".join(line + "\n" for line in run.stdout.splitlines() if line.startswith("chain ")), end="")
    results = re.findall(r"^CHAIN (\d+) (\d+) flops (\d+) compared (\d+) wrong$", run.stdout, re.M)
    if run.returncode or len(results) != args.chains:
        sys.exit(f"scan_shift: the run ended with {run.returncode} and reported {len(results)} chains")

    failures = 0
    for chain, length, compared, wrong in results:
        passed = int(wrong) == 0 and int(compared) >= 100
        failures += not passed
        print(f"{'ok' if passed else 'FAIL'} chain {chain}: {length} flops, {compared} bits compared, {wrong} wrong")
    if failures:
        sys.exit(f"scan_shift: {failures} chains fail")
    print(f"scan_shift: pass, {args.chains} chains of {args.top}")


if __name__ == "__main__":
    main()
