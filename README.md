# Loei-LVX

Loei-LVX is the list-explode and positional-zip unit of a columnar query
accelerator. It runs SQL lateral-view explode and posexplode over Arrow list
columns, zips up to three lists by position with null padding, and gives
eight rows of four columns a cycle. It is built in ASAP7 for 1.06 GHz at the
slow corner as one top level, `lvx_top`, and four copies of one hardened
gather partition, `lvx_gather`, with 37 SRAMs.

<img src="doc/lvx_top_routed.png" width="480" alt="lvx_top after routing">

**Status: not signed off.** Two revisions of the RTL stand in this
repository's history.

* Run 16 is `make signoff` from a clean checkout of commit 4f49a53 (tag
  `run16-base`), which is run 14's RTL with the specification's new shift
  budgets. The partition is SIGNOFF PASS. The top is SIGNOFF OPEN with one item open, sign-off's static drop check on its `tool:` row (28 checks passed, both goals met). The shift-mode path from `ld_tdest` to `ld_tready` now meets.
* The final commit carries the full parent counts that the zip-rule change
  needs (DR-17), with the change itself as `eco/zip_rule.patch`. Its bench,
  the patch's bench under both rules, CI and synthesis pass, but the top's
  layout stops at its global-route gate (-148 ps at SS, run 15), so this
  revision has not been signed off. The partition's RTL is the same in both.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rows a cycle, sustained workload | at least 7.8 | 7.892 | bench `workload`, both revisions |
| Rows a cycle, runs of 32 one-row and 32 seven-row parents | at least 7.8 | 5.458 (miss, `make runs-rate`) | bench `rates`, both revisions |
| Partition setup at SS, 943 ps | 0 ps or more | +71.2 ps | runs/16 (sign-off) |
| Partition hold, SS, TT, FF | 0 ps or more | +28.0, +16.6, +8.9 ps (func); +4.4 ps (shift, FF) | runs/16 |
| Partition die area | at most 7,970 um2 | 7,969 um2 | runs/16 |
| Partition scan chains | 12, at most 400 | 12 of 236 to 237 | runs/08 |
| Partition static IR drop | at most 1.2% | 0.487% | runs/16 |
| Partition DRC, LVS, equivalence, gate-level runs | clean | clean | runs/16 |
| Top clk flops (chains) | at most 4,400 | 4,369 (run 14's RTL); 4,393, and 4,394 with the zip patch (final) | runs/11, runs/15 |
| Top cells after synthesis | 57,000 (1.5 times the planned 38,000) | 53,012 (run 14's RTL); 52,711 (final) | runs/11, runs/15 |
| Top die area | at most 69,200 um2 | 69,168 um2 (415.87 x 166.32 um), from the floorplan report | runs/16 |
| Top setup at SS, routed | 0 ps or more | func +15.4 ps; shift +357.3 ps, `ld_tdest` to `ld_tready` met in its 3 ns | runs/16 (sign-off) |
| Top setup at SS, global route, final RTL | within the flow's gate of -50 ps | -148.0 ps (miss) | runs/15 |
| Top hold, SS, TT, FF | 0 ps or more | +31.7, +17.7, +10.6 ps | runs/16 (sign-off) |
| Flat clock insertion and skew | 595 ps, 100 ps | 571.3 ps, 70.1 ps at SS | runs/14, `make clock-flat` |
| Flat timing across the hierarchy, both modes | 0 ps or more | func +15.4/+28.0 ps (SS), +162.8/+8.9 ps (FF); shift not yet run with the new budgets | runs/16, `make flat-timing` |
| SLVT share, partition and top | at most 28% | 1.95%, 16.40% | runs/14, `make slvt-share` |
| Static IR drop, top and split | 0.8%, and 2% with the partition | sign-off 6.51% (partition current at one node, `tool:` row); own check 0.573%, split 1.060% | runs/14, `make ir-split` |
| Four-state reset check | no unknown control output | 0 unknown in 200 samples | runs/14, `make xcheck` |

Figures that rest on the fakeram timing views, which are typical-only, are
estimates.

## Open items

- The final RTL's top misses at global route by 148 ps with an overflow of
  11,486 tracks, crowded at the west edge of offset ring 1 (x = 171 um)
  where the load bus crosses the top's column. Run 14's RTL with only the
  38 recovered flops misses in the same way, so the top's floorplan closes
  with too little margin for any change of its netlist (runs/15). It was
  not routed, so that revision has no sign-off and no hand-off views.
- Runs of 32 one-row parents then 32 seven-row parents give 5.458 rows a
  cycle against the interface's floor of 7.8 (pending `runs_rate`). The
  queue's ten entries, eight of them held by a beat of one-row parents in
  I0, limit it. Queues of 14 and 15 entries gave 6.25 and 6.74 at about 130
  flops an entry, past the seven places left in the chains, and freeing
  I0's entries early gave nothing (DR-18, runs/15). The interface's rate
  section states the miss.
- Sign-off's drop analysis puts each partition's current on one node at its
  centre (pending `lvx_top:ir`, a `tool:` row). `scripts/ir_top` stands in:
  it spreads each partition's current over its pin straps and counts the
  top's own cells against 0.8%, and the vias into each partition for the
  split (`make ir-top`, `make ir-split`).
- Six top mutants of the sign-off draw survive. Mutant 8 needs 2^25 rows
  before a start with bit 25 set can exist, about 4.2 M cycles, and no
  shorter job reaches it. The equivalence check left the other five
  undecided at the top level (`tools/logs/mutant_equiv.txt`).
- The bridge passes the stale-acknowledge sweep with `clk` at 25 ns and
  fails it from 32 ns, far below the interface's clock rate (bench README).
  One `reg_ack` check now allows one more `reg_clk` cycle after a core
  reset, and that check was not seen to fail on a bad input.
- The top's layout stages after placement repeat much of the partition's
  scripts.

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
