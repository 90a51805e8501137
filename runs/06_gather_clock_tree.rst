Run 06: the partition's clock tree
==================================

The clock tree stage (``flow/cts.tcl``, ``make cts-gather``) was brought up
on the placement of run 05. Its settings are the ``cts`` lines of
``flow/lvx_gather.cfg.tcl``. Every figure below is at SS with the late and
early derates, by the placement estimate, unless a line says otherwise. The
routed figures of the same tree are in runs 07 and 08.

The stock tree
--------------

A first tree was built of LVT buffers with a skew limit of 25 ps and
nothing else set. It balanced every register to the latest branch, which is
the load capture behind its clock gate:

::

  Latency 214.2 - 231.6 ps, skew 17.4 ps, largest slew at a register 45.2 ps
  clk reaches a clock gate or divider 143.4 ps before its last register.

  clkbuf_leaf_0_clk/Y (BUFx16f)          83.5
  u_load.u_icg.u_cell/GCLK (ICGx1)      133.8
  clkbuf_leaf_3__03355_/Y (BUFx8)       238.3
  u_load.capture_data[119]/CLK          239.9

The gate sits at the south end, about 110 um below the clock pin near the
north east corner, and drives 1,047 capture flops. The kit's x1 gate alone
took 50 ps into a 2.5 fF load, and three levels of buffers followed it. The plan gives
the partition about 170 ps of insertion, so this tree was 60 ps over.

The tree as built
-----------------

Three changes were made from the floorplan:

* The clock gate is swapped to ``ICGx4`` before the tree is built, since the
  x1 gate's 50 ps lay on the longest branch.
* The tree is built of SLVT buffers (``BUFx4f`` to ``BUFx16f``), with the
  clock wires priced on M4 and M5, where the trunks are routed
  (``set_wire_rc -clock -layers``). The platform's average wire is over twice
  as resistive as M5.
* Each pair of banks gets a ``BUFx12f`` in the channel beside their ``rclk``
  and ``wclk`` pins, so the banks hang on the register tree at its leaf
  level, where the tool would otherwise build the 16 bank pins a macro tree
  of their own. The tool copied each driver once for each pin it drives
  (CTS-0908, 12 copies), so the stage now builds the tree with
  ``-no_gate_clones``. Since run 07 flipped the south banks, the two banks of
  a column have their clock pins 33.6 um apart, and each bank has a
  ``BUFx8`` of its own.

The skew limit is 30 ps, which the tool splits between the tree and a reserve
for routing (CTS-0911).

===================================  ===============  ===============
Figure                               Stock tree       As built
===================================  ===============  ===============
insertion at SS, earliest to latest  195.3 - 243.2    155.7 - 190.3
skew at SS, derates included (ps)    47.9             34.7
insertion at FF                      115.2 - 148.5    101.0 - 125.4
tree buffers                         127              78
===================================  ===============  ===============

Hold
----

Before repair 1,168 endpoints missed hold at SS, by up to 46.7 ps, nearly all
of them inputs of the load bus. Their minimum input delay is 0 from the mean
clock arrival of the registers, and the capture flops sit on the latest
branch, so each input needs 30 to 50 ps of delay: the derates alone take 10%
of the 170 ps insertion, and hold time and uncertainty add 17 ps. With the
platform's cells, hold repair reached its limit of 2,850 buffers and stopped
with 359 endpoints still short by up to 42 ps at SS. The platform bars the
kit's hold buffers (``HB1xp67`` to ``HB4xp67``, by the pattern ``*xp*``). The
tree stage lets them in again. An ``HB4xp67`` alone gives 34 to 40 ps at FF,
about three times a ``BUFx2``:

=======================================  ===============  ===============
Figure                                   Platform cells   Hold cells let in
=======================================  ===============  ===============
buffers added by hold repair             2,850 (limit)    1,591
endpoints missing hold, SS and FF        359, 359         0, 0
worst hold slack at SS, FF (ps)          -42.0, -30.0     +25.3, +6.2
WNS at SS (ps)                           +30.7            +35.2
=======================================  ===============  ===============

Repair runs at SS and FF in one session, with a hold margin of 6 ps at first
and 10 ps since run 08.

Not checked here
----------------

These figures come from the placement estimate. The tree was rebuilt on the
placement of run 07, and its routed figures are those of run 08.
