Loei-LVX project checks
=======================

Sign-off judges each level on its own, so a few targets of the
specification are left to scripts of ours. They read what a whole sign-off
run of a level leaves in ``build/signoff/NAME_full/`` (``layout/final.v``,
``layout/final.def``, ``parasitics/CORNER.spef`` and ``report.json``), print
every figure next to its limit, and exit 1 on a miss. A missing file or
report section, a line they cannot parse or a tool that stops is a failure
too, never a pass. ``make signoff-scripts`` runs them all and fails if any
one fails. ``make signoff-scripts-selftest`` runs each of them on a bad case
that must fail, and on a good one where there is one.

Checks
------

==============================  ====================================  ===================  =======================  ==============================
Check                           Measures                              Limit                Target                   Self-test case
==============================  ====================================  ===================  =======================  ==============================
``scripts/flat_timing``         setup and hold, WNS and TNS, of the   no negative slack    ``flat-timing``          stand-in top with one
                                whole unit flat, func and shift at                                                  partition clocked late;
                                SS and FF                                                                           its SPEF with a net or
                                                                                                                    a load left out
``scripts/clock_flat``          clock insertion and skew at every     595 ps insertion,    ``clock-flat``           the same stand-in
                                register and macro clock pin of the   100 ps skew
                                unit, flat, at SS
``scripts/slvt_share``          SLVT cells over all kit cells of      28% at each level    ``slvt-share``           ten cells, three of them SLVT
                                each level's netlist
``scripts/ir_top``              static IR drop of the top's own       0.8% each            ``ir-top``               a partition of 200 mW
                                cells, partitions drawing nothing,
                                and across the vias into each
                                partition's pins
``scripts/ir_split``            static IR drop of each level from     1.2% partition,      ``ir-split``             reports with no figure, and
                                its sign-off report, the top's from   0.8% top, 2% in all                           with 1.35% in the partition
                                ``scripts/ir_top``
``scripts/floorplan_figures``   outline ratio, partition              1:2 and 5:2 within   ``floorplan-figures``    top DEF 3% too wide, with a
                                utilization, partition channels and   1%, 54% to 62%,                               12 um channel and a register
                                pin edges of both levels' DEFs        10 um channels                                pin on the south edge
``scripts/scan_chains.py``      count, length, clock and polarity of  12 chains of 1 to    ``scan-chains``          top chain 11 with a ``clk``
                                each level's chains                   400 flops; top                                flop
                                                                      chain 11 in
                                                                      ``reg_clk`` alone
``tb/lvx_xcheck_tb.sv``         control outputs of ``lvx_top`` after  no unknown bit       ``xcheck``               ``tests/cases/xcheck_bad.patch``
                                reset, in four states
==============================  ====================================  ===================  =======================  ==============================

The cases are written by ``tests/cases/make_check_cases.py``. The reports,
the DEF and the patch are committed beside it, and the self-test fails when
they differ from what it writes. The netlists (the stand-in tops, the SLVT
case and the scan cases) are only written into ``build/checks/cases/``.

Flat timing and clock
---------------------

Both scripts run in OpenSTA. One session reads the kit's Liberty of one
corner, the partition's final netlist and the top's, links ``lvx_top``,
reads the top's SPEF and then the partition's SPEF once for each of
``u_gather0`` to ``u_gather3`` (``read_spef -path``), and then the top's SDC
of one mode with the clock tree taken as built. The top's SPEF must come
first: read after the copies, it starts each top net afresh and drops the
part inside the partition, which left 6,100 drivers half annotated on run
10's layout. A driver with no load (an unused input, an adder output or a
memory read bit left open) has no wire to extract, so it is counted apart
and passes; any other driver without parasitics, or with some of its loads
unannotated, fails the check. The partition's timing views are never
read, so the clock port's driving cell that a timing model counts into
every arc plays no part. A session takes about one minute on the
self-test's stand-in and two on the top after its clock tree. A top without
a tree takes five to eight, because its clock net drives every register.

