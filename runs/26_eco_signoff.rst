Run 26: the ECO's whole sign-off, the base's constraint audit, and two more tries at the ECO's setup miss
==========================================================================================================

Run 26 signs off what run 25 built, on the same databases: the top's
constraint audit, which run 25 did not finish, and the zip-rule ECO's whole
sign-off, which run 25 had only in groups. The audit ran in a clean clone
of commit f53d501 and the ECO's sign-off in the patched copy of commit
1c72de3. Both commits carry run 25's RTL, constraints and layout scripts
(1c72de3 changes only the interface document and the line numbers of the
ECO patch's document hunks). The top's DEF is ``511eeaa3`` and the ECO's
``33037d36``, as in run 25 and 25z. Two tries at the ECO's setup miss ran beside them in a
scratch folder and are not kept.

The top's constraint audit
--------------------------

``signoff run signoff/lvx_top.toml -j 4 --only clocks,sdc,constrained,exceptions``
on run 25's top, with nothing else of the base running::

    PASS  clocks       16 of 16 items passed
    FAIL  exceptions   2 of 3 items passed
            fail paths: 2 of 16 exceptions match no path in any mode: set_false_path at
            sdc/lvx_top.func.sdc:66, set_false_path at sdc/lvx_top.shift.sdc:70
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: reg_rst_n, rst_n
    PASS  sdc          23 of 23 items passed
    figures: timed_endpoints=37390 exceptions=16 excepted_endpoints=5290 max_delays_ns=0.943

It took 3 h 52 min (13,911 s), most of it in two passes over the 3,506
ports, one before and one after the exceptions are applied.

The exception that fails is the false path through each partition's
``rst_n`` to the rows, which run 25 had to restore because sign-off's own
slack check, without it, read::

    fail output_setup/func/SS: -0.54947 ns (at least 0), u_core_reset.lane_rst_n[2]$_DFF_PN0_/QN
         to row_data[1051]; 2060 of 2175 endpoints miss, by 542.2 ns in all

So one check of the command times paths through those pins and another
finds none. To see which, the same timer was run by hand on the audit's
database, SPEF and constraints without that line, loaded as the audit
loads them::

    rst_n pins: 4
    ends with filter (clock from): 4160
    Startpoint: u_core_reset.lane_rst_n[0]$_DFF_PN0_
    Endpoint: row_data[252] (output port clocked by clk)
            -297.29   slack (VIOLATED)

The exception's own filter (``-from clk -through u_gather*/rst_n -to
row_data* row_null*``) matches 4,160 path ends there. The item stands in
``signoff/pending`` as a ``tool:`` row (``lvx_top:exceptions:paths``, and
``lvx_top_eco:exceptions:paths`` for the ECO), and ``make proof`` backs
the path as false. The early run's row was corrected: the whole run's
audit does not judge the match either.

The early run was tried again on the synthesized top in a build that holds
the partition's routed views, and opens the item as before. CI's early
run, in a clean checkout where no partition views are built, passes it
with the note 'no path matches yet, perhaps for want of a macro's
Liberty'.

The ECO's whole sign-off
------------------------

``signoff run signoff/lvx_top_eco.toml -j 6`` in the patched copy, on run
25z's database, beside the base's audit::

    PASS  placement, size, grid, structure, design, frozen, crossings, lvs, equiv, coverage,
          power, parasitics, electrical, corners, bench, macros, rtl, routing, gatesim, drc,
          mutants, clocks, constrained, sdc, goals
    OPEN  slack        setup/func/SS: -0.019057 ns (at least 0), u_front.u_offset_in.stage_head[64]$_DFF_P_/QN
                       to u_queue.g_entry[0].count_q[0]$_DFF_P_/D; 44 of 14272 endpoints miss [open: ...]
    OPEN  ir           drop/VDD: 6.1004 % (at most 0.8), 42.7 mV at u_gather2 (311.502, 99.708) [open: tool: ...]
    FAIL  exceptions   fail paths: 2 of 16 exceptions match no path in any mode: set_false_path at
                       sdc/lvx_top.func.sdc:66, set_false_path at sdc/lvx_top.shift.sdc:70
    FAIL  levels       fail lvx_gather: build/signoff/lvx_gather_full/report.json says OPEN, but changed
                       since: rtl/lvx_regfile.sv, rtl/lvx_length.sv, rtl/lvx_front.sv
    ERROR record       error run: runs/signoff.csv has no row for lvx_top_eco: run once with --record, and commit it
    SIGNOFF FAIL lvx_top_eco (not signed off): 25 passed; failed: exceptions, levels, record;
                 open: ir, slack; not applicable: lock, antenna, rebuilt, faults

