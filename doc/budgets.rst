Partition port budgets
======================

The four copies of ``lvx_gather`` are hardened before the top is laid out,
so every port of the partition gets a share of the 943 ps clock period.
The figures below are the input and output delays of the partition's
constraints. They are estimates from the top's planned floorplan and are
replaced by measured arrivals once the top is placed.

Floorplan behind the figures
----------------------------

The top is about 435 x 174 um. The partitions (about 67 x 134 um each)
stand in a row under the top's north edge, P0 and P1 west of the column of
top logic and P2 and P3 east of it. A 36 um band along the south edge
carries the load bus to every partition. So a load bus bit runs about 200
um along the band and 40 um up to the farthest partition's south edge, and
a row bit runs only a few microns from the partition's north edge to the
top's pin.

We take a repeated wire at SS as 0.6 ps a micron. That figure comes from
the platform's M4 resistance and capacitance (20 ohm and 0.19 fF a micron)
with an LVT BUFx12f every 150 um, and M6 comes out at about 0.45 ps a
micron. The worst load bus bit then needs about 150 ps from the top's pin
to the partition's pin.

Both levels count their budgets from the mean clock arrival at their own
registers. Measured flat, the skew between any two registers must stay
within 100 ps, so the partition's mean may differ from the top's by up to
50 ps either way. Every budget below carries those 50 ps.

Budgets
-------

An input budget is the top's own figure plus the top's wire and logic and
the 50 ps of alignment. An output budget adds the same to the time the top
must leave outside its pins. Ports driven by top registers split the
period between the levels.

=====================  =====  ======================  ==============================  =========
Ports                  Dir    Top figure              Top wire and logic (estimate)   Partition
=====================  =====  ======================  ==============================  =========
``ld_tdata``,          in     330 ps outside the top  150 ps load bus wire            530 ps
``ld_tuser``
``ld_sel``             in     330 ps outside the top  60 ps decode of ``ld_tvalid``   590 ps
                              (``ld_tvalid``,         and ``ld_tdest``, 150 ps wire
                              ``ld_tdest``)
``ld_wbuf``,           in     top register            400 ps from the register's      450 ps
``ld_wbeat``,                                         clock, over P1 or P2 on M6
``slot_*``
``rst_n``              in     top reset register      350 ps through the reset tree   400 ps
``row_data``,          out    470 ps outside the top  50 ps for the top's output      570 ps
``row_null``                                          buffer and wire
every port, shift      both   5 ns outside the top    150 ps wire                     5.2 ns
=====================  =====  ======================  ==============================  =========

For example, ``ld_tdata`` reaches the top's pins at most 330 ps after the
top's mean clock arrival and needs about 150 ps more to reach P0, whose
registers may see the clock 50 ps early. The partition therefore counts on
the data 530 ps after its own mean arrival, and keeps 943 - 530 - 30 = 383
ps (after the 30 ps setup uncertainty) to reach its capture register.

``rst_n`` also gates the rows, which gives a path from it to ``row_data``
and ``row_null`` through the partition. The budgets leave that path no
time, and it needs none: ``rst_n`` rises only at an edge after which the
output registers already hold 0 and null, so its rise changes no row, and
it falls only with the top's reset pin, through the clear of the lane reset
register. Both levels declare the path false, since the partition's routed
timing views carry the gate as arcs from ``rst_n`` to the rows, and ``make
proof`` proves both facts on the RTL. The timer does not follow a
register's clear to its output, so at the top the reset pin's paths end at
the clear pins, bounded at 943 ps.

Every minimum delay is 0, which is the pessimistic case for hold. Inputs
are driven by ``BUFx4_ASAP7_75t_R`` like the top's, and outputs see 5 fF.
In functional mode ``scan_en`` and ``scan_in`` are held at 0, and the
chain outputs carry no functional data.

What the budgets ask of the top
-------------------------------

The top must meet the same figures from its side: the load bus within 150
ps of its pins, the ``ld_sel`` decode and wire within 210 ps, the slot bus
and load control within 400 ps of its registers, the reset within 350 ps,
and its row output buffers within 50 ps. The top's timing run reads the
partition's timing views, so a miss on either side shows at the top.
