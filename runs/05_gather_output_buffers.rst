Run 05: the partition's outputs behind buffers
==============================================

Run 04 read the row outputs of the partitions 122 ps late at the top. The
cause was sought in the partition's timing view. Flat, in the partition,
``row_data[453]`` leaves at 190 ps into 5 fF, driven by an ``INVx1`` whose
input net also carries the next flop's scan input. The view written from that
placement gives the pin two clock-to-output arcs, the second 160 to 320 ps
slower than the first.

The global placement stage now puts a buffer on every output of the
partition (``gpl(buffer_outputs)``), so that each pin has one driver of its
own, apart from the scan wiring, whatever the top hangs on it. That is done
for the partition only. The run was ``make synth-gather place-gather
abstract-gather picture-gather check-floorplan-gather`` on the netlist of that
moment (10,911 cells, the partition RTL of commit 3be175d with later
synthesis settings).

===========================================  =========  =========
Figure                                       Before     After
===========================================  =========  =========
WNS at SS (ps)                               +58.0      +95.1
cells after placement                        12,074     12,558
cell area after placement (um2)              1,914.0    1,960.7
row pins whose slowest arc passes 200 ps     1          2
slowest arc of a row pin, near no load (ps)  320        374
===========================================  =========  =========

The buffers did not clear the slow arcs. In ``row_data[309]`` the second arc
is 155 ps above the first at every load, while the flat path is 222 ps. That
offset is about the insertion delay that the partition's clock tree is
expected to have, so we take the second arc to be the view writer's estimate
of the tree, added where the flops lie far from the clock pin. This was not
confirmed. At the top the registers are still ideal, so paths out of a
partition read up to that much worse until the top's tree is built, and
paths into one read better. The buffers stay, for the drive at the pins;
the better WNS comes mostly from a different placement and is no gain of
theirs that we can show.

Scan inputs before the stitch
-----------------------------

The equivalence check of the netlist after global placement, which CI runs,
first refused it: every scan input was open until the stitch. The scan swap
now connects each flop's scan input to its own output, and the stitch
replaces that with the chain. The floorplan check accepts such a DEF as not
yet stitched only if every scan input comes from its own flop, and the
self-test has a case of each kind.

Figures
-------

===============================  ===================================
Figure                           Value
===============================  ===================================
netlist cells, flops             10,911, 2,842
utilization at the floorplan     54.0%
cells after placement            12,558 (taps left out)
placed utilization               56.3%
WNS, TNS at SS                   +95.1 ps, 0
worst hold at SS, ideal clock    -7.4 ps
SLVT, LVT share of cells         0.9%, 31.4%
global route overflow            0
chains                           12 of 236 or 237 flops
===============================  ===================================

Worst paths at SS
-----------------

::

  registers to registers u_select.mode[1] -> u_select.pick_index[18]  +95.1 ps
  inputs to registers    rst_n -> u_xbar.row_data[299]                +103.7 ps
  registers to outputs   output register -> row_data[295]             +116.3 ps

The netlists after global placement and after detailed placement were both
proved equal to the RTL by the equivalence check, with ``scan_en`` held at 0
and ``EQ_GATHER_NETLIST`` set to ``7_gpl.v`` and to ``9_dpl.v`` (the second
on the netlist before the buffers). The floorplan check met every target,
and the picture in ``doc/lvx_gather_placed.png`` is this run's.
