Run 09: the top's clock tree and routing
========================================

The top was taken from placement through the clock tree (``flow/cts_top.tcl``),
global route (``flow/grt_top.tcl``), detailed route (``flow/drt_top.tcl``),
fill, the extracted timing at SS, TT and FF (``flow/final_top.tcl``) and flat
timing with the partitions' netlists (``flow/flat_top.tcl``), on the views of
the routed partition from run 08. The RTL was being integrated while this
ran, so three netlists went through it:

=========  ======  ==========  ===========  =====================================
Netlist    Cells   clk flops   Ideal WNS    Used for
=========  ======  ==========  ===========  =====================================
first      61,520  4,689       -289 ps      bring-up, from a scratch copy of the
                                            settings with a chain limit of 430
second     49,983  4,363       -41 ps       placement by ``make place-top``
third      49,833  4,363       -184 ps      everything below, and run 10
=========  ======  ==========  ===========  =====================================

From the second netlist on, ``make place-top`` stitches with the committed
limit of 400 (longest chain 397). The figures below are those of the third
netlist.

Clock tree
----------

The trunk is built by the stage itself, before the tree builder runs. Six
``BUFx16f`` of SLVT, one every 70 um, lead from the clock pin at the
southwest corner along the middle of the band to the memory channel nearest
the column's middle (x = 212.5 um), and up that channel to the hub at the
mean height of the clock's sinks (y = 104.7 um). The trunk's nets are kept
to M6 and M7. Each partition gets a ``BUFx16f`` beside its clock pin on its
inner edge, and each memory a ``BUFx8`` beside its own. The tree builder
then sees every partition as one sink with the partition's insertion
behind it, from the partition's timing view (152 to 196 ps at SS), and so
hangs the partition pins on the tree about 170 ps ahead of the top's
registers. The memories hang on the register tree at its leaf level, not
on a macro tree of their own.

The trees behind the 34 clock gates are built first and the hub's tree
after them, so that the hub's tree is balanced against what stands behind
each gate. Built the other way round, in one call, the 861 gated registers of
the first netlist came 120 ps after the others:

::

  direct                        3828 early  379.6.. 390.6 late  435.7.. 446.8 mean  411.9
  gated                          861 early  462.3.. 571.6 late  534.3.. 658.7 mean  530.5

Once built, every clock net is kept to M4 to M7, since the tree is priced on
M4 and M5. Left on M2 and M3, the global route put the gated trees up to
100 ps later than built, and the flat spread at SS went from 96 to 196 ps
(142 ps with the layers kept). ``reg_clk`` has a tree of its own from its
pin on the west edge: 46 sinks at 95 ps, 0.9 ps apart.

Congestion
----------

The first global route, on the first netlist, overflowed by 250,981 tracks,
all of it in the band west of the column and under it. The map showed two
causes. The placer had filled the whole band with the column's logic
(47,000 of 99,000 cells), so that about 1,400 nets besides the load bus
crossed each cut of the band. And the pin placer had put all 1,040 load bus
pins into 44 um of the south edge, where their wires up took every vertical
track. Global placement now fills the band under the partitions to 20% at
most, and the bus pins stand evenly under the column. With the second
netlist the trial route of the timing stage reports no gcell edge short of
tracks.

Three further faults stopped the route:

* ``repair_design`` on the global route buffered every net over a
  partition or a memory against coupling: 88,516 buffers in one pass, and
  the incremental route overflowed on 15,535 edges. The tool's own setting
  for this is turned off in ``tools/hooks/lvx_top.tcl``. The same repair
  then put in 1,411 buffers.
* The router found no way into 892 pins (DRT-0073), the M5 south pins of
  the two mirrored partitions, which stand 6 nm off the top's M5 tracks. The
  detailed route stage adds an M5 track pattern over each mirrored
  partition, in step with its south pins.
* Keeping the load bus to M4 to M7, for its timing, left 374,159 markers
  in the first route of the band's top, and was dropped.

With these the third netlist routed in 4 minutes to two markers, both the
M4 obstructions of memories that stand back to back 20 nm apart:

