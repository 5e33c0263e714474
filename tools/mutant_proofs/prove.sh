#!/bin/sh
# prove.sh DIR TOP MUTANT_FILE WALL_S RESET_CYCLES -- FILE...
# MUTANT_FILE takes the place of the file of its name among FILE... in the mutant. The environment can set MODE,
# RESET (none for a unit without one), CONSTANTS, CLOCKS, EXTRA job lines, THREADS (at most 4) and
# SRAM_MODELS=1, which reads the SRAMs as logic from their models among FILE... instead of boxes.
# Exit 0 equivalent, 1 different, 2 no answer, 3 a step that failed, so that a crash never reads as a verdict.
dir=$(mkdir -p "$1" && cd "$1" && pwd -P) || exit 3
top=$2
mutant=$(realpath "$3") || exit 3
wall=$4
cycles=$5
shift 5
[ "$1" = "--" ] && shift
root=$(cd "$(dirname "$0")/../.." && pwd -P)
cd "$root" || exit 3

[ -f "$mutant" ] || { echo "no mutant file $mutant"; exit 3; }
for f in "$@"; do
  [ -f "$f" ] || { echo "no source $f"; exit 3; }
done

libs_ss=$(make -s --no-print-directory -f flow/asap7.mk -f tools/mutant_proofs/print.mk print-LIBS_SS)
libs_macro=$(make -s --no-print-directory -f flow/asap7.mk -f tools/mutant_proofs/print.mk print-MACRO_LIBS)
[ -n "$libs_ss" ] && [ -n "$libs_macro" ] || { echo "no libraries from flow/asap7.mk"; exit 3; }
[ -n "$SRAM_MODELS" ] && libs_macro=""

gold=""
mut=""
replaced=0
for f in "$@"; do
  gold="$gold $f"
  if [ "$(basename "$f")" = "$(basename "$mutant")" ]; then
    mut="$mut $mutant"
    replaced=1
  else
    mut="$mut $f"
  fi
done
[ $replaced = 1 ] || { echo "$(basename "$mutant") is not among the sources"; exit 3; }

lib_args=""
for l in $libs_ss $libs_macro; do lib_args="$lib_args --lib $l"; done
rm -rf "$dir/in"
mkdir -p "$dir/in"
gatesyn ref --top "$top" $lib_args --findings "$dir/in/gold.findings" -o "$dir/in/gold.v" $gold > "$dir/ref.log" 2>&1 \
  || { echo "reference of the original failed, see $dir/ref.log"; exit 3; }
gatesyn ref --top "$top" $lib_args --findings "$dir/in/mut.findings" -o "$dir/in/mut_words.v" $mut >> "$dir/ref.log" 2>&1 \
  || { echo "reference of the mutant failed, see $dir/ref.log"; exit 3; }
if cmp -s "$dir/in/gold.v" "$dir/in/mut_words.v"; then
  echo "the mutant changes nothing that synthesis reads"
  exit 3
fi
diff "$dir/in/gold.v" "$dir/in/mut_words.v" > "$dir/words.diff"

# the mutant lowered to gate cells, an x of a shift taken as 0, one of the values the reference's x allows
{
  for l in $libs_ss $libs_macro; do echo "read_liberty -lib $l"; done
  echo "read_verilog -icells $dir/in/mut_words.v"
  echo "hierarchy -top $top"
  echo "proc; techmap; setundef -zero; opt_expr; opt_clean"
  echo "write_verilog -noattr -noexpr $dir/in/mut.v"
} > "$dir/lower.ys"
yosys -q -s "$dir/lower.ys" > "$dir/lower.log" 2>&1 || { echo "lowering failed, see $dir/lower.log"; exit 3; }
rm "$dir/in/mut_words.v"

# a unit without a reset (RESET=none) starts from any state
if [ "$RESET" = none ]; then
  reset_lines=""
else
  reset_lines="reset: ${RESET:-{rst_n: 0\}}
reset_cycles: $cycles"
fi

list() { printf "'%s'" "$1"; shift; for item in "$@"; do printf ", '%s'" "$item"; done; }
threads=${THREADS:-4}
[ "$threads" -le 4 ] || threads=4
cat > "$dir/job.yaml" <<JOB
input_paths:
  - ['in/gold.v', 'in/gold.v.boxes']
  - ['in/mut.v', 'in/gold.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(list $libs_ss $libs_macro)]
mode: ${MODE:-reset}
$reset_lines
golden_x: free
coarse_cells: true
fine_cells: both
clock: [${CLOCKS:-"'clk'"}]
constants: ${CONSTANTS:-"{scan_en: 0, scan_mode: 0}"}
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck.log'
${EXTRA:-}
JOB

cd "$dir" || exit 3
/usr/bin/time -f "wall %e s" eqcheck --config job.yaml > run.log 2>&1
rc=$?
verdict=$(grep "Verdict:" run.log | tail -1)
echo "${verdict#*Verdict: }"
tail -1 run.log
case $rc in
  0) echo "$verdict" | grep -q "Verdict: EQUIVALENT" && exit 0 ;;
  1) echo "$verdict" | grep -q "Verdict: NOT-EQUIVALENT" && exit 1 ;;
  2) exit 2 ;;
esac
echo "eqcheck exit $rc without a matching verdict, see $dir/run.log"
exit 3
