# Loei-LVX

Loei-LVX is the list-explode and positional-zip unit of a columnar query
accelerator. It runs SQL lateral-view explode and posexplode over Arrow list
columns, zips up to three lists by position with null padding, and gives
eight rows of four columns a cycle. It is built in ASAP7 for 1.06 GHz at the
slow corner as one top level, `lvx_top`, and four copies of one hardened
gather partition, `lvx_gather`, with 37 SRAMs.

<img src="doc/lvx_top_overview.png" width="480" alt="lvx_top after routing, blocks and cells by kind">

*The routed top of run 28 (`make picture-top-overview`): partitions blue, memories orange, cells of the band green, of the column red, elsewhere grey.*

**Status: the unit is not signed off.** Run 28 laid the top out again
after one more repair of the register bridge (an acknowledge held through
a core reset now shows again only once the core runs), on run 25's
partition, whose netlist did not change. The partition's sign-off ended
SIGNOFF OPEN: 27 checks passed, and only its die area goal is open
(8,005.4 against the 7,970 um2 frozen at RTL freeze, pending). The top's
whole sign-off ended SIGNOFF OPEN for the first time since run 23: 26
checks passed, among them slack (setup +12.6 ps at SS, hold +10.5 ps at
FF), DRC, LVS, equivalence, gate-level runs, crossings, mutants, coverage
and the clock, SDC and constraint audits, and `ir`, the audit's exceptions
item and levels are open on pending rows. The project's own checks miss
the flat clock insertion (601.5 against 595 ps) and the top's drop (0.809%
against 0.8%), both pending, besides the listed runs rate.
The zip-rule ECO on the new base adds 246 cells within the 300 allowed and
passes its frozen, equivalence, LVS and DRC checks, but misses setup at SS
by 16.7 ps (pending `lvx_top_eco:slack:setup/func/SS`), as the open items
below say.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rows a cycle, sustained workload, decoder serving the `CHILD` lane whenever it can take a beat | at least 7.8 | 7.892 | runs/28, sign-off's bench, both levels and the ECO |
| Rows a cycle, runs of 32 one-row and 32 seven-row parents | at least 7.8 | 5.458 (miss, `make runs-rate`) | runs/28 |
| Partition setup at SS, 943 ps | 0 ps or more | +82.9 ps | runs/28 (partition's whole sign-off, run 25's layout) |
| Partition hold, SS, TT, FF | 0 ps or more | +30.7, +17.2, +9.2 ps (func); +9.2 ps (shift, FF) | runs/28 |
| Partition die area | at most 7,970 um2 | 8,005.4 um2 (63.27 x 126.53 um), 0.45% over (pending) | runs/28 |
| Partition scan chains | 12, at most 400 | 12 of 236 to 237 | runs/28 (`make scan-chains`) |
| Partition static IR drop | at most 1.2% | 0.476% | runs/28 |
| Partition DRC, LVS, equivalence, gate-level runs, constraint audit | clean | clean; 27 checks passed, the die area goal open | runs/28 |
| Top clk flops (chains) | at most 4,400 | 4,401 (synthesis; 4,394 in chains 0 to 10, since the core's reset synchronizer and five reset registers have no scan twin); the ECO adds 2 | runs/28 |
| Top cells after synthesis | 57,000 (1.5 times the planned 38,000) | 52,011 (synthesis), 51,614 for the patched RTL | runs/28 |
| Top die area | at most 69,200 um2 | 69,168 um2 (415.87 x 166.32 um) | runs/28 |
| Top setup at SS, routed | 0 ps or more | func +12.6 ps; shift +170.2 ps | runs/28 (whole sign-off, slack check) |
| Top hold, SS, TT, FF | 0 ps or more | +32.0, +17.6, +10.5 ps | runs/28 |
| Top DRC, LVS, equivalence, gate-level runs, crossings, mutants, coverage | clean | clean | runs/28 (whole sign-off) |
| Top constraint audit (clocks, sdc, constrained, exceptions) | clean | clocks, sdc and constrained pass; exceptions open on a `tool:` row (the rows' false path through the partitions' `rst_n`, which the slack check needs) | runs/28 (whole sign-off) |
| Zip-rule ECO, sign-off | SIGNOFF PASS | not signed off: in two groups, 22 checks passed and slack open (pending), `ir` and `levels` open on the base's rows; constraint audit not finished at landing | runs/28z |
| Zip-rule ECO, cells added or moved | at most 300 | 246 added, 10 spares used, 167 base cells given another threshold voltage in place, 0 moved; frozen check passed | runs/28z (sign-off's size and frozen checks) |
| Zip-rule ECO, setup and hold at SS | 0 ps or more | setup -16.7 ps (func, 201 ends), +140.5 ps (shift); hold +32.0, +17.6, +10.5 ps | runs/28z (miss, pending) |
| Zip-rule ECO, scan chains | at most 400 | chains 1 and 3 at 400; shift 0 of 600 bits wrong on all 60 | runs/28z (`make scan-top-eco`) |
| Flat clock insertion and skew | 595 ps, 100 ps | base 601.5 ps (miss, pending `clock_flat`), 67.5 ps at SS; ECO 601.5 ps (miss), 67.2 ps | runs/28, runs/28z, `make clock-flat` |
| Flat timing across the hierarchy, both modes | 0 ps or more | base func +12.6/+30.7 ps (SS), +164.9/+9.6 ps (FF), shift +170.2/+30.7 ps (SS), +539.6/+9.6 ps (FF), setup/hold; ECO func -16.7/+30.7 ps (SS, miss), shift +140.5/+30.7 ps (SS) | runs/28, runs/28z, `make flat-timing` |
| SLVT share, partition and top | at most 28% | 1.52%, base 17.14%, ECO 17.49% | runs/28, runs/28z, `make slvt-share` |
| Static IR drop, top and split | 0.8%, and 2% with the partition | sign-off 6.10% on both revisions (partition current at one node, `tool:` rows, runs 18 to 28z); own check with 5 mW at each 256x128 memory: base 0.809% VDD (miss, pending `ir_top`), 0.778% VSS, split not computed; ECO 0.823% VDD (miss), 0.792% VSS | runs/28, runs/28z, `make ir-top ir-split` |
| Scan shift, top, all 60 chains | no wrong bit | base 0 of 600 wrong on each chain; ECO 0 of 600 wrong on each chain | runs/28, runs/28z, `make scan-top`, `make scan-top-eco` |
| Four-state reset check | no unknown control output | RTL and synthesized top 0 unknown in 1,810 samples each | runs/28, `make xcheck`, `make xcheck-netlist` |

Figures that rest on the fakeram timing views, which are typical-only, are
estimates.

## Open items

- Run 28's base misses two of the project's own checks, both listed in
  `signoff/pending` with their causes:
  - The flat clock check reads 601.5 ps of insertion against 595 ps
    (`clock_flat`), at a queue count register that the top's ECO stage
    clocks one buffer late for the zip-rule ECO. The stage bounds the
    branch by the arrival that it reads before the new buffer's net is
    routed, and sign-off's parasitics read 9.4 ps more.
  - The top's drop with 5 mW at each 256x128 memory reads 0.809% on VDD
    against 0.8% (`ir_top`). Run 28's synthesis gave the top 10,217 SLVT
    cells against run 25's 7,574, and its cells draw 87.1 against 84.0 mW. The
    split check runs the same analysis first and was not computed.

  Run 28 laid the top out again for one term of the register bridge, and
  synthesis took another shape (52,011 cells against 50,902), so these
  figures moved with it (runs/28).
- The zip-rule ECO does not meet timing (pending
  `lvx_top_eco:slack:setup/func/SS`). On run 28's base its stage adds 246 cells (10 spares
  used) within the 300 allowed, and setup at SS misses by 16.7 ps at
  sign-off on 201 ends (runs/28). The worst paths start at the rule's
  static selects, the `job_lists` and `job_zip` registers, whose trees and
  gates reach the base's logic about 420 ps after their clock. The paths
  from the offset stage and the length unit through one gate of the rule
  into the queue's counts and the assigner's codes miss as on run 25's
  base, which left them 0 to 10 ps. Trees for the static nets took the
  stage's own reading from -47.7 to -40.5 ps on run 28's second try, and
  placing the static gates by their drivers made it worse (runs/28).
  Earlier tries, on the base of runs 24 and 25:
  - sizing on extracted wires (runs/24z)
  - earlier clocks for the launching registers in the base, which took the
    base to -27.9 ps (runs/24)
  - base cells grown in place on the failing paths, which gained 7 ps but
    left the router with shorts to the neighbours' pins (runs/25)
  - buffers on the nets of the paths that still miss, with every base cell
    held, which gained 7.5 ps for 157 buffers and took the ECO to 408 cells
    (runs/26)
  - 60 ps of setup uncertainty on the registers behind the rule's gates in
    the base's repair stages, after which the base's global route missed
    by 88.3 ps (runs/26)

  The ECO therefore goes on from run 28z's database, which is not signed
  off.
- The partition's die is 8,005.4 um2 against the 7,970 um2 frozen at RTL
  freeze (pending `lvx_gather:goals:die_area_um2`). The rows' reset gate
  grew its netlist, and the floorplan rounds the outline to one width step
  more. Both layouts at the frozen area closed the partition but not the
  top: one width step less left the top's global route 114.9 ps short
  (runs/24), and rows taken off the height left the top 0.7 ps short at
  sign-off (runs/25).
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
  19, 21, 23, 24, 25 and 28). `scripts/ir_top` stands in: it spreads each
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
- Release 1.0 has not been made, since the unit is not signed off.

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
The hand-offs collected last (run 28) are run 28's base, 12 files for
each level, and run 28z's ECO top, 12 files.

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
