Loei-LVX integration
====================

Loei-LVX is one hardened block, ``lvx_top``, with its four gather
partitions and five memories inside. The chip places eight copies of it,
one for each query pipeline. Each copy takes column loads and offsets from
its decoder at the south edge, gives rows to its column writer at the north
edge, and has its register port on the west edge. The outline is
415.872 x 166.32 um, 69,168 um2. The figures below are run 30's, the
present base, unless another run is named (see Sign-off status). The floorplan is derived in the Loei-LVX floorplan, and
the protocol at each port is given in the Loei-LVX interface.

Views
-----

``make views-top`` writes the hand-off views of the routed top: the LEF,
Liberty and SPEF at SS, TT and FF, the netlist and the SDC. The Liberty
views have not been compared with the unit's flat timing. The LEF obstructs
M1 to M7 over the whole outline, so chip wiring can cross a copy on M8 and
M9 only. ``make gds-top`` writes the GDS with the partitions' own GDS
merged in. The memories and the partitions' banks are the kit's abstract
macros, with no layout, so the GDS holds only their pins. Their timing
views are typical only, and the SDC doubles their derate.

Pins
----

Every signal pin sits on the die edge, on the kit's tracks (M3 at 0.009 +
0.036k um and M5 at 0.012 + 0.048k um in x, M4 at 0.012 + 0.048k um in y).
No pin comes within 2 um of a corner, and the east edge has none. The
positions are those of the routed DEF, in the unit's own frame (R0).

==================================  =====  =====  =====================================
Pins                                Edge   Layer  Where
==================================  =====  =====  =====================================
``row_data``, ``row_null``          north  M3 M5  above each partition's own pins,
                                                  x = 16.8 to 399.1 um
other ``row_*``                     north  M3 M5  x = 150.4 to 274.5 um
``ld_tdata``, ``ld_tuser``          south  M3 M5  evenly under the column with
                                                  ``off_data``, x = 138.2 to 277.7 um,
                                                  one pin every 108 nm
``off_data``                        south  M3 M5  between the load bus pins
other ``ld_*`` and ``off_*``        south  M3 M5  x = 153.3 to 161.1 um
``rst_n``                           south  M3     x = 227.2 um
``scan_en``                         south  M3     x = 191.7 um
``scan_in``, ``scan_out``           south  M3 M5  x = 5.0 to 352.2 um
``clk``                             south  M5     x = 3.0 um
``reg_*``                           west   M4     y = 2.0 to 34.8 um, beside the band
``VDD``, ``VSS``                    M7            straps across the outline
==================================  =====  =====  =====================================

That makes 2,093 pins on the north edge, 1,433 on the south and 77 on the
west. The load bus and offset pins run in bit order from west to east.

Clocks
------

Each clock pin feeds the unit's own tree. The insertion below is measured
from the pin, flat over every register and macro clock pin of the unit, at
SS with derates, by ``make clock-flat`` on the netlist and parasitics of
run 30's whole sign-off of the top. Skew is the
spread of the nominal arrivals (Loei-LVX project checks, section Flat
timing and clock).

===========  ====================  ==========  ========  ========  ========  =======
Clock        Period                Pin         Earliest  Mean      Latest    Skew
===========  ====================  ==========  ========  ========  ========  =======
``clk``      943 ps, 10 ns in      south, M5   437.7 ps  499.8 ps  588.6 ps  80.2 ps
             shift
``reg_clk``  10 ns, asynchronous   west, M4    147.7 ps  160.8 ps  175.2 ps  5.6 ps
             to ``clk``
===========  ====================  ==========  ========  ========  ========  =======

The limits are 595 ps of insertion and 100 ps of skew, and both clocks
meet them. The partitions' sinks see ``clk`` at most 541.2 ps after the
pin, and the latest sink of all is a staged code of the assigner, which
the top's ECO stage clocks one buffer late; that stage gives a branch its
late buffer only while the branch's latest clock stays within 585 ps on
routed wires. The same stage clocks the length unit's state, the job's
start pulse and some lane fields of the expansion one or two buffers
early. The SDC carries 30 ps of setup and 8 ps of hold uncertainty, and
the top meets setup at SS with it by 4.4 ps.

