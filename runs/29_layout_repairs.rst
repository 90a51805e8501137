Run 29: both revisions laid out again for the misses of runs 24 to 28
=====================================================================

Run 28 left five of the project's figures missed on the repaired RTL: the
partition's die area, the flat clock insertion, the top's own drop, the
zip-rule ECO's setup, and ``make signoff`` as one command. This run changed
the floorplan, the constraints, the top's grid and the last stages of the
top's flow, and laid both revisions out again. The RTL did not change.

The partition's outline
-----------------------

The floorplan sized the partition from its netlist's area at 54% and
rounded the width to its step: 63.270 x 126.528 um, 8,005.4 um2 against the
7,970 um2 frozen at RTL freeze. Rows now come off the height while the die
passes ``floorplan(max_area)``, and the width, which sets the pins' M3
tracks of the mirrored copies, stays (commit 3261880): 63.270 x 125.952 um,
7,969.0 um2, 54.36%. The partition's flow closed at +35.7 ps at SS, and its
whole sign-off in this run's build::

    FAIL  goals        1 of 2 items passed
          fail pending/die_area_um2: nothing fails under the pending row lvx_gather:goals:die_area_um2: remove the row
    figures: synth_cells=10929 die_area_um2=7969 core_area_um2=7552.4 cell_area_um2=2181.1 power_mw=77.474
             setup_slack_ns=0.050531 hold_slack_ns=0.001295
    SIGNOFF FAIL lvx_gather (not signed off): 27 passed; failed: goals

so the die area goal passes and its pending row was taken out; the run
failed only on the row that no longer had anything to hold. The hold
figure, 1.3 ps, is shift mode at FF from ``scan_in[1]`` to a scan input;
functional hold at FF is +8.7 ps.

Static selects
--------------

On run 28z most of the ECO stage's failing ends started at the rule's
static selects (1,188 of 1,226 on its first try), whose trees reached the
length unit about 420 ps after their clock. Both the job's list count and
the rule bit are copied at ``START`` and hold until the next ``START``; in
the cycle in which they change, ``job_start`` is high and no part of the
unit reads them. The functional SDC now gives the paths from those
registers to every other register two periods, with hold at the same edge,
and their own enable paths keep one (commit e7bf058). ``make static-check``
shows the claim on the RTL in four states (bench README, section Static
selects)::

    pass no injection: STATIC inject none late 0: 24 jobs, 0 injections, 323 row beats, 0 unknown samples, 0 stalls, hash 90418708b248d06a
    pass x at START: the same trace
    pass flip at START: the same trace
    pass x one cycle after START fails, as it must

and on the patched copy with the rule bit (247 row beats, hash
dfc9b4f77e8b709e, the same four results). An early sign-off of the top on
the new synthesis reads 18 exceptions, 3 of them multicycles, and its
exceptions item fails only on the ``tool:`` row of before.

With the exceptions, synthesis gave the top 51,665 cells and 8,730 SLVT
cells (52,011 and 10,217 before), and removed two more unused top bits of
the offset bases (``base[31]``, ``base[95]``), as ``base[63]`` was before,
so the top has 4,399 ``clk`` flops.

The ECO's new registers and hold
--------------------------------

On the new base the patch builder found no register file flop whose QN
drove one scan input alone, since hold repair had put buffers and
inverters that also serve logic between them. A new register now takes the
scan input of a register file flop in a chain with room, and drives it
(commit e495a66). The ECO stage's hold repair padded ends that met hold
narrowly with 180 and 16 buffers, which took the ECO to 408 cells with no
hold miss at all; it now pads only the ends that miss its margin.

The top's drop
--------------

``make ir-top`` on the first layout of this run read 0.799% on ``VDD``, at
a node in the 16 um channel between the offset ring of list 2 and the first
replay memory. With the memories at 0.001 mW it still read 0.784%, so the
drop is the channel's logic. Try 29d's placement (below), whose own drop
read 0.795% at a node above the memories, with its grid drawn again in a
scratch copy for the drop check alone, read:

