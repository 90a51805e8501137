Run 17: the top's global-route miss on the final RTL
====================================================

Run 15 left the final RTL's top at the flow's gate before detailed routing:
-148.0 ps at SS on the global route, with the crowding at x = 171 um under
offset ring 1. This run rebuilt that layout (``make grt-top``, 4 layout
threads, on the final RTL, commit 6d9eaf0), read its paths, clock arrivals,
congestion report and placement picture, and laid out one change at a time
to global route, each in a worktree of its own. The partition did not
change: it was rebuilt from the same RTL and settings, and closed as before
(setup +65.1 ps, hold +27.6 ps at SS in the flow's final report).

What the first layout showed
----------------------------

* The congestion report's crowded gcells lay in the band from x = 140 to
  210 um, up to y = 45 um, nearly all of them horizontal. The 256 offset
  data pins (``off_data``), which the pin placer had put at x = 163 to
  184 um of the south edge, ran up there between the load bus's pins.
* Of 876 failing ends at SS, 386 started at the offset staging registers
  (``stage_head``). The worst ran from ``stage_head`` through the length
  unit into the queue entries, the assigner's staged rows and the offset
  clock gates' enables. Clock skew took most of it: ``stage_head`` is
  clocked by its clock gates' trees, whose arrivals grew by 85 to 90 ps from
  the placement estimate to the global route, against 20 to 50 ps
  elsewhere.
* Placement had spent 1,687 um2 (24%) on timing-driven repair, and the
  tree stage left 17,831 ``rebuffer`` cells. Placement read the
  tool's settings file only from the clock tree on, so its repairs still
  buffered nets against coupling, which no limit asks for.
* Synthesis reported the clock out of reach (FLOW-042: it then aims every
  path at what the worst can reach). Its worst path was
  ``u_assigner.i0_change`` to ``u_issue.relation``, at -302.6 ps with the
  50 ps of extra setup uncertainty that the synthesis script gave the top.
* The clock gates of the offset heads get their clock 120 to 180 ps before
  their registers, and the RTL's RVT gates take 57 ps of enable setup at
  SS (LVT: 41 ps).

Layouts
-------

Each row adds one change to a named earlier row. Tree is the flow's worst
setup slack at SS after the clock tree's repair (placement estimate), and
Global the gate's figure after the global route's repair. Edges are the
global router's gcell edges over their adjusted capacity (last count), all
with free tracks. Placement area is what timing-driven placement added.

====  ===================================================  =======  =======  ======  =========  ==========
Row   Change                                               Tree     Global   Edges   Cells      Placement
                                                           (ps)     (ps)             after tree area (um2)
====  ===================================================  =======  =======  ======  =========  ==========
A     final RTL, run 16's flow                             -63.2    -148.0   5,734   80,213     1,687
B     A, offset data pins spread between the bus pins      -59.7    -102.6   2,940   80,155     1,705
C     A, memory channels of 19 um for 16                   -38.9    -129.5   3,907   80,652     1,700
D     B and C                                              -37.3    -130.7   2,407   81,574     1,705
E     B, the tool's settings read from placement on        -37.3    -92.1    2,384   75,002     615
F     E, tree with up to 150 ps of useful skew, 60 of       -32.3    -86.8    2,476   75,756     615
      skew
G     E, clock gates in the tree's Vt (LVT)                -32.5    -81.4    1,734   76,539     615
H     E, sink clusters of 40 within 40 um                  -37.3    -95.7    1,703   76,385     615
S1    G, top synthesized at high effort                    -49.0    -45.5    888     74,742     647
S2    G, top synthesized without the extra 50 ps           -74.2    -112.5   2,893   74,831     650
S3    G, high effort without the extra 50 ps               -28.8    -29.1    334     74,096     630
====  ===================================================  =======  =======  ======  =========  ==========

Rows C, D, F and H were not kept: wider memory channels eased the crowding
but not the timing, and neither useful skew nor larger sink clusters
gained more than a few ps. Row S3 keeps B, E, G and the synthesis change,
and is the committed flow (commits 7441f92 and 6af17c9). At high effort
without the extra uncertainty synthesis no longer reports the clock out
of reach; it keeps 50,562 cells against 52,711, and 4,390 ``clk`` flops
against 4,393: the top bits of the three base offsets, which nothing reads,
go.

The routed top of row S3
------------------------

Row S3's worktree then ran ``make layout-top views-top`` at 4 layout
threads, as ``make signoff`` does. Figures of the flow's own reports on
its extracted wires:

==================================  ==========================================
Stage                               Figures
==================================  ==========================================
global route (gate -50 ps)          setup -29.1 ps at SS, hold +29.4 / +6.6 ps
                                    at SS / FF, no gcell edge short of tracks
detailed route and fill             2 router markers, 0 antenna violations
ECO stage, before                   setup -9.7 ps at SS (9 ends), hold +15.3
                                    / +7.7 ps
ECO stage, after                    267 cells changed, 594 nets routed again,
                                    setup -1.0 ps at SS (1 end), hold +25.3
                                    / +5.5 ps
final, SS / TT / FF                 setup -1.0 / +84.0 / +123.6 ps, hold
                                    +25.3 / +16.4 / +6.3 ps; 77,295 cells,
                                    9,778 um2, 5,863 hold cells
flat with the partitions, SS / FF   setup -1.0 / +120.5 ps, hold +25.3 /
                                    +3.2 ps
==================================  ==========================================

The two router markers are M4 spacing between the obstructions of the
memories that stand back to back (offset rings 1 and 2, replay buffers 0
and 1), as in run 12; the kit's deck found nothing there in runs 13 to 16.
The ECO's repair, which may only size and buffer, left one queue-entry
count register 2 ps short on the flow's extraction.

Sign-off's timing checks alone on this layout (``signoff run
signoff/lvx_top.toml --only slack,electrical``, out of the build folder)
passed both checks (``setup_slack_ns=0.006541 hold_slack_ns=0.010286``).
Its functional-mode reports give setup +6.5 / +135.4 / +164.8 ps and hold
+24.5 / +17.5 / +10.3 ps at SS / TT / FF. The partition's
views that this layout used were built at 8 layout threads and are byte
for byte those of a build at 4 (run 18).

Zip-rule patch
--------------

``make eco-copy eco-synth`` on commit 6af17c9: the patched copy gives
50,922 cells and 4,393 ``clk`` flops, against 50,562 and 4,390 for the
base. The difference is the zip-rule bit and its job copy, and the top bit
of list 2's base offset, which the patched copy keeps. Both stay within
4,400.

Not done
--------

* Rows A to H and S1 to S2 were judged at global route only; none of them
  was routed.
* The picture of the placed top (``build/lvx_top/layout/placed.png``) was
  read for rows A and S3: the band under the column is less dense in S3.