Every port budget counts from the mean clock arrival at the top's own
registers, not from the pin. The unit's mean is 499.8 ps after the pin,
506.5 ps at the top's own sinks and 492.3 to 501.9 ps in the partitions.
The decoder and the writer must therefore clock their registers about
505 ps after the copy's ``clk`` pin.
Either the spine reaches the copy's pin that much earlier than the
neighbouring logic, or the neighbouring logic's branch gets that much more
delay. Any difference from the mean counts against the budgets below.

``reg_clk`` meets ``clk`` only in the register bridge's synchronizers, so
it needs no balance with ``clk``. Its budgets count from its own mean
arrival, 160.8 ps after the pin.

Resets
------

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own clock, so the chip need not time their release.
The logic behind each leaves reset 2 to 3 cycles of its clock after the pin
rises. The port outputs that a reset must clear (``off_ready``,
``ld_tready``, ``ld_want``, ``row_valid``, ``row_data``, ``row_null`` and
``reg_ack``) are gated by registers that clear with the pin, so they fall at
once. The SDC bounds the wire from each reset pin to the clear pins at 943
ps and checks no hold on it.

=============  =========  ============================================  ===========
Reset          Pin        Held low for at least                         Synchronizer
=============  =========  ============================================  ===========
``rst_n``      south, M3  80 ns with both clocks running (85 ``clk``    ``clk``
                          and 8 ``reg_clk`` cycles)
``reg_rst_n``  west, M4   4 ``reg_clk`` cycles (40 ns)                  ``reg_clk``
=============  =========  ============================================  ===========

A core reset ends the running job, and the top's reset register passes it
on to the partitions. The decoder and the writer share ``rst_n`` with the
unit, so that they restart with it. A register reset alone clears only the
register bridge. The 80 ns cover the register handshake (Loei-LVX
interface, section Clocks and resets).

Port budgets
------------

The decoder is taken to be adjacent and the writer farther off. Each port
gets the time outside the unit below, counted from the mean clock arrival,
with a minimum delay of 0 for hold. The constraints drive every input,
clocks and resets included, with ``BUFx4_ASAP7_75t_R``.

==============================================  =====  =========  ===========  ====
Ports                                           Dir    Outside    Clock        Load
==============================================  =====  =========  ===========  ====
``ld_*`` and ``off_*`` inputs                   in     330 ps     ``clk``
``ld_tready``, ``ld_want``, ``off_ready``       out    330 ps     ``clk``      3 fF
``row_stop``                                    in     470 ps     ``clk``
``row_*`` outputs, ``scan_out`` but bit 11      out    470 ps     ``clk``      5 fF
``reg_*`` inputs but clock and reset            in     5 ns       ``reg_clk``
``reg_ack``, ``reg_rdata``, ``scan_out[11]``    out    5 ns       ``reg_clk``  5 fF
``scan_en``, ``scan_in``                        in     held at 0
==============================================  =====  =========  ===========  ====

The decoder interleaves lanes beat by beat, and for the rate of 7.8 rows a
cycle it must give the stream to the ``CHILD`` lane in every cycle in which
that lane can take a beat (Loei-LVX interface, section The rate).

``ld_tready`` follows ``ld_tdest`` in the same cycle, so the decoder has to
drive ``ld_tdest`` within its 330 ps and sample ``ld_tready`` 330 ps before
the next edge. That leaves the unit about 250 ps from pin to pin, which it
meets by 81.4 ps at SS (run 18). The flops of that path stand in a small region at
the ``ld_tready`` pin.

In shift mode ``ld_*`` and ``off_*`` keep 3.5 ns each way, which leaves the
same path 3 ns, and every other port has 5 ns each way. ``scan_en`` is timed
against both clocks there, because it also shifts chain 11.

