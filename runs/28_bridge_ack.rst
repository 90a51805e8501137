Run 28: the register bridge's held acknowledge, and both revisions laid out again
=================================================================================

A reading of the reset repairs of run 24 against the interface found one
more decision of the register bridge on the core's state that came too
early. When ``rst_n`` falls after ``reg_ack`` has risen but before the host
has seen it, the host holds ``reg_req`` through the reset and the bridge
holds its acknowledge. ``reg_ack`` was gated by the bridge's ``reg_clk``
copy of the pin alone, so it rose again two ``reg_clk`` edges after the pin
rose. With ``clk`` slower than about 3.4 ns the core is then still in
reset, against the rules that ``reg_ack`` stays 0 while either domain is in
reset and that a cut transfer is acknowledged once the core has left reset.
``reg_ack`` now takes the same running term as the bridge's start, complete
and resume decisions (commit 0187bc3).

The ``resets`` run gained the case, with ``clk`` at 25 ns, a read of
``PARENTS`` and ``rst_n`` falling 1, 4 or 7 ns after ``reg_ack`` rose. On
the RTL before the change it fails four times::

    ERROR at 35779.560 ns: reg_ack is 1 at a clk edge while the core leaves reset
    ERROR at 35792.060 ns: reg_ack is 1 after a clk edge while the core leaves reset
    ERROR at 36754.560 ns: reg_ack is 1 at a clk edge while the core leaves reset
    ERROR at 37704.560 ns: reg_ack is 1 at a clk edge while the core leaves reset
    BENCH FAIL: 4 errors

and on the new RTL all twelve sign-off bench runs pass, as do ``resets``
with seeds 3 and 4. A first draft of the case also let the reset fall 5 ns
after ``reg_ack`` rose, which is the falling ``reg_clk`` edge at which the
host's monitor samples, and both RTLs then failed on the race between the
pin and the monitor. The case therefore uses 1, 4 and 7 ns.

Tool rows tried again on run 25's databases
-------------------------------------------

Before the change, the ``tool:`` rows were tried again with signoff 1.6d on
run 25's top. The early run on the synthesized top, in a build holding the
partition's routed views, opened its exceptions item on the same line as
before ('2 of 16 exceptions match no path in any mode'), and ``--only ir``
gave the same nodes and figures ('drop/VDD: 6.1004 %', 'drop/VSS: 7.2216 %').
A whole sign-off of run 25z's ECO had started and was stopped when the RTL
change made both databases stale.

Synthesis
---------

The one-term change moved the top's synthesis as a whole:

====================  ===============  ===============
Figure                before (run 25)  run 28
====================  ===============  ===============
cells                 50,902           52,011
registers             4,447            4,449
``clk`` flops         4,399            4,401
SLVT cells            7,574            10,217
worst slack, ideal    -179.3 ps        -264.0 ps
total negative        -116.2 ns        -61.6 ns
====================  ===============  ===============

The two registers more are ``u_front.u_offset_in.base[31]`` and
``base[95]``, which the earlier synthesis had removed as constant. The
previous commit's RTL gives run 25's netlist again (50,902 cells), so the
bridge's change alone moved it. The top's chains 0 to 10 hold 4,394 flops,
within their 4,400 places. The partition's netlist is unchanged, so its
layout, views and DEF (``4e3b456e``) are run 25's.

The top
-------

Three tries, each from the synthesized netlist through the whole flow,
with the flow's own reports:

===========================  ==========  ==========  ==========
Stage, SS setup              28a         28b         28c (kept)
===========================  ==========  ==========  ==========
clock tree, before repair    -1,404.5    as 28a      as 28a
clock tree                   -13.1 (18)  as 28a      as 28a
global route                 -31.3 (131) as 28a      as 28a
ECO stage, before            -16.0 (6)   as 28a      as 28a
ECO stage, final report      -5.1 (3)    +4.4        +4.4
sign-off slack, func SS      -2.0 (2)    +12.2       see below
===========================  ==========  ==========  ==========

