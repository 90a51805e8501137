Run 07: routing the partition
=============================

The partition was taken from the clock tree of run 06 through global route
(``flow/grt.tcl``), detailed route (``flow/drt.tcl``) and fill
(``flow/fill.tcl``), ``make route-gather``. The first global route
overflowed in the bank channels. Two changes to the floorplan and placement,
and a keep-out for the router at the banks' pin edges, brought the route to
no overflow and no markers. Overflow below counts tracks over the capacity
that the global router leaves after its 25% reserve on M2 to M5, and "short"
counts gcell edges with more wires than tracks.

The first route
---------------

::

  [INFO GRT-9010] 1964 gcell edges exceed the adjusted capacity by 2581 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (46.7, 35.3) (49.0, 37.6) um: 124% of what detailed routing can fill;
                  10.1% of the die is above 100%.
  M3   197668   111520   56.42%   0 /  4 / 1393
  M5   196422    97373   49.57%   0 /  3 / 1108

Nearly all of it was vertical, at the foot of both channels (y 30 to 44 um)
and at the top of the east channel. A kit bank has its read data lowest on
its pin edge, then its write data, addresses, mask and clocks. The south banks
stood unflipped, so their read data left the channel's foot and ran the whole
height of the channel to the crossbar, past the write data of all four banks.
The channels also held about 2,000 cells each, most of them validity flops
and their select logic, which the placer had put between the load capture and
the crossbar.

What was changed
----------------

Every bank is now flipped (MX, or R180 in the west column of a pair), which
brings the read pins of the south banks up to the middle of the die. During
global placement the channels may be filled to 30% of their area, by partial
blockages that are removed before legalization, and the density target is
0.45 in place of 0.62. About 40% of the core outside the banks holds cells,
so the lower target spreads them over the north and south regions, which had
empty corners. By our count the bank buses take about 300 of the 485
vertical tracks that a channel keeps after the reserve, which leaves about a
third for the wiring of the cells placed there.

==========================================  ============  ============
Global route                                Edges over    Tracks over
==========================================  ============  ============
run 06 placement                            1,964         2,581
banks flipped                               798           1,028
and density 0.45                            359           558
and channels at 30%                         29            30
channels at 30%, banks not flipped          232           236
==========================================  ============  ============

A soft blockage over the east channel's top alone moved the overflow to the
channels' feet (665 edges), and was dropped. The last 22 to 29 edges are each
one track over the reserve, at the channel mouths and at the corners of the
middle banks, and no edge is short. With a reserve of 20% the router stopped
at 37 edges, again one track over, since it ends once every edge has free
tracks. The reserve stays at the platform's 25%.

Detailed route
--------------

A trial detailed route of the placement with the flipped banks and density
0.45, before the channel limit, left 169 markers after 8 rounds, all at the
east channel's top (x 40 to 45, y 95 to 98 um), where the global route had
overflowed. With the channel limit, the stage's first route left 3:

::

  violation type: Lef58SpacingEndOfLine
          srcs: net:_03125_ inst:u_bank4.u_macro
          bbox = (39.8400, 60.0080) - (39.8560, 60.1120) on Layer M4
  violation type: Metal Spacing
          srcs: net:_03125_ net:VSS
          bbox = (39.8560, 60.0240) - (39.8920, 60.0480) on Layer M4

The net leaves ``u_bank4``'s ``rdata_out[26]`` on the M5 track at x = 39.900
um, 40 nm inside the bank, and the via's M4 pad comes too near the bank's M4
obstruction and supply stripe. ``finish_route`` could not mend it. Rerouting
the 66 nets within 1.5 um of it moved the markers to other pins of the same
edge, and an obstruction on V4 was routed over (cut shorts). The stage now
keeps M5 free for 0.1 um over each bank's pin edge while it routes, which
takes the first two M5 tracks, and removes the keep-outs once the nets are
routed. The route then closed with no marker.

Figures
-------

The flow as it now stands, with the hold margin of run 08. Timing is at SS
and FF by the global route's estimate, and on extracted wires after routing.

==================================  =======================  =======================
Figure                              Global route             Routed, extracted
==================================  =======================  =======================
WNS at SS, TNS (ps)                 +48.1, 0                 +65.1, 0
worst hold at SS, FF (ps)           +24.8, +10.0             +27.6, +9.2
insertion at SS (ps)                169.0 - 213.0            154.5 - 193.2
mean insertion at SS (ps)           190.5                    172.5
overflow, short edges               26 tracks, 0             n/a
router markers                      n/a                      0
wiring faults                       n/a                      0
fill cells                          n/a                      22,543
==================================  =======================  =======================

After placement the partition has 12,626 cells (1,976.0 um2), 56.5% of the
core with the banks, and a WNS of +86.5 ps by ideal clocks. The floorplan
check met every target on that placement.

Not checked here
----------------

ASAP7's technology LEF has no antenna rules, so ``check_antennas`` finds
nothing by construction, and no antenna repair was made. The GDS and the
sign-off checks are in run 08.
