Run 30: the base top closed at SS, and its whole sign-off
==========================================================

Run 29's base missed setup at SS by 12.3 ps on 3 of 14,268 ends, and the
zip-rule ECO on it by 17.8 ps on 19. This run changed only the top's last
layout stage, the ECO stage on the routed top (``flow/eco_top.tcl`` and
its settings in ``flow/lvx_top.cfg.tcl``, commit 7410eda). The RTL, the
synthesis, the partition and every stage of the top up to detailed routing
are run 29's.

What missed, and why
--------------------

On run 29's sign-off parasitics the flat timing at SS read three ends
under 0::

    u_assigner.left_before[1]$_DFF_P_/D                                 -12.34
    u_front.u_offset_in.g_list[1].g_offset[0].u_head_icg.u_cell/ENA      -3.92
    u_front.u_offset_in.g_list[0].u_next_icg.u_cell/ENA                  -3.38

- ``left_before[1]`` sits alone on an early leaf of the tree (its clock at
  534.8 ps against 551 to 562 ps for the other bits, at the stage's late
  reading). The stage gives the assigner's ``left_before`` a later clock
  only where its outputs keep ``skew_keep`` ps, and this bit's kept 58 ps
  against 60. The flag that launches the path, the length unit's
  ``done[3]``, had gone one buffer up the tree, and its second step needed
  40 ps at its inputs, where it kept 32.
- The offset stage's two clock-gate enables miss by the gate's own setup
  time, 40 to 44 ps at SS for ``ICGx1`` in LVT. The paths into them are
  the stage's head compare, about 730 ps of logic already in SLVT.

The changes
-----------

- ``skew_keep`` 60 to 50 ps: ``left_before[1]`` takes one late-clock
  buffer (534.8 to 559.0 ps at the stage's reading).
- ``early_again_keep`` 40 to 30 ps: ``done[3]`` goes a second buffer up
  the tree (546.8 to 513.2 ps).
- A clock gate whose enable still misses setup after the stage's repair
  takes the SLVT cell of its footprint in place
  (``faster_clock_gates``): in ``asap7sc7p5t_SEQ_SLVT_SS`` the enable's
  setup time of ``ICGx1`` is about 7 ps shorter than in LVT at these
  slews. Eight of the offset stage's gates changed.

Tries
-----

Each try reran the ECO stage on run 29's routed top (13_fill) with four
threads and was read at the flow's final report, whose readings of the
offset stage's enables lie about 14 ps under sign-off's parasitics.

=======  ================================================  =========  =======  ========  ============
Try      What changed                                      Final WNS  Failing  Latest    Kept
                                                                      ends     clock
=======  ================================================  =========  =======  ========  ============
29       run 29's stage                                    -20.1 ps   14       582.8 ps
30a      ``skew_keep`` 50 ps                               -18.5 ps   14       582.8 ps
30b      and ``early_again_keep`` 30 ps                    -18.5 ps   13       582.8 ps
30c      and the offset stage's head registers one         -21.4 ps   59       595.2 ps  no: clock
         buffer up where their outputs miss (inputs
         keeping 45 ps)
30d      30b and SLVT clock gates on failing enables       -10.1 ps   9        582.8 ps  yes
=======  ================================================  =========  =======  ========  ============

Try 30b was read on sign-off's parasitics (``signoff run
signoff/lvx_top.toml --only parasitics``, 30 min, then ``make
flat-timing-func-SS`` on them): -3.9 ps on the two enables, and
``left_before[1]`` at +8.1 ps. In try 30c the stage moved at least 14 of
the offset stage's registers (the part of its log that was read names
14), three of them by under 3 ps, and the latest clock at the stage's
flat reading rose to 595.2 ps; it was dropped.

The base's whole sign-off
-------------------------