Sign-off's slack check met every port budget in both modes. The partitions'
ports lie inside the unit. Their budgets are derived in Partition port
budgets, and the flat timing covers both levels together (setup +4.4 ps
and hold +29.5 ps at SS, hold +8.7 ps at FF, functional mode).

Power
-----

The unit has one supply, ``VDD`` and ``VSS``, at 0.7 V at TT. Its supply
pins are the top's M7 straps, 39 of each net, 0.544 um wide at a pitch of
10.8 um, from y = 1.071 to 165.249 um, with the first ``VSS`` strap centred
at x = 2.08 um and the first ``VDD`` strap at x = 2.944 um. The chip's grid
joins them from M8.

============================================  ==================================
Figure                                        Value
============================================  ==================================
power on the workload bench, TT               375.8 mW, 349.3 mW of it in the
                                              partitions and memories (run 18)
power of one partition                        77.5 mW
static drop in the partition (sign-off)       0.476%, limit 1.2%
static drop of the top's own cells, 5 mW at   0.690% ``VDD``, 0.599% ``VSS``,
each 256x128 memory                           limit 0.8%
static drop across the vias into partitions   0.473%, limit 0.8%
static drop of both levels                    1.166%, limit 2%
============================================  ==================================

A copy thus draws about 0.54 A on the workload, and eight copies about
3.0 W. Sign-off's drop analysis of the top puts each partition's current
on one node at its centre and gives 6.96% on ``VDD`` and 7.92% on ``VSS``
there. That check is open, and the project's top drop check stands in for
it (Loei-LVX project checks, section Top IR drop). The stand-in holds every
M7 strap at the supply every 5.4 um of its length, so the drop in the
chip's grid down to the M7 straps is in none of the figures. A chip grid
that feeds each strap about that often matches the assumption.

Scan
----

In functional mode ``scan_en`` and every ``scan_in`` must be held at 0,
since the sign-off constraints set them so. In shift mode ``scan_en`` is 1
and both clocks run at 10 ns. A copy has 60 chains (``scan_in[59:0]``,
``scan_out[59:0]``) of at most 400 flops.

================  ============================  ===========  ==============
Chains            Flops                         Clock        Length
================  ============================  ===========  ==============
0 to 10           the top's ``clk`` flops       ``clk``      399 to 400
11                the top's ``reg_clk`` flops   ``reg_clk``  44
12+12k to 23+12k  ``u_gather<k>``               ``clk``      236 to 237
================  ============================  ===========  ==============

The kit's scan flops have an inverted output only, so a chain may invert
its data. ``make scan-chains`` gives each chain's polarity from the final
netlist. Both levels have a shift simulation of the routed netlist, the
partition alone (``make scan-gather``) and the top through all 60 chains
(``make scan-top``, see the Loei-LVX testbench, section Scan shift).

Eight copies
------------

Each copy needs its decoder at the south edge and its writer at the north
edge, so R0 and its mirror MY are the orientations that fit. MY moves the
register port and ``clk`` to the east side, with ``clk`` 3 um from the
southeast corner, and reverses the bit order along the north and south
edges. The load bus pins are centred under the column and keep nearly the
same x range.

The east edge has no pins, so an R0 copy and an MY copy can abut at their
east edges. A west edge must face a channel, because its M4 pins can only
be reached from outside the outline. A row of eight can thus be built from
four groups of an MY copy, a channel and an R0 copy, abutted at their east
edges. Each channel then holds the ``clk`` and register pins of two copies,
6 um plus the channel's width apart, for one spine branch and one register
bus. The design data gives no channel width. The rows also need room at
the north and south edges for the writer's 2,093 wires and the decoder's
1,310.

An R0 copy whose origin is on a grid of 0.144 um in x and 0.048 um in y
keeps every pin on the kit's tracks. The width is 2,888 times 0.144 um, so
an MY copy on that grid has every north and south pin exactly half a track
pitch off. A shift of 0.018 um puts the M3 pins on track and leaves the M5
pins 6 nm off, as with the mirrored partitions inside the unit (Loei-LVX
floorplan, section Top, Pins), where the router needed an M5 track pattern
in step with such pins. The chip's router can be expected to need the same
over MY copies.

