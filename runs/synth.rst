Synthesis at full size
======================

These are the first runs of both levels at full size, made by ``make
synth-gather`` and ``make synth-top`` from the 26 files of ``rtl/files.f``
as they stood in the working tree. The top's RTL changed between the run
of 2026-12-22 23:23 UTC and that of 2026-12-23 00:09 UTC, and the
partition's did not, so it has one column. The log lines behind the
figures are kept in ``tools/logs/``.

Figures
-------

Worst setup is given twice. The synthesis estimate counts wires, the clock
tree and port buffers (FLOW-040). The ideal-clock figure is the worst
endpoint of ``paths.txt``, timed by ideal clocks and wires by fan-out
before any repair. Both are at SS with the 5% derates of the constraints,
and the estimate adds 5% more.

===========================  ============  ============  ============
Figure                       lvx_gather    lvx_top       lvx_top
                                           23:23         00:09
===========================  ============  ============  ============
Cells                        10,911        57,247        61,520
Cells less buffers and ties  10,889        56,426        59,998
``clk`` flops                2,842         4,699         4,689
``reg_clk`` flops                          46            46
SLVT share                   1.0%          23.7%         22.0%
Worst setup, estimate        +2 ps         -188 ps       -13 ps
Worst setup, ideal clocks    -38 ps        -425 ps       -289 ps
===========================  ============  ============  ============

The bars are 4,800 ``clk`` flops in the partition and 4,400 in the top
(the chains), 28% SLVT at each level, and 57,000 cells less buffers and
ties in the top's synthesized netlist (1.5 times the planned 38,000).

The partition is met by the estimate. Its worst ideal-clock endpoints are
the validity flops (``u_valid.bits``) behind ``u_load.write_high``. The
ideal-clock report leaves that wide write enable unbuffered, while the
estimate counts the buffers that placement will add. The estimate's
latest path runs from the slot register (``u_select.mode``) to the
validity read of I3 (``u_select.pick_valid``).

Top level
---------

Three things in the top's RTL stand out.

* The top has 4,689 ``clk`` flops, 289 over the 4,400 that its eleven
  ``clk`` chains hold.
* It has 59,998 cells less buffers and ties, 3,000 over the bar. About
  9,900 of them are inverters, half of them behind the QN outputs of the
  flops, because every register keeps its stored value and the kit's
  flops only have QN.
* The issue path is long. In the first run the estimate's latest path ran
  from ``u_queue.q_start`` through about 45 gates, most of them full
  adders, to ``u_assigner.i0_live`` (-188 ps), and the synthesis relaxed
  the whole clock (FLOW-042). In the second run the worst ideal-clock
  endpoints are ``u_tiles.tile_rel`` from ``u_expand.tile0_q`` (-289 ps),
  and the estimate misses by 12 ps from ``u_assigner.i0_change`` to
  ``u_expand.cut_slot``.

The estimate's latest path of the second run, ``u_gather2/row_data`` to
``row_data`` (-13 ps), only carries the synthesis tool's guess for a black
box: outputs at 0.4 of the period and inputs due at 0.6. The partition
budget puts its row outputs at 943 - 570 = 373 ps, close to that guess,
but its slot bus is due at 450 ps, earlier than the guess, so paths into
the partitions are timed loosely here.

``ld_tdest`` to ``ld_tready`` is a pin-to-pin path with 330 ps outside on
each side, which leaves 253 ps after the 30 ps uncertainty. The estimate
had it 80 ps late in the first run and 6 ps early in the second.

Vt mix
------

An earlier top run read all three flavours of every group and gave 32%
SLVT, over the 28% limit. Two trial runs of one RTL then compared that set
with one in which SLVT serves logic gates alone (no SLVT inverters and
buffers):

===============================  ==========  ==========
Trial (same RTL)                 SLVT share  Estimate
===============================  ==========  ==========
All groups in all flavours       26.3%       -337 ps
SLVT for logic gates alone       24.8%       -281 ps
===============================  ==========  ==========

The second set is the one in ``tools/synth.tcl``. The share moves with the
RTL by several points, so every run counts it (``figures.txt``).

Equivalence
-----------

The equivalence check of the partition passed (exit 0) on the synthesized partition, on
the layout's globally placed netlist ``7_gpl.v``, on the stitched and
placed ``9_dpl.v`` and on the routed ``lvx_gather.v``. The top's check passed on the synthesized top of
both runs, with the partitions and memories compared at their pins and
with the x that the reference holds (``x Const`` in the findings) taken as
don't care. To see the check fail, one ``AND2x2`` of the synthesized
partition was made an ``OR2x2``, and the check found the difference at
``u_bank7.u_macro.ren_in`` and exited 1.

Constraints
-----------

``signoff run --early`` passed (PARTIAL, as an early run ends) on the
synthesized top and on both placed DEFs of the partition: lock, sdc,
constrained and exceptions in both modes and at all three corners, and
the taps of the placed partition.

Not checked here
----------------

Synthesis times setup at SS only, and no hold. The early runs judge the
constraints, not the slack.