Try 30d's top was signed off whole (``signoff run signoff/lvx_top.toml -j
8 --record``, signoff 1.6d), from 12:23 to 14:51, 2 h 28 min, most of it in
the constraint audit::

    PASS  lock, size, placement, structure, grid, design, equiv, crossings, lvs, macros, bench,
          rtl, power, coverage, parasitics, electrical, slack, corners, routing, gatesim, drc,
          mutants, clocks, constrained, sdc, levels, goals
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 6.9617 % (at most 0.8), 48.7 mV at u_gather2 (311.502, 100.014) [open: tool: ...]
          fail drop/VSS: 7.9187 % (at most 0.8), 55.4 mV at u_gather1 (104.232, 100.014) [open: tool: ...]
    OPEN  exceptions   2 of 3 items passed
          fail paths: 2 of 18 exceptions match no path in any mode: set_false_path at
          sdc/lvx_top.func.sdc:66, set_false_path at sdc/lvx_top.shift.sdc:70 [open: tool: ...]
    N/A   frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN lvx_top (not signed off): 27 passed; open: ir, exceptions

Both open items are the ``tool:`` rows of before, with the same figures
(``signoff/pending``); their stand-ins are met: ``make ir-top ir-split``
below, and ``make proof`` for the false path (passed in CI's dry run of
commit 7410eda). The exceptions item also notes that the two multicycle
paths at ``sdc/lvx_top.func.sdc`` lines 90 and 91 need the project's own
proof or assertion, which ``make static-check`` gives (run 29). The run's
figures went to ``runs/signoff.csv``::

    setup_slack_func_SS_ns=0.004424 hold_slack_func_SS_ns=0.031865
    setup_slack_func_TT_ns=0.120966 hold_slack_func_TT_ns=0.017335
    setup_slack_func_FF_ns=0.148659 hold_slack_func_FF_ns=0.010139
    setup_slack_shift_SS_ns=0.235354 cell_area_um2=9765.93 power_mw=377.32
    synth_cells=51656 placed_cells=76462 exceptions=18 multicycles=3

The partition was not laid out or signed off again: its whole sign-off of
run 29 (SIGNOFF PASS lvx_gather, 28 checks) stands, and the top's
``levels`` check read it.

The zip-rule ECO on it (30z)
----------------------------

``make eco-copy eco-synth eco-patch eco-layout`` on try 30d: the patch
builder's checks pass as before (0 endpoints differ after the register
file and in the second draw), and the ECO adds 211 cells, uses 7 spares and
resizes and moves no base cell. The ECO stage read -25.8 ps on 36 ends.
Sign-off in a group of its checks (``--only
size,frozen,placement,routing,electrical,parasitics,corners,slack``, in the
patched copy)::

    PASS  size, placement, frozen, routing, parasitics, electrical, corners
    OPEN  slack        41 of 42 items passed
          fail setup/func/SS: -0.018061 ns (at least 0), u_front.u_offset_in.stage_head[226]$_DFF_P_/QN
          to u_queue.g_entry[4].count_q[4]$_DFF_P_/D; 13 of 14272 endpoints miss, by 0.08455 ns in all [open: ...]
    figures: cells_added=211 cells_removed=0 cells_resized=0 cells_moved=0

The ECO's top was then signed off in groups of every check but the
constraint audit (clocks, sdc, constrained, exceptions) and the goals,
which only a whole run judges. The ECO's partition was signed off first in
the patched copy, whose bench tests it (``signoff run
signoff/lvx_gather.toml -j 12``, 8 min): SIGNOFF PASS lvx_gather, 28
checks. The top's groups (``-j 10``, 26 min, and ``power,ir,levels,goals``
again once the partition's report was there)::

    PASS  placement, size, structure, grid, crossings, equiv, design, frozen, macros, lvs,
          parasitics, electrical, corners, coverage, bench, rtl, gatesim, routing, drc,
          mutants, power, levels
    OPEN  slack        41 of 42 items passed (the pending row above)
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 6.9617 % (at most 0.8), 48.7 mV at u_gather2 (311.502, 100.014) [open: tool: ...]
          fail drop/VSS: 7.9187 % (at most 0.8), 55.4 mV at u_gather1 (104.232, 100.014) [open: tool: ...]

The first groups run failed ``power`` and ``ir`` only because the
partition's report in the copy was not there yet. ``goals`` failed in the
second, as it must in a partial run, on figures that other checks measure.
``lock`` is not applicable in the copy.

Tries at the ECO's miss
-----------------------

