Run 20: first zip-rule ECO on the routed top
============================================

The zip rule (``eco/zip_rule.patch``) was taken as a functional ECO onto
the routed top of run 19 (commit 149a515), with the scripts of commit
84fce1f and the changes to ``scripts/eco_patch.py`` and
``flow/eco_zip.tcl`` that this record describes::

  make eco-copy eco-bench      # the patch on a copy, the bench under both rules
  make eco-patch               # the netlist patch, checked by simulation
  make eco-layout              # placement of the new cells, repair, routing

The ECO revision was not signed off. It misses both its cell budget and
timing, and this record gives the cause.

The patch in the RTL
--------------------

A first look at run 18's routed top, with a simulation of both netlists
that finds the nets of each signal of the count rule by value, found that
synthesis had folded most compares into their loads: of the three
pairwise compares of each position, only the first had a net of its own,
and of the full-width compares only one. A patch that inverts compares
which have no net must rebuild their loads, and the first estimate came to
380 to 450 cells. The base was therefore changed to keep those signals as
nets (``keep`` in ``lvx_length.sv``). Three variants were laid out to
global route, and the third, which keeps the compares, the short count,
the code, the drop and long tests, the maybe-long test and its per-list
terms, met the flow's gate at -15.2 ps, better than run 18's -29.1 ps.
It became run 19's base.

The patch itself was rewritten on that base. The code, the drop test and
the long test now follow from the short count under either rule, which
equals the base's per-list terms under the longest-list rule. A first
version left the maybe-long test as the base's any-list bound. The bench
then hung in ``zip-empty-1`` and eight more runs under ``+zip=1``, because
a parent that passes the maybe-long test must never be dropped, and under
the shortest-list rule an empty list drops it. The test now needs every
configured list under the rule, and ``make eco-bench`` passes all 26 runs.

The netlist patch
-----------------

``scripts/eco_patch.py`` simulates the routed base and the synthesized
patched copy on 4,096 random register states (a structured draw of
offsets that gives short, empty, long and backward lists), finds each
signal's base net by its value, builds the new logic from those nets and
hands the loads of the old nets to the new ones. It then simulates the
patched base again on a second draw and compares every endpoint (register
inputs, clock-gate enables, macro inputs and outputs) with the patched
netlist. ``make eco-patch-selftest`` feeds it a patched netlist with one
AND gate made an OR, and it stops as it must::

  the base differs from the patched netlist with the new registers at 0 at reg:\u_tiles.tile_rel[1][0]$_SDFF_PP0_/D

On run 19's routed top, with the drop test built beside the count::

  endpoints that the rule changes: 1419
  after the register file: 0 endpoints differ
  second draw: 0 endpoints differ
  cells_added 312: registers 32, counts 29, code, drop and long tests 114,
  maybe-long test 123, full-width compares 7

Three of the twelve per-list maybe-long terms had lost their nets in the
layout's repair, which remaps gates after placement, so each was rebuilt
from the patched netlist's cells, about 33 cells each. 112 of the cells
are inverters for signals whose base net carries the complement.

Layout
------

The ECO stage places each new cell at the mean place of the cells it
connects to, legalizes the new cells with every other cell locked, repairs
timing on the global routes, puts the fill back wherever no new or changed
cell sits, and routes the changed nets again.

========================================  ==========  ===========
Figure                                    Before      After repair
========================================  ==========  ===========
Setup at SS, flow's estimate (ps)         -618.2      -375.0
Failing setup endpoints at SS             1,652       n/a
Hold at FF (ps)                           -8.5        +8.2
Cells added                               312         3,033
Cells changed by repair                   0           12,805
Router markers                            n/a         2
========================================  ==========  ===========

The worst path runs from ``u_front.u_length.previous`` through the
clamped length, the new drop test (an OR5, OR2, AND3, AO22 and AND2 in a
row, the last driving 9 loads) and the compaction into
``u_length.done[0]``. It arrives 1,475 ps into the cycle at the new
candidate flag, where the base's flag came from a 32-bit equality beside
the subtraction. The count path gains the compare's XNOR and AND, and the
code path the thermometer after the count. Run 19's base meets setup at SS
by 4.9 ps on the flow's own extraction, so every added level shows as a
miss, and repair sized and buffered 12,805 cells without closing it.

Slack through the kept nets
---------------------------

To see how much room the base leaves for the change, the worst setup slack
at SS through each kept signal was read on run 19's routed top, with its
extracted SPEF (a timing session of the flow's own, not sign-off)::

  short_count  +22.2 ps     short_above  +22.2 ps     above      +42.6 ps
  code          +9.9 ps     candidate    +58.5 ps     long_maybe +32.1 ps
  list_long    +53.1 ps

The inversion of a compare can be one level, an XOR with ``job_zip`` and
the list's configured bit, which fits in 22 ps only with sizing. The code
cannot: under the rule it is the thermometer of the new count, two levels
after it and a third to choose between the rules, against 9.9 ps. A drop
test beside the count fits in 58 ps if it starts from each list's
emptiness (an equality of two offsets, which the base computes early), not
from the clamped lengths as in this run.

What it means
-------------

The ECO as the requirements state it (at most 300 cells added or moved,
partitions, macros, pins, grid and clock tree frozen) does not fit this
base. Two things are missing from the base, not from the ECO:

* Slack on the count rule's paths. The change inverts compares and turns
  ORs over the lists into ANDs, which costs two or three gate levels on
  paths that the base closes with 10 to 22 ps. A base built for the change
  keeps about 100 ps on them. One way is to store only the count in the
  queue and form the thermometer code from it in the assigner, which also
  frees the 90 code flops of the ten entries; another is to register the
  compare results before the compaction.
* Nets that survive layout. ``keep`` holds a net through synthesis, but
  the layout's repair still remaps the gates around it. The kept nets need
  ``dont_touch`` (or the remapping turned off in the length unit) through
  every layout stage.

Not run: the ECO's sign-off (``make eco-signoff``), its flat timing, scan
shift through the chain that took the new registers, and the four-state
check. The two new registers join the scan chain after
``u_front.u_regfile.busy`` and its clock leaf.