The supply straps stop about 1 um inside the outline, so abutted copies
share no supply metal. In an MY copy ``VDD`` and ``VSS`` swap places in each
pair of straps, which does not matter to M8 straps that cross them. The
eight copies are one layout with the same insertion, so the spine balances
their ``clk`` pins against each other, and each against its decoder and
writer with the offset of section Clocks.

Sign-off status
---------------

Run 30 is the present base: run 29's RTL, synthesis and partition, with
the top's last layout stage changed so that setup at SS closes. The
partition's whole sign-off is run 29's, and the top had a whole sign-off
in run 30. The zip-rule ECO was signed off in groups of its checks, and
``make signoff`` was not run as one command. The unit is not signed off.

==========================================  ==========================================
Item                                        Result (run 30)
==========================================  ==========================================
sign-off of ``lvx_gather``                  SIGNOFF PASS, 28 checks passed (run 29)
sign-off of ``lvx_top``                     SIGNOFF OPEN, 27 checks passed; ``ir``
                                            and ``exceptions`` open on their
                                            ``tool:`` rows, whose stand-ins are met
sign-off of the zip-rule ECO                in groups of every check but the
                                            constraint audit and the goals: all
                                            pass but slack, whose setup at SS
                                            misses by 18.1 ps on 13 ends
                                            (pending), and ``ir``, open on its
                                            ``tool:`` row
project checks                              met on both revisions: flat clock
                                            insertion, flat timing of the base,
                                            the top's drop and the split, SLVT
                                            share, scan chains and shift, the
                                            four-state checks and the static-select
                                            check; the ECO's flat setup misses as
                                            sign-off's; the runs rate misses
rows a cycle, runs of short parents         5.458 against 7.8, missed
==========================================  ==========================================

The open items are rows of the project's pending list
(``lvx_top:ir``, ``lvx_top:exceptions:paths``, ``runs_rate`` and, for the
ECO, ``lvx_top_eco:slack:setup/func/SS`` with the ECO's ``tool:`` rows),
with their reasons. The rows' false path
through each partition's ``rst_n`` is needed by sign-off's slack check,
which times those paths at -549.5 ps without it (run 25), while its
constraint audit finds that it matches no path. Runs of short parents give
5.458 rows a cycle where the sustained workload gives 7.892 (Loei-LVX
interface, section The rate).

Of the other limits in the README's Open items, two concern the chip. The
router leaves two M4 spacing markers between the obstructions of
back-to-back memories, which the kit's deck does not see in the GDS. The
register bridge fails the bench's stale-acknowledge sweep with ``clk`` at
32 and 40 ns, which a chip meets if it accesses the registers while
``clk`` runs that slowly. From a ``clk`` period of two thirds of the
``reg_clk`` period (6.6 ns) up, a request can wait in the bridge for the
core's acknowledge of the previous access to fall. The bridge withdraws
its request at the ``reg_clk`` edge at which it raises ``reg_ack``, and the
core lowers its acknowledge up to three ``clk`` cycles later (two
synchronizer flops and the acknowledge flop). The first flop of the
bridge's copy of that acknowledge samples it two ``reg_clk`` cycles after
the withdrawal, and only a low sample there lets the next request of the
fastest host, raised at the third edge, start at the fourth. A core reset
during such a wait does not cancel the request; it is done once after the
reset, as the interface's section Resets during a transfer allows.

The zip-rule ECO (``CTRL`` bit 1, the shortest-list rule) is described in
the document Zip-rule ECO. Its patch leaves the top's ports as they are.
It adds two scan flops, each ahead of a register file flop in a chain
with room (chains 5 and 4 on run 30's base), which then hold 400 flops. On
run 30's base it adds 211 cells within the 300 allowed and passes its size,
frozen, placement and routing checks, and its top drop reads 0.700%; setup
at SS misses by 18.1 ps on 13 ends at sign-off (run 30z). It is not signed
off.
