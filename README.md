# Loei-LVX

Loei-LVX is the list-explode and positional-zip unit of a columnar query
accelerator. It runs SQL lateral-view explode and posexplode over Arrow list
columns, zips up to three lists by position with null padding, and gives
eight rows of four columns a cycle. It is built in ASAP7 for 1.06 GHz at the
slow corner as one top level, `lvx_top`, and four copies of one hardened
gather partition, `lvx_gather`, with 37 SRAMs.

<img src="doc/lvx_top_overview.png" width="480" alt="lvx_top after routing, blocks and cells by kind">

*The routed top of run 22 (`make picture-top-overview`): partitions blue, memories orange, cells of the band green, of the column red, elsewhere grey.*

**Status: the base revision is signed off by `make signoff` from a clean
checkout (run 23); the zip-rule ECO now meets timing at sign-off within its
cell budget, but has not had a whole sign-off run.** Run 23 is `make
signoff` of commit a1a5033, whose RTL and layout scripts are run 22's: the
partition SIGNOFF PASS, the top SIGNOFF OPEN on its one `tool:` row (`ir`), and the project's
checks on the base met all but the runs rate, a listed miss. Its layouts are run 22's to the byte. The ECO
(run 23z) masks the base's signals under the rule instead of selecting
between two values, which takes one gate off the paths through it, puts
each new register in a scan chain with room, and fills the gaps it leaves.
It adds 219 cells and changes the threshold voltage of 2, with none moved,
against 300 (sign-off's frozen check). Sign-off's checks, run in groups,
pass on it: setup +3.1 ps and hold +10.5 ps, equivalence with the patched
RTL, DRC, LVS, gate-level runs, the patched bench and the rest. Only the
constraint audit is missing: its run was stopped unfinished. The project's checks on the ECO pass,
the scan shift through the chains that took its registers among them.
Release 1.0 has not been made.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rows a cycle, sustained workload, decoder serving the `CHILD` lane whenever it can take a beat | at least 7.8 | 7.892 | runs/23, sign-off's bench, both revisions |
| Rows a cycle, runs of 32 one-row and 32 seven-row parents | at least 7.8 | 5.458 (miss, `make runs-rate`) | runs/23, sign-off's bench, both revisions |
| Partition setup at SS, 943 ps | 0 ps or more | +71.2 ps | runs/23 (`make signoff`) |
| Partition hold, SS, TT, FF | 0 ps or more | +28.0, +16.6, +8.9 ps (func); +4.4 ps (shift, FF) | runs/23 |
| Partition die area | at most 7,970 um2 | 7,969 um2 | runs/23 |
| Partition scan chains | 12, at most 400 | 12 of 236 to 237 | runs/23 |
| Partition static IR drop | at most 1.2% | 0.487% | runs/23 |
| Partition DRC, LVS, equivalence, gate-level runs | clean | clean, SIGNOFF PASS | runs/23 |
| Top clk flops (chains) | at most 4,400 | 4,391 (synthesis); the ECO adds 2 | runs/22, runs/23z |
| Top cells after synthesis | 57,000 (1.5 times the planned 38,000) | 51,077 (sign-off's count), 50,483 for the patched RTL | runs/23, runs/23z |
| Top die area | at most 69,200 um2 | 69,168 um2 (415.87 x 166.32 um) | runs/23 |
| Top setup at SS, routed | 0 ps or more | func +11.4 ps; shift +240.1 ps | runs/23 (`make signoff`, SIGNOFF OPEN on the `ir` tool row alone) |
| Top hold, SS, TT, FF | 0 ps or more | +27.8, +17.5, +10.5 ps | runs/23 |
| Top DRC, LVS, equivalence, gate-level runs, crossings, constraint audit | clean | clean | runs/23 |
| Zip-rule ECO, cells added or moved | at most 300 | patch 194; 219 added, 17 spares used, 2 resized (threshold voltage), 0 moved; frozen check passed | runs/23z (sign-off's checks in groups) |
| Zip-rule ECO, setup and hold at SS | 0 ps or more | setup +3.1 ps (func), +214.2 ps (shift); hold +30.2, +17.5, +10.5 ps | runs/23z (sign-off's slack check, with 13 more checks) |
| Zip-rule ECO, scan chains | at most 400 | chains 3 and 5 at 400; shift clean on all 60 | runs/23z, `make scan-top-eco` |
| Flat clock insertion and skew | 595 ps, 100 ps | base 587.5 ps, 78.9 ps; ECO 587.6 ps, 79.0 ps at SS | runs/23, runs/23z, `make clock-flat` |
| Flat timing across the hierarchy, both modes | 0 ps or more | base func +11.4/+27.8 ps (SS), +159.5/+8.9 ps (FF), shift +240.1/+27.8 ps (SS), +575.6/+8.9 ps (FF); ECO func +3.1/+28.0 ps (SS), +159.5/+8.9 ps (FF), shift +214.2/+28.0 ps (SS), +568.3/+8.9 ps (FF) | runs/23, runs/23z, `make flat-timing` |
| SLVT share, partition and top | at most 28% | 1.95%, base 16.48%; ECO 16.64% | runs/23, runs/23z, `make slvt-share` |
| Static IR drop, top and split | 0.8%, and 2% with the partition | sign-off 6.51% (partition current at one node, `tool:` row, runs 18 to 23); own check base 0.787% VDD, 0.767% VSS, split 1.274%; ECO 0.798% VDD, 0.775% VSS, split 1.285% | runs/23, runs/23z, `make ir-top ir-split` |
| Scan shift, top, all 60 chains | no wrong bit | 0 of 600 wrong on each chain, both revisions | runs/23, `make scan-top`, `make scan-top-eco` |
| Four-state reset check | no unknown control output | base 0 unknown in 200 samples; ECO 0 unknown in 200 samples | runs/23, runs/23z, `make xcheck`, `make xcheck-eco` |

Figures that rest on the fakeram timing views, which are typical-only, are
estimates.

## Open items

- The zip-rule ECO (run 23z, `runs/23_make_signoff.rst`) has not had a
  whole sign-off run, and `make signoff` has not run both revisions from
  one checkout. Each top sign-off takes 3.3 to 3.7 hours here, most of it
  in the constraint audit, which traces every port bit alone, so the two
  run about 9 hours one after the other, longer than a working session.
  They are not run side by side, since each can take most of the
  machine's memory. Every check of the ECO ran in groups and passed, but the constraint
  audit (clocks, sdc, constrained, exceptions), whose run was stopped
  unfinished after 2 h 38 min.
  Release 1.0 has not been made.
- The drop test still changes under the rule: a parent with an empty
  configured list is dropped rather than queued with count 0, because the
  assigner cannot take count-0 entries, which the Loei-LVX architecture plan
  (section Late change) expects of the base. A scratch copy that queued them
  failed 10 of 26 bench runs.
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
  centre (pending `lvx_top:ir`, a `tool:` row; tried again in runs 18,
  19, 21 and 23, with the same nodes and figures). `scripts/ir_top` stands in:
  it spreads each partition's current over its pin straps and counts the
  top's own cells against 0.8%, and the vias into each partition for the
  split (`make ir-top`, `make ir-split`).
- Five top mutants of run 21's sign-off draw survive (29 of 30 caught over
  all modules, 16 of 20 in control logic, and sign-off's mutant check passes;
  run `signoff run signoff/lvx_top.toml --only mutants,coverage` on commit
  85bf8b2's RTL, and the same five on commit 2dc773d's in runs 22 and 23
  and on the ECO's patched RTL in run 23z): 18, a clock gate's clock inverted at a queue entry's
  gate; 95, `!load_end[k]` stuck at 1 in `lvx_tiles.sv`; 102, a product
  term of the assigner's sum stuck at 1; 105, `u_expand.analyse` stuck at
  1 before `far_q`; 109, a carry term of the assigner's `sum_45` stuck at
  0. The first four are run 18's 18, 96, 103 and 106, and 109 is run 14's
  109. None of them changes a port (bench README, Known limits), so no test
  can catch them; on run 18's mutated netlist every run gives the same
  beats with and without each of the first four, and the equivalence check
  left all five undecided at `lvx_top` (`tools/logs/mutant_equiv.txt`).
  Of run 14's draw, mutant 8 needs 2^25 rows.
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
| `make signoff` | every level from a clean checkout to GDS, sign-off and the project's own checks, then the zip-rule ECO with its sign-off and checks |
| `make signoff-scripts` | the project's own checks on what the last whole sign-off runs left |
| `make runs-rate` | the bench's runs job against the interface's rate floor |
| `make eco-copy eco-bench eco-synth` | the zip-rule patch applied to a copy, its bench under both rules, its synthesis |
| `make eco-patch eco-layout eco-views` | the zip-rule ECO on the routed top: netlist patch checked by simulation, placement, repair and routing of the changed nets, GDS and views (`eco/README.rst`) |
| `make eco-signoff` | sign-off of the ECO revision, run in the patched copy |
| `make scan-top`, `make scan-top-eco` | scan shift through all 60 chains of the routed top of each revision, with a copy that has one chain cut, which must fail on it alone |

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
The ECO revision collected this way is run 23z's; its manifest lists 13
files.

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