==========================  =====================================
Figure                      lvx_top_eco (run 26)
==========================  =====================================
setup, func SS / TT / FF    -19.1 / +136.4 / +165.1 ps
setup, shift SS             +247.7 ps
hold, SS / TT / FF          +31.8 / +17.9 / +10.3 ps
cells added, moved          251, 0 (goal at most 300)
power                       377.06 mW
mutants                     93.3% killed, survivors 5, 19, 95,
                            102, 107, 108 and 109 as in run 25
==========================  =====================================

It took 3 h 48 min at ``-j 6``.

Of the three failures, the exceptions check is the tool fault above. The
record check fails because this run was started by hand without
``--record``; ``make signoff`` runs the ECO's sign-off with it. The levels
check reads the partition's whole sign-off, whose inputs include the top's
RTL, since the partition is tested by the top's bench. In the patched copy
three of those files differ, so the partition's report counts as stale
for the ECO. The partition's macro entry now names, for the ECO, a
report of its own, and ``make eco-signoff`` signs the partition off in
the patched copy before the top (commits 678aff6 and ff6e073). That
partition run, on the same GDS and views, gave::

    SIGNOFF OPEN lvx_gather (not signed off): 27 passed; open: goals; not applicable: lock,
                 frozen, antenna, rebuilt, levels, faults

and the ECO's levels check, run alone on the new configuration, now reads
the partition's open goal as the base's does::

    OPEN  levels       fail lvx_gather: build/signoff/lvx_gather_eco/report.json says OPEN
                       [open: listed at the block's level]

No whole run of the ECO followed these changes.

The ``lock`` check is not applicable in the copy, which lies in the build
folder: the locked limits are compared by the base's runs, and the ECO's
configuration includes the same limits file.

Attempt A: buffers on the paths that still miss
-----------------------------------------------

The ECO stage's repair so far sizes only its own cells and swaps the
threshold voltage of base cells. On 25z the base cells on the failing
paths are already SLVT, so the swaps changed none. The worst path after
repair carries a long wire out of a base AND3 (37.5 ps of wire, a slew of
130.7 ps at its load), so a round of buffering was added after the sizing
rounds, with every base cell held in size and place and the clock tree
left alone (``-sequence buffer -skip_last_gasp``)::

    eco: buffer round 1, worst setup slack -28.0 ps
    [INFO RSZ-0040] Inserted 157 buffers.
    final | ... | -19.938 | -221.3 | 52 | u_assigner.staged[40]

==========================  ==============  ==================
Figure (the stage's own     25z             attempt A
final report at SS)
==========================  ==============  ==================
setup WNS                   -28.3 ps        -20.8 ps
failing ends                107             55
cells added                 251             408
==========================  ==============  ==================

157 buffers gained 7.5 ps and took the ECO past its limit of 300 cells.
The worst path that stays runs through a base OR2x6 that drives 31 fF of
wire into an AO332 (97.2 ps for that stage), between units placed far
apart. Buffering on this scale does not pay, and it was not kept.

Attempt B: room in the base for the rule's gates
------------------------------------------------

The 234 registers behind the rule's gates (the queue's counts, long counts
and space, the assigner's codes, ``ahead``, ``left_before`` and
``i0_live``) were given 60 ps of setup uncertainty in every stage of the
base that repairs timing (placement, tree, global route, the top's own
ECO stage), the SDC's 30 ps and 30 ps for the gates. The final report and
sign-off would have used the SDC alone. The partition came out bit for bit
as run 25's. The top:

==========================  ======================  ======================
Stage, setup at SS          run 25                  attempt B
==========================  ======================  ======================
after the clock tree        -7.9 ps, 5 ends         -34.7 ps, 99 ends
global route                -46.8 ps, 295 ends      -88.3 ps, 486 ends
==========================  ======================  ======================

These readings count the extra 30 ps on those registers. The global route
missed by 41.4 ps more than without the room, more than the 30 ps given,
so the repair did not win those paths the room, and the detailed-route
gate (-70 ps) stopped the run. These paths already run
through the base's most critical logic (``left_before`` is the base's
worst end at +4.8 ps), so the repair finds no room for them, and the
setting was not kept.

Hand-off
--------

``make handoff`` and ``make handoff HANDOFF_REVISION=eco`` collected run
25's base and run 25z's ECO top from the same build, with make told to
take the routed databases and views as they were (``-o``). Each level's
folder holds 12 files, which the view check passed::

    lvx_gather: 12 views, 1716 ports and power pins VDD VSS alike in the LEF, lvx_gather.v, lvx_gather_ss.lib, ...
    lvx_top: 12 views, 3603 ports and power pins VDD VSS alike in the LEF, lvx_top.v, lvx_top_ss.lib, ...

Result
------

Five tries have now missed the ECO's setup at SS, the best at -19.1 ps
(run 25z). The miss stays in ``signoff/pending`` with these tries, and the
ECO goes on from run 25z's database.
