Run 04: first placement of the top
==================================

``make place-top`` ran on the first top netlist that synthesized (43,398
cells, 4,648 flops), with ``sdc/lvx_top.func.sdc`` and the partition views
of run 02. The RTL was still being edited, so the netlist was kept in a
scratch folder and named with ``TOP_NETLIST``. Stages 1 to 7 ran, and the
scan stitch stopped the flow, as it should:

::

  4604 flops on 11 chains need 419 a chain, over 400

The top has 4,604 scan flops in ``clk`` and 44 in ``reg_clk``. Chain 11
takes ``reg_clk`` alone, so the ``clk`` flops have 11 chains, 4,400 places,
and 204 flops too many. That is for the RTL, not the layout.

To read the timing anyway, stages 8 to 10 were run by hand on the same
database, from a scratch copy of the flow whose only change was a chain
limit of 430. The figures below and ``doc/lvx_top_placed.png`` come from
that copy. The floorplan check on its DEF met every floorplan target and
missed the scan ones (``clk`` scan flops 4,604 of 4,400, longest chain over
400).

Figures
-------

===============================  ===================================
Figure                           Value
===============================  ===================================
netlist cells, flops             43,398, 4,648
die                              410.4 x 164.16 um
column, band, channels           138.2, 36.8, 8.73 um
pins north, south, west          2,093, 1,433, 77
utilization at the floorplan     67.8% (cells, memories and partitions)
cells after placement            70,252
cell area after placement        8,581.9 um2
WNS, TNS at SS                   -364.8 ps, -247.9 ns
worst hold at SS, ideal clock    -5.8 ps
SLVT, LVT share of cells         28.2%, 31.6%
global route overflow            0
===============================  ===================================

Placement grew the cells by 62%, nearly all of it buffers and copies put in
by timing repair, which the clock missed by 365 ps. The cell count is over
the top's limit of 38,000, and the SLVT share is at the 28% budget. Both
follow the missed clock, and neither can be mended in the layout.

Worst paths at SS
-----------------

::

  u_queue.q_parent[144] -> u_assigner.i0_far                -364.8 ps
  u_tiles.load_pass[1][0] -> u_tiles.want[1]                 -254.4 ps
  u_front.u_length.half_count[0] -> u_assigner.window[1]     -253.1 ps
  u_jobctl.issue_pass[0] -> u_tiles.tile_rel[0][22]          -200.6 ps
  u_front.u_length.half_count[0] -> offset ring 2 ce_in      -142.8 ps
  u_gather2 (view) -> row_data[1476]                         -122.5 ps

The first path runs from a queue entry's parent index through a ripple of
13 full adders into the assigner's ``i0_far`` flag, 41 cells in all: a
full-width sum inside the assigner's own cycle. The next three are the
tile manager and the length unit feeding the assigner's window, each about
39 cells deep. ``half_count[0]`` drives enough loads that repair gave it six
buffers in a row. These are RTL matters and have gone to the RTL authors
with the paths.

The row output path is not a fault of the top. Flat, in the partition,
``row_data[452]`` leaves its output register at 191 ps into 5 fF. The
partition's timing view holds a second, slower arc for a few row pins (546
ps at 5.76 fF here), and the top times against that one. Run 05 looks into
that arc. Flat timing of the top with the partition's netlist will settle it
after the clock tree.

Not checked
-----------

Hold before the clock tree, the IR drop of the top's grid, and the routing
in the 1.1 um strip above the partitions, where the stand-in of run 03 had
overflowed and this netlist did not.
