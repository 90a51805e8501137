#!/bin/bash
# Checks of make test. Every step runs and is logged; the run fails if any step fails.
set -u

out=build/ci
threads=${THREADS:-4}
rm -rf "$out"
mkdir -p "$out"
: > "$out/verdicts"

# One check: its log goes to build/ci, its verdict to build/ci/verdicts
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$out/verdicts"
  else
    tail -40 "$out/$name.log"
    echo "FAIL $name ($((SECONDS - start)) s)" | tee -a "$out/verdicts"
  fi
}

# A make variable or target of another include, if it is there
made() {
  make -s --no-print-directory print-"$1" 2>/dev/null
}
has_target() {
  make -pq --no-print-directory 2> /dev/null | grep -q "^$1:"
}

# design.json lists the synthesized RTL of rtl/files.f, in its order
files_match() {
  python3 - "$@" <<'CHECK'
import json, sys
listed = [line.strip() for line in open("rtl/files.f") if line.strip() and not line.strip().startswith(("#", "//"))]
listed = [name for name in listed if not name.startswith("rtl/models/")]
stated = json.load(open(sys.argv[1]))["files"]
if stated != listed:
    sys.exit(f"{sys.argv[1]} lists {len(stated)} RTL files, rtl/files.f {len(listed)}: "
             f"only in design.json {sorted(set(stated) - set(listed))}, only in files.f {sorted(set(listed) - set(stated))}")
CHECK
}
step design-files files_match design.json

# Sources, testbench, coverage and the lock. Both levels run the same
# bench, so they run side by side.
for level in lvx_gather lvx_top; do
  step "signoff-$level" signoff run "signoff/$level.toml" -j "$threads" --only lock,design,bench,mutants,coverage --out "$out/signoff/$level" &
done
wait

# Four-state reset check of the RTL, and the proof behind the partition's
# false path from rst_n to its rows, each with its bad input
step xcheck make xcheck CHECKS="$out/checks"
step xcheck-selftest make xcheck-selftest CHECKS="$out/checks"
step proof make proof PROOF="$out/proof"
step proof-selftest make proof-selftest PROOF="$out/proof"
# The claim behind the multicycle paths from the static selects, with its
# bad input (one cycle late) in the same step
step static-check make static-check CHECKS="$out/checks"

# Partition: synthesis, placement, equivalence of the placed netlist
step synth-gather make synth-gather THREADS="$threads"
gather_netlist=build/lvx_gather/synth/lvx_gather.v
gather_early=$gather_netlist
if has_target place-gather-gpl; then
  step place-gather make place-gather-gpl THREADS="$threads"
  gather_netlist=$(made GATHER_GPL_NETLIST)
  gather_early=$(made GATHER_GPL_DEF)
  if [ -z "$gather_netlist" ] || [ -z "$gather_early" ]; then
    echo "FAIL place-gather: the layout flow names no GATHER_GPL_NETLIST or GATHER_GPL_DEF" | tee -a "$out/verdicts"
  fi
else
  echo "FAIL place-gather: the layout flow has no target place-gather-gpl" | tee -a "$out/verdicts"
fi
step eqcheck-gather make eqcheck-gather THREADS="$threads" EQ_GATHER_NETLIST="$gather_netlist"

# Constraints of every level before routing
step synth-top make synth-top THREADS="$threads"
step xcheck-netlist make xcheck-netlist CHECKS="$out/checks"
step early-lvx_gather signoff run signoff/lvx_gather.toml -j "$threads" --early "$gather_early" --out "$out/early/lvx_gather"
step early-lvx_top signoff run signoff/lvx_top.toml -j "$threads" --early build/lvx_top/synth/lvx_top.v --out "$out/early/lvx_top"

# Floorplan and scan targets of the placed partition
step floorplan env LVX_LEVEL=lvx_gather LVX_DEF="$gather_early" scripts/check_floorplan

passed=$(grep -c '^PASS' "$out/verdicts")
failed=$(grep -c '^FAIL' "$out/verdicts")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