::

  violation type: Metal Spacing
          srcs: inst:u_front.u_offset_in.g_ring\[1\].u_ring.u_macro inst:u_front.u_offset_in.g_ring\[2\].u_ring.u_macro
          bbox = (187.7380, 36.8160) - (187.7580, 120.8160) on Layer M4

A gap of 74 nm between them cleared those, but the placement that followed
from the moved memories did not route: the router stopped at about 1,400
markers after eight rounds, twice, and the gap was taken back. Two other
tries changed nothing or made it worse and were dropped: estimates by the
kit's extraction rules gave the same tree and route to the last digit, and
letting setup repair spend more area (``-area_per_period 10``) left the
router at about 1,400 markers too.

Figures
-------

Timing is at SS unless named, by the placement estimate up to the tree, the
global route's after it, and extracted wires once routed. Flat figures
come from the routed top with each partition's netlist and SPEF in its
place, over the 15,837 register and memory or bank clock pins of the unit.
Insertion is the latest late arrival there, and the spread the latest late
less the earliest early arrival, derates included.

================================  ===========  ==========  ===========  ===========
Figure                            Placement    Tree        Global       Routed,
                                                           route        flat
================================  ===========  ==========  ===========  ===========
WNS at SS (ps)                    -64.5        -42.7       -289.1       -257.9
TNS at SS (ns)                    -7.07        -0.82       -144.0       -81.9 (top)
WNS at TT, FF (ps)                n/a          n/a, +81.5  n/a, +42.3   -21.9, +65.3
hold at SS, FF (ps)               +6.5, n/a    +13.7,      +27.8, +4.5  +1.3, -2.6
                                               +10.0
insertion at SS, FF (ps)          n/a          486, 340    545, 378     505, 345
spread at SS, FF (ps)             n/a          96, 80      142, 105     116, 80
gcell edges short of tracks       0 (trial)    n/a         0            n/a
router markers                    n/a          n/a         n/a          2
cells, area (um2)                 80,458,      74,527,     n/a          78,030,
                                  9,746        8,610                    8,877
================================  ===========  ==========  ===========  ===========

Without the derates, the flat arrivals at SS lie within 52 ps (420 to 472 ps
at the top's registers, 372 to 448 ps in the partitions), and at FF within
39 ps. The routed top has 6,156 hold buffers, 641 clock tree buffers, 185
port buffers, 110,561 fill and decap cells and 1.55 m of signal wire.

The worst setup misses at SS lie on the load bus into the far partitions,
P0 and P3:

::

  Startpoint: ld_tdata[13] (input port clocked by clk)
  Endpoint: u_gather3 (rising edge-triggered flip-flop clocked by clk)   -264.1   slack (VIOLATED)
     1   18.2  168.1  106.0 1147.8 v rebuffer91207/Y (INVx1_ASAP7_75t_SL)
     1   18.0  220.8  139.4 1287.2 ^ rebuffer91208/Y (INVx1_ASAP7_75t_SL)

Each bit has 330 ps outside the top and about 350 ps from its pin to the
far partition's. Its repeaters were sized on the placement estimate, and
the packed bus wires carry about 0.45 fF/um once routed, against about 0.18
in the estimate, so a stage of 40 um on an x1 inverter takes over 100 ps.
About half of the 1,536 ends that miss setup here are on the bus. Most of
the others are in the assigner and the queue, up to 171 ps short
(``u_assigner.left_before[3]``).

Repair on the global route stopped at -143 ps on a bus bit into P3, and
after the incremental route the bus read -289 ps again. The bus needs
repeaters sized on routed wires, or a net rule with more room. The netlist
itself misses by 184 ps by ideal clocks, in the assigner, which is for the
RTL.

Not checked here
----------------

ASAP7 has no antenna rules. The GDS, DRC, LVS and the other sign-off checks
are in run 10. The committed gate before the detailed route asks for a WNS
of -50 ps on the global route at least. This netlist misses that, so the
detailed route, fill and final stages of these figures ran from a scratch
copy of the settings with the gate set to -500 ps, and ``make route-top``
stops at the gate on this netlist.
