#!/bin/sh
# writes the reference and the job that prove a layout netlist equal to the rtl
#   eqcheck_job.sh LEVEL NETLIST SYNTH_DIR JOB_DIR CLOCKS
# the job runs in the real folder behind JOB_DIR, with its inputs one folder below
set -e
level=$1
netlist=$2
synth=$3
job=$(mkdir -p "$4" && cd "$4" && pwd -P)
clocks=$5

rm -rf "$job/in"
mkdir -p "$job/in"

# the scan outputs carry the chains only in the netlist, so both sides lose them; hardened
# blocks named in EQCHECK_BLACKBOXES are compared at their pins
libs=""
for lib in $LIBS_SS $MACRO_LIBS; do libs="$libs --lib $lib"; done
boxes=""
for box in ${EQCHECK_BLACKBOXES:-}; do boxes="$boxes --blackbox $box"; done
gatesyn ref --top "$level" $libs $boxes --remove-port scan_out --findings "$job/in/ref.findings" \
    -o "$job/in/ref.v" $(cat "$synth/files.txt")
perl -0pe "s/(module\s+$level\s*\([^;]*?),\s*scan_out\s*\)/\$1)/s; s/(module\s+$level\s*\([^;]*?)\bscan_out\s*,\s*/\$1/s; s/\boutput\s*(\[\d+:\d+\])?\s*scan_out\s*;/wire \$1 scan_out;/" \
    "$netlist" > "$job/in/net.v"

# an ECO that drops a register's reset keeps the register's name, whose suffix from synthesis
# still says that it has one, and the checker then pairs nothing with it: EQCHECK_RENAME, a
# perl substitution, renames such instances in the proof's copy of the netlist, as synthesis
# of the patched rtl names them; no connection changes
if [ -n "${EQCHECK_RENAME:-}" ]; then
    renamed=$(perl -ne "\$count += ($EQCHECK_RENAME); END { print \$count + 0 }" "$job/in/net.v")
    if [ "$renamed" -eq 0 ]; then echo "EQCHECK_RENAME matches no instance" >&2; exit 1; fi
    perl -i -pe "$EQCHECK_RENAME" "$job/in/net.v"
    echo "renamed $renamed instances in the proof's copy of the netlist" >&2
fi
cp -r "$synth/stages" "$job/in/stages"

list() { printf "'%s'" "$1"; shift; for item in "$@"; do printf ", '%s'" "$item"; done; }
rules=""
if [ $(echo $clocks | wc -w) -gt 1 ]; then rules="control_rule: off"; fi
cat > "$job/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$(list $LIBS_SS $MACRO_LIBS)]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(list $clocks)]
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 400
report_json: 'report.json'
log_file: 'eqcheck.log'
$rules
JOB
echo "$job"
