Run 08: sign-off of the routed partition
========================================

The routed partition of run 07 was streamed to GDS (``make gds-gather``),
its views were written (``make views-gather``) and its chains were shifted
in simulation (``make scan-gather``). Sign-off first ran only its timing
groups, and then whole, twice: ``signoff run signoff/lvx_gather.toml --out
build/signoff/lvx_gather_full``, the second time with ``--record``. The
layout did not change between the two whole runs (the DEF's md5 sum was the
same).

Timing and electrical checks
----------------------------

The first ``--only slack,electrical`` run failed both:

::

  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 17 ports meet logic with no buffer or pad between: ld_sel,
               rst_n, scan_in[10], scan_in[11], scan_in[1] and 12 more
  FAIL  slack        33 of 36 items passed
          fail hold/shift/SS: -0.037252 ns (at least 0), scan_in[9] to u_select.index[27]$_DFF_P_/SI;
               8 of 9168 endpoints miss, by 0.1302 ns in all
          fail hold/shift/TT: -0.032221 ns, 6 of 9168 endpoints miss
          fail hold/shift/FF: -0.028665 ns, 6 of 9168 endpoints miss

The functional SDC holds ``scan_en`` and ``scan_in`` at 0, so the flow had
never repaired hold from the scan inputs, which shift mode times from the
mean clock arrival like every other input. The repair stages now lift that
case analysis and give the scan inputs a delay of 0 from the mean arrival.
Sign-off also asks for a buffer at every port. The hold buffers already stand
at most inputs, and the clock tree stage now puts a ``BUFx4f`` on each port
that still meets logic (9 to 11 of them), under ``set_dont_touch``. The
second run passed both groups with 3.6 ps of hold (shift mode, FF). Hold
inside a block reads 4 to 6 ps worse flat, so the hold margin of the repairs
went from 6 to 10 ps.

==========================  =========  =========  ===========
Figure                      First run  Second     Margin 10
==========================  =========  =========  ===========
setup slack, worst (ps)     +62.9      +71.3      +71.2
hold, shift FF (ps)         -28.7      +3.6       +4.4
hold, func FF (ps)          n/a        +6.0       +8.9
ports without a buffer      17         0          0
==========================  =========  =========  ===========

The whole run
-------------

::

  PASS  placement    4 of 4 items passed
  PASS  lvs          7 of 7 items passed
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
  PASS  equiv        6 of 6 items passed
          note: compared only with scan_en = 0
  PASS  macros       7 of 7 items passed
  PASS  routing      6 of 6 items passed
  OPEN  power        0 of 1 items passed
          error run: the bench does not build: %Error-PINNOTFOUND: rtl/lvx_top.sv:181:6:
                Pin not found: 'held_next'
  PASS  slack        36 of 36 items passed
  PASS  rtl          6 of 6 items passed
  PASS  clocks       10 of 10 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 36 of the die's 91 windows; --seed draws others
          note: 10334 markers lie in 10 rules that stock blocks break too, and are not judged
  figures: cell_area_um2=2163.1 wire_length_um=1.6632e+05 period_ns=0.943
           setup_slack_ns=0.071228 hold_slack_ns=0.004375
  SIGNOFF OPEN lvx_gather (not signed off): 21 passed; open: bench, coverage, mutants,
          gatesim, power, ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every check of the layout, timing and logic passed. The six open checks all
run the top's bench. In the first whole run the bench built, and no test
passed on the RTL: a lane returned null rows where the model expected data,
from the first beat of a job on (lane 1 in test=basic). The
synthesized and the routed netlists failed the same 7 tests from every start
and passed the other two, and the power run stopped at 424.4 ns. In the
second run ``lvx_top.sv`` had changed and the bench did not build. Neither
comes from the layout, so the six checks stand in ``signoff/pending`` with
those figures. The first whole run ended in FAIL, because
``runs/signoff.csv`` had no row for the partition yet, and the second wrote
it. The DRC deck was also run on two more draws of 36 windows
(``--only drc --seed 2`` and ``3``), with no marker.

Figures
-------

Timing is by the estimate of each stage up to the route, and on extracted
wires after it. Hold is the worst of the functional mode, and at sign-off of
both modes. Insertion and skew are the earliest and latest clock arrival at
the 2,858 register and bank clock pins, derates included.

=========================  ==========  ==========  ==========  ==========
Figure                     Tree        Global      Routed      Sign-off
                                       route
=========================  ==========  ==========  ==========  ==========
WNS at SS (ps)             +29.6       +48.1       +65.1       +71.2
TNS at SS (ps)             0           0           0           0
hold at SS, FF (ps)        +27.8,      +24.8,      +27.6,      +9.0,
                           +10.0       +10.0       +9.2        +4.4
insertion at SS (ps)       163 - 197   169 - 213   154 - 193   173 (mean)
insertion at FF (ps)       103 - 130   108 - 141   99 - 125    112 (mean)
skew at SS (ps)            33.9        44.1        38.7        10.5
overflow                   n/a         0           n/a         n/a
router markers             n/a         n/a         0           0
DRC markers                n/a         n/a         n/a         0
cell area (um2)            2,130.4     n/a         2,163.1     2,163.1
=========================  ==========  ==========  ==========  ==========

Sign-off's own skew is that of registers joined by a path, where the tree's
common part cancels. The routed partition has 14,687 cells besides fill,
2,406 of them hold buffers, and 22,543 fill and decap cells.

Views, GDS and scan
-------------------

The views are in ``build/lvx_gather/views/``: the LEF abstract, a timing
model for each of SS, TT and FF (each from a session with that corner alone
and with no port drivers), the netlist, a SPEF for each corner and the SDC
as read. ASAP7 has one set of RC rules, so the three SPEF files are the same
extraction. The SS timing model carries the tree as 152 to 195 ps of
insertion, early to late and by the clock's slew. The GDS is the final DEF with the kit's cell layouts, and the banks
stay as their LEF's pins. The pin shapes of the partition are also drawn as
metal, so that the top's wires end on metal.

The scan test found every chain of the routed netlist as stitched, with
polarity true for chains 0 and 6 (236 flops) and inverted for the others
(237). Chains 7 to 10 pass through 2 to 8 inverters, always an even number.
Each of the 12 chains gave back 600 random bits without a mistake. The copy
of the netlist with chain 5 cut at its 100th flop failed on chain 5 alone,
with 291 of 600 bits wrong.

Not checked
-----------

The DRC deck ran on three draws of 36 of the 91 windows, so not every window
is known to have been checked. Power and IR drop have no figure, since the
workload does not run. The scan test runs with zero-delay cell models and no
timing. The views were not read by the top yet, and the top's sign-off names
the placed views in ``build/lvx_gather/layout/abstract/``.
