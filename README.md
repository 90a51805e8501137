# Loei-LVX

Loei-LVX is the list-explode and positional-zip unit of a columnar query
accelerator. It runs SQL lateral-view explode and posexplode over Arrow list
columns, zips up to three lists by position with null padding, and gives
eight rows of four columns a cycle. It is built in ASAP7 for 1.06 GHz at the
slow corner as one top level, `lvx_top`, and four copies of one hardened
gather partition, `lvx_gather`, with 37 SRAMs.

<img src="doc/lvx_top_overview.png" width="480" alt="lvx_top after routing, blocks and cells by kind">

*The routed top of run 24 (`make picture-top-overview`): partitions blue, memories orange, cells of the band green, of the column red, elsewhere grey.*

**Status: the base revision has been laid out again with the reset,
register bridge, split and four-state repairs (run 24), and is not signed
off; the zip-rule ECO does not yet meet timing on it.** The partition's
whole sign-off passed 27 checks and failed only its die area goal: the
rows' reset gate grew the netlist, and the outline that the floorplan
derives from it is 8,005.4 um2 against the 7,970 um2 frozen at RTL freeze
(pending). The top met setup at SS by 3.9 ps and hold by 10.3 ps in
sign-off's slack check after its ECO stage gave the registers that launch
the longest paths an earlier clock. The top's whole sign-off, on the
working build, passed 22 checks, among them DRC, LVS, equivalence,
gate-level runs, crossings, mutants and coverage, with the `ir` tool row
open; its constraint audit, run with constraints that were corrected while
it ran, had not finished when this work landed. The project's checks
on the base met all but the runs rate, a listed miss; the top's drop now
counts 5 mW at each 256x128 memory (0.696%). The zip-rule patch was
carried onto the new base and its bench passes, but the ECO misses setup
by 28.3 ps in the flow on the paths that the base leaves with no margin,
and it has had no sign-off but its size and frozen checks. `make signoff`
has not been run from a clean checkout since the repairs. Release 1.0 has
not been made.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rows a cycle, sustained workload, decoder serving the `CHILD` lane whenever it can take a beat | at least 7.8 | 7.892 | runs/24, sign-off's bench, both revisions |
| Rows a cycle, runs of 32 one-row and 32 seven-row parents | at least 7.8 | 5.458 (miss, `make runs-rate`) | runs/24, sign-off's bench, both revisions |
| Partition setup at SS, 943 ps | 0 ps or more | +82.9 ps | runs/24 (partition's whole sign-off) |
| Partition hold, SS, TT, FF | 0 ps or more | +30.7, +17.2, +9.2 ps (func); +9.2 ps (shift, FF) | runs/24 |
| Partition die area | at most 7,970 um2 | 8,005.4 um2 (63.27 x 126.53 um), 0.45% over (pending) | runs/24 |
| Partition scan chains | 12, at most 400 | 12 of 236 to 237 | runs/24 (`make scan-chains`, `make scan-top`) |
| Partition static IR drop | at most 1.2% | 0.476% | runs/24 |
| Partition DRC, LVS, equivalence, gate-level runs | clean | clean; 27 checks passed, the die area goal failed | runs/24 |
| Top clk flops (chains) | at most 4,400 | 4,399 (synthesis; 4,392 in chains 0 to 10, since the core's reset synchronizer and five reset registers have no scan twin); the ECO adds 2 | runs/24 |
| Top cells after synthesis | 57,000 (1.5 times the planned 38,000) | 50,902 (synthesis), 51,419 for the patched RTL (sign-off's count) | runs/24, runs/24z |
| Top die area | at most 69,200 um2 | 69,168 um2 (415.87 x 166.32 um) | runs/24 |
| Top setup at SS, routed | 0 ps or more | func +3.9 ps; shift +313.3 ps | runs/24 (whole sign-off, slack check) |
| Top hold, SS, TT, FF | 0 ps or more | +31.5, +17.9, +10.3 ps | runs/24 |
| Top DRC, LVS, equivalence, gate-level runs, crossings, constraint audit | clean | DRC, LVS, equivalence, gate-level runs and crossings clean; constraint audit see Open items | runs/24 |
| Zip-rule ECO, cells added or moved | at most 300 | 251 added, 9 spares used, 0 resized, 0 moved; frozen check passed | runs/24z (sign-off's size, frozen and slack checks) |
| Zip-rule ECO, setup and hold at SS | 0 ps or more | setup -19.1 ps (func, 44 ends), +247.7 ps (shift); hold +31.8, +17.9, +10.3 ps | runs/24z (miss) |
| Zip-rule ECO, scan chains | at most 400 | chains 5 and 6 at 400 (patch builder); shift not run on 24z | runs/24z |
| Flat clock insertion and skew | 595 ps, 100 ps | base 587.8 ps, 68.8 ps at SS; ECO not run | runs/24, `make clock-flat` |
| Flat timing across the hierarchy, both modes | 0 ps or more | base func +4.8/+30.7 ps (SS), +165.1/+9.6 ps (FF), shift +313.3/+30.7 ps (SS), +615.1/+9.6 ps (FF), setup/hold; ECO not run | runs/24, `make flat-timing` |
| SLVT share, partition and top | at most 28% | 1.52%, base 15.97% | runs/24, `make slvt-share` |
| Static IR drop, top and split | 0.8%, and 2% with the partition | sign-off 6.10% (partition current at one node, `tool:` row, runs 18 to 24); own check with 5 mW at each 256x128 memory: base 0.696% VDD, 0.671% VSS, split 1.171%; ECO 0.713% VDD, 0.684% VSS, split 1.189% | runs/24, runs/24z, `make ir-top ir-split` |
| Scan shift, top, all 60 chains | no wrong bit | base 0 of 600 wrong on each chain; ECO not run | runs/24, `make scan-top` |
| Four-state reset check | no unknown control output | base RTL and synthesized top 0 unknown in 1,810 samples each | runs/24, `make xcheck`, `make xcheck-netlist` |

Figures that rest on the fakeram timing views, which are typical-only, are
estimates.

## Open items

- The zip-rule ECO does not meet timing on the repaired base. The patch
  and its bench are carried over, and the ECO stage adds 251 cells (9
  spares used) within the 300 allowed, but setup at SS misses by 28.3 ps in
  the flow, from the offset stage and the length unit into the queue's
  counts and the assigner's codes (runs/24). The base's worst path is one
  of them, so the ECO's gate finds no margin there; run 23's base left
  those paths 11 ps or more. Giving their launching registers an earlier
  clock in the base took the base itself to -27.9 ps. The ECO revision has
  had no whole sign-off.
- The partition's die is 8,005.4 um2 against the 7,970 um2 frozen at RTL
  freeze (pending `lvx_gather:goals:die_area_um2`). The rows' reset gate
  grew its netlist, and the floorplan rounds the outline to one width step
  more. At the frozen outline the partition closes, but the top's global
  route missed by 114.9 ps on the length unit into the assigner.
- `make signoff` has not run from a clean checkout since the repairs; the
  whole sign-offs of run 24 ran on the working build (runs/24). Release 1.0
  has not been made.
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
  19, 21, 23 and 24). `scripts/ir_top` stands in: it spreads each
  partition's current over its pin straps, counts the top's own cells with
  5 mW at each 256x128 memory against 0.8%, and the vias into each
  partition for the split (`make ir-top`, `make ir-split`).
- Top mutants of run 24's draw that survive (the mutant check passes): 3,
  `u_bridge_core.active` stuck at 1; 5, a bit of the offset intake's base
  reset value inverted; 19, a queue entry gate's clock inverted; 95,
  `!load_end[k]` stuck at 1 in `lvx_tiles.sv`; 102, 107 and 108, terms of
  the assigner's sums and prefix stuck; 109, a bank write enable of
  `u_gather1` stuck at 1. 19, 95 and 102 make the same changes as earlier
  survivors, which the bench README's Known limits explain; the other five
  have not been analysed or given a test.
- The partition's mutant check passes (93.3%, control 75%), with seven
  survivors of its draw in the load, select, valid and bank logic (3, 27,
  90, 98, 103, 107 and 109), which have not been analysed.
- The bridge passes the bench's stale-acknowledge sweep with `clk` at 25 ns
  and fails it at 32 and 40 ns (three seeds each, run 24's RTL), far below
  the interface's clock rate.

## Using it

| Command | What it does |
|---|---|
| `make test` | what CI runs: sign-off's lock, design, bench, mutant and coverage checks at both levels, the four-state checks of the RTL and the synthesized top, the reset proofs, the partition's flow through global placement, its equivalence check, early sign-off at both levels, the floorplan check |
| `make proof`, `make proof-selftest` | the proofs (SBY) that the top's lane reset registers fall only with the pin and that a rise of a partition's `rst_n` changes no row, and each proof failing on a copy that breaks it |
| `make xcheck`, `make xcheck-netlist` | the four-state reset bench on the RTL and on the synthesized top |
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
result, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, SBY
with Yices for the reset proofs, and rumur for the protocol models.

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
