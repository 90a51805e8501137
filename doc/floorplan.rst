Loei-LVX floorplan
==================

The unit is laid out in two levels. Each partition ``lvx_gather`` is placed
once and used four times, as a block of fixed outline, by the top
``lvx_top``. The floorplan follows the data: the load bus comes in at the
south edge, is written into the banks in the middle of each partition, and
leaves as rows at the north edge, while the top steers every lane from its
column in the middle of the die. The layout scripts are in ``flow/`` and the
settings of each level in ``flow/lvx_gather.cfg.tcl`` and
``flow/lvx_top.cfg.tcl``.

Partition
---------

Outline
~~~~~~~

The outline is worked out by the floorplan stage from the synthesized
netlist. Each flop is counted at the area of its scan twin, since the swap
comes after the floorplan, and the eight banks are counted at their full
outline. The core holds that area at 54%, and the die is twice as high as
wide, with a 1.08 um margin (four rows) on every side. The width is then
rounded to 0.054 + 0.144k um. With that width a mirrored copy (MY) at the
top keeps its M3 pins on the top's M3 tracks when it sits on a 0.144 um
grid, and its M5 pins come within 6 nm of the M5 tracks. Both layers can't
be on track at once, because the M3 and M5 pitches (36 and 48 nm) and the
kit's track offsets don't allow it.

For the netlist of run 05 the sums are:

====================================  ============
Item                                  Area (um2)
====================================  ============
cells of the netlist                  1,626.2
extra area of the scan twins          207.2
eight banks, 8.36 x 33.6 um           2,247.2
total                                 4,080.5
core at 54%                           7,556
====================================  ============

The die comes out at 63.126 x 126.240 um, with a core of 60.966 x 123.930
um, which is 54.0% full.

The die area frozen at RTL freeze, 7,970 um2, bounds the outline: rows come
off the height while the die passes it, and the width stays. The netlist of
run 29, whose rows' reset gate grew it, rounds to one width step more, and
the die comes out at 63.270 x 125.952 um, 7,969.0 um2, 54.36% full.

Banks and channels
~~~~~~~~~~~~~~~~~~

The banks stand in four columns of two, in the middle of the height. All
pins of a kit bank are on its west edge, so the west column of each pair is
mirrored in x and both columns of the pair face one channel. The pairs stand
back to back in the middle, and their outer columns are flush with the core's
sides, so no narrow rows are left beside them. The two channels take the rest
of the width:

.. math::

   w_{channel} = (60.966 - 4 \times 8.36) / 2 = 13.76\ \mathrm{um}

The crossbar and the write wiring run in the channels on M3 and M5, and the
rows there (11.6 um between the keep-outs) get a tap at each end. Each bank
has a keep-out of 1.08 um in which no row is made. A kit bank has its read
data lowest on its pin edge, then its write data, addresses, mask and
clocks. Every bank is therefore flipped in y as well, which brings the read
pins of all eight up toward the crossbar and the output register: the west
column of a pair stands turned (R180) and the east column mirrored (MX). The
banks sit 0.024 um above the 2.16 um grid, which puts a flipped bank's pins
back on the M4 tracks. In run 05 the south banks stood unflipped, and their
read data ran the whole height of the channels, where the global route of
run 07 overflowed.

Below the banks, about 29 um of the height takes the load capture register
of 16 rows and its write multiplexers. Above them, about 28 um takes the
crossbar, the position adders and the output register.

Placement
~~~~~~~~~

By our count the bank buses take about 300 of the 485 vertical tracks that
a channel keeps after the router's reserve, so global placement may fill a
channel to 30% of its area only. The limit is
held by partial blockages that are removed again before legalization. The
cells outside the banks fill about 40% of the core, and the placer spreads
them at a target density of 45%, which uses the whole of the north and south
regions.

Pins
~~~~

=====================================================  =====  ======  =====
Pins                                                   Edge   Layers  Count
=====================================================  =====  ======  =====
``ld_tdata``, ``ld_tuser``, ``ld_sel``, ``ld_wbuf``,   south  M3 M5   1,047
``ld_wbeat``
``row_data``, ``row_null``                             north  M3 M5   520
``slot_*``, ``clk``, ``rst_n``, ``scan_*``             east   M4      149
=====================================================  =====  ======  =====

The east edge is the inner edge in the partition's own frame. Its pins are
kept above the banks, next to the slot register and the crossbar, because
the east column of banks is flush with the core there. On the south edge
the 1,047 pins share 59 um with 2 um clear at each corner, one pin every
56 nm on average. M3 (36 nm) and M5 (48 nm) at two tracks apart give 1,435
places there, so the edge is about three quarters full. The 520 row pins on
the north edge come one every 114 nm.

Power
~~~~~

