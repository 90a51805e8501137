Run 22: a base that the zip-rule ECO fits, and the ECO on extracted wires
=========================================================================

Run 21's ECO missed setup at SS by 118 ps after a repair on global-route
estimates that changed over 11,000 cells (DR-20). This run changes the base
so that the rule no longer puts the drop test in series with the compares,
makes the patch put one gate on each data path, leaves room on those paths
in the base, and moves the ECO's repair onto extracted wires. Run 19's
partition is used as it is: its RTL, netlist and views did not change.

All commands ran in a worktree of the commits named below, with ``build/``
a link to ``/var/cache/lvx-w22`` holding copies of run 21's partition and
stamps; layout at 8 threads.

The cause, from the bench
-------------------------

Two scratch copies of the patched checkout, each changing only
``rtl/lvx_length.sv`` of the copy:

======================================================  ==================
Copy                                                    ``make eco-bench``
======================================================  ==================
drop and maybe-long tests as the base's, old base       10 of 26 failed
                                                        (wrong rows)
maybe-long test as the base's, old base                 9 of 26 failed
                                                        (BUSY never falls)
maybe-long test as the base's, new base (this run)      26 of 26 passed
======================================================  ==================

The first copy queues parents of count 0, which the assigner cannot take:
slot 0 of a beat is read against the head entry's rows, so rows come out
wrong. Queuing them would need a change of the assigner's beat logic and of
the reference model's dense packing, which was not attempted. The second
copy stalls: a dropped parent that may be long is the first maybe-long
parent of its half, so the long parent behind it is blocked, nothing is
pushed and the done mask never passes the dropped one.

What changed
------------

* RTL (commit 2dc773d): a partial push of the length unit marks as done
  every position before the first parent with rows that is not pushed,
  dropped parents too. Under the base rule a dropped parent has no rows in
  any list, so the tail it leaves is the same. Base bench 12 of 12 passed;
  sign-off's bench, mutant and coverage checks on this RTL passed with the
  same five survivors as run 21 (29 of 30, 16 of 20 control), lines 100%,
  branches 99.41%.
* Patch (commit d0ed156): the maybe-long test is left as the base's. It
  passes any parent with one list long enough, which includes every long
  parent under the rule, and it picks the parent whose lengths the
  full-width compares take. ``job_zip`` is then off that path.
* Patch builder (commit 2b47c7e): each compare under the rule is one XOR
  with a static select (rule and later list configured), and the drop and
  long tests take the open test with the rule's select. 150 cells, 0
  endpoints differ on both draws of 4,096 states.
* Base layout (commit 068020b): the top's ECO stage gives the queue's count
  registers and the assigner's staged codes one buffer of later clock where
  their inputs keep under 40 ps and their outputs at least 35 ps. The final
  report and the top's ECO stage read the constraints after the extracted
  wires, because the port budgets count from the mean clock arrival on
  them: read before, they were set against a register whose clock the ECO
  stage had made late, and the final report showed -26.3 ps on input ports.
* ECO stage (commits 068020b, 3697803): strong drivers and buffer trees for
  the static nets, routing and extraction before timing repair, sizing
  only of new cells and of base cells on missing paths within their
  footprint, base cells held during the slew repair (``eco/README.rst``).

Synthesis
---------

==========================  =========  ==========  ==========
Netlist                     Cells      clk flops   Worst (ps)
==========================  =========  ==========  ==========
run 21 base                 51,935     4,390       -266.0
run 22 base                 51,086     4,391       -142.4
run 22 patched RTL          50,492     4,392       -269.9
==========================  =========  ==========  ==========

The base keeps one more flop than run 21, ``u_front.u_offset_in.base[95]``,
which synthesis had removed before. The worst slacks are synthesis's own
estimates with ideal clocks.

Base layout
-----------

Flow's final report at SS (extracted wires) after each change of the base's
late stages, all on the same placement and tree:

=====================================================  =========  ========
Base                                                   Setup      Latest
                                                       (ps)       clock (ps)
=====================================================  =========  ========
no late clocks for the ECO (first pass)                -3.0       565.2
count registers later, constraints before the wires    -26.3      579.0
count registers later, constraints after the wires     -1.8       578.2
count and staged registers later (committed)           +2.0       579.6
=====================================================  =========  ========

The -1.8 ps row's only miss is the ``ld_tdest`` to ``ld_tready`` window,
which sign-off met on runs 18 to 21. Hold at SS, TT and FF: +28.5, +12.8,
+3.6 ps. The router left the same 2 markers as before.

Sign-off's slack check alone on the first pass gave setup +5.2 ps and hold
+10.5 ps. On the committed base: see Sign-off below.

The ECO
-------

Figures at SS on the way, in the order tried; all but the first on
extracted wires of the routed change:

==============================================================  ========  ==========
ECO                                                             WNS (ps)  Cells
==============================================================  ========  ==========
run 21's stage on this base: repair on global-route estimates   -95.1     1,365 added,
                                                                          11,879 changed
patch routed, no repair                                         -162.8
+ strong drivers and trees on the static nets                   -86.3
+ sizing of the new cells                                       -68.3
+ one gate a compare in the patch                               -33.7
+ sizing of base cells on the missing paths                     -27.3
+ count registers later in the base (a)                         -21.3
base cells sized in place, committed base (b)                   -8.6      203 added,
                                                                          19 changed