The ends that miss are the queue's count registers behind the rule's
inversion of the length compares; bit 4 of entries 2, 4, 5 and 9 is the
worst. On the base those registers keep 8.6 to 16.8 ps at their inputs
and 20.5 to 72.6 ps at their outputs, which reach the assigner's window,
and the base already gives them one later-clock buffer. None of these
tries was kept:

=======  ================================================  ===================  =================
Try      What changed                                      Result               Why not kept
=======  ================================================  ===================  =================
z1       the ECO's rounds may also size the base's cells   3 base cells         1 ps, and the
         on the failing paths, and area costs less         resized; all         route left 2
         (``-area_per_period 50``)                         clashed and went     faults (stopped)
                                                           back
z2       new cells may take buffers and copies in the      -23.1 ps at the      322 cells against
         ECO's first repair                                stage's reading      300
z3       base: registers that launch the paths into the    -41.5 ps on the      latest clock
         count registers go one buffer up where those      base, 228 ends       625.5 ps
         paths keep under 40 ps
z4       base: a second later buffer for count registers   base -9.7 ps; the    worse at bit 4
         whose outputs keep another 30 ps, the window      ECO stage -30.2 ps
         later where that leaves its inputs short
=======  ================================================  ===================  =================

Tries z3 and z4 ran in a scratch worktree's build, on copies of try 30d's
databases. Each step that reaches the count registers' fourth bit runs
into their outputs, so the miss needs either a faster count path in the
base's RTL or a change of where the rule acts; neither was tried.

Project checks
--------------

On the netlists and parasitics of the sign-off runs above (``make
signoff-scripts`` for the base, and the ECO's checks with the copy's
netlist and DEF):

==============================  =============================================  =============================================
Check                           Base (30)                                      ECO (30z)
==============================  =============================================  =============================================
setup / hold at SS, sign-off    +4.4 / +31.9 ps                                -18.1 / +31.9 ps (miss, pending)
hold at TT, FF                  +17.3, +10.1 ps                                +17.3, +10.1 ps
shift setup at SS               +235.4 ps                                      +130.9 ps
flat clock at SS                588.6 ps, skew 80.2 ps                         588.9 ps, skew 80.4 ps
flat timing, func               +4.4/+29.5 ps (SS), +148.7/+8.7 ps (FF)        -18.1/+29.5 ps (SS), +148.7/+8.7 ps (FF)
flat timing, shift              +235.4/+29.5 ps (SS), +572.0/+8.7 ps (FF)      +130.9/+29.5 ps (SS), +523.1/+8.7 ps (FF)
top drop, 5 mW a memory         0.690% VDD, 0.599% VSS; vias 0.473%            0.700% VDD, 0.613% VSS; vias 0.473%
split                           1.166%                                         1.176%
SLVT share                      16.20% (partition 2.49%)                       16.37%
scan chains                     12 top chains, 4,436 flops, longest 400        4,438 flops, longest 400
scan shift, all 60 chains       0 of 600 wrong on each; the chain 11 cut       0 of 600 wrong on each; the cut at job_zip
                                fails alone                                    fails on chain 5 alone
four-state check                RTL and synthesized top: 0 unknown in 1,810    patched RTL: 0 unknown
static selects                  CI's ``static-check`` passed                   same trace at START, fails one cycle later
runs rate                       5.458 against 7.8 (miss, pending)              (the base's bench)
==============================  =============================================  =============================================

The hand-off views of both levels were collected (``make handoff``, 12
files a level, and ``make handoff HANDOFF_REVISION=eco``).

What was not run
----------------

``make signoff`` was not run as one command: its two top sign-offs take
five to seven hours here one after the other (2 h 28 min for this run's
base at eight cores, 3 h 27 min to 3 h 52 min in runs 26 and 28). The ECO had no whole sign-off;
its constraint audit (clocks, sdc, constrained, exceptions) and its goals
were not run on 30z. CI's checks
(``.ci/run`` in a clean clone with an empty ``HOME``) passed 16 of 16
steps on commit 7410eda in 13 min 49 s, and on commit 3254cfe, whose
record this is, in 12 min 38 s.
