Run 12: the top's layout closure
================================

Run 10 signed the top off with setup missed by 240 ps at SS, 23 slew
misses, 2,081 ports without a buffer, 30.7% SLVT cells and 0.849% of
static drop. The layout flow was changed at each cause, first on run 10's
netlist, then on the netlist of run 11, which ``make layout-top`` builds
from the committed files. The figures below are those of the second, from
the flow's own reports (``build/lvx_top/layout/reports``).

Causes and changes
------------------

Load bus. Repair put the bus repeaters along the band's top edge under the
partitions, where every track was taken. The router took each stage down
into the band and back, so two-pin nets in the band's upper half came out
1.61 times their placed length at 0.38 fF per placed um, against the
estimate's 0.17. A 31 um stage of ``ld_tdata[13]`` was routed in 71 um and
loaded an ``INVx1`` with 17.6 fF, and the bit took 0.63 ns to P3. Global
placement now puts the repeaters in itself, one lane of 24 across the band
for each bit, a ``BUFx16f`` root above its pin and ``BUFx12f`` at most
90 um apart, 4,138 cells for the 1,040 bits, and keeps them from repair.

Port buffers. Every port but the clocks has a buffer of its own. The row
outputs' ``BUFx2`` stand in four rows above the partitions, a region that
holds nothing else, so the partitions stand 3.26 um below the north edge
and the die is 415.87 x 166.32 um. The floorplan check passes those
buffers and nothing else above the partitions. Run on the first trial of
this strip, which had no region, it found 125 other cells there (the
flop ``lane_rst_n[1]`` among them) and failed.

SLVT. Run 09's repairs chose SLVT for about 11,500 buffers and inverters.
Repairs now use RVT and LVT buffers, inverters and hold cells alone, and the
tree is LVT. Banning them from placement's repair alone, on run 11's fifth
trial, lost 75 ps. With the bus repeaters in place the committed flow
placed at +11.5 ps with the ban, so the ban was kept.

IR drop. The worst drop of run 10 lay in the band's top rows under the
memories' channel. The M5 straps now run every 2.7 um instead of 5.4.

Wires after the tree. Run 09's extraction gave 0.21 fF per routed um and
1.2 times the placed length, so repairs after the tree price a signal wire
at 0.22 fF/um instead of the platform's 0.17.

ECO. The routed top still missed by 28.4 ps at SS on 17 ends: the
assigner's ``left_before`` (from the length unit's ``done`` mask through the
tail selection and the four-term sum), two of the load lanes' ``want`` and
the pin-to-pin path to ``ld_tready``. Repair at global route had given up on
these: timed in full its first step read -106 ps on the load bus and it
took everything back. Registering the length unit's first open position
(a trial) drew a netlist that missed by 127 ps at global route, so the RTL
was left as it was. The new stage ``flow/eco_top.tcl`` works on the routed
and filled database with extracted wires. It gives the clock of the 15
``left_before`` flops and the four ``want`` flops two ``BUFx2`` of delay
(their outputs had 64 ps and 122 ps of setup to spare, their inputs 77 ps
and 38 ps of hold at FF), repairs setup by sizing and buffering and hold by
hold cells, legalises, and routes again only the nets on the 108 cells that
changed. Threshold voltage swaps alone, tried first, swapped 26,353 cells
and gained 2 ps.

=====================================  ==========  ==========
Figure                                 Run 10      Run 12
=====================================  ==========  ==========
WNS at SS after placement              -64.5 ps    +11.5 ps
WNS at SS after the tree               -42.7 ps    -30.6 ps
WNS at SS on the global route          -289 ps     -36.3 ps
WNS at SS, routed, extracted           -264.1 ps   -28.5 ps
WNS at SS after the ECO                n/a         +4.7 ps
worst hold at SS, TT, FF after it      n/a         +23.1, +9.0, +0.7 ps
cells, cell area                       78,030      82,302, 10,225.8 um2
hold cells                             n/a         7,009
flat clock latest arrival at SS        505 ps      568 ps
router markers                         2           2
=====================================  ==========  ==========

The two router markers are those of run 09, between the M4 obstructions of
memories that stand back to back. Sign-off on this layout is run 13.

Not done: the trials of the ECO stage ran on a copy of the routed database
from the scratch trial of the same settings, which ``make layout-top``
then rebuilt with identical final figures. The SLVT share and the static
drop are taken from sign-off in run 13.