Try 28a missed at sign-off on ``u_front.u_length.done[3]`` to
``u_assigner.left_before[6]`` and ``[7]``. The top's ECO stage gives such
capture registers a later clock only while the branch stays within its
bound of 580 ps, and their leaf sits at 561 ps, so one buffer more was
refused. The layout flow's own flat check had read the stage's latest
arrival within 1 ps, so the bound was raised to 592 ps, 3 ps inside the
595 ps limit (commit 3be67aa). Sign-off's parasitics later read more (see
the project's checks below). Try 28b met setup, but its whole sign-off,
stopped after its first checks, failed the electrical check::

    fail slew/func/SS: 1 pins over; worst hold98238/Y 0.3818 ns (at most 0.32)

The flow's final report had the same pin (388.4 ps), which run 25's layout
did not have. The ECO stage now repairs slew and load on the extracted
wires before it repairs timing (commit 55f1b40), and try 28c has no such
pin. Its flat check at SS: 593.8 ps latest insertion, 67.5 ps skew, setup
+2.2 ps and hold +24.9 ps; at FF hold +3.0 ps.

The partition's whole sign-off, in the same build, on run 25's layout with
the new RTL and bench::

    SIGNOFF OPEN lvx_gather (not signed off): 27 passed; open: goals; not applicable: frozen,
                 antenna, rebuilt, levels, faults, record

The top's whole sign-off of try 28c (``signoff run signoff/lvx_top.toml -j 6
--record``)::

    PASS  lock, placement, size, structure, grid, design, crossings, lvs, equiv, parasitics,
          electrical, slack, corners, macros, coverage, power, bench, rtl, routing, gatesim,
          drc, mutants, clocks, constrained, sdc, goals
    OPEN  ir          drop/VDD: 6.1007 % (at most 0.8), 42.7 mV at u_gather2 (311.502, 99.708) [open: tool: ...]
    OPEN  exceptions  fail paths: 2 of 16 exceptions match no path in any mode: set_false_path at
                      sdc/lvx_top.func.sdc:66, set_false_path at sdc/lvx_top.shift.sdc:70 [open: tool: ...]
    OPEN  levels      fail lvx_gather: build/signoff/lvx_gather_full/report.json says OPEN
                      [open: listed at the block's level]
    figures: synth_cells=52002 cell_area_um2=10030 power_mw=377.18 setup_slack_ns=0.012613
             hold_slack_ns=0.010517 timed_endpoints=37400 exceptions=16 excepted_endpoints=5292
    SIGNOFF OPEN lvx_top (not signed off): 26 passed; open: ir, exceptions, levels; not applicable:
                 frozen, antenna, rebuilt, faults, record

It took 3 h 27 min, most of it in the constraint audit, and wrote its
figures to ``runs/signoff.csv``.

==========================  =====================================
Figure                      lvx_top (run 28)
==========================  =====================================
setup, func SS / TT / FF    +12.6 / +135.7 / +164.9 ps
setup, shift SS             +170.2 ps
hold, SS / TT / FF          +32.0 / +17.6 / +10.5 ps
synthesized cells           52,011
routed cells, cell area     79,468, 10,030.2 um2
die area                    69,168 um2
==========================  =====================================

The ``tool:`` rows were tried again in this run: ``ir`` reads the same
nodes ('drop/VDD: 6.1007 % (at most 0.8), 42.7 mV at u_gather2 (311.502,
99.708)'), and the audit's exceptions item again finds no match for the false path
through the partitions' ``rst_n``. The mutant check
passed with survivors 5, 19, 95, 102, 107, 108 and 109, as in run 25.

The project's checks (``make signoff-scripts`` on this sign-off's outputs,
and ``make scan-top``):

==============================  ================================================  ======
Check                           Figure                                            Result
==============================  ================================================  ======
flat timing, func               +12.6/+30.7 ps (SS), +164.9/+9.6 ps (FF)          met
flat timing, shift              +170.2/+30.7 ps (SS), +539.6/+9.6 ps (FF)         met
flat clock at SS                601.5 ps insertion, 67.5 ps skew                  miss
                                                                                  (pending
                                                                                  ``clock_flat``)
