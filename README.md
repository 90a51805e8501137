# Loei-LVX

Loei-LVX is the list-explode and positional-zip unit of a columnar query
accelerator. It runs SQL lateral-view explode and posexplode over Arrow list
columns, zips up to three lists by position with null padding, and gives
eight rows of four columns a cycle. It is built in ASAP7 for 1.06 GHz at the
slow corner as one top level, `lvx_top`, and four copies of one hardened
gather partition, `lvx_gather`, with 37 SRAMs.

<img src="doc/lvx_top_overview.png" width="480" alt="lvx_top after routing, blocks and cells by kind">

*The routed top of run 18 (`make picture-top-overview`; run 19's floorplan is the same): partitions blue, memories orange, cells of the band green, of the column red, elsewhere grey.*

**Status: the partition is signed off; the top is open on one `tool:` row;
the zip-rule ECO misses its budget and is not signed off.** Run 19 signs off
commit 149a515, whose length unit keeps the count rule's signals as nets for
the ECO (DR-19), with the steps of `make signoff` from a clean checkout. The
partition is SIGNOFF PASS. The top is SIGNOFF OPEN with one item open,
sign-off's static drop check on its `tool:` row (see Open items); every
other check passed and both goals are met. The zip-rule ECO was built on
run 19's routed top (run 20): its patch passes the bench under both rules
and matches the patched RTL in simulation, but it takes 312 cells against
300 and misses setup at SS by 618 ps before repair, so the ECO revision has
not been signed off and release 1.0 has not been made.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rows a cycle, sustained workload | at least 7.8 | 7.892 | bench `workload`, both revisions |
| Rows a cycle, runs of 32 one-row and 32 seven-row parents | at least 7.8 | 5.458 (miss, `make runs-rate`) | bench `rates`, both revisions |
| Partition setup at SS, 943 ps | 0 ps or more | +71.2 ps | runs/19 (sign-off) |
| Partition hold, SS, TT, FF | 0 ps or more | +28.0, +16.6, +8.9 ps (func); +4.4 ps (shift, FF) | runs/18, runs/19 |
| Partition die area | at most 7,970 um2 | 7,969 um2 | runs/19 |
| Partition scan chains | 12, at most 400 | 12 of 236 to 237 | runs/08 |
| Partition static IR drop | at most 1.2% | 0.487% | runs/19 |
| Partition DRC, LVS, equivalence, gate-level runs | clean | clean | runs/19 |
| Top clk flops (chains) | at most 4,400 | 4,391, and 4,393 with the zip patch | runs/19, runs/20 |
| Top cells after synthesis | 57,000 (1.5 times the planned 38,000) | 51,734 (sign-off's count), and 50,157 for the patched RTL | runs/19, runs/20 |
| Top die area | at most 69,200 um2 | 69,168 um2 (415.87 x 166.32 um) | runs/19 |
| Top setup at SS, routed | 0 ps or more | func +16.6 ps; shift +222.2 ps, `ld_tdest` to `ld_tready` met in its 3 ns | runs/19 (sign-off) |
| Top setup at SS, global route | within the flow's gate of -50 ps | -36.6 ps | runs/19 |
| Top hold, SS, TT, FF | 0 ps or more | +30.5, +17.6, +10.0 ps | runs/19 (sign-off) |
| Zip-rule ECO, cells added or moved | at most 300 | 312 before repair, 3,033 added by repair | runs/20 (miss) |
| Zip-rule ECO, setup at SS | 0 ps or more | -618 ps before repair, -375 ps after (flow's estimate) | runs/20 (miss) |
| Flat clock insertion and skew | 595 ps, 100 ps | 595.6 ps (miss by 0.6 ps), 68.8 ps at SS | runs/18, `make clock-flat` (run 19's was not out when this was written) |
| Flat timing across the hierarchy, both modes | 0 ps or more | setup/hold func +6.5/+24.5 ps (SS), +164.8/+8.9 ps (FF); shift +161.0/+24.5 ps (SS), +538.1/+8.9 ps (FF) | runs/18, `make flat-timing`; run 19 met in both modes at SS and FF |
| SLVT share, partition and top | at most 28% | 1.95%, 15.81% | runs/18, `make slvt-share` |
| Static IR drop, top and split | 0.8%, and 2% with the partition | sign-off 6.51% (partition current at one node, `tool:` row); own check 0.753% VDD, 0.713% VSS, split 1.240% | runs/18, `make ir-split` |
| Four-state reset check | no unknown control output | 0 unknown in 200 samples | runs/18, `make xcheck` |

Figures that rest on the fakeram timing views, which are typical-only, are
estimates.

## Open items

- The zip-rule ECO (run 20) is 312 cells against 300 and misses setup at
  SS by 618 ps before repair; repair then added 3,033 cells and left
  -375 ps. The change adds two or three levels on count-rule paths that
  the base closes with 10 to 22 ps, and three kept nets were lost to the
  layout's remapping. The base needs about 100 ps on those paths (for
  example the thermometer code formed after the queue) and its kept nets
  held through layout (DR-19). The ECO's sign-off, its flat timing, scan
  shift and four-state check were not run, `make signoff` does not yet run
  the ECO, and the base layout keeps no spare cells.
- Release 1.0 has not been made, since the ECO revision is not signed off.
- The top meets setup at SS by 16.6 ps at sign-off (run 19), and by 4.9 ps
  on the flow's own extraction, whose reading of the `ld_tdest` to
  `ld_tready` window also gives -7.0 ps of hold at FF where sign-off gives
  +38.2 ps.
- The flat clock's latest arrival at SS was 595.6 ps against the plan's
  595 in run 18 (pending `clock_flat`). Its latest sink is
  `u_assigner.left_before[5]`, one of the registers that the top's timing
  ECO stage clocks two buffers late on purpose. Skew is 68.8 ps against
  100.
- The router leaves 2 markers on the top: M4 spacing between the LEF
  obstructions of back-to-back memories, which hold no layout of their own.
  The kit's deck passes the GDS.
- Runs of 32 one-row parents then 32 seven-row parents give 5.458 rows a
  cycle against the interface's floor of 7.8 (pending `runs_rate`). The
  queue's ten entries, eight of them held by a beat of one-row parents in
  I0, limit it. Queues of 14 and 15 entries gave 6.25 and 6.74 at about 130
  flops an entry, past the ten places left in the chains, and freeing
  I0's entries early gave nothing (DR-18, runs/15). The interface's rate
  section states the miss.
- Sign-off's drop analysis puts each partition's current on one node at its
  centre (pending `lvx_top:ir`, a `tool:` row; tried again in runs 18 and
  19 with the same result to the digit). `scripts/ir_top` stands in:
  it spreads each partition's current over its pin straps and counts the
  top's own cells against 0.8%, and the vias into each partition for the
  split (`make ir-top`, `make ir-split`).
- Four top mutants of run 18's sign-off draw survive (29 of 30 caught over
  all modules, 17 of 20 in control logic, both above their bars): 18, a
  clock gate's clock inverted at a queue entry's gate; 96,
  `!load_end[k]` stuck at 1 in `lvx_tiles.sv`; 103, a product term of the
  assigner's sum stuck at 1; 106, `u_expand.analyse` stuck at 1 before
  `far_q`. None of them changes a port (bench README, Known limits), so no
  test can catch them; on run 18's mutated netlist every run gives the same
  beats with and without each, and the equivalence check left all four
  undecided at `lvx_top`. A new `--only mutants` run gave the same verdicts.
  Of run 14's draw, mutant 8 needs 2^25 rows and 109 was left undecided
  (`tools/logs/mutant_equiv.txt`).
- The bridge passes the stale-acknowledge sweep with `clk` at 25 ns and
  fails it from 32 ns, far below the interface's clock rate (bench README).
  The `reg_ack` check that allows one more `reg_clk` cycle after a core
  reset was seen to fail on a bridge that lowers its acknowledge one cycle
  late (bench README).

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
| `make runs-rate` | the bench's runs job against the interface's rate floor |
| `make eco-copy eco-bench eco-synth` | the zip-rule patch applied to a copy, its bench under both rules, its synthesis |
| `make eco-patch eco-layout eco-views` | the zip-rule ECO on the routed top: netlist patch checked by simulation, placement, repair and routing of the changed nets, GDS and views (`eco/README.rst`) |
| `make eco-signoff` | sign-off of the ECO revision, run in the patched copy |

`build/` holds every result and can be a link to a scratch disk. The tools
that run each step, with their versions, are listed in `tools/README.rst`.
The project also needs the installed `signoff` command, which judges every
result, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
rumur for the protocol models.

### Hand-off views

| Command | Folders | Views of each level |
|---|---|---|
| `make handoff` | `build/handoff/base/lvx_gather/`, `build/handoff/base/lvx_top/` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF, SDC of the func and shift modes, routed database (`lvx_gather.odb`, `lvx_top.odb`), `MANIFEST.txt` |

The target builds whatever view is missing and copies every view of a level
into its folder. The SDC of each mode is written from the routed database
after the constraints are read again over the built clock tree, so it holds
the propagated clocks, the port budgets counted from the registers' mean
clock arrival and the port drivers that the routed design was timed with.
A folder is checked before it is put in place. Every view must be there and
not empty, and the LEF, the three Liberty files and the netlist must name
the same ports in the same directions (`scripts/handoff_views`, with its
self-test `make handoff-selftest`). `MANIFEST.txt` gives the md5sum and
size of every file.

The zip-rule ECO's top is collected in the same way with `make handoff
HANDOFF_REVISION=eco`, from `build/eco/layout` and `build/eco/views` into
`build/handoff/eco/lvx_top/`, which `make eco-layout eco-views` build.
The ECO revision collected this way is the one of run 20, which misses its
budget and timing.

Note that the kit has one set of extraction rules, so the three SPEF files
of a level carry the same wires.

## Documents

- `doc/interface.rst`: ports, registers and behaviour, the specification
- `doc/plan.rst`: pipeline and units
- `doc/floorplan.rst`: floorplan, sizes and margins
- `doc/budgets.rst`: the partition's port budgets
- `doc/integration.rst`: notes for placing the unit on the chip
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/model.rst`: the protocol models
- `runs/`: a record of each run that decided something
