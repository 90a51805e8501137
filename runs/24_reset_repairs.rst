Run 24: the base laid out again with the reset, bridge, split and four-state repairs
=====================================================================================

The RTL changed in four ways (commits f469b51 and 7b86e99): the port
outputs that a core reset must clear are gated by reset registers that
clear with the pin, in the top and in each partition; the register bridge
watches its own ``reg_clk`` copy of ``rst_n``; expansion cuts a beat with a
far slot before an earlier bank conflict too, so that the rest of a split
gets its own tile window; and no first-tile register that was never loaded
reaches a decision. The bench checks each of these as the interface states
it (commit 26bdbe2); every new check failed on the RTL before (the
four-state one on that RTL's synthesized top) and passes on this one. Both levels were then laid out again and signed off.

All layout ran in ``/work/main`` with ``build/`` a link to
``/var/cache/lvx-main``, at 8 threads; synthesis gives the same netlists at
4 and 8 threads (md5 compared). Attempts 4 to 6 ran in a copy of that build
folder.

The partition
-------------

The rows' reset gate grew the partition's netlist (10,929 cells at
sign-off, 10,903 before). The floorplan sizes the outline from the
netlist's area at 54% utilization, which now rounds to one width step more:
63.270 x 126.528 um, 8,005.4 um2, against the 7,970 um2 frozen at RTL
freeze. The partition's whole sign-off passed 27 checks and failed only
that goal::

    SIGNOFF FAIL lvx_gather (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail die_area_um2: 8005.4 (at most 7970)
    figures: synth_cells=10929 die_area_um2=8005.4 cell_area_um2=2199.8 power_mw=77.464 setup_slack_ns=0.082925 hold_slack_ns=0.009162

The miss now stands in ``signoff/pending``. Its mutant check passed, with
seven survivors in the load, select, valid and bank logic (3, 27, 90, 98,
103, 107 and 109 of its draw) that were not analysed in this run.

The top
-------

=====  ==============================================  =========  ===========  ========================
Try    Change                                          Flow, SS   Sign-off,    Kept
                                                       after ECO  setup SS
=====  ==============================================  =========  ===========  ========================
1      the repaired RTL, flow as run 23's              -16.3 ps   -9.4 ps      no
2      early clocks, repair on the estimate of the     -94.2 ps   not run      no
       changed clock nets
3      early clocks, changed clock nets routed and     -3.0 ps    +3.9 ps      yes (commit 182ed25)
       extracted before the repair
4      as 3, two passes, offset stage and assigner     -12.5 ps   not run      no
       head added
5      partition at the frozen outline                 stopped    not run      no
                                                       at global
                                                       route
6      as 3, with the zip rule's launching registers   -27.9 ps   not run      no
       early too
=====  ==============================================  =========  ===========  ========================

Try 1 missed on the paths from the length unit's ``done`` and ``previous``
registers into the assigner's ``left_before`` and the queue's lengths, and
from the expansion's lane fields into the tiles. Sign-off's slack check::

    -0.0094 u_front.u_length.done[1]$_SDFFE_PP0P_ u_assigner.left_before[2]$_DFF_P_
    -0.0090 u_front.u_length.done[1]$_SDFFE_PP0P_ u_assigner.left_before[1]$_DFF_P_
    -0.0052 u_front.u_length.done[2]$_SDFFE_PP0P_ u_assigner.left_before[5]$_DFF_P_
    -0.0025 u_front.u_length.done[2]$_SDFFE_PP0P_ u_assigner.left_before[7]$_DFF_P_
    -0.0018 u_expand.source_q[1]$_DFF_P_ u_tiles.ready_port[0]$_SDFF_PP0_

The launching registers sat on the deepest leaves (571.7 ps at SS against
488.4 ps at the capture), with 73 to 167 ps of slack at their inputs. The
ECO stage's late clock could not help the captures: ``left_before``'s leaf
already arrived at 563.8 ps, and one more buffer would pass the 580 ps that
the spine allows. The ECO stage now moves each such register's clock pin
one buffer up the tree (try 3). Try 2 did the same but let the repair run
on the router's estimate of the changed tree nets, which put arrivals at
700 ps and more; try 3 routes and extracts the changed clock nets before
the repair. It moved 31 clock pins 25 to 38 ps earlier and routed 19 clock
nets again::

    eco: u_front.u_length.done[1]$_SDFFE_PP0P_ one buffer earlier, 571.7 to 537.3 ps (outputs -36.0 ps, inputs 140.8 ps)
    eco: 31 clock pins moved, 19 clock nets routed again
    eco: 393 cells changed, 1058 nets routed again

Try 4 moved 69 pins in two passes; each move slows the parent net for the
other leaves, and flat skew rose to 98.5 ps. Try 6 also moved the offset
stage's and the length unit's registers that the zip rule's gates lengthen
(82 more pins), which took the base to -27.9 ps.

Try 5 put the partition back at its frozen outline (63.126 x 126.240 um,
54.33%). The partition closed at +35.7 ps (flow), but the top's global
route missed by 114.9 ps on ``done`` into ``left_before`` (97.95 ps before
its repair; try 3 had 46.8 ps there) and stopped before detailed routing.
The partition's outline therefore stays as the floorplan gives it, and the
miss stands in ``signoff/pending``.

Try 3 by sign-off's slack check (``--only slack``)::

    PASS  slack        42 of 42 items passed, 2315 s
    figures: period_ns=0.943 setup_slack_ns=0.003865 hold_slack_ns=0.010325

Its worst setup ends are ``ld_tvalid`` into ``u_gather3`` (+3.9 ps) and
``done[3]`` into ``left_before[5]`` (+4.8 ps).

Project checks on try 3
-----------------------

On the top's and the partition's sign-off outputs (``build/checks24``):

==============================  ================================================  ======
Check                           Figure                                            Result
==============================  ================================================  ======
SLVT share                      1.52% partition, 15.97% top                       met
floorplan figures               both levels; partition placed at 59.3%            met
scan chains                     12 of at most 237 (partition), 12 of at most 400  met
                                (top, 4,436 flops)
four-state reset, RTL           0 unknown in 1,810 samples                        met
four-state reset, synthesized   0 unknown in 1,810 samples                        met
top
top drop, memories at 5 mW      0.696% VDD, 0.671% VSS; vias 0.473%               met
split                           1.171% of 2% (partition 0.476%)                   met
scan shift, all 60 chains       0 of 600 bits wrong on each; the copy cut in      met
                                chain 11 fails on it alone
runs rate                       5.458 rows a cycle against 7.8                    miss
                                                                                  (pending
                                                                                  ``runs_rate``)
==============================  ================================================  ======

The top's drop now counts 5 mW at each of the five 256x128 memories. On
run 23's layout the check read 0.787% with the memories at their Liberty's
power; the layouts differ, so the two figures are not a before and after.

The zip-rule ECO on try 3 (24z)
-------------------------------

The patch was carried onto the new base (commit 969dae7) and its bench
passes all 25 runs. On try 3's routed top the patch builder put
``job_zip`` in chain 5 and ``zip`` in chain 6 (400 flops each), and one OR2
whose inputs are both static nets stopped the ECO stage's placement until
such cells were placed by their static nets (commit 56e20ea)::

    added_cells 251, spares_used 9, changed_cells 0, rerouted_nets 532, router_markers 2
    flow report: ss_setup_wns_ps -28.3, ss_hold_wns_ps 31.61, ff_hold_wns_ps 3.38

The misses run from the offset stage and the length unit into the
queue's counts, the assigner's codes and the long counts, through the
rule's new gates: ``stage_head[64]`` into ``staged[40]`` was the base's
worst path (-3.0 ps in the flow) before the ECO added its gate. Run 23's
base left those paths 11 ps or more. The ECO's drop check reads 0.713%
VDD and 0.684% VSS, and its split 1.189%.

Sign-off's ``slack``, ``frozen`` and ``size`` checks on it::

    fail setup/func/SS: -0.019057 ns (at least 0), u_front.u_offset_in.stage_head[64]$_DFF_P_/QN to u_queue.g_entry[0].count_q[0]$_DFF_P_/D; 44 of 14272 endpoints miss, by 0.3103 ns in all
    figures: synth_cells=51419 period_ns=0.943 setup_slack_ns=-0.019057 hold_slack_ns=0.010322
    PASS  frozen       7 of 7 items passed
    PASS  size         2 of 2 items passed

The ECO stage's sizing found nothing to change among the 708 cells on the
failing paths: threshold voltage is its only move on base cells.

The top's whole sign-off
------------------------

``signoff run signoff/lvx_top.toml -j 4 --record`` on try 3, started at
15:17 with the constraints of commit f469b51. Finished checks::

    PASS lock, placement, size, structure, design, grid, crossings, lvs, equiv, power, bench,
         parasitics, electrical, slack, corners, macros, coverage, rtl, routing, gatesim, drc, mutants
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 6.1004 % (at most 0.8), 42.7 mV at u_gather2 (311.502, 99.708) [open: tool: ...]
          fail drop/VSS: 7.2216 % (at most 0.8), 50.6 mV at u_gather1 (104.232, 99.708) [open: tool: ...]

Setup at SS is +3.9 ps (func) and +313.3 ps (shift), hold +31.5, +17.9
and +10.3 ps at SS, TT and FF. The ``ir`` row is the known ``tool:`` row,
at the partitions' centres of this layout. The mutant check passed with
eight survivors, four of them new in this draw and not analysed (bench
README). The constraint audit (clocks, sdc, constrained, exceptions) was
still running when the work landed, and was stopped.

While it ran, the CI's early sign-off of the synthesized top failed on
those constraints::

    fail limits/func: set_max_delay: 5.943 (at most 0.943)

The bounds from the reset pins to the gated outputs (943 ps plus each
port's output delay) broke the specification's longest ``set_max_delay``,
and an early run showed that they, two false paths tried in their place,
and the false path through each partition's ``rst_n`` to the rows matched
no path: the timer does not follow a register's clear to its output, and
the partition's timing view has no path from ``rst_n`` to the rows. They
were removed (commit f2bf966); the early run then passes constrained,
exceptions and sdc. The whole run's audit reads the constraints that it
started with.

The flat check, which sees the partitions' gates, then timed the lane
reset registers through them to the rows::

    func   SS  setup  WNS    -444.5 ps  TNS   -472403.3 ps    2066 endpoints miss  MISS

``sdc/lvx_gather_flat.sdc`` restates the partition's own exception for
the flat view (commit 25fd47f), and the flat check reads:

======  ======  ==============  ============
Mode    Corner  Setup WNS       Hold WNS
======  ======  ==============  ============
func    SS      +4.8 ps         +30.7 ps
func    FF      +165.1 ps       +9.6 ps
shift   SS      +313.3 ps       +30.7 ps
shift   FF      +615.1 ps       +9.6 ps
======  ======  ==============  ============

(``make flat-timing`` on the sign-off run's netlists and parasitics,
``build/checks24d``.) The flat clock at SS reads 587.8 ps of insertion and
68.8 ps of skew, both met.

What was not run or not met
---------------------------

* ``make signoff`` from a clean checkout was not run, and try 3's layout
  was not built again from the commits that corrected the constraints.
* The top's constraint audit did not finish.
* The ECO does not meet timing on this base (-19.1 ps at sign-off), and
  its DRC, LVS, gate-level and audit checks, its scan shift and its flat
  checks were not run.
* The partition's outline is 0.45% over its frozen area.
