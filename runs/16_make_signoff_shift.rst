Run 16: make signoff with the new shift budgets
===============================================

The specification's limits now give ``ld_*`` and ``off_*`` 3.5 ns each way
in shift mode with 3 fF, which leaves 3 ns for the pin-to-pin path from
``ld_tdest`` to ``ld_tready`` (DR-16). The shift constraints of the top were
set to match (commit 58b22e8), and the two pending rows for that path were
dropped (commit 4f49a53, tag ``run16-base``). The RTL is run 14's. A clean
clone of 4f49a53, with an empty ``build/``, ran::

  make signoff THREADS=4

The full-count RTL of the final commit was not signed off, because its top
stops at the global-route gate (run 15).

Results
-------

The partition is SIGNOFF PASS with 28 checks passed, as in run 14, and its
die area of 7,969 um2 meets the new goal of at most 7,970.

===========================  ====================  ====================
Figure (sign-off)            lvx_gather            lvx_top
===========================  ====================  ====================
setup, func, SS / TT / FF    +71.2 / +191.0 /      +15.4 / +133.4 /
                             +216.6 ps             +162.8 ps
setup, shift, SS             +4,061 ps             +357.3 ps
hold, func, SS / TT / FF     +28.0 / +16.6 /       +31.7 / +17.7 /
                             +8.9 ps               +10.6 ps
hold, shift, FF              +4.4 ps               +10.6 ps
static drop                  0.487%                6.51% VDD, 7.53% VSS
                                                   (``tool:`` row)
die area                     7,969 um2             69,168 um2
===========================  ====================  ====================

In shift mode the path from ``ld_tdest`` to ``ld_tready`` now meets in its
3 ns, and the top's worst shift path is the register bridge's. The top's
slack check passed all 42 items, among them every port budget in both
modes, where run 14 had the shift-mode output check open. Lock, placement,
size, structure, grid, design, LVS, equivalence, macros, RTL, coverage,
bench (16 items), crossings, electrical, parasitics, corners, power,
routing, gate-level runs (24), DRC and mutants passed. The drop check is
open on its ``tool:`` row, with the voltage rows that the pending file
quotes.

The constraint audit (sdc, exceptions, clocks, constrained) passed too, and
the goals check met both goals, 7.892 rows a cycle and a die area of
69,168 um2 against 69,200. The verdict::

  SIGNOFF OPEN lvx_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's run took about 118 minutes, the audit most of it, and the whole
``make signoff`` about 2 h 26 min, with layout trials of run 15 sharing the
machine. The six mutant survivors are those of run 14.

The project's own checks then started on the run's results. When this
record was written the functional flat-timing sessions had finished and
met (SS setup +15.4 ps and hold +28.0 ps, FF setup +162.8 ps and hold
+8.9 ps). The shift-mode sessions and the clock, SLVT, drop, floorplan,
scan-chain and four-state checks had not finished, so their figures here
and in the README are run 14's, which had the same RTL and layout flow.

Not done
--------

* The full-count RTL of the final commit was not signed off (run 15).
* The sign-off figures above were read from the run's timing tables and
  reports (``build/signoff/*_full``); the top's are the worst slack of
  each mode and corner.