The kit's ICG cells carry a ``when`` condition on their timing arcs, under
which OpenSTA passes no clock edge once ``ENA`` or ``SE`` is held constant.
The scripts read a copy of the sequential Liberty without it, made in
``build/checks/liberty/``, as sign-off does.

The clock sinks are the clock pins of every register and every macro pin
that a clock reaches, at the top and in all four partitions. Insertion is
the latest arrival of the rising edge with derates. Skew is the spread of
the pins' nominal arrivals, each taken midway between its early and late
arrival, so that the 5% derates are not counted twice. Both clocks are
judged, and the figures are also printed for the top and each partition
apart.

Other checks
------------

The SLVT share counts kit cells by their flavour suffix. Macros and the
partition instances are not cells of the level, and neither are taps,
fill and decap.

The IR split takes ``ir_drop_pct`` from each level's ``report.json``. The
shares (1.2% for the partition, 0.8% for the top) are the ``ir_drop_pct``
limits of the locked limits files, and they must add up to 2% at most,
because the drops of the two levels add. Where the report has no figure,
the check fails and prints the state of sign-off's ``ir`` check.

The partition's core is sized for 54% at the floorplan. Scan twins, the
clock tree and repair add cells later, so the final DEF must hold between
54% and 62% (cells, taps and macros over the core, without fill and decap),
the same band as the floorplan check of the placed layout. The pin edges
are those of the floorplan document, with the top's ``clk`` at most 20 um
from the southwest corner.

The scan check traces each chain from ``scan_in[k]`` to ``scan_out[k]`` in
the final netlist, through buffers and inverters, and follows each flop's
clock back through the tree and the clock gates to its port. At the top,
chain 11 must hold ``reg_clk`` flops alone and chains 0 to 10 ``clk``
flops alone. Every scan flop of the level must be on a chain.

The four-state check simulates ``rtl/files.f`` and ``rtl/models.f`` with the
kit's model of the clock gate. No control output may be unknown in the 200
``clk`` cycles after both resets have ended. The self-test removes the reset
of each lane's load beat counter (``beat``, which gates ``ld_tready``) in a
copy of the RTL under ``build/checks/xcheck_bad/``. The copy must fail with
more unknown output bits than the clean RTL shows.

Stand-in top
------------

Until the top has been through a whole sign-off run, ``CHECKS_TOP=placed``
takes a DEF of the top's layout (``TOP_PLACED_DEF``, by default
``build/lvx_top/layout/9_dpl.def``) and a netlist written from it, with no
top parasitics. Before the top's clock tree is built, its timing and clock
figures only show that the scripts run at full size. Given a DEF written
after the tree, they are early estimates, since the top's wires count as
zero.

The self-test's stand-in top (``standin_top.v``) holds the four partitions,
a clock trunk, the registers of the slot bus and the top's own outputs,
and a buffer for each of the top's chains. Its registers are clocked about
170 ps after the partitions' pins, as the partitions' port budgets assume.
In ``standin_top_late.v`` the clock of ``u_gather3`` passes eight more
delay cells, which must fail insertion, skew and flat hold.

Top IR drop
-----------

Sign-off's drop analysis of the top gives each partition's power, 77.36 mW
from the partition's own run, to one node at the partition's centre, so
110 mA enters the top's grid at a point and the worst drop lies there.
``scripts/ir_top`` judges the top's share in two parts. OpenROAD's solver
gives the drop of the top's own cells, with the partitions drawing nothing,
the top's M7 straps as the sources and every input toggling at 15% of the
clock, which gives the cells more power than the workload does. The
current of each partition is then shared over the M5-M6 and M6-M7 cuts over
its outline and half an M6 strap pitch, at the platform's resistances. The
partition's drop inside its outline is its own sign-off figure, which
``scripts/ir_split`` adds.