The grid uses M1 to M5 only. The rails are on M1 and M2, and M5 straps of
0.12 um, one pair every 5.4 um, cross the whole partition, banks included.
The banks' supply pins on M4 are joined to those straps. The M5 straps are
the partition's supply pins, where the top joins them from M6.

Clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~

The clock enters at the east edge, 117 um up, and the tree is built from
there in SLVT buffers. The load capture's clock gate sits at the south end
and drives 1,047 flops, which makes its branch the longest, so the gate is
upsized to ``ICGx4`` before the tree is built. Each bank has a ``BUFx8``
beside its clock pins in the channel, which puts the 16 bank clock pins on
the register tree at its leaf level. The tree is balanced to within 30 ps,
and its wires are priced on M4 and M5, where the trunks are routed. Routed
and extracted, the registers and bank pins see the clock 154 to 193 ps after
the pin at SS, 173 ps on average, against the 170 ps that the plan gives the
partition.

Every input has a minimum delay of 0 from the registers' mean clock
arrival, and the load capture stands on the latest branch, so each input of
the load bus needs 30 to 50 ps of delay for hold. The kit's hold buffers
(``HB1xp67`` to ``HB4xp67``) give it. Hold repair aims 10 ps past 0, because
hold inside a block can read a few ps worse in flat timing.

Signals are routed on M2 to M5. While the nets are routed, M5 is kept free
for 0.1 um over each bank's pin edge, so that no via lands next to a bank's
M4 obstruction (run 07).

Top
---

Outline
~~~~~~~

The four partitions stand in a row under the north edge, P0 and P1 west of
the column and P2 and P3 east of it. P2 and P3 are mirrored (MY), so that
the inner edges of P1 and P2 face the column and those of P0 and P3 face the
channel beside them. The slot buses of P0 and P3 cross P1 and P2 on M6 and
come down in those channels, which are 8.64 um wide as set (8.73 um after
the 0.144 um grid).

A band runs along the whole south edge. It carries the load bus, whose
1,050 bits (1,024 data, 16 validity, 4 lane selects, the buffer and 5 beat
bits) cross every cut between partitions, on M4 and M6. M4 gives 20.8
tracks per micron of height and M6 15.6, of which the M6 straps (two of
0.288 um with 0.096 um between them every 5.4 um) take about 14%. That
leaves about 34 tracks per micron, so the bus alone fills 30.7 um at full
use and 36 um with 15% of the tracks left for the band's own nets and vias.
The band is 36 um high, and the partitions' southern part takes any
overflow on M6. The clock trunk and the reset also run in the band.

The height is the band, a partition and a strip of four rows above the
partitions, 165.5 um, rounded up to 166.32 um. The strip holds the row
outputs' port buffers (see Pins). It is the keep-out of 1.08 um, the four
rows of 0.27 um and the core margin, so the partitions stand 3.26 um below
the north edge. The width is 2.5 times the height, 415.87 um. The column
between P1 and P2 takes what the partitions and their channels leave:

.. math::

   w_{column} = 415.87 - 2 \times 1.08 - 4 \times 63.126 - 2 \times 8.73 = 143.7\ \mathrm{um}

Column
~~~~~~

The five 256x128 memories (16.72 x 84 um) stand in one row at the foot of
the column, on the band. The first and second, and the third and fourth,
face each other over 16 um channels, where the address, data and hold
buffers go. The fifth is mirrored to face the rest of the column. Together
with the keep-out beside P1 they use 117.8 um of the 143.7. The memories
that stand back to back are 20 nm apart after the snap to the sites, and
the router flags their M4 obstructions as too close there (run 09). A gap
of 74 nm cleared that, but the placement that followed from it did not
route clean, so the gap is still open.

The top's logic lies above the memories and in their channels, with the
issue registers and the row control at the north end, next to the partitions' inner edges and
the row pins.

Top cells are placed only in the band, the column, the two channels and,
for the row outputs' buffers, the strip above the partitions.
Placement blockages cover every partition and its keep-out. Global
placement may fill the band under the partitions to 20% of its area only,
because every bit of the load bus crosses it there. Left free, the placer
spread the column's logic along the whole band, and in the first global
route of run 09 the band west of the column needed about one and a half
times its tracks. The limit is held by partial blockages that are removed
before legalization. The channels between P0 and P1 and between P2 and P3
are held to 10% in the same way. Left free, they drew the load lanes of the
tile manager beside the partitions' load pins, 80 um from the issue stage
that reads their beats (run 11).

Two regions keep cells in place. The row outputs' buffers have the strip
above the partitions to themselves, so no other cell is placed there. The
copy of the lane busy flops that ``ld_tready`` selects, and the selection
itself, stand in an 8 x 4 um region at the ``ld_tready`` pin, because the
path from ``ld_tdest`` to ``ld_tready`` has about 250 ps from pin to pin.

