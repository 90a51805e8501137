Run 15: full parent counts, and the top's layout on them
========================================================

The queue kept parent counts only up to 32 and took the rest of the head's
count from the next entry's starts, which the shortest-list zip rule breaks
(DR-17). This run changed the length unit, the queue and the assigner so
that the zip change touches only the length comparison and its control bit,
wrote that change as ``eco/zip_rule.patch``, and tried three changes against
the rate of short-parent runs (DR-18). It then laid the top out on each
netlist and judged it at global route. The partition's RTL did not change.

Base revision
-------------

Counts of 31 or more keep their full value in one of two long-count
registers, and the head's owed rows come from its count (plan, sections
Offsets, rings and the length unit, and Flop budget). 38 flops were
recovered in the register bridge, the first-tile register and the replay
fetch. The bench (all 12 runs) passed at each step, with new ``wide`` jobs
for long parents that fail on a copy whose length unit ignores the free
long-count registers.

Synthesis of the top (``build/lvx_top/synth/figures.txt``):

==========================================  ======  ========  ==========
Netlist                                     Cells   clk flops  SLVT cells
==========================================  ======  ========  ==========
run 14's RTL (7e0b6ba)                      53,012  4,369     7,871
full counts (e0c3feb)                       55,817  4,430     11,181
and the recovered flops (eaede65)           55,256  4,393     11,672
final (d268db4)                             52,711  4,393     9,348
final with the zip-rule patch               53,274  4,394     8,453
==========================================  ======  ========  ==========

The patched copy (``make eco-copy eco-synth``) adds the control bit and its
job copy and loses one top bit of a base offset that synthesis keeps in the
base, a net of one flop. Its 563 more cells come from a separate synthesis
run and are not the change's cost on the routed netlist, which the ECO
counts itself. Both stay within 4,400 ``clk`` flops, so the 11 chains of
the top's ``clk`` flops stay within 400 each. ``make eco-bench`` passed all
26 runs, every bench run under both rules, and the zip run. With the RTL
hunks left out of the patch, or with the model's longest-list rule kept, it
fails.

The top at global route
-----------------------

Each layout ran ``make layout-top`` (8 layout threads) and stopped at the
flow's gate before detailed routing, which needs setup at SS within 50 ps
on the global route. WNS is the flow's own at SS with the clock tree in
place. Overflow is the global router's count after its first incremental
pass.

================================================  ========  ========  ========  ========
Netlist                                           Placed    Tree      Global    Overflow
================================================  ========  ========  ========  ========
run 14's RTL (7e0b6ba)                            met       -30.6     -36.3     380
full counts, recovered flops (eaede65)            n/a       n/a       -105.8    n/a
long test without subtraction (ab7d54f)           n/a       n/a       -95.3     n/a
clamped short counts (35963a8)                    -64.1     -83.9     -83.1     n/a
full-width compare for one parent (5c70d67)       -66.6     -79.6     -85.8     n/a
long pushes blocked by position (trial)           -114.3    -154.4    -177.4    n/a
queue gates on the free count (d268db4)           -7.1      -63.0     -148.0    11,486
run 14's RTL with the recovered flops             -67.4     -109.1    -162.2    10,384
run 14's RTL with the first-tile change alone     met       -53.2     -75.5     1,625
run 14's RTL with the bridge and replay changes   -27.1     -51.2     -94.3     1,242
================================================  ========  ========  ========  ========

Placed and Tree are the worst slack that the flow reports after detailed
placement and after the tree's repair, and Global its gate's figure. n/a
marks a figure not kept from that layout (its build folder was reused).

Rows 2 to 7 followed the worst path, which ran from the offset staging
through the long test and the push count to the queue entries' clock gates.
Those gates get their clock 280 ps before the flops at the end of the tree.
The long test then went without the subtraction, the short count came from
clamped lengths, and the full-width comparison was made for one parent
only. Blocking the long pushes by position alone (a trial, not committed)
made it worse, since the gates still waited for the valid bits. With the
gates following the tail and the registered free count, the placed top
missed by only 7.1 ps.

The last three rows are run 14's RTL with only the recovered flops, in
part or whole. Each of them misses at global route by 40 to 125 ps more than
run 14's own netlist, and the overflow grows from 380 to between 1,242 and 10,384.
The crowding stands at x = 171 um, from the band up to about 45 um, the
west edge of offset ring 1, where the load bus crosses the top's column.
So most of the miss does not come from the full counts' own logic. Run 14's top closed with
little margin (``-36.3`` ps on the global route, +4.7 ps after the ECO
stage), and any change of the netlist moves the placement of the band
enough to crowd that edge. None of these netlists went on to detailed
routing.

Rate of short-parent runs
-------------------------

The ``rates`` run's job of 32 one-row then 32 seven-row parents, on the
local Verilator build of the bench:

==================================================  =====  =========  ============
Change                                              Runs   Workload   Flops added
==================================================  =====  =========  ============
none (run 14's RTL and the final RTL alike)         5.458  7.892      0
queue of 14 entries                                 6.251  7.999      about 520
queue of 15 entries                                 6.742  7.999      about 650
I0's entries freed at the decision, modelled with   5.460  7.892      about 870 for
16 entries behind a view of 10                                        I0's copies
==================================================  =====  =========  ============

A cycle trace of the length unit, queue and assigner showed one beat every
five cycles through the one-row runs: one cycle in I0 holding eight of the
ten entries, a push of the rest of a split half, a push of four, a push of
three that fills the view, and a cycle for the pushed entries to reach the
window. The deeper queues gain because the length unit runs ahead during
the seven-row runs. Freeing I0's entries early gains nothing, because the
refill in halves and the push-to-window cycle remain. Each change that
gains costs several hundred flops against the seven places left in the
chains, so none was kept, and the runs case stays a listed miss at 5.458
(``make runs-rate``).

Not done
--------

* The top was not routed or signed off on the final RTL. Its next work is
  the crowding at the west edge of offset ring 1.
* The sign-off's mutant, gate-level and coverage checks ran on the final
  RTL only in CI's form (``make test``), not in a whole sign-off run.
