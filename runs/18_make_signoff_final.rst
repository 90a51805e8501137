Run 18: make signoff of the final RTL
=====================================

A clean clone of commit 6af17c9 (the final RTL with full parent counts, and
run 17's layout and synthesis changes), with ``build/`` a link to an empty
folder and an empty ``HOME``, ran::

  make signoff THREADS=4

It started at 23:49. The top's sign-off run ended at 03:31, after about
3 h, the constraint audit most of it. The CI dry run (``.ci/run`` on a
clean clone of the same commit, empty ``HOME``) ran beside it and passed
10 of 10 steps in about 23 minutes.

Layout
------

Every database of both levels equals that of run 17's worktrees: the
partition's flow reports and its three timing views are byte for byte
those of a build at 8 layout threads, and the top's final report, placed
DEF and routed picture equal row S3's. The top's flow gate passed at
-29.1 ps on the global route, the ECO stage changed 267 cells and routed
594 nets again, and the router left 2 markers, the M4 spacing between the
LEF obstructions of back-to-back memories (run 17), which the kit's deck
does not see.

Sign-off
--------

The verdicts::

  SIGNOFF PASS lvx_gather: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN lvx_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures line::

  synth_cells=50553 die_area_um2=69168 core_area_um2=67912 cell_area_um2=9778.1
  wire_length_um=1.2053e+06 power_mw=375.79 period_ns=0.943 setup_slack_ns=0.006541
  hold_slack_ns=0.010286 timed_endpoints=37328 exceptions=14 excepted_endpoints=5258

Both goals were met (7.892 rows a cycle; die area 69,168 um2 against
69,200). The top's mutant check caught 29 of 30 mutants and 17 of 20 in
control logic; the survivors are 18, 96, 103 and 106 of this draw (README,
Open items).

===========================  ====================  ====================
Figure (sign-off)            lvx_gather            lvx_top
===========================  ====================  ====================
setup, func, SS / TT / FF    +71.2 / +191.0 /      +6.5 / +135.4 /
                             +216.6 ps             +164.8 ps
setup, shift, SS             +4,061 ps             +161.0 ps
hold, func, SS / TT / FF     +28.0 / +16.6 /       +24.5 / +17.5 /
                             +8.9 ps               +10.3 ps
hold, shift, FF              +4.4 ps               +10.3 ps
static drop                  0.487%                6.51% VDD, 7.53% VSS
                                                   (``tool:`` row)
die area                     7,969 um2             69,168 um2
===========================  ====================  ====================

The figures were read from the run's timing reports
(``build/signoff/*_full/timing``): the worst slack of each mode and corner.
The top's worst functional paths at SS run from the offset staging
register ``stage_head[64]`` to a queue entry's count register (+6.5 ps),
the assigner's staged rows (+11.2 ps) and an offset head's clock gate
(+12.5 ps); its worst shift path is the register bridge's, from
``request_index`` to the core side's read data.

The drop check is open on its ``tool:`` row. Tried again on this layout, it
still gives each partition one node on M1 at its centre:
``u_gather1,VDD,M1,104.2800,99.8680,0.655433`` and
``u_gather2,VDD,M1,311.6460,99.8680,0.654398`` in ``ir/VDD.voltage.csv``,
and the worst nodes ``drop/VDD: 6.5146 % ... at u_gather2 (311.646,
99.868)`` and ``drop/VSS: 7.5324 % ... at u_gather1 (104.088, 99.854)``.
The pending row quotes these lines.

Project checks
--------------

``make signoff`` then runs the project's checks. A copy of that step was
started beside the audit, on the same outputs, into a folder of its own
(``make signoff-scripts CHECKS=...``), so that its figures were in before
the audit ended:

==========================  ==========================================  ======
Check                       Figure                                      Result
==========================  ==========================================  ======
flat timing, func           +6.5/+24.5 ps (SS), +164.8/+8.9 ps (FF)     met
flat timing, shift          +161.0/+24.5 ps (SS), +538.1/+8.9 ps (FF)   met
flat clock at SS            595.6 ps insertion (plan 595), 68.8 ps      missed
                            skew
SLVT share                  1.95% partition, 15.81% top                 met
top IR (scripts/ir_top)     0.753% VDD, 0.713% VSS cells; 0.473%        met
                            partition vias
IR split                    0.487% + 0.753% = 1.240%                    met
floorplan figures           2:1 and 5:2, 8.73 um channels, 59.0%        met
scan chains                 12 a level, longest 237 and 399             met
four-state reset check      0 unknown in 200 samples                    met
runs rate                   5.458 against 7.8                           missed
==========================  ==========================================  ======

Both misses are pending rows (``clock_flat``, ``runs_rate``). The top's
cells carry more drop than in run 14 (0.573%), still within 0.8%.

Not done
--------

* The flat clock's latest sink was not traced.
* The four surviving mutants of this draw got no better test in this run.
* ``make signoff``'s own pass over the project's checks was still running
  when this record was written; the table above is the copy's.
