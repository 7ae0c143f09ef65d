"""Mutants of release 1.2's new logic against the revision's own bench cases.

Each mutant is one edit of a file in rtl_m1/, given as FILE|OLD|NEW in the
mutant list. A mutant is caught when one of the cases fails on it. Every
mutant must be caught, except one listed with a fourth field, the reason why
no case can catch it, which must then survive. Each edit must apply exactly
once.
"""
import argparse
import json
import os
import shlex
import subprocess
import sys


def run_case(simulate, files, case, log):
    command = shlex.split(simulate) + files + ["+test=" + case]
    with open(log, "w") as out:
        subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    lines = [line.strip() for line in open(log) if line.strip()]
    return bool(lines) and lines[-1] == "BENCH PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the revision's design description")
    parser.add_argument("--mutants", required=True, help="FILE|OLD|NEW lines")
    parser.add_argument("--bench", nargs="+", required=True, help="models and testbench after the design files")
    parser.add_argument("--cases", nargs="+", required=True)
    parser.add_argument("--simulate", required=True, help="the simulator's command, files and plusargs follow")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    files = json.load(open(args.design))["files"]
    os.makedirs(args.work, exist_ok=True)

    # the unmutated design must pass every case first
    for case in args.cases:
        if not run_case(args.simulate, files + args.bench, case, os.path.join(args.work, "clean_%s.log" % case)):
            print("FAIL the revision's RTL fails case %s" % case)
            return 1

    mutants = [line.rstrip("\n").split("\t") for line in open(args.mutants)
               if line.strip() and not line.startswith("#")]
    survivors = 0
    listed = 0
    for number, fields in enumerate(mutants):
        path, old, new = fields[:3]
        reason = fields[3] if len(fields) > 3 else ""
        text = open(path).read()
        if text.count(old) != 1:
            print("FAIL mutant %d: '%s' occurs %d times in %s" % (number, old, text.count(old), path))
            return 1
        folder = os.path.join(args.work, "m%d" % number)
        os.makedirs(folder, exist_ok=True)
        mutated = os.path.join(folder, os.path.basename(path))
        open(mutated, "w").write(text.replace(old, new))
        mutated_files = [mutated if file == path else file for file in files]
        failing = [case for case in args.cases
                   if not run_case(args.simulate, mutated_files + args.bench, case,
                                   os.path.join(folder, "%s.log" % case))]
        if failing and reason:
            verdict = "caught by %s, though listed as uncatchable" % ", ".join(failing)
            survivors += 1
        elif failing:
            verdict = "caught by %s" % ", ".join(failing)
        elif reason:
            verdict = "survived, listed: %s" % reason
            listed += 1
        else:
            verdict = "SURVIVED"
            survivors += 1
        print("mutant %d %s: %s -> %s: %s" % (number, path, old, new, verdict))
    caught = len(mutants) - survivors - listed
    print("revision_mutants: %d of %d caught, %d listed as uncatchable" % (caught, len(mutants), listed))
    if survivors or not mutants:
        print("FAIL %d mutants not as listed" % survivors)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