base cells by threshold voltage alone (c)                       -12.4     204 added,
                                                                          3 changed
+ an XNOR for a base inverter's loads (committed, d)            -10.5     208 added,
                                                                          9 changed
==============================================================  ========  ==========

(a) Its worst paths were input ports read against a register whose clock
the base had made late (see Base layout).

(b) Sign-off's slack check gave setup +0.7 ps at SS, but its frozen check
failed: 6 base cells had moved, which the repair's own legalization had
done while sizing them. Put back in place at their new size, 12 of them
shorted old wires of their neighbours (45 router violations, extraction
refused), so the committed stage only swaps the threshold voltage of base
cells, puts back any base cell that moved, and locks base cells while it
routes.

(c) The stage uses 14 spares, routes 481 nets again and leaves the router's
2 markers. Its worst paths run from the offset staging registers through
the short compares into the queue's counts.

(d) The patch builder (commit 3ca5a5f) gives the loads of a base inverter
of a kept compare an XNOR of the compare and the rule's select, which takes
the inverter off those paths; 154 cells, 0 endpoints differ on both draws.
The stage then uses 14 spares and routes 518 nets again.

Sign-off
--------

Sign-off's checks run alone, each on the layout named:

=================  ============================================================
Layout or RTL      Checks and result
=================  ============================================================
base               ``--only slack``: PASS; setup +11.4 ps func SS, +240.1 ps
                   shift SS; hold +27.8, +17.5, +10.5 ps (SS, TT, FF)
base               ``--only size,equiv,structure,placement,macros,grid,routing,
                   power,lvs,electrical,corners``: 11 passed;
                   synth_cells=51077, cell_area_um2=9769.7, power_mw=376.03,
                   wire_length_um=1.2484e+06
RTL 2dc773d        ``--only lock,design,bench,mutants,coverage``: 5 passed;
                   bench rows a cycle 7.892 (runs 5.458); mutants 96.7%,
                   control 80%; lines 100%, branches 99.41%
ECO (c)            ``--only size,equiv,structure``: 3 passed; synth_cells=50483,
                   registers 4,438; equivalence with the patched RTL at
                   scan_en = 0
ECO (c)            ``--only slack,frozen``: frozen passed (cells_added 204,
                   cells_resized 3, cells_moved 0, nets_rerouted 1,415);
                   slack failed: setup -4.2 ps func SS on 3 endpoints
                   (``u_queue.g_entry[9].count_q[0]``, entry 5's
                   ``count_q[0]`` and ``count_q[4]``), shift +211.9 ps; hold
                   +30.2, +17.5, +10.5 ps
ECO (d)            ``--only slack,frozen``: frozen passed (cells_added 208,
                   cells_resized 9, cells_moved 0, nets_rerouted 1,451);
                   slack failed: setup -3.2 ps func SS on one endpoint,
                   ``u_queue.long_used[1]``, from ``stage_head[65]``; shift
                   +213.1 ps; hold +30.3, +17.5, +10.5 ps
=================  ============================================================

``make eco-patch-selftest`` and ``make eco-bench-selftest`` passed on
commit 3ca5a5f: the patch builder refuses the netlist with one gate
changed, and the bench fails on the copy without the RTL hunks and on the
copy whose model keeps the longest-list rule.

The ECO's sign-off ran in the patched copy with this commit's
``signoff/lvx_top_eco.toml`` copied into it.

Project checks on the base
--------------------------

``make signoff-scripts CHECKS=build/checks22`` with
``build/signoff/lvx_top_full`` a link to the base's slack-check folder and
run 19's partition sign-off folder:

==============================  ================================================  ======
Check                           Figure                                            Result
==============================  ================================================  ======
flat timing, func               +11.4/+27.8 ps (SS), +159.5/+8.9 ps (FF)          met
flat timing, shift              +240.1/+27.8 ps (SS), +575.6/+8.9 ps (FF)         met
flat clock at SS                587.5 ps insertion, 78.9 ps skew                  met
SLVT share                      1.95% partition, 16.48% top                       met
top drop                        0.787% VDD, 0.767% VSS; vias 0.473%               met
split                           1.274% of 2%                                      met
floorplan figures               outline and utilisation                           met
scan chains                     12 of at most 237 (partition), 12 of at most 399  met
                                (top, 4,433 flops)
four-state reset                0 unknown in 200 samples                          met
runs rate                       no bench log in the slack-check folder            not run
==============================  ================================================  ======

The latest clock sink is now a count register of the queue, clocked one
buffer late for the ECO; run 21's insertion was 566.3 ps. The runs rate
stays 5.458 on this RTL (sign-off's bench check above).

What was not run
----------------

No whole sign-off of either revision: on the base, the gate-level,
crossing, DRC, drop and constraint-audit checks were not run on this
layout; on the ECO, every check but slack and frozen. No project checks on
the ECO, no views of either revision, and no scan-shift simulation through
the chain that took the ECO's registers.

Next step: the ECO needs about 4 ps more on the path into
``u_queue.long_used[1]``, from the offset staging registers through the
long test's new OA221 and AO22. (This record first named the path into
``u_assigner.staged[65]``, which met by 1.6 ps; run 23z takes it up.)
