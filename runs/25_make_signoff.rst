Run 25: make signoff of the repaired base, and the false path through the partitions' reset
============================================================================================

Run 25 is ``make signoff THREADS=8`` in a clean clone of commit d0fab72,
whose RTL and layout scripts are run 24's, with the top's constraints of
commit 8cc1760 and the bench of commit d0fab72. Both levels were built
again from the committed files. The partition's DEF (``4e3b456e``), the
top's DEF (``511eeaa3``) and the zip-rule ECO's DEF (``33037d36``) have the
md5 sums of run 24's kept try and of run 24z, so run 24's layouts are the
ones signed off here.

The false path through the partitions' reset
--------------------------------------------

The first start of this run, at commit 6b6b1a7, carried the constraints of
commit f2bf966, which had dropped the false path through each partition's
``rst_n`` to the rows because an early sign-off found that it matched no
path. The ECO stage, run on run 24's base in a scratch folder with those
constraints, then timed the lane reset registers through the partitions to
the rows::

    -505.6 u_core_reset.lane_rst_n[2]$_DFF_PN0_ row_data[1260]
    ss_setup_wns_ps -505.6, ss_setup_failing 2513

against -44.6 ps and 267 ends with the constraints that the base was laid
out with. The partition's routed timing views carry its row gate as arcs
from ``rst_n`` to ``row_data`` and ``row_null``. That start was stopped.
A layout-only copy of the exception (commit 457fd0a) gave the layout back
its figures, but sign-off's slack check on a top laid out without the
exception in the mode SDCs (attempt B, below) read::

    fail output_setup/func/SS: -0.54947 ns (at least 0), u_core_reset.lane_rst_n[2]$_DFF_PN0_/QN
         to row_data[1051]; 2060 of 2175 endpoints miss, by 542.2 ns in all

so sign-off's timer traces those arcs too. It does so with propagated
clocks only: the early run, with ideal clocks, finds no path through them
(checked by hand with the same timer on the early run's database). The mode
SDCs carry the exception again (commit 8cc1760), ``make proof`` backs it,
and the early run's exceptions item stands in ``signoff/pending`` as a
``tool:`` row, so that CI's early run ends SIGNOFF PARTIAL.

The partition
-------------

::

    SIGNOFF OPEN lvx_gather (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail die_area_um2: 8005.4 (at most 7970) [open: ...]
    figures: synth_cells=10929 die_area_um2=8005.4 cell_area_um2=2199.8 power_mw=77.464 setup_slack_ns=0.082925 hold_slack_ns=0.009162

The mutant check passed with six survivors; survivor 27 of run 24's draw is
caught by the new ``position-bit-20`` case (below).

Attempt B put the partition at its frozen area by taking rows off the
height and keeping the width (63.270 x 125.952 um, 7,969.0 um2, 54.36%),
in a working tree of its own. The partition closed at +35.7 ps in the
flow and the top routed (global route -62.6 ps before repair, -39.8 ps
after; final report -10.5 ps), but sign-off's slack check on the top read
``setup/func/SS: -0.000671 ns``, ``u_front.u_length.done[2]`` to
``u_assigner.left_before[1]``, 2 ends. With run 24's attempt 5 this is the
second layout at the frozen area that the top missed; the base keeps the
outline that its floorplan derives, and the goal stays pending.

The top
-------

The top's whole sign-off ran from 20:35 and had finished every check but
the constraint audit (clocks, sdc, constrained, exceptions) after 2 h 10
min, when it was stopped by mistake: a kill of a later command, chosen by
a pattern, matched the shell of ``make signoff`` and took its process group
with it. Its finished checks::

    PASS lock, placement, size, structure, grid, design, crossings, equiv, lvs, bench, macros,
         parasitics, electrical, slack, corners, coverage, rtl, power, gatesim, routing, drc, mutants
    OPEN ir     drop/VDD: 6.1004 % (at most 0.8), 42.7 mV at u_gather2 (311.502, 99.708) [open: tool: ...]
                drop/VSS: 7.2216 % (at most 0.8), 50.6 mV at u_gather1 (104.232, 99.708) [open: tool: ...]

``levels`` and ``goals`` come at the end of a whole run. Run alone,
``levels`` is open on the partition's die area row; the top's goals (die
area 69,168 um2, rows a cycle 7.892) are met by the figures above, but
were not judged. The constraint audit was started again alone
(``--only clocks,sdc,constrained,exceptions``) at 22:45 and had not ended
when this work landed, so it is not judged in this run.

==========================  =====================================
Figure                      lvx_top
==========================  =====================================
setup, func SS / TT / FF    +3.9 / +136.4 / +165.1 ps
setup, shift SS             +313.3 ps
hold, SS / TT / FF          +31.5 / +17.9 / +10.3 ps
synthesized cells           50,902
die area                    69,168 um2
==========================  =====================================

The ``tool:`` row of ``ir`` was tried again: each partition's current
still enters at one node on M1 at its centre, with the same rows of
``ir/VDD.voltage.csv`` as in run 24. Of the mutant draw, survivors 5, 19,
95, 102, 107, 108 and 109 remain; survivor 3 is caught by the new slow
core reset case.

The project's checks (``make signoff-scripts``, started by hand on the
sign-off's outputs while the audit ran, as ``make signoff`` would have run
it after the top):

==============================  ================================================  ======
Check                           Figure                                            Result
==============================  ================================================  ======
flat timing, func               +4.8/+30.7 ps (SS), +165.1/+9.6 ps (FF)           met
flat timing, shift              +313.3/+30.7 ps (SS), +615.1/+9.6 ps (FF)         met
flat clock at SS                587.8 ps insertion, 68.8 ps skew                  met
SLVT share                      1.52% partition, 15.97% top                       met
top drop, memories at 5 mW      0.696% VDD, 0.671% VSS; vias 0.473%               met
split                           1.171% of 2% (partition 0.476%)                   met
floorplan figures               both levels; partition placed at 59.3%            met
scan chains                     12 of at most 237 (partition), 12 of at most 400  met
                                (top, 4,436 flops)
four-state reset, RTL and       0 unknown in 1,810 samples each                   met
synthesized top
runs rate                       5.458 rows a cycle against 7.8                    miss
                                                                                  (pending
                                                                                  ``runs_rate``)
==============================  ================================================  ======

``make scan-top`` on the same netlists, run by hand after the project's
checks with make told to take the routed netlists as they are (``-o``), so
that it checked no layout stage under the running audit: 60 chains, 15,804
flops, 0 of 600 bits wrong on each, and the copy cut in chain 11 fails on
it alone.

The zip-rule ECO
----------------

The ECO stage on this base gave run 24z's layout again (251 cells added,
9 spares used, flow -28.3 ps at SS). Sign-off's checks on it, in groups in
the patched copy, while the base's audit ran::

    PASS placement, size, structure, grid, frozen, lvs, equiv, macros, parasitics, electrical, corners,
         routing, power
    FAIL slack  setup/func/SS: -0.019057 ns (at least 0), u_front.u_offset_in.stage_head[64]$_DFF_P_/QN
                to u_queue.g_entry[0].count_q[0]$_DFF_P_/D; 44 of 14272 endpoints miss, by 0.3103 ns in all
    PASS design, crossings, bench, coverage, rtl, gatesim
    FAIL ir     the base's tool: row, under the ECO's own name (now pending as lvx_top_eco:ir)
    PASS drc
    mutants: not finished when this work landed