=================================  ==========
Grid                               ``VDD``
=================================  ==========
as built: M5 pairs every 2.7 um    0.795%
M5 pairs every 2.16 um             0.707%
M5 pairs every 1.8 um              0.628%
M6 straps 0.416 um wide            0.750%
=================================  ==========

A layout with M5 straps of 0.216 um read 0.627%, but its global route
missed setup by 95 ps against 58 on the same netlist with the old grid, and
one pair of the wider straps lay across the seam of two memories that abut,
where its vias broke M4 spacing 109 times. The top now has M5 pairs of 0.12
um every 2.16 um.

The top's last stages
---------------------

Reading of the paths after each try gave these changes to the ECO stage on
the routed top (``flow/eco_top.tcl``):

- The late clocks are judged on routed wires: the new buffers are
  legalised alone, their nets routed and extracted, and a branch whose
  latest clock then passes 585 ps gives its last buffer back. On the first
  layout two branches gave theirs back at 585.2 and 586.5 ps.
- The length unit's done and started flags and the job's start pulse may
  go a second buffer up the tree.
- Port buffers on paths that still miss setup take the LVT cell of the
  same footprint in place (``ld_tdest`` to ``ld_tready`` went from -28.0
  to -9.4 ps at the stage's reading).

Moving the offset stage's registers up the tree as well took 29 clock pins
up and the latest clock of other leaves to 596.2 ps, and was dropped.

Tries
-----

Each try was laid out from the floorplan or the clock tree on, with four
threads, and read at the flow's final report (the ECO stage on the routed
top, then extraction). Sign-off's slack check has read about 10 ps better
than that report on these layouts.

========  ===============================================  =========  ========  ============
Try       What changed                                     Final WNS  Latest    Kept
                                                                      clock
========  ===============================================  =========  ========  ============
29a       late clocks judged on routed wires (run 28's     -2.7 ps    579.1 ps  no: drop
          synthesis and grid)                                                   0.799%
29b       the multicycle paths' synthesis; M5 straps of    -19.8 ps   584.5 ps  no: 111
          0.216 um                                                              router markers
29c       the same, straps moved off the memory seam       -74.0 ps   n/a       no: stopped
          (global route)                                                        before routing
29d       the multicycle paths' synthesis, old grid        -18.4 ps   596.4 ps  no: drop
                                                                                0.795%, clock
29e       run 28's synthesis, M5 straps of 0.216 um        -39.4 ps   601.8 ps  no
29f       run 28's synthesis, M5 pairs every 2.16 um       -44.3 ps   601.7 ps  no
29g       the multicycle paths' synthesis, M5 pairs every  -25.6 ps   582.8 ps  base of the
          2.16 um, global-route repair 25 ps past the                           rest
          clock
29g + 1   port buffers on failing paths in LVT             -22.4 ps   582.8 ps
29g + 2   and a second buffer up for done and job_start    -23.2 ps   582.8 ps
29g + 3   and the offset stage's registers up the tree     -20.0 ps   596.2 ps  no: clock
29g + 4   as + 2, and i0_head_row with late clocks         -19.8 ps   582.8 ps
29g + 5   as + 4, and the started flag up the tree         -20.3 ps   582.8 ps
29g + 6   as + 5, latest clock 588 ps                      -20.2 ps   586.0 ps  no
29g + 7   as + 5, ECO stage margin 15 ps                   -20.2 ps   n/a       no
29g + 8   as + 5, and the queue entries' lengths and       -20.1 ps   582.8 ps  yes (run 29)
          starts with late clocks
29h, 29i  reserves of 20 and 35 ps on the failing paths    -70.1,     n/a       no: stopped
          in the repairs after the tree and on the         -76.1 ps             before routing
          global route (global route)
========  ===============================================  =========  ========  ============

Try 29g + 2 was signed off with ``--only slack``: 'setup/func/SS:
-0.013749 ns, u_front.u_offset_in.stage_head[160]$_DFF_P_/QN to
u_assigner.i0_head_row[61]$_DFFE_PP_/D; 6 of 14268 endpoints miss', and
29g + 4 in a group of checks, -11.8 ps on 6 ends from the started flag
into ``left_before``, which took the next two changes. The drop of 29g +
1 read 0.690%, and the flat clock of 29g + 2, on its sign-off's
parasitics, 588.6 ps.