Pins
~~~~

===========================================  =====  =========
Pins                                         Edge   Layers
===========================================  =====  =========
``row_*``                                    north  M3 M5
``ld_*``, ``off_*``, ``rst_n``, ``scan_*``   south  M3 M5
``clk``                                      south  M5, 3 um from the southwest corner
``reg_*``                                    west   M4, beside the band
===========================================  =====  =========

The row pins of each lane stand straight above its partition's north pins.
The 1,040 pins of ``ld_tdata`` and ``ld_tuser`` are spread evenly under the
column, in bit order and on M3 and M5 in turn. The pin placer had put them
into 44 um at the middle of the edge, where their wires up into the band
took every vertical track. Each bit runs from its pin to both ends of the
band, so the pins stay near the middle, where the longest run is about
270 um. The 256 pins of ``off_data`` stand between them, about one after every
four bus pins, so that the 1,296 pins come one every 108 nm. Left to the
pin placer, ``off_data`` took 21 um of the edge at x = 163 to 184 um, and
the global route crowded the band above it (run 17).

The M5 pins of the mirrored partitions (P2, P3) stand off the top's M5
tracks, as the partition's outline allows (see above). The detailed route
adds one M5 track pattern over each mirrored partition's width, in step
with its south pins, without which the router finds no way into them.

Every port but the clocks has a buffer of its own, and the net between the
port and its buffer is kept from repair. The 2,080 row outputs run from the
partitions' north pins straight up to the top's, so their ``BUFx2`` stand
in the four rows above the partitions, each above its own pin and the rows
taken in turn. Each row then takes a buffer every 0.49 um, so the strip is
a little over half full. Each bit of the load bus has its root repeater as its buffer
(see Load bus). The other ports get a ``BUFx4f`` beside their pin before
global placement, and the scan ports get theirs at the clock tree stage,
after the chains are stitched. The clock tree stage and the global route
stage buffer any port that still reaches logic directly.

Load bus
~~~~~~~~

Each bit of ``ld_tdata`` and ``ld_tuser`` runs from its pin under the
column to the south pins of all four partitions, up to 270 um away. The
inputs have 330 ps outside the block, and the partitions' pins are clocked
about 200 ps before the top's registers, so a bit has about 390 ps from its
pin to the far partition at SS.

In run 09 the repeaters were left to repair. They stood along the top edge
of the band, on the straight line between the partitions' pins, but the
tracks there were taken, and the router took each stage down into the band
to a free track and back up. Two-pin nets in the band's upper half came out
1.61 times their placed length, at 0.38 fF per placed um against the
estimate's 0.17. A 31 um stage of ``ld_tdata[13]`` was routed in 71 um and
loaded an ``INVx1`` with 17.6 fF, and the bit took 0.63 ns to P3.

The repeaters are now put in by the global placement stage, before the
placer runs, and kept from repair. Each bit gets one of 24 lanes, 1.39 um
apart from 2.4 um to 34.4 um above the die's south edge, in bit order, so
that its trunk finds a free track near its own height. A ``BUFx16f`` root
stands above the pin on the lane. Each side then has ``BUFx12f`` repeaters
on the lane, evenly spaced and at most 90 um apart, up to the farthest
partition pin, and each partition pin hangs on the last repeater before it.
For example, a bit whose farthest pin on the east side is 270 um away gets
two repeaters there, 90 and 180 um from its root. All are RVT. Run 12 has
4,138 of them for the 1,040 bits. The placer keeps them where they were
put, and legalization moves them onto the rows.

Power
~~~~~

The grid uses M1 to M7. The rails are on M1 and M2, with M5 straps of
0.12 um every 2.16 um over the cells, M6 straps of 0.288 um every 5.4 um and
M7 straps of 0.544 um every 10.8 um over everything. The M5 straps stood
5.4 um apart in run 09, whose worst static drop lay in the band's top rows
(0.849% on VDD at 236.5, 35.4 um), next to the load bus repeaters of that
run, and 2.7 um apart up to run 28. At 2.7 um the top's own drop in run 29
read 0.795%, in the column's logic beside the memories, and the same
placement with straps every 2.16 um read 0.707%. A cell between two straps
draws its current along at most 1.08 um of the 18 nm rails. The M6 to M7 vias are made at a cut pitch of
0.078 um, because the kit's default arrays break the V6 spacing. The
memories are joined from M4 to M5 and M6, and the partitions from their M5
pins to M6.

Clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~