Neither group is a whole sign-off, and the ECO's constraint audit was not
run. Its constraints are the base's.

The project's checks on the ECO, on the outputs of the first group
(``build/checks_eco``):

==============================  ================================================  ======
Check                           Figure                                            Result
==============================  ================================================  ======
flat timing, func               -19.1/+30.7 ps (SS), +165.1/+9.6 ps (FF)          miss
flat timing, shift              +247.7/+30.7 ps (SS), +598.7/+9.6 ps (FF)         met
flat clock at SS                587.6 ps insertion, 68.9 ps skew                  met
SLVT share                      1.52% partition, 16.13% top                       met
top drop, memories at 5 mW      0.713% VDD, 0.684% VSS                            met
split                           1.189% of 2%                                      met
scan chains                     12 of at most 400 (top, 4,438 flops)              met
scan shift, all 60 chains       0 of 600 bits wrong on each (15,806 flops); the   met
                                copy cut at ``job_zip`` fails on chain 5 alone
==============================  ================================================  ======

Setup at SS in shift mode is +247.7 ps, and hold +31.8, +17.9 and +10.3 ps.
Every failing path runs through one gate of the rule (an AND3 on the code
or an XOR on a compare, 20 to 37 ps) where the base leaves 0 to 10 ps.

A stage that let the sizing grow base cells on the failing paths in place,
where no other cell overlaps (``size,vt_swap`` in place of ``vt_swap``),
was run on run 24's base in a scratch folder. Its first round took the
repair's own reading from -31.9 to -24.9 ps, and the router then left six
markers, four of them M1 shorts between grown cells and their neighbours'
pins (and VDD to VSS), so that extraction refused the layout, as in run
23's trial of the same idea. It was not kept. The miss stands in
``signoff/pending`` with these attempts; closing it needs margin in the
base.

The bench
---------

Each survivor of run 24's draws was made by hand on a copy of the RTL and
run through all twelve bench runs with every flop started at all ones.
Two are now caught (commit d0fab72): the bridge core's ``active`` stuck at
1 (top, 3) by a core reset that cuts a read with ``clk`` at 25 ns, and bit
20 of a slot's position stuck at 0 (partition, 27) by ``position-bit-20``
in ``sparse``. The other ten are explained in the bench README, with what
the probes on the scratch copy saw and what stays unshown.

CI
--

``.ci/run`` in a clean clone of commit d0fab72 with an empty ``HOME``
passed 15 of 15 steps in about 32 minutes, the early run of the top ending
SIGNOFF PARTIAL with its exceptions item open on the ``tool:`` row.
