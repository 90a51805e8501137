#!/bin/bash
# Netlist against RTL with eqcheck: tools/eqcheck.sh TOP NETLIST STAGES OUT_DIR
set -euo pipefail

top=$1
netlist=$2
stages=$3
out=$4
threads=${THREADS:-4}
nldm=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")

# eqcheck refuses paths through links and inputs in its own folder
out=$(realpath -m "$out")
rm -rf "$out"
mkdir -p "$out/in"

source "$(dirname "$0")/kit_libraries.sh"

sources=()
while read -r line; do
  case $line in
    ''|'#'*|'//'*|rtl/models/*) ;;
    *) sources+=("$line") ;;
  esac
done < rtl/files.f

clocks="'clk'"
boxes=()
extra=()
if [ "$top" = lvx_top ]; then
  clocks="'clk', 'reg_clk'"
  boxes=(--blackbox lvx_gather)
  # Two clocks: the pulse guard can't judge the crossings, which the
  # sign-off crossings check covers instead
  extra+=("control_rule: off")
fi

# Reference without the chain outputs, which only the netlist drives
library_flags=()
for library in "${libraries[@]}"; do
  library_flags+=(--lib "$library")
done
gatesyn ref --top "$top" "${library_flags[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$out/in/ref.findings" -o "$out/in/ref.v" "${sources[@]}" > "$out/ref.log" 2>&1 \
  || { tail -20 "$out/ref.log"; exit 1; }

golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$out/in/ref.findings"; then
  echo "eqcheck.sh: the reference holds x values, so they are taken as don't care:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$out/in/ref.findings"
  golden_x=dont_care
fi

python3 tools/drop_output.py "$netlist" "$out/in/net.v" "$top" scan_out
cp -r "$stages" "$out/in/stages"

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files:"
  for library in "${libraries[@]}"; do
    echo "  - '$library'"
  done
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  echo "constants: {scan_en: 0}"
  for line in "${extra[@]}"; do
    echo "$line"
  done
  echo "hints: ['in/stages']"
  echo "budget_wall_s: 1200"
  echo "threads: $threads"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$out/job.yaml"

cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|difference' run.log | tail -3
exit $status