The clock enters 3 um from the southwest corner. A trunk of six LVT
``BUFx16f``, one every 70 um on M6 and M7, runs along the middle of the band
to the memory channel nearest the column's middle, and up that channel to
a hub at the mean height of the clock's sinks. Below the hub the tree
builder balances the top's registers, the clock gates' trees, a ``BUFx8``
beside each memory's clock pin and a ``BUFx16f`` beside each partition's
clock pin on its inner edge. It counts each partition's own insertion from
its timing view, so the partition pins are reached about 170 ps before the
top's registers, and flat the registers of the whole unit see the clock
together. The tree is priced on M4 and M5 and its nets are kept to M4 to M7.
The tree and its drivers are LVT. In run 09 they were SLVT, with a flat
insertion at SS of 505 ps at most. In run 12 the latest flat arrival at
SS is 568 ps, against the plan's 595. ``reg_clk`` has its own tree from its
pin on the west edge.

The ECO stage on the routed top gives the 15 ``left_before`` flops of the
assigner and the four ``want`` flops of the load lanes a clock two ``BUFx2``
later than the rest, which their outputs' slack allows (run 12).

Repairs may use RVT and LVT buffers, inverters and hold cells only. In run
09 they chose SLVT for about 11,500 buffers and inverters, which took the
top to 30.7% SLVT cells.

After the tree, repairs price a signal wire at 0.22 fF/um instead of the
platform's 0.17. Run 09's extracted wires had 0.21 fF per um of routed
length, about 1.2 times their placed length.

Signals are routed on M2 to M7. The global route keeps a reserve of 25% on
M2, M3 and M5 and of 15% on M4, M6 and M7, which carry the load bus, the
slot buses over P1 and P2, and the trunk. The detailed route adds one M5
track pattern over each mirrored partition (see Pins).

Scan
----

Each level has 12 chains of at most 400 flops. Flops are swapped for their
scan twins after the floorplan and stitched after global placement, in the
order of a serpentine over bands 5 um high, and cut into chains whose
lengths differ by one at most. At the top, the ``reg_clk`` flops form chain
11 alone and the ``clk`` flops share chains 0 to 10. A chain never ends on
the first stage of a synchronizer. The scan flops have QN only, so a chain
inverts once for each flop; the floorplan check prints each chain's
polarity from the placed netlist.

Pictures
--------

The placed pictures are drawn by ``flow/picture.tcl`` from the DEF after
detailed placement. The colour is the density of placed cells, and the dark
red blocks are the banks, memories and partitions.

.. image:: lvx_gather_placed.png
   :alt: placed partition, run 07

.. image:: lvx_top_placed.png
   :alt: placed top, run 18

The top picture comes from run 18 (the same placement as run 17's row
S3). The strip of row buffers runs along the north edge above the
partitions, and the channels between the outer partitions stay nearly
empty. The band under the column is less dense than in run 15, since the
offset data pins now spread along the column's south edge.

The routed partition is drawn by ``flow/picture_routed.tcl`` from its final
DEF, with M2 to M5 and the cells, and without fill and supply wires. M5,
drawn in pink, carries the bank buses along the channels and over the banks.

.. image:: lvx_gather_routed.png
   :alt: routed partition, run 29

The routed top is drawn by ``flow/picture_routed_top.tcl`` with M4 and M6
alone. The band carries the load bus along the whole south edge, and M6 over
P1 and P2 carries the slot buses of P0 and P3 to their channels.

.. image:: lvx_top_routed.png
   :alt: routed top, run 30

Figures
-------

=====================================  ===================  =======
Figure                                 Value                Run
=====================================  ===================  =======
partition die                          63.126 x 126.240 um  05
partition die at the frozen area       63.270 x 125.952 um  29
partition utilization at floorplan     54.0%                05
partition utilization after placement  56.5%                07
bank channels                          13.78, 13.75 um      05
partition south, north, east pins      1,047, 520, 149      05
partition WNS at SS after placement    +86.5 ps             07
partition chains                       12 of 236 to 237     05
partition cells after routing          14,687, 2,163.1 um2  08
partition clock insertion at SS, mean  173.0 ps             08
partition WNS, worst hold at sign-off  +71.2 ps, +4.4 ps    08
partition wire length                  166,320 um           08
top die                                415.87 x 166.32 um   12
top column                             143.7 um             12
top band                               36.8 um              12
partition channels at the top          8.73 um              12
top north, south, west pins            2,093, 1,433, 77     12
top WNS at SS after placement          +11.5 ps             12
top WNS at SS after the tree           -30.6 ps             12
top WNS at SS on the global route      -36.3 ps             12
top WNS at SS, routed and extracted    -28.5 ps             12
top WNS at SS after the ECO            +4.7 ps              12
top worst hold at SS, FF after it      +23.1 ps, +0.7 ps    12
top flat clock latest arrival at SS    568 ps               12
top cells after routing                82,302, 10,226 um2   12
load bus repeaters                     4,138                12
=====================================  ===================  =======
