# Loei-LVX

Loei-LVX is the list-explode and positional-zip unit of a columnar query
accelerator. It runs SQL lateral-view explode and posexplode over Arrow list
columns, zips up to three lists by position with null padding, and gives
eight rows of four columns a cycle. It is built in ASAP7 for 1.06 GHz at the
slow corner as one top level, `lvx_top`, and four copies of one hardened
gather partition, `lvx_gather`, with 37 SRAMs.

<img src="doc/lvx_top_overview.png" width="480" alt="lvx_top after routing, blocks and cells by kind">

*The routed top of run 30 (`make picture-top-overview`): partitions blue, memories orange, cells of the band green, of the column red, elsewhere grey.*

**Status: the unit is not signed off.** Run 30 closed the base top's
setup at SS in the last stage of its layout, on run 29's RTL, synthesis and
partition. The base top's whole sign-off ends **SIGNOFF OPEN lvx_top**: 27
checks pass, setup at SS by +4.4 ps, and the two items open are the
`tool:` rows of before (sign-off's drop analysis and the audit's false
path through the partitions' `rst_n`), whose stand-ins are met. The
partition's whole sign-off of run 29 stands (**SIGNOFF PASS
lvx_gather**, 28 checks). The zip-rule ECO on the new base adds 211 cells,
and setup at SS misses by 18.1 ps on 13 ends (pending); it was signed off
in groups of every check but its constraint audit and goals. `make
signoff` was not run as one command.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rows a cycle, sustained workload, decoder serving the `CHILD` lane whenever it can take a beat | at least 7.8 | 7.892 | runs/30 (top's whole sign-off, its bench) |
| Rows a cycle, runs of 32 one-row and 32 seven-row parents | at least 7.8 | 5.458 (miss, `make runs-rate`) | runs/30 |
| Partition setup at SS, 943 ps | 0 ps or more | +50.5 ps | runs/29 (partition's whole sign-off) |
| Partition hold, SS, TT, FF | 0 ps or more | +29.5, +16.8, +8.7 ps (func); +1.3 ps (shift, FF) | runs/29 |
| Partition die area | at most 7,970 um2 | 7,969.0 um2 (63.270 x 125.952 um) | runs/29 |
| Partition scan chains | 12, at most 400 | 12, 2,842 flops, longest 237 | runs/29 (`make scan-chains`) |
| Partition static IR drop | at most 1.2% | 0.476% | runs/29 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (DRC, LVS, equivalence, gate-level runs, constraint audit among them) | runs/29 |
| Top clk flops (chains) | at most 4,400 | 4,399 (synthesis); 4,436 in the 12 top chains with reg_clk's; the ECO adds 2 | runs/29 |
| Top cells after synthesis | 57,000 (1.5 times the planned 38,000) | 51,665 (synthesis) | runs/29 |
| Top die area | at most 69,200 um2 | 69,168 um2 (415.87 x 166.32 um) | runs/29 |
| Top setup at SS, routed | 0 ps or more | func +4.4 ps; shift +235.4 ps | runs/30 (top's whole sign-off) |
| Top hold, SS, TT, FF | 0 ps or more | +31.9, +17.3, +10.1 ps | runs/30 |
| Top placement, routing, electrical, parasitics, corners | clean | clean | runs/30 (top's whole sign-off) |
| Top DRC, LVS, equivalence, gate-level runs, crossings, mutants, coverage, constraint audit | clean | clean; the audit's exceptions item open on its `tool:` row | runs/30 (top's whole sign-off) |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed; `ir` and `exceptions` open on their `tool:` rows, whose stand-ins are met | runs/30 |
| Zip-rule ECO, sign-off | SIGNOFF PASS | not signed off: in groups of checks, size, frozen, placement, routing, electrical, parasitics and corners pass and slack is open (pending); also DRC, LVS, equivalence, gate-level runs, mutants, coverage and power pass, with its partition signed off again in the patched copy (SIGNOFF PASS); `ir` open on its `tool:` row; the constraint audit not run | runs/30z |
| Zip-rule ECO, cells added or moved | at most 300 | 211 added, 7 spares used, 0 base cells resized or moved; frozen check passed | runs/30z (sign-off's size and frozen checks) |
| Zip-rule ECO, setup and hold at SS | 0 ps or more | setup -18.1 ps (func, 13 ends, pending), +130.9 ps (shift); hold +31.9, +17.3, +10.1 ps | runs/30z |
| Static selects across a START | no output changes | the same trace with unknown or inverted selects in the START cycle, on the RTL and the patched copy; one cycle later it fails | runs/29 and 30, `make static-check`, `make static-check-eco` |
| Flat clock insertion and skew | 595 ps, 100 ps | base 588.6 ps, 80.2 ps at SS; ECO 588.9 ps, 80.4 ps | runs/30, `make clock-flat` |
| Flat timing across the hierarchy, both modes | 0 ps or more | base func +4.4/+29.5 ps (SS), +148.7/+8.7 ps (FF), shift +235.4/+29.5 ps (SS), +572.0/+8.7 ps (FF), setup/hold; ECO func -18.1/+29.5 ps (SS, miss), +148.7/+8.7 ps (FF), shift +130.9/+29.5 ps (SS), +523.1/+8.7 ps (FF) | runs/30, `make flat-timing` |
| SLVT share, partition and top | at most 28% | 2.49%, base 16.20%, ECO 16.37% | runs/30, `make slvt-share` |
| Static IR drop, top and split | 0.8%, and 2% with the partition | own check with 5 mW at each 256x128 memory: base 0.690% VDD, 0.599% VSS, split 1.166%; ECO 0.700% VDD, 0.613% VSS, split 1.176%; sign-off's analysis 6.96% (partition current at one node, `tool:` row) | runs/30, `make ir-top ir-split` |
| Scan shift, top, all 60 chains | no wrong bit | base 0 of 600 bits wrong on each of 60 chains (15,804 flops), the copy cut in chain 11 failing on it alone; ECO 0 of 600 on each (15,806 flops), the copy cut at `job_zip` failing on chain 5 alone | runs/30, `make scan-top`, `make scan-top-eco` |
| Four-state reset check | no unknown control output | RTL, synthesized top and the patched copy's RTL 0 unknown in 1,810 samples each | runs/30, `make xcheck`, `make xcheck-netlist`, `make xcheck-eco` |

Figures that rest on the fakeram timing views, which are typical-only, are
estimates.

## Open items

- The zip-rule ECO does not meet timing (pending
  `lvx_top_eco:slack:setup/func/SS`). On run 30's base its stage adds 211
  cells (7 spares used) within the 300 allowed, and setup at SS misses by
  18.1 ps at sign-off on 13 ends. The static selects no longer miss: their
  paths have two periods, which `make static-check` backs. The ends that
  miss take the paths from the offset stage through the rule's inversion
  of the length compares into the queue's count registers, whose outputs
  reach the assigner's window with 20 to 28 ps to spare, so the base's
  later clock for them stops at one buffer. Four more tries in run 30 (the
  ECO's repair, and earlier or later clocks in the base) did not close it
  (runs/30).
- The top's constraint audit fails its exceptions item on the false path
  through each partition's `rst_n` to the rows: it matches no path there,
  while sign-off's slack check, without it, reads -549.5 ps on those paths
  (runs/25), and the same timer by hand finds 4,160 path ends for its
  filter (runs/26). This is a `tool:` row for both revisions
  (`lvx_top:exceptions:paths`, `lvx_top_eco:exceptions:paths`), and
  `make proof` backs the path as false.
- An early sign-off of the top in a build that holds the partition's routed
  views leaves its exceptions item open on a `tool:` row
  (`early/lvx_top:exceptions:paths`). With ideal clocks the timer traces no
  path through the views' arcs from `rst_n` to the rows, so the false path
  through them matches nothing there, while the whole run's slack check
  needs it (runs/25). CI's early run, which builds no partition views,
  passes the item with a note (runs/26).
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
  19, 21, 23, 24, 25, 28, 29 and 30). `scripts/ir_top` stands in: it spreads each
  partition's current over its pin straps, counts the top's own cells with
  5 mW at each 256x128 memory against 0.8%, and the vias into each
  partition for the split (`make ir-top`, `make ir-split`).
- Mutant survivors: the mutant checks of both levels pass. Of run 24's
  draws, two survivors are now caught by new bench cases; the other ten,
  and three from earlier draws, change no port in any case that the
  interface allows, by the reasoning in the bench README, which also says
  what that leaves unshown (positions above bit 20, and the partition's own
  load order, which only its ports show).
- The offset port's pace, one beat every two cycles while the length unit
  does not wait for queue space, a long-count register or a clamped half,
  is judged by the
  bench's `offset-pace` jobs of one, two and three lists. Two index faults
  in the port's choice of a free register pass every bench run. They change
  no port, by the reasoning in the bench README.
- The register bridge at a slow `clk`, far below the interface's clock
  rate:
  - It passes the bench's stale-acknowledge sweep with `clk` at 25 ns and
    fails it at 32 and 40 ns (three seeds each, run 28's RTL).
  - With a `clk` period over two thirds of the `reg_clk` period (6.6 ns), a
    request raised while the core is still closing the previous access
    waits in the bridge, and a core reset in that wait does not cancel it:
    it is done once after the reset. The interface's section Resets during
    a transfer states this limit.
- `make signoff` has not been run as one command since the repairs. Its
  two top sign-offs take five to seven hours here one after the other,
  most of it in the constraint audits. Run 30 signed off the base's top
  whole; the ECO's top was signed off in groups of every check but its
  constraint audit and its goals, after its partition's whole sign-off in
  the patched copy (SIGNOFF PASS).
- Release 1.0 has not been made, since the unit is not signed off.

## Using it

| Command | What it does |
|---|---|
| `make test` | what CI runs: sign-off's lock, design, bench, mutant and coverage checks at both levels, the four-state checks of the RTL and the synthesized top, the reset proofs, the static-select check, the partition's flow through global placement, its equivalence check, early sign-off at both levels, the floorplan check |
| `make proof`, `make proof-selftest` | the proofs (SBY) that the top's lane reset registers fall only with the pin and that a rise of a partition's `rst_n` changes no row, and each proof failing on a copy that breaks it |
| `make xcheck`, `make xcheck-netlist` | the four-state reset bench on the RTL and on the synthesized top |
| `make static-check`, `make static-check-eco` | the static selects across a START on the RTL and on the patched copy: unknown and inverted values in the START cycle change no output, and one cycle later they do (the multicycle paths in `sdc/lvx_top.func.sdc`) |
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
| `make eco-signoff` | sign-off of the ECO revision in the patched copy: the partition, which the patched bench tests, then the top |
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
The hand-offs were last collected in run 30 (its base, 12 files for each
level, and run 30z's ECO top, 12 files).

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