SLVT share                      1.52% partition, 17.14% top                       met
top drop, memories at 5 mW      0.809% VDD, 0.778% VSS; vias 0.473%               miss
                                                                                  (pending
                                                                                  ``ir_top``)
split                           not computed: the same analysis stops first       miss
floorplan figures               both levels; partition placed at 59.3%            met
scan chains                     12 of at most 237 (partition), 12 of at most 400  met
                                (top, 4,438 flops)
four-state reset, RTL and       0 unknown in 1,810 samples each                   met
synthesized top
runs rate                       5.458 rows a cycle against 7.8                    miss
                                                                                  (pending
                                                                                  ``runs_rate``)
scan shift, all 60 chains       0 of 600 bits wrong on each (15,806 flops); the   met
                                copy cut in chain 11 fails on it alone
==============================  ================================================  ======

The flat clock check's latest sink is ``u_queue.g_entry[5].count_q[3]``,
which the top's ECO stage clocks one buffer late for the zip-rule ECO. The
stage judges a branch by the arrival that it reads before the new buffer's
net is routed and extracted (592.1 ps at most in its log), and lets a
buffer in while the branch reads 30 ps under its bound, where the buffer
added about 40 ps. Run 25's tree placed those leaves about 20 ps earlier
(577.0 ps at most in the stage's log, 587.8 ps at the flat check). Try 28a,
with the bound at 580 ps, gave the count registers the same buffers, so the
bound's change for ``left_before`` did not cause this miss. The top's drop
rose with its power: its cells draw 87.1 mW at an input activity of 0.15,
against 84.0 mW on run 25's layout, with 13,623 SLVT cells against
12,524.

The zip-rule ECO
----------------

The patch builder found no base net for one of the length unit's signals
on the new netlist::

    _004272_ carries open2 on the first draw only
    no base net carries open2

It took the first base net with a signal's value on the first draw and gave
up when that net failed the second draw, while another net carried the
signal on both. It now tries every such net (commit 9c77638), and the patch
has 186 cells for the rule's edits, with 0 endpoints differing on both
draws and against the patched netlist with the new registers at 0.

On try 28b's base, most of the ECO stage's failing ends started at the static
selects, the ``job_zip`` and ``job_lists`` registers, and not at the data
registers as on run 25z::

    failing ends: 1226
    from job_* registers: 1188

A NAND2 of the rule bit and a configured list drove the eight tree buffers
of its 44 loads itself, at 125 to 165 ps of slew, and gates of 8 to 10
static loads had no tree. Static nets of more than four loads now get a
tree, and a static gate of more than ten loads a root buffer (commit
0e58de0). Two more tries placed every gate with only static inputs beside
the driver of its first input, so that one tree would serve it. They made
the configured lists' base gate drive a long wire to the rule bit's corner
and were dropped:

================================  ===========  ===========  ==============
ECO stage, final report at SS     WNS (ps)     failing      cells added
================================  ===========  ===========  ==============
first try                         -47.7        1,226        240
static trees and root buffers     -40.5        987          245
static gates by their drivers     -78.1        1,487        234
the same, gates kept from spares  -87.2        1,511        247
================================  ===========  ===========  ==============

The paths that data registers launch miss by 28.8 ps on 44 ends at the
stage's reading, as on run 25z. The kept stage is the second row.

On try 28c's base the same stage gave 246 cells added, 10 spares used and
167 base cells given another threshold voltage in place, none moved, with
the stage's final report at -32.6 ps on 717 ends. Its sign-off ran in the
patched copy of commit 55f1b40, in two groups beside the base's whole run,
since the two together would not fit the machine's memory as whole runs:
the constraint audit (``--only clocks,sdc,constrained,exceptions``) from
09:50, and every other check from 10:54. A first start of that group, at
10:04, was stopped at 10:20, when the machine had 1 GB of memory left. The
partition was signed off again in the copy first::

    SIGNOFF OPEN lvx_gather (not signed off): 26 passed; open: goals; not applicable: lock,
                 frozen, antenna, rebuilt, levels, faults, record

The ECO's checks::

    PASS  placement, size, grid, structure, design, frozen, crossings, lvs, macros, coverage,
          equiv, rtl, bench, parasitics, electrical, corners, routing, power, gatesim, drc,
          mutants, goals
    OPEN  slack   setup/func/SS: -0.016704 ns (at least 0), u_front.u_regfile.job_lists[1]$_SDFFE_PP0P_/QN
                  to u_front.u_length.previous[14]$_DFFE_PP_/D; 201 of 14276 endpoints miss,
                  by 0.7554 ns in all [open: ...]
    OPEN  ir      drop/VDD: 6.1007 % (at most 0.8), 42.7 mV at u_gather2 (311.502, 99.708) [open: tool: ...]
    OPEN  levels  fail lvx_gather: build/signoff/lvx_gather_eco/report.json says OPEN
                  [open: listed at the block's level]
    figures: synth_cells=51605 power_mw=377.22 setup_slack_ns=-0.016704 hold_slack_ns=0.010517 eco_cells=246
    SIGNOFF PARTIAL lvx_top_eco (not signed off): 22 passed; open: ir, slack, levels; not applicable:
                 lock, antenna, rebuilt, faults, record; not run: clocks, sdc, constrained, exceptions

The audit group had not ended when this work landed (after 3 h 40 min,
in its last pass over the ports), so the ECO's clocks, sdc, constrained
and exceptions checks are not judged in this run. Its constraints are the
base's, whose audit above passes clocks, sdc and constrained.

==========================  =====================================
Figure                      lvx_top_eco (run 28z)
==========================  =====================================
setup, func SS / TT / FF    -16.7 / +135.7 / +164.9 ps
setup, shift SS             +140.5 ps
hold, SS / TT / FF          +32.0 / +17.6 / +10.5 ps
cells added, moved          246, 0 (goal at most 300)
==========================  =====================================

The mutant check left survivors 5, 19, 95, 102, 107, 108 and 109, as the
base's. The project's checks on the ECO, on the outputs of the second
group (``build/checks_eco``):

==============================  ================================================  ======
Check                           Figure                                            Result
==============================  ================================================  ======
flat timing, func               -16.7/+30.7 ps (SS), +164.9/+9.6 ps (FF)          miss
flat timing, shift              +140.5/+30.7 ps (SS), +536.1/+9.6 ps (FF)         met
flat clock at SS                601.5 ps insertion, 67.2 ps skew                  miss
SLVT share                      1.52% partition, 17.49% top                       met
top drop, memories at 5 mW      0.823% VDD, 0.792% VSS; vias 0.473%               miss
split                           not computed: the same analysis stops first       miss
scan chains                     12 of at most 400 (top, 4,440 flops)              met
four-state reset, patched RTL   0 unknown in 1,810 samples                        met
scan shift, all 60 chains       0 of 600 bits wrong on each (15,808 flops); the   met
                                copy cut at ``job_zip`` fails on chain 3 alone
==============================  ================================================  ======

Neither group is a whole sign-off. The two new registers joined chains 3
and 1, which then hold 400 flops each.

Hand-offs
---------

``make handoff`` collected run 28's base (12 files for each level) and
``make handoff HANDOFF_REVISION=eco`` run 28z's top (12 files), each
folder checked by ``scripts/handoff_views``.

What was not run
----------------

``make signoff`` itself was not run as one command: it runs the two top
sign-offs one after the other, which takes about eight hours here. Its
steps ran one at a time, the partition's and the top's sign-off in the
build of the top's layout, and the ECO's copy, bench, patch, layout, views
and sign-off in a copy of that build. CI's checks (``.ci/run`` in a clean
clone of commit 55f1b40 with an empty ``HOME``) passed 15 of 15 steps in
about 23 minutes.
