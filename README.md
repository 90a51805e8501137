# Loei-LVX

Loei-LVX is the list-explode and positional-zip unit of a columnar query
accelerator. It runs SQL lateral-view explode and posexplode over Arrow list
columns, zips up to three lists by position with null padding, and gives
eight rows of four columns a cycle. It is built in ASAP7 for 1.06 GHz at the
slow corner as one top level, `lvx_top`, and four copies of one hardened
gather partition, `lvx_gather`, with 37 SRAMs.

<img src="doc/lvx_top_placed.png" width="480" alt="lvx_top after placement">

**Status: not signed off.** The design is at the trial-netlist stage: the
RTL, testbench, constraints and the flow through placement exist at both
levels. Open items are in `signoff/pending` and in the table below.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rows a cycle, sustained workload | at least 7.8 | 7.892 | bench `workload` |
| Partition setup at SS, 943 ps | 0 ps or more | +71.2 ps | runs/08 (sign-off) |
| Partition hold, SS and FF | 0 ps or more | +4.4 ps | runs/08 (sign-off) |
| Partition clock insertion and skew (its own share) | about 170 ps | 173 ps mean, 10.5 ps skew | runs/08 |
| Partition outline and utilization | 1:2, 54% | 63.1 x 126.2 um, 54.0% at floorplan | runs/05 |
| Partition SLVT share | at most 28% | 1.95% | runs/checks_first |
| Partition scan chains | 12, at most 400 | 12 of 236 to 237 | runs/08 |
| Partition DRC, LVS, equivalence | clean | clean | runs/08 |
| Top clk flops (chains) | at most 4,400 | 4,363 after synthesis | `make synth-top`, commit 5a33751 |
| Top cells after synthesis | 57,000 (1.5 times the planned 38,000) | 49,833, SLVT 18.7% | same run |
| Top setup at SS | 0 ps or more | -64.5 ps placed, -240 ps at sign-off (load bus repeaters, assigner) | runs/09, runs/10 |
| Top outline and channels | 5:2, at most 10 um | 410.4 x 164.2 um, 8.73 um | runs/04 (earlier netlist) |
| Flat clock insertion and skew | 595 ps, 100 ps | 505 ps, 52 ps spread at SS | runs/09 (the layout's flat run) |
| Top SLVT share | at most 28% | 30.7% (missed) | runs/10 |
| Static IR drop, partition and top | 1.2% and 0.8% | no partition figure yet; top 0.849% (missed) | runs/10 |
| Four-state reset check | no unknown control output | 0 unknown in 200 samples | `make xcheck` |

Figures that rest on the fakeram timing views, which are typical-only, are
estimates.

## Open items

- The top's one whole sign-off run (runs/10) ends SIGNOFF FAIL: setup by
  240 ps at SS, IR 0.849%, unbuffered row outputs, two RTL register-port
  items. The partition's whole run is SIGNOFF OPEN, with
  its remaining rows (coverage, gate-level simulation, power, IR) waiting on a
  new whole run now that the bench passes.
- The rate with runs of 32 one-element parents then 32 of seven elements is
  5.46 rows a cycle (bench `rates`), below what the length unit's four parents
  a cycle would allow. The whole-tile decoder gives 4.97.
- The queue keeps parent counts only up to 32. That is exact under the
  longest-list rule but gives wrong rows for counts above 8 under the
  shortest-list zip rule, so the planned zip-rule change needs a wider count
  field first (about 260 flops, against 37 flops of headroom under the
  chain limit).
- Three top mutants survive (bench README): a start bit that needs 32 M
  child rows, a clock-gate pin that zero-delay simulation cannot see, and a
  replay span bit that only costs cycles.
- The register reset sweep cannot expose a stale acknowledge (DR-15) at
  these clock rates; the bridge's guard is there but not shown by a test.
- The top's later layout stages repeat much of the partition's scripts and
  should share them.

## Using it

| Command | What it does |
|---|---|
| `make test` | what CI runs: sign-off's lock, design and bench checks at both levels, the partition's flow through global placement, its equivalence check, early sign-off at both levels, the floorplan check |
| `make model` | the two protocol models (not in CI) |
| `make synth` | synthesis of both levels |
| `make place` | both levels through detailed placement |
| `make signoff` | every level from a clean checkout to GDS, then sign-off |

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
