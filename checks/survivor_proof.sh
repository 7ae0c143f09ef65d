#!/bin/sh
# proves a mutated copy of the rtl equal to the rtl at the ports that a
# harness compares, under the interface rules that the harness assumes
set -eu

case_name=$1
patch=${2:-tests/cases/survivors/$case_name.patch}
work=${3:-build/checks/survivors/$case_name}
limit=${PROOF_SECONDS:-1200}

rm -rf $work
mkdir -p $work/patched
cp rtl/*.v $work/
cp rtl/*.v $work/patched/
patch --quiet --directory=$work/patched --strip=2 < $patch
if cmp -s $patch /dev/null || diff -q -r rtl $work/patched > /dev/null; then
  echo "FAIL $case_name: the patch changes nothing"
  exit 1
fi

# the mutated modules get their own names, in declarations and instances
modules=$(sed -n -E 's/^module ([a-z0-9_]+).*/\1/p' rtl/*.v)
for file in $work/patched/*.v; do
  for module in $modules; do
    sed -i -E -e "s/^module $module\b/module ${module}_mutant/" \
      -e "s/^([[:space:]]*)$module([[:space:]]+(#|u_|g_))/\1${module}_mutant\2/" $file
  done
  mv $file $work/mutant_$(basename $file)
done
rmdir $work/patched

cp checks/survivors/$case_name.sv checks/survivors/$case_name.sby checks/survivors/slice_rules.sv $work/
cd $work
status=0
timeout $limit sby -f $case_name.sby > sby.out 2>&1 || status=$?
tail -3 sby.out
if grep -q "DONE (FAIL" sby.out; then
  echo "FAIL $case_name: counterexample in $work/$case_name"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q "DONE (PASS" sby.out; then
  echo "FAIL $case_name: undecided (exit $status)"
  exit 1
fi
echo "proved $case_name"