The settings for the top's static drop on 29d's placement are in the
table of section The top's drop. The seam: the two
pairs of memories that abut (offset rings 1 and 2, the replay buffers)
leave 20 nm between them, and a pair of straps 0.504 um wide across it
put its vias to both memories' M4 pins.

Sign-off and the project's checks
---------------------------------

The kept layouts are 29g + 8 for the base and the zip-rule ECO on it
(29z). The top and the ECO were signed off in groups of their checks, not
whole::

    lvx_top (--only slack,electrical,parasitics,corners,placement,routing)
    PASS  placement, routing, electrical, parasitics, corners
    FAIL  slack        41 of 42 items passed
          fail setup/func/SS: -0.012342 ns (at least 0), u_front.u_length.done[3]$_SDFFE_PP0P_/QN to
          u_assigner.left_before[1]$_DFF_P_/D; 3 of 14268 endpoints miss, by 0.01964 ns in all

    lvx_top_eco (--only slack,size,frozen,electrical,parasitics,placement,routing)
    PASS  size, placement, frozen, routing, electrical, parasitics
    OPEN  slack        41 of 42 items passed
          fail setup/func/SS: -0.017789 ns (at least 0), u_front.u_offset_in.stage_head[226]$_DFF_P_/QN to
          u_queue.g_entry[4].count_q[4]$_DFF_P_/D; 19 of 14272 endpoints miss, by 0.1221 ns in all [open: ...]
    figures: cells_added=211 cells_removed=0 cells_resized=1 cells_moved=0

and sign-off's ``ir``, tried again on 29g + 4 in the same kind of group,
gave the partition centres of before: 'drop/VDD: 6.9617 % (at most 0.8),
48.7 mV at u_gather2 (311.502, 100.014)' and 'drop/VSS: 7.9187 %'.

==============================  =============================================  =============================================
Check                           Base (29)                                      ECO (29z)
==============================  =============================================  =============================================
setup / hold at SS, sign-off    -12.3 / +31.9 ps (miss)                        -17.8 / +31.9 ps (miss, pending)
hold at TT, FF                  +17.3, +10.1 ps                                +17.3, +10.1 ps
shift setup at SS               +235.3 ps                                      +128.5 ps
flat clock at SS                588.6 ps, skew 80.2 ps                         588.5 ps, skew 80.0 ps
flat timing, func               -12.3/+29.5 ps (SS), +149.1/+8.7 ps (FF)       -17.8/+29.5 ps (SS), +149.1/+8.7 ps (FF)
flat timing, shift              +235.3/+29.5 ps (SS), +571.9/+8.7 ps (FF)      +128.5/+29.5 ps (SS), +517.9/+8.7 ps (FF)
top drop, 5 mW a memory         0.690% VDD, 0.599% VSS; vias 0.473%            0.700% VDD, 0.612% VSS; vias 0.473%
split                           1.166%                                         1.176%
SLVT share                      16.19% (partition 2.49%)                       16.37%
scan chains                     12 top chains, 4,436 flops, longest 400        (the base's, two more flops)
scan shift, all 60 chains       0 of 600 wrong on each; the chain 11 cut       0 of 600 wrong on each; the cut at job_zip
                                fails alone                                    fails on chain 5 alone
four-state check                RTL and synthesized top: 0 unknown             patched RTL: 0 unknown
static selects                  same trace at START, fails one cycle later     the same
==============================  =============================================  =============================================

``make xcheck-eco`` had run the checkout's own RTL with the patched copy's
bench, since the simulator reads a file list's paths from its working
folder (its pass in run 28z was the base's). It now runs in the copy
(commit 40b5c77), and passes on the patched RTL.

What was not run
----------------

Neither top had a whole sign-off: DRC, LVS, equivalence, gate-level runs,
mutants, coverage, the crossings and the constraint audit were not run on
run 29's tops, and ``make signoff`` was not run as one command. The
hand-off views of run 29 were not collected. CI's checks (``.ci/run`` in a
clean clone of commit ad3f243 with an empty ``HOME``) passed 16 of 16
steps in 18 min 9 s; the commits after it change documents only.
