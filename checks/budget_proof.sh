#!/bin/sh
# proves that release 1.2's listed survivor, a budget event that no longer
# leaves out a pass stopped by a slice error, changes neither IRQ_STATUS nor
# the interrupt. With --bad the harness proves a false property, and fails.
set -eu

work=
tasks="idle budget reach"
for arg in "$@"; do
  case $arg in
    --bad) tasks=inverted ;;
    *) work=$arg ;;
  esac
done
if [ -z "$work" ]; then
  work=build/checks/budget_proof
  [ "$tasks" = inverted ] && work=build/checks/bad/budget_proof
fi
limit=${PROOF_SECONDS:-600}

# release 1.2's rtl: rtl_m1/ over its namesakes in rtl/
rm -rf $work
mkdir -p $work
cp rtl/*.v $work/
cp rtl_m1/*.v checks/budget_proof/* $work/

# the mutant that the list gives a reason for, in a module of its own
python3 - tests/cases/revision_mutants.txt $work/top_regs_mutant.v <<'PY'
import sys
rows = [line.rstrip("\n").split("\t") for line in open(sys.argv[1]) if line.strip() and not line.startswith("#")]
listed = [row for row in rows if len(row) > 3]
if len(listed) != 1 or listed[0][0] != "rtl_m1/top_regs.v":
    sys.exit("budget proof: FAIL (the mutant list has no single survivor in rtl_m1/top_regs.v)")
path, old, new = listed[0][:3]
text = open(path).read()
if text.count(old) != 1 or text.count("module top_regs (") != 1:
    sys.exit("budget proof: FAIL (the survivor's edit does not apply once)")
open(sys.argv[2], "w").write(text.replace(old, new).replace("module top_regs (", "module top_regs_mutant ("))
print("mutant: %s -> %s" % (old, new))
PY

cd $work
start=$(date +%s)
status=0
# abc can stall under a long TMPDIR
TMPDIR=/tmp timeout $limit sby -j 3 -f budget_proof.sby $tasks > sby.out 2>&1 || status=$?
echo "sby: $(( $(date +%s) - start )) s, exit $status"
grep -E "summary: (engine_|successful|  )" sby.out || true

failed=
undecided=
for task in $tasks; do
  result=$(sed -n "s/.*\[budget_proof_$task\] DONE (\([A-Z]*\).*/\1/p" sby.out)
  echo "$task: ${result:-no result}"
  case $result in
    PASS) ;;
    FAIL) failed="$failed $task" ;;
    *) undecided="$undecided $task" ;;
  esac
done

if [ -n "$failed" ]; then
  echo "budget proof: FAIL (counterexample in$failed, traces in $work)"
  exit 1
fi
if [ $status -eq 124 ]; then
  echo "budget proof: FAIL (undecided after the time limit of $limit s)"
  exit 1
fi
if [ -n "$undecided" ] || [ $status -ne 0 ]; then
  echo "budget proof: FAIL (undecided:$undecided, sby exit $status, see $work/sby.out)"
  exit 1
fi
echo "budget proof: PASS"
