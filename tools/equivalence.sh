#!/usr/bin/env bash
# Equivalence proof of one level

set -uo pipefail

usage="usage: equivalence.sh --level NAME --work DIR --netlists DIR --sources 'FILES' --libraries 'FILES' --clocks 'NAMES'
  [--blackbox MODULE] [--invert PORT] [--threads N] [--wall SECONDS] [--python COMMAND]"
level=""
work=""
netlists=""
sources=""
libraries=""
clocks=""
blackbox=""
invert=""
threads=4
wall=1200
python=python3
while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2 ;;
    --work) work=$2 ;;
    --netlists) netlists=$2 ;;
    --sources) sources=$2 ;;
    --libraries) libraries=$2 ;;
    --clocks) clocks=$2 ;;
    --blackbox) blackbox=$2 ;;
    --invert) invert=$2 ;;
    --threads) threads=$2 ;;
    --wall) wall=$2 ;;
    --python) python=$2 ;;
    *) echo "$usage"; exit 5 ;;
  esac
  shift 2
done
if [ -z "$level" ] || [ -z "$work" ] || [ -z "$netlists" ] || [ -z "$sources" ] || [ -z "$clocks" ]; then
  echo "$usage"
  exit 5
fi
project=$(pwd)
say() { echo "equivalence of $level: $*"; }

# Check the inputs
# The last netlist is proved against the netlist that the layout read, and that one against the RTL. A direct proof
# of the placed top against its RTL ran out of time, where each of the two steps takes a minute or two.
last=$netlists/last.v
layout_input=$netlists/layout_input.v
for file in $last $sources $libraries; do
  if [ ! -s "$file" ]; then
    say "missing $file"
    exit 5
  fi
done
say "last netlist from $(cat $netlists/source.txt 2>/dev/null)"
if [ -s "$layout_input" ]; then
  synthesized=$layout_input
  steps="rtl layout"
  say "steps: the layout's input netlist against the RTL, then the last netlist against the layout's input"
else
  synthesized=$last
  steps="rtl"
  say "steps: the last netlist against the RTL"
fi

# Skip a proof whose inputs are unchanged since it passed
mkdir -p "$work"
work=$(realpath "$work")
digest=$( { eqcheck --version; gatesyn --version; echo "$steps $clocks $blackbox $invert $threads $wall"; \
  sha256sum $sources $last $synthesized $libraries "$0" "$project/scripts/netlist_ports.py" | cut -c1-64; } \
  | sha256sum | cut -c1-64 )
if [ -z "$invert" ] && [ "$digest" = "$(cat $work/passed.sha256 2>/dev/null)" ]; then
  say "inputs unchanged since the last pass"
  exit 0
fi
rm -f "$work/passed.sha256"

# Write one line of the job file for every item
quoted_list() {
  local items=""
  for item in "$@"; do
    items="$items${items:+, }'$item'"
  done
  echo "[$items]"
}

# Prove candidate $2 against golden $1 in step folder $3, with the golden's cells coarse ($4); sets status
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so each step runs in a real
# folder with its inputs in in/.
prove() {
  local golden=$1 candidate=$2 step=$3 coarse=$4
  local folder=$work/$step
  local start=$(date +%s)
  mkdir -p "$folder/in"
  rm -f "$folder/report.json" "$folder/eqcheck.log" "$folder/run.log"
  cp "$golden" "$folder/in/golden.v"
  cp "$candidate" "$folder/in/candidate.v"
  cp "$work/reference/ref.v.boxes" "$folder/in/boxes.v"
  {
    echo "input_paths:"
    echo "  - ['in/golden.v', 'in/boxes.v']"
    echo "  - ['in/candidate.v', 'in/boxes.v']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: $(quoted_list $libraries)"
    echo "clock: $(quoted_list $clocks)"
    if [ $(echo $clocks | wc -w) -gt 1 ]; then
      echo "control_rule: off"
    fi
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: $coarse"
    echo "constants: {scan_en: 0}"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
  } > "$folder/job.yaml"
  say "step $step: proving on $threads threads within $wall s, log in $folder/eqcheck.log"
  (cd "$folder" && timeout $((wall + 300)) eqcheck --config job.yaml > run.log 2>&1)
  status=$?
  grep -h 'Verdict:\|Found difference\|diagnosis:' "$folder/run.log" | sed 's/^.*\] //; s/^/  /'
  say "step $step: exit $status after $(( $(date +%s) - start )) s"
}

# Write the reference from the RTL, without the scan outputs
mkdir -p "$work/reference"
say "writing the reference, log in $work/reference/reference.log"
reference_options=""
if [ -n "$blackbox" ]; then
  reference_options="--blackbox $blackbox"
fi
gatesyn ref --top $level $reference_options $(for library in $libraries; do echo --lib $library; done) \
  --remove-port scan_out --findings "$work/reference/findings.txt" --threads $threads -o "$work/reference/ref.v" \
  $sources > "$work/reference/reference.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -20 "$work/reference/reference.log"
  say "the reference could not be written"
  exit 5
fi
awk '$1 ~ /^(x|z|undriven|latch|async|init|full_case|parallel_case|stop)$/ {print "  reference finding:", $0}' \
  "$work/reference/findings.txt"

# Name each read that can pass the end of an array
# The RTL leaves such a read open and the netlist picks a value. With golden_x free and no reset, a power-up state
# that reaches the read can then have no match in the RTL, and the proof ends with no relation between the
# registers.
grep -h '\[SV-276\]' "$work/reference/reference.log" | sed 's/^.*\[SV-276\] /  reference reads past an end: /'

# Take the scan outputs off the netlists, and invert an output of the last one on request
edits=""
if [ -n "$invert" ]; then
  edits="--invert $invert"
fi
if [ "$steps" = "rtl" ]; then
  $python "$project/scripts/netlist_ports.py" --module $level --remove scan_out $edits "$last" \
    "$work/reference/synthesized.v" || exit 5
else
  $python "$project/scripts/netlist_ports.py" --module $level --remove scan_out "$synthesized" \
    "$work/reference/synthesized.v" || exit 5
  $python "$project/scripts/netlist_ports.py" --module $level --remove scan_out $edits "$last" "$work/reference/last.v" \
    || exit 5
fi

# Prove each step in turn
prove "$work/reference/ref.v" "$work/reference/synthesized.v" rtl true
if [ $status -eq 0 ] && [ "$steps" != "rtl" ]; then
  prove "$work/reference/synthesized.v" "$work/reference/last.v" layout false
fi
if [ $status -eq 0 ] && [ -z "$invert" ]; then
  echo "$digest" > "$work/passed.sha256"
fi
exit $status
