# Loei-LVX

Loei-LVX is the list-explode and positional-zip unit of a columnar query
accelerator. It runs SQL lateral-view explode and posexplode over Arrow list
columns, zips up to three lists by position with null padding, and gives
eight rows of four columns a cycle. It is built in ASAP7 for 1.06 GHz at the
slow corner as one top level, `lvx_top`, and four copies of one hardened
gather partition, `lvx_gather`, with 37 SRAMs.

<img src="doc/lvx_top_routed.png" width="480" alt="lvx_top after routing">

**Status: not signed off.** `make signoff` builds both levels from a clean
checkout to GDS and signs them off (run 14, 138 minutes on 4 threads). The
partition is SIGNOFF PASS. The top is SIGNOFF OPEN, with two items open:
sign-off's static drop check, which hangs each partition's current on one
node (a `tool:` row, with the project's own check standing in), and the
shift-mode path from `ld_tdest` to `ld_tready`, which has no time under the
specification's shift budget (a `limit:` row). Every other check passed.
The RTL is frozen at commit 3d5c1ac: a later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rows a cycle, sustained workload | at least 7.8 | 7.892 | bench `workload` |
| Partition setup at SS, 943 ps | 0 ps or more | +71.2 ps | runs/14 (sign-off) |
| Partition hold, SS, TT, FF | 0 ps or more | +28.0, +16.6, +8.9 ps (func); +4.4 ps (shift, FF) | runs/14 |
| Partition clock insertion and skew (its own share) | about 170 ps | 173 ps, 10.5 ps skew | runs/13 |
| Partition outline and utilization | 1:2, 54% | 63.1 x 126.2 um, 54.0% at floorplan | runs/05 |
| Partition scan chains | 12, at most 400 | 12 of 236 to 237 | runs/08 |
| Partition coverage | 90% of lines and branches | 100%, 100% | runs/14 |
| Partition static IR drop | at most 1.2% | 0.487% | runs/14 |
| Partition DRC, LVS, equivalence, gate-level runs | clean | clean, 18 of 18 runs | runs/14 |
| Top clk flops (chains) | at most 4,400 | 4,369 after synthesis | runs/11 |
| Top cells after synthesis | 57,000 (1.5 times the planned 38,000) | 53,012, SLVT 14.8% | runs/11 |
| Top setup at SS after placement | -47 ps or better | +11.5 ps | runs/12 |
| Top setup at SS, routed | 0 ps or more | +15.4 ps (func); shift `ld_tdest` to `ld_tready` -213.5 ps (pending) | runs/14 (sign-off) |
| Top hold, SS, TT, FF | 0 ps or more | +31.7, +17.7, +10.6 ps | runs/14 (sign-off) |
| Top outline and channels | 5:2, at most 10 um | 415.9 x 166.3 um, 8.73 um | runs/12 |
| Flat clock insertion and skew | 595 ps, 100 ps | 571.3 ps, 70.1 ps at SS | runs/14, `make clock-flat` |
| Flat timing across the hierarchy | 0 ps or more | func +15.4/+28.0 ps (SS), +162.8/+8.9 ps (FF); shift misses on `ld_tready` alone | runs/14, `make flat-timing` |
| SLVT share, partition and top | at most 28% | 1.95%, 16.40% | runs/14, `make slvt-share` |
| Static IR drop, top and split | 0.8%, and 2% with the partition | sign-off 6.51% (partition current at one node, `tool:` row); own check 0.573%, split 1.060% | runs/14, `make ir-split` |
| Four-state reset check | no unknown control output | 0 unknown in 200 samples | runs/14, `make xcheck` |

Figures that rest on the fakeram timing views, which are typical-only, are
estimates.

## Open items

- Sign-off's drop analysis puts each partition's 77.36 mW on one node at
  its centre and reads 6.51% at the top (runs 13 and 14, the second with
  sign-off 1.6d). `scripts/ir_top` stands in and gives 0.573% for the top's
  share and 0.473% across the vias into each partition (`make ir-top`).
- The specification gives every port 5 ns each way of the 10 ns shift period,
  which leaves no time for the pin-to-pin path from `ld_tdest` to `ld_tready`
  that the interface defines. Sign-off's shift-mode output check and the
  flat timing check miss by the path's own delay (pending rows, runs/14), so
  `make signoff` ends with an error after all its checks have run.
- The top's constraint audit traces every port bit on its own and takes
  about 75 minutes of the top's 89-minute sign-off run (patience 15).
- The interface's rate section promises 7.8 rows a cycle for lists that
  average four or more elements. Runs of 32 one-element parents then 32 of
  seven meet its conditions and give 5.46 rows a cycle (bench `rates`,
  printed, not judged); the length unit takes about 1.6 one-row parents a
  cycle where the plan gives it four. The sustained workload of the plan
  gives 7.892, and a job of four-row parents is judged against the floor
  (7.997). The whole-tile decoder gives 4.97.
- The queue keeps parent counts only up to 32. That is exact under the
  longest-list rule but gives wrong rows for counts above 8 under the
  shortest-list zip rule, so the planned zip-rule change needs a wider count
  field first (about 260 flops, against 31 flops of headroom under the
  limit of 4,400).
- Six top mutants of the sign-off draw survive, two over all modules and
  four in control logic; the check passes with 28 of 30 and 16 of 20. For
  five of them the bench README gives a reading of the RTL, with equal
  traces, that they change no output, and the sixth needs a job of 4 M
  cycles. No proof was run.
- The register reset sweep cannot expose a stale acknowledge (DR-15) at
  these clock rates; the bridge's guard is there but not shown by a test.
- The top's layout stages after placement repeat much of the partition's
  scripts (clock tree, global route, final report, GDS) and should share them.
- The top's ECO gives 19 registers a later clock on purpose, so the flat
  clock spread includes that useful skew.

## Using it

| Command | What it does |
|---|---|
| `make test` | what CI runs: sign-off's lock, design, bench, mutant and coverage checks at both levels, the partition's flow through global placement, its equivalence check, early sign-off at both levels, the floorplan check |
| `make model` | the two protocol models (not in CI) |
| `make synth` | synthesis of both levels |
| `make place` | both levels through detailed placement |
| `make layout-top` | the routed top with its ECO, GDS, flat timing and picture |
| `make views-top` | the routed top's LEF, Liberty and SPEF at SS, TT and FF, netlist and SDC |
| `make signoff` | every level from a clean checkout to GDS, then sign-off and the project's own checks |
| `make signoff-scripts` | the project's own checks on what the last whole sign-off runs left |

`build/` holds every result and can be a link to a scratch disk. The tools
that run each step, with their versions, are listed in `tools/README.rst`.
The project also needs the installed `signoff` command, which judges every
result, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
rumur for the protocol models.

## Documents

- `doc/interface.rst`: ports, registers and behaviour, the specification
- `doc/plan.rst`: pipeline and units
- `doc/floorplan.rst`: floorplan, sizes and margins
- `doc/budgets.rst`: the partition's port budgets
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/model.rst`: the protocol models
- `runs/`: a record of each run that decided something
