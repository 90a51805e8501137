Run 14: make signoff from a clean checkout
==========================================

This run is the first ``make signoff`` end to end. A clean clone of commit
9b35575, with an empty ``build/``, ran::

  make signoff THREADS=4

It synthesized both levels, laid out the partition to GDS and views, ran
its scan flush, signed it off, laid out the top to GDS with its ECO and
views, signed it off and then ran the project's own checks. The RTL is the
frozen one of commit 3d5c1ac.

Changes since run 13
--------------------

* The four pending rows of the constraint audit were dropped, and the top's
  patience went from 9 to 15 (commit 1db4a08). Run 13's audit had not
  finished after 60 minutes. A run of the four audit checks alone on the
  same layout, stopped after 20 minutes, showed why: in a whole run the
  audit traces every port bit on its own, 3,494 rows of paths before the
  exceptions and as many after them in each mode, and it wrote about 42
  rows a minute while other checks shared the machine. That pointed to up
  to three hours against the default time-out of 20 minutes. In this run
  the audit took about 75 minutes.
* ``make signoff`` now records both runs' figures and also writes the top's
  hand-off views (commit 9b35575).

Builds
------

The clean build and an earlier build of the same commit in the working
checkout, made with 8 layout threads instead of 4, gave the same netlists,
DEFs, Liberty views, LEF and routed pictures, byte for byte. The routed
pictures also equal the ones committed in ``doc/``. Synthesis and both
layouts took about 8 minutes of the run.

Partition
---------

::

  PASS  slack        36 of 36 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      18 of 18 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS lvx_gather: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures equal run 13's: setup +71.2 ps at SS, hold +4.4 ps, 77.36 mW.
The run took 12 minutes.

Top
---

The top's run took 89 minutes, most of it in the constraint audit, which
now finished in both modes and passed.

::

  PASS  lvs          7 of 7 items passed
  PASS  crossings    8 of 8 items passed
  OPEN  slack        39 of 42 items passed
          fail output_setup/shift/SS: -0.21349 ns (at least 0), ld_tdest[0] to ld_tready [open: limit: ...]
          fail output_setup/shift/TT: -0.15538 ns (at least 0), ld_tdest[1] to ld_tready [open: limit: ...]
          fail output_setup/shift/FF: -0.1246 ns (at least 0), ld_tdest[1] to ld_tready [open: limit: ...]
  PASS  power        4 of 4 items passed
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 6.5147 % (at most 0.8), 45.6 mV at u_gather2 (311.646, 99.868) [open: tool: ...]
          fail drop/VSS: 7.5324 % (at most 0.8), 52.7 mV at u_gather1 (104.088, 99.854) [open: tool: ...]
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          23 of 23 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF OPEN lvx_top (not signed off): 27 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

Every failure is on the pending list, so the top is SIGNOFF OPEN, in both
modes and at every corner. Timing equals run 13's: functional setup
+15.4 ps at SS, hold +10.6 ps at FF, and the shift-mode output check of
``ld_tready`` misses by the path's own delay under the specification's
shift budget (pending row, reason ``limit:``). The workload's power is
375.41 mW, of which the four partitions take 309.4 mW.

The drop check was tried again with sign-off 1.6d, in the run of ``power``
and ``ir`` alone and in this one, and gave the same 6.51% on VDD and 7.53%
on VSS at the four partition centres, so its ``tool:`` row stands.

Project checks
--------------

``make signoff`` then ran the project's checks on this run's outputs. Every
figure equals run 13's.

==========================  ========================================  ======
Check                       Figure                                    Result
==========================  ========================================  ======
flat timing, func           +15.4/+28.0 ps (SS), +162.8/+8.9 ps (FF)  met
flat timing, shift          -213.5 ps (SS), -124.6 ps (FF)            missed
flat clock at SS            571.3 ps insertion, 70.1 ps skew          met
SLVT share                  1.95% partition, 16.40% top               met
top IR (scripts/ir_top)     0.573% cells, 0.473% partition vias       met
IR split                    0.487% + 0.573% = 1.060%                  met
floorplan figures           5:2 and 1:2, 8.73 um channels, 59.0%      met
scan chains                 12 a level, longest 237 and 397           met
four-state reset check      0 unknown in 200 samples                  met
==========================  ========================================  ======

The shift-mode miss of flat timing is the same ``ld_tdest`` to
``ld_tready`` path as the sign-off's (pending row ``flat_timing``), so
``make signoff`` ends with an error after all checks have run. The whole
target took 138 minutes on 4 threads.

The top's run added four figures to ``runs/signoff.csv`` that run 13 had
not written, since its audit had not finished: 14 exceptions, 4,621
excepted endpoints of 37,223 timed, and a longest set_max_delay of
0.943 ns.

After the run
-------------

The bench gained its cycle-count checks after this run (commit e0753a0).
Sign-off's bench and gate-level checks were then run alone on the same
layouts with the new bench::

  signoff run signoff/lvx_gather.toml -j 3 --only gatesim,bench --out build/signoff/gather_gatesim
  signoff run signoff/lvx_top.toml -j 4 --only gatesim,bench --out build/signoff/top_gatesim

::

  lvx_gather  PASS  bench        12 of 12 items passed
              PASS  gatesim      18 of 18 items passed
  lvx_top     PASS  bench        16 of 16 items passed
              PASS  gatesim      24 of 24 items passed

CI runs the bench, mutants and coverage at both levels on every landing.
The whole sign-off was not repeated with the new bench.
