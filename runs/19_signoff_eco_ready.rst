Run 19: sign-off of the ECO-ready base
======================================

The base revision was changed so that the zip-rule ECO can reach the
signals that it inverts (DR-19): the count rule's compares, short count,
code, drop, long and maybe-long tests and each list's maybe-long term are
kept as nets in ``lvx_length.sv``. The late layout stages of both levels
now run one shared script each (commit 666017e), which gave byte-identical
databases to run 18's on a rebuild from placement.

A clean clone of commit 149a515, with ``build/`` a link to an empty folder
and an empty ``HOME``, ran the steps of ``make signoff`` at 6 threads
(``-j 6``, 4 layout threads), with one change of order: the partition's
sign-off ran beside the top's layout rather than before it. A first start
on the commit before, which kept the maybe-long test but not its per-list
terms, was stopped after the top's layout, once the zip patch showed that
it needs those terms (run 20); the partition's sign-off of that start was
kept, since the partition's RTL, netlist and layout are the same in both
(the synthesized netlist has the same md5).

Global route
------------

Three variants of what to keep were taken to global route on run 18's
scripts before this base was chosen:

=============================================  ==========  =========  ============
Kept as nets                                   WNS (ps)    TNS (ns)   Failing ends
=============================================  ==========  =========  ============
nothing (run 18)                               -29.1       -0.95      90
pairwise and full-width compares               -50.4       -2.67      216
full-width compares alone                      -42.1       -3.50      262
compares, count, code, drop and long tests     -15.2       -0.23      33
=============================================  ==========  =========  ============

The differences come from synthesis, which restructures the whole length
unit around the kept nets; the worst path in every variant runs from the
offset staging registers through the subtraction to a ring gate's enable.
With the per-list maybe-long terms kept as well (this run), global route
gave -36.6 ps at SS, within the flow's gate of -50 ps.

Layout
------

The flow's own final report on the routed top::

  ss_setup_wns_ps   4.88    ss_hold_wns_ps   13.46
  tt_setup_wns_ps  81.28    tt_hold_wns_ps    1.51
  ff_setup_wns_ps 122.84    ff_hold_wns_ps   -7.01

The FF hold miss is the pin-to-pin path from ``ld_tdest`` to ``ld_tready``,
whose window the flow reads with the clock's latency derated on both sides
(setup +6.7 ps at SS). Sign-off reads it from the registers' mean arrival,
and in run 18 it gave +48.8 ps where the flow gave +6.3. The top's ECO
stage changed 168 cells and routed 325 nets again, and the router left the
same 2 markers as before.

Sign-off
--------

Partition::

  SIGNOFF PASS lvx_gather: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, about 3 h 45 min (the constraint audit most of it)::

  SIGNOFF OPEN lvx_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
  synth_cells=51734 die_area_um2=69168 cell_area_um2=9638.1 power_mw=376.3
  setup_slack_ns=0.016619 hold_slack_ns=0.010007

==============================  ===================  ===================
Figure                          Run 18               Run 19
==============================  ===================  ===================
Setup at SS, func (ps)          +6.5                 +16.6
Hold at SS, TT, FF (ps)         +24.5, +17.5, +10.3  +30.5, +17.6, +10.0
``ld_tdest`` to ``ld_tready``   +48.8                +38.2
hold at FF (ps)
Shift setup at SS (ps)          +161.0               +222.2
Cells after synthesis           50,553               51,734
Power (mW)                      375.8                376.3
==============================  ===================  ===================

The drop check's ``tool:`` row stays open with the same rows of the
voltage files as run 18, to the digit. The project's own checks
(``make signoff-scripts``) were still running when this record was
written; their figures in the README are run 18's where run 19's were not
yet out.

What was not run
----------------

The zip-rule ECO's sign-off, and the CI dry run on this exact commit (it
passed 10 of 10 on commit b85ca72, which carries this RTL).
