Run 10: first whole sign-off of the top
=======================================

The routed top of run 09 was streamed to GDS with the routed partition's
own GDS (``make gds-top``) and signed off whole: ``signoff run
signoff/lvx_top.toml -j 4 --out build/signoff/lvx_top_full``, without
``--record``. The run took 72 minutes. The configuration names the
partition's routed views in ``build/lvx_gather/views/`` and its routed GDS.

The first GDS
-------------

A first whole run was stopped after its LVS check:

::

  FAIL  lvs          1 of 3 items passed, 329 s
          fail gds/cells: 4 cells differ between the GDS and the database: u_gather2 (lvx_gather)
               is not at its place in the GDS, u_gather3 (lvx_gather) is not at its place in the GDS,
               only the GDS has a lvx_gather at 274.320 36.816 um, ...

KLayout reads a relative LEF path from the DEF's folder, so it missed the
partition's LEF, made a dummy macro of no size and put the two mirrored
copies one partition width west of their place. The make include now names
that LEF by its full path. ``flow/gds_top.py`` also checks that every
partition's outline stands where the DEF places it, and stops with an
exception where a check fails, since KLayout ends with exit code 0 on
``sys.exit("text")``. The second GDS differs only in the two partitions'
placements, and the layout was not changed between the two runs.

The whole run
-------------

::

  PASS  size         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  FAIL  structure    4 of 6 items passed
          fail constant_output: 16 constant outputs not listed under [[allow]]: reg_rdata[16], ...
          fail unread_input: 16 unread inputs not listed under [[allow]]: reg_wdata[16], ...
  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  crossings    7 of 8 items passed
          fail unlisted/func: 1 crossings with no [[crossing]] entry:
               u_front.u_bridge.reg_rdata[11] (reg_clk) to scan_out[11] (clk)
  FAIL  electrical   6 of 13 items passed
          fail slew/func/SS: 23 pins over; worst load_slew82769/A 0.4473 ns (at most 0.32)
          fail port_buffers: 2081 ports meet logic with no buffer or pad between: off_data[242],
               row_data[0], row_data[1000], ...
  FAIL  slack        35 of 42 items passed
          fail setup/func/SS: -0.23995 ns, ld_tdata[13] to u_gather3/ld_tdata[13];
               1197 of 14192 endpoints miss, by 54.93 ns in all
          fail setup/func/TT: -0.003792 ns; 2 of 14192 endpoints miss
          fail hold/func/FF: -0.001522 ns, u_front.u_offset_in.base[73]$_DFF_P_/QN to
               u_front.u_length.previous[73]$_DFFE_PP_/SI; 2 of 14192 endpoints miss
          fail output_setup/shift/SS: -0.26765 ns, ld_tdest[0] to ld_tready
  PASS  bench        16 of 16 items passed
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 0.84857 % (at most 0.8), 5.94 mV at load_slew82978 (236.52, 35.37)
          fail drop/VSS: 0.812 % (at most 0.8), 5.68 mV at rebuffer55624 (230.958, 35.1)
  PASS  routing      6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 143 of the die's 714 windows; --seed draws others
          note: 104942 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  clocks       16 of 16 items passed
  FAIL  levels       0 of 1 items passed
          fail lvx_gather: build/signoff/lvx_gather_full/report.json says OPEN, but changed since: ...
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for lvx_top
  SIGNOFF FAIL lvx_top (not signed off): 23 passed; failed: structure, crossings, ir, slack,
          electrical, levels, record

Grid, design, macros, power, coverage, rtl, parasitics, corners, mutants,
exceptions, constrained, sdc and goals passed as well. The two router
markers of run 09, between the M4 obstructions of memories that stand back
to back, are not counted by the routing check.

Every failure stands in ``signoff/pending`` with its figures. In short:

* The setup misses are those of run 09 on extracted wires. The load bus
  repeaters are too weak for the routed bus, and the netlist misses by
  184 ps by ideal clocks. The slew misses are on the same repeaters.
* The port buffer rule finds the 2,080 row outputs, which run straight from
  the partitions' pins to the top's, as the floorplan puts them. There is no
  row above the partitions for a buffer.
* The static drop is 0.85% where the band is densest, against the top's
  share of 0.8%.
* The shift mode's ``ld_tdest[0]`` to ``ld_tready`` path runs from port to
  port, with 5 ns of budget on each side of a 10 ns period.
* Structure, the crossing into ``scan_out[11]`` and levels are not made by
  the layout. The record needs a run with ``--record``, which was not made
  on a layout that fails.

Figures
-------

Sign-off's own clock figures count the top's registers alone. The flat
figures are those of ``flow/flat_top.tcl`` on the same layout (run 09).

==================================  ================================
Figure                              Value
==================================  ================================
setup slack, func SS, TT, FF (ps)   -240.0, -3.8, +104.2
hold slack, func SS, TT, FF (ps)    +1.8, +1.5, -1.5
clock latency, skew, port skew      446 ps, 51.7 ps, 27.8 ps
clock slew                          34.4 ps
flat insertion, spread at SS        505 ps, 52 ps (116 with derates)
power at TT                         67.1 mW, 4.0 mW of it clock
static drop, VDD and VSS            0.849%, 0.812%
cells, cell area                    78,030, 8,877.5 um2
wire length                         1,552,192 um
bench rows per cycle                7.892
==================================  ================================

Not checked
-----------

The deck ran on 143 of the 714 windows, so not every window is known to be
clean. The memories have no layout and were checked as their LEF's pins,
and the partitions were traced to their pins only. Sign-off timed the
partitions by their Liberty views, not flat. No ``--only
slack,electrical`` run was made between layouts: the stages' own extracted
reports served, and only the GDS changed between the two whole runs. The
partition's ``flow/gds.py`` ends its own missing-cell check with
``sys.exit("text")``, which KLayout ends with exit code 0, so that check
cannot fail a make run; it was not changed here.
