Run 02: partition placed from its synthesis target
==================================================

``make synth-gather place-gather picture-gather abstract-gather`` ran from the
partition RTL of commit 3be175d, now listed in ``rtl/files.f``, with
``sdc/lvx_gather.func.sdc`` (rows and chain outputs at 570 ps, load bus at
530 ps, ``ld_sel`` at 590 ps). The flow and its settings are those left by
run 01. Nothing failed, and the floorplan check met every target.

Figures
-------

===============================  ===================================
Figure                           Value
===============================  ===================================
netlist cells, flops             10,908, 2,842
netlist cell area                1,626.6 um2
scan twins' extra area           207.2 um2
die, core                        63.126 x 126.240, 60.966 x 123.930 um
utilization at the floorplan     54.0%
channels (west, east)            13.78, 13.75 um
pins south (M3, M5)              1,047 (606, 441)
pins north (M3, M5)              520 (300, 220)
pins east (M4)                   149
rows, taps and end caps          716, 1,638
cells after placement            12,094 (taps left out)
cell area after placement        1,924.5 um2
placed utilization               55.8%
WNS, TNS at SS                   +65.0 ps, 0
worst hold at SS, ideal clock    -7.4 ps
SLVT, LVT share of cells         0.4%, 31.1%
global route overflow            0 (trial route, not kept)
chains                           12 of 236 or 237 flops
===============================  ===================================

Worst paths at SS
-----------------

::

  registers to registers u_select.mode[1] -> u_select.pick_valid[1]   +65.0 ps
  inputs to registers    rst_n -> u_xbar.row_data[138]                +75.8 ps
  registers to outputs   output register -> row_data[382]             +116.7 ps

The worst path is the validity read at I3: the slot mode and index select a
validity flop of the bank through 16 cells, two of them buffers that repair
put on a net of high fanout. The reset into the output register comes next,
because ``rst_n`` is budgeted at 400 ps and fans out to all 520 output
flops. Both meet with margin, and nothing calls for an RTL change.

The picture of this run is ``doc/lvx_gather_placed.png``, drawn by
``flow/picture.tcl`` from ``9_dpl.def``. The load capture lies along the
south edge, under its pins, and the crossbar and output register fill the
north end, leaning east toward the slot and clock pins. Both channels are
used. The north west corner and a strip between the load capture and the
south banks are nearly empty, which leaves room for the clock tree and
hold buffers.

Views for the top
-----------------

The abstract LEF and the timing views at SS, TT and FF were written from
this placement, each corner in a session of its own and without the port
drivers of the SDC. They carry ideal clocks, so the top sees no insertion
delay in them yet.

Not checked
-----------

Hold is not meaningful before the clock tree. The IR drop of the grid was
not computed, so the 1.2% budget is not yet shown to hold.
