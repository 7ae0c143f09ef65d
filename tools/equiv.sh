#!/bin/sh
set -eu

level=$1
entries=${2:-8}

# NETLIST names a later netlist of the level, such as a placed one with its
# scan chains stitched; the default is the synthesized one
netlist=${NETLIST:-}

# eqcheck refuses paths through a symbolic link, and build is one
build=${BUILD:-build}
work=$(realpath $build/$level)
lib_dir=$(realpath ${LIB_DIR:-$build/kit/lib})
mkdir -p $work/equiv

# a revision's folder (REVISION) holds files that replace their namesakes in rtl/
rtl_files=""
for file in rtl/*.v; do
  if [ -n "${REVISION:-}" ] && [ -f "$REVISION/$(basename $file)" ]; then
    file=$REVISION/$(basename $file)
  fi
  rtl_files="$rtl_files $file"
done

# the reference is read from rtl/ now, so it must be the rtl that was synthesized
if ! sha256sum --check --quiet $work/synth/rtl.sha256 > /dev/null 2>&1; then
  echo "equiv.sh: rtl/ differs from what $level was synthesized from" >&2
  exit 1
fi

case $level in
  cervia_slice)
    macros="fakeram_256x64 fakeram7_128x64"
    clocks="'clk'"
    design_words="-G COALESCE_ENTRIES=$entries"
    control_rule=""
    ;;
  cervia_top)
    macros="fakeregfile_128x64 fakeram7_256x32"
    clocks="'clk', 'hclk'"
    design_words="--blackbox cervia_slice"
    # the pulse guard needs one clock; the sign-off crossing check covers
    # the paths between clk and hclk
    control_rule="control_rule: off"
    ;;
  *)
    echo "equiv.sh: no level $level" >&2
    exit 2
    ;;
esac

lib_words=""
lib_list=""
for flavour in RVT LVT SLVT; do
  for family in AO INVBUF OA SEQ SIMPLE; do
    lib=$(ls $lib_dir/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib)
    lib_words="$lib_words --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
  done
done
for macro in $macros; do
  lib_words="$lib_words --lib $lib_dir/$macro.lib"
  lib_list="$lib_list, '$lib_dir/$macro.lib'"
done

# a stitched netlist drives scan_out from its chains, which the rtl ties low,
# so both sides lose the port; the job holds scan_en at 0
candidate=synth/$level.v
port_words=""
if [ -n "$netlist" ]; then
  candidate=equiv/netlist.v
  port_words="--remove-port scan_out"
  python3 - "$netlist" $work/$candidate <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, _, rest = text.partition(");")
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,\s*", "", head, count=1)
rest = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", rest, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + rest)
PYTHON
fi

${SYNTH:-gatesyn} ref --top $level $design_words $lib_words $port_words \
  -o $work/equiv/ref.v --findings $work/equiv/findings.txt \
  $rtl_files 2> $work/equiv/ref.log

# where the rtl leaves a value open, an x of the reference may take any value
golden_x=free
if grep -q -E "^(x|undriven|full_case|parallel_case) " $work/equiv/findings.txt; then
  golden_x=dont_care
  grep -E "^(x|undriven|full_case|parallel_case) " $work/equiv/findings.txt
fi

cat > $work/equiv/job.yaml <<JOB
input_paths:
  - ['equiv/ref.v', 'equiv/ref.v.boxes']
  - ['$candidate', 'equiv/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
constants: {scan_en: 0}
$control_rule
hints: ['synth/stages']
report_json: equiv/report.json
log_file: equiv/eqcheck.log
budget_wall_s: 3600
threads: 8
JOB

# an undecided proof ends with 2 and fails like a difference
cd $work
status=0
${EQUIV:-eqcheck} --config equiv/job.yaml > equiv/eqcheck.out 2>&1 || status=$?
grep "Verdict" equiv/eqcheck.out || tail -5 equiv/eqcheck.out
if [ $status -ne 0 ]; then
  echo "equiv.sh: $level is not proved equal to its rtl (exit $status)" >&2
  exit 1
fi
