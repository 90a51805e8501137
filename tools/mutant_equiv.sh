#!/bin/bash
# Mutant against the RTL with eqcheck: tools/mutant_equiv.sh NUMBER TOP OUT_DIR
# The mutant is made as a one-line change on a copy of rtl/, and both copies
# are written as references, so the check compares RTL with RTL.
# EQ_WALL sets each job's wall time, EQ_MODE its mode, and EQ_UNSET, when
# given, its unset_registers key (a key that lets something off).
set -euo pipefail

number=$1
top=$2
out=$(realpath -m "$3")
threads=${THREADS:-4}
wall=${EQ_WALL:-600}
nldm=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")

# Mutants of the sign-off draw on lvx_top: file, line as written, mutated line.
# 102 and 105 are run 14's numbers of the mutants that run 18's draw numbers
# 103 and 106; run 21's draw numbers 96, 103 and 106 as 95, 102 and 105, and
# 109 is run 14's 109 again. 18 keeps its number.
case $number in
  18)  file=rtl/lvx_queue.sv
       from='      .clk        (clk),'
       to='      .clk        (j == 3 ? ~clk : clk),' ;;
  95|96) file=rtl/lvx_tiles.sv
       from='    assign load_advance = !load_end[k] && load_exhausted;'
       to='    assign load_advance = (k == 3 || !load_end[k]) && load_exhausted;' ;;
  102|103) file=rtl/lvx_assigner.sv
       from='  assign sum_47 = sum_codes(sum_45, sum_67);'
       to='  assign sum_47 = sum_codes(sum_45, sum_67) | {5'"'"'b0, sum_45[2], 3'"'"'b0};' ;;
  105|106) file=rtl/lvx_expand.sv
       from='    if (analyse) begin'
       to='    if (1'"'"'b1) begin' ;;
  109) file=rtl/lvx_assigner.sv
       from='  assign sum_45 = sum_codes(code[4], code[5]);'
       to='  assign sum_45 = (sum_codes(code[4], code[5]) & ~9'"'"'h040) | (sum_codes(code[4] & ~9'"'"'h020, code[5]) & 9'"'"'h040);' ;;
  *)   echo "mutant_equiv.sh: no change known for mutant $number"; exit 4 ;;
esac

rm -rf "$out"
mkdir -p "$out/in" "$out/mutant"
cp -r rtl "$out/mutant/"
python3 - "$file" "$out/mutant/$file" "$from" "$to" <<'END'
import sys
source, target, before, after = sys.argv[1:]
lines = open(source).read().split("\n")
hits = [n for n, line in enumerate(lines) if line == before]
if len(hits) != 1:
    sys.exit(f"mutant_equiv.sh: the line is found {len(hits)} times in {source}")
lines[hits[0]] = after
open(target, "w").write("\n".join(lines))
END
diff -u "$file" "$out/mutant/$file" > "$out/mutant.diff" && { echo "mutant_equiv.sh: no change made"; exit 4; }

source "$(dirname "$0")/kit_libraries.sh"
library_flags=()
for library in "${libraries[@]}"; do
  library_flags+=(--lib "$library")
done

sources=()
while read -r line; do
  case $line in
    ''|'#'*|'//'*|rtl/models/*) ;;
    *) sources+=("$line") ;;
  esac
done < rtl/files.f

clocks="'clk'"
resets="{rst_n: 0}"
boxes=()
if [ "$top" = lvx_top ]; then
  clocks="'clk', 'reg_clk'"
  resets="{rst_n: 0, reg_rst_n: 0}"
  boxes=(--blackbox lvx_gather)
fi

# eqcheck takes only a netlist as its candidate, so the mutant is also
# synthesized. One job compares it with the original, and a second with the
# mutant's own reference, which ties the netlist to the mutated RTL.
gatesyn ref --top "$top" "${library_flags[@]}" "${boxes[@]}" \
  --findings "$out/in/golden.findings" -o "$out/in/golden.v" "${sources[@]}" > "$out/golden.log" 2>&1 \
  || { tail -20 "$out/golden.log"; exit 4; }
(cd "$out/mutant" && gatesyn ref --top "$top" "${library_flags[@]}" "${boxes[@]}" \
  --findings "$out/in/mutant.findings" -o "$out/in/mutant.v" "${sources[@]}") > "$out/mutant.log" 2>&1 \
  || { tail -20 "$out/mutant.log"; exit 4; }
# Registers as written, as in synth.tcl, so that none is dropped as constant
{
  echo "set_thread_count $threads"
  for library in "${libraries[@]}"; do
    echo "read_liberty $library"
  done
  echo "set_dont_use {SDF* ICG*}"
  echo "set_register_policy keep"
  echo "set_keep_registers"
  echo "set_design_rules -same_polarity"
  if [ "$top" = lvx_top ]; then
    echo "read_rtl -top $top -blackbox lvx_gather ${sources[*]}"
  else
    echo "read_rtl -top $top ${sources[*]}"
  fi
  echo "synthesize"
  echo "write_netlist $out/in/net.v"
} > "$out/synth.tcl"
(cd "$out/mutant" && gatesyn "$out/synth.tcl") > "$out/synth.log" 2>&1 \
  || { tail -20 "$out/synth.log"; exit 4; }

job() {
  local golden=$1
  echo "input_paths:"
  echo "  - ['in/$golden.v', 'in/$golden.v.boxes']"
  echo "  - ['in/net.v', 'in/$golden.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files:"
  for library in "${libraries[@]}"; do
    echo "  - '$library'"
  done
  echo "mode: ${EQ_MODE:-reset}"
  echo "reset: $resets"
  echo "reset_cycles: 4"
  echo "golden_x: free"
  if [ -n "${EQ_UNSET:-}" ]; then
    echo "unset_registers: $EQ_UNSET"
  fi
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  if grep -Eq 'input .*\bscan_en\b' "in/$golden.v"; then
    echo "constants: {scan_en: 0}"
  fi
  if [ "$top" = lvx_top ]; then
    echo "control_rule: off"
  fi
  echo "budget_wall_s: $wall"
  echo "threads: $threads"
  echo "report_json: $golden.json"
  echo "log_file: $golden.eqcheck.log"
}

cd "$out"
job mutant > mutant.yaml
job golden > golden.yaml
status=0
eqcheck --config mutant.yaml > mutant.run.log 2>&1 || status=$?
echo "mutant $number on $top, netlist against the mutant: exit $status"
grep -E 'Verdict' mutant.run.log | tail -1 || true
[ $status = 0 ] || exit $status
eqcheck --config golden.yaml > golden.run.log 2>&1 || status=$?
echo "mutant $number on $top, netlist against the original: exit $status"
grep -E 'Verdict' golden.run.log | tail -1 || true
exit $status
