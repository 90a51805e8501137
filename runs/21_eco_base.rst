Run 21: a base revision for the zip-rule ECO
============================================

Run 20 showed two things missing from the base: nets for each list's terms
of the count rule, which the ECO turns from an OR into an AND, and slack on
the paths through them. This run changes the base for both and lays the top
out again on run 19's partition, whose RTL and scripts did not change.

What changed
------------

* The length unit keeps each list's terms of the code, the drop test and
  the long test as nets (``list_reach``, ``list_rows``, ``list_full``,
  commit 85bf8b2). Its behaviour is unchanged, and an equivalence proof of
  the module against the last revision closed on all 2,625 outputs and flop
  inputs. Synthesis merges ``list_reach`` at a length of 1 with
  ``list_rows``, which are the same function, so 108 of the 120 names stay.
* The top's placement makes the 147 nets that the ECO builds on (those
  terms, ``list_long`` and the compares) dont_touch, and the repairs after
  the tree and on the global route close the paths through them with a
  reserve of 40 ps, as a path delay of the period less the reserve.
* 80 spare gates (ten kinds, 60 beside the length unit and 20 beside the
  register file) are placed after global placement, inputs tied low.
* The top's own ECO stage gives a register a late clock only where its
  input misses and its outputs keep 60 ps, and a branch a second buffer
  only while its latest clock arrival at SS stays within 580 ps. Run 19's
  two fixed buffers had taken ``left_before`` to 612.8 ps of flat
  insertion against 595. The stage now also covers the assigner's
  ``ahead`` and ``staged`` registers and the offset port's ready.
* The detailed-route gate is -70 ps, below the 41 ps that the ECO stage
  had recovered from global route in run 19.

Commands, in ``/var/cache/lvx-close21`` with run 19's partition copied in::

  make synth-top THREADS=8                 # 51,935 cells, 4,390 clk flops
  make layout-top LAYOUT_THREADS=8
  signoff run signoff/lvx_top.toml -j 4 --only slack --out build/signoff/top_slack
  make clock-flat ir-top CHECKS=build/checks21

Synthesis gives 192 cells more than the last RTL (51,743 in the same
script), and the same flops but one unused base bit.

Layout, three passes
--------------------

The first pass stopped at the clock tree, whose sweep of cells that drive
nothing tried to remove the spares (ODB-0362); the sweep now leaves
dont_touch cells alone (commit 8da6aa7). Figures at SS, flow's own
extraction unless marked:

=====================================  =========  =========  =========
Figure                                 Pass 1     Pass 2     Pass 3
=====================================  =========  =========  =========
Global route, after repair (ps)        -61.4      same       same
Detailed route (ps)                    -17.2      same       same
After the top's ECO stage (ps)         -15.8      -11.0      -3.6
Sign-off setup, func SS (ps)           -9.5       n/a        +4.5
Sign-off hold, func (ps)               +10.1      n/a        +10.0
Cells changed by the ECO stage         108        128        163
=====================================  =========  =========  =========

Pass 1 ran the ECO stage with the reserve. Its repair resized 12 cells and
stopped, since it priced the reserve's misses against area. Pass 2 dropped
the reserve from that stage, and pass 3 added the late clocks by slack.
In pass 3 the flow's worst path is ``ld_tdest`` to ``ld_tready`` (-3.6 ps),
which the flow reads with the clock's latency derated on both sides, and
the worst register path misses by 0.9 ps.

The global route missed by 61.4 ps, on two families of paths from the
offset stage. One runs through the subtraction and the compaction into the
assigner's ``left_before`` (-63.7 ps, 30 levels), the other through the
kept ``list_reach`` terms and the code into ``staged`` (-39.8 ps by the
SDC, -79.8 ps with the reserve). The launching ``stage_head`` flops are
clocked about 90 ps after the assigner's. The repair on the global route
was taken back, as in run 19, since it ended worse than it began.

Sign-off's slack check on pass 3 (``--only slack``)::

  PASS  slack        42 of 42 items passed, 952 s
  figures: period_ns=0.943 setup_slack_ns=0.004518 hold_slack_ns=0.010021

Setup in shift mode is +186.0 ps at SS, hold at SS, TT and FF +32.0,
+17.8 and +10.0 ps. Ten more sign-off checks were run alone on pass 3
(``--only size,equiv,structure,placement,macros,grid,routing,power,lvs,
electrical,corners``) and all passed, with the spares in place::

  figures: synth_cells=51926 die_area_um2=69168 core_area_um2=67912
  cell_area_um2=9768.8 wire_length_um=1.2533e+06 power_mw=376.07

The drop check alone (``--only ir``) gives the same partition nodes and
figures as runs 18 and 19 (``tool:`` row ``lvx_top:ir``). The project's
checks on pass 3's sign-off netlist and parasitics: flat timing met in both
modes (func SS setup +4.5 ps, hold +28.0 ps; FF hold +8.9 ps), flat clock
566.3 ps and 62.4 ps, top drop 0.666% and split 1.153%, SLVT 15.60%,
floorplan, scan chains (12, longest 399) and the four-state check met.

On pass 1's layout, read from its sign-off netlist and parasitics:

* ``make clock-flat``: latest insertion 567.7 ps (limit 595), skew 63.5 ps
  (limit 100), latest sink ``u_assigner.left_before[9]``. Met.
* ``make ir-top``: top cells 0.666% VDD and 0.623% VSS (limit 0.8%), the
  partitions' pins 0.473%. Met. Run 19 had 0.809% VDD, at a cluster of
  the column's clock buffers above the list-2 offset ring.

The zip-rule ECO
----------------

``scripts/eco_patch.py`` now builds each group's rule as an AO22 between
the base's own OR and an OA221 over the configured lists' kept terms. It
takes a kept net by name before any net with the same value, and a net
taken by value must carry its signal on a third draw. A first version that
took nets by value alone matched on both draws but one, where a net of the
same value on 4,096 patterns stood in for ``list_rows`` at position 0 and
114 endpoints differed. On pass 1::

  cells_added 174: registers 21, counts 26, code 75, drop and long tests 27,
  maybe-long test 12, full-width compares 6, register file 7
  after the register file: 0 endpoints differ
  second draw: 0 endpoints differ

The ECO stage put 16 of those cells on spares and added 158. Setup at SS
before repair was -1,037.8 ps: ``job_zip`` drove 66 loads and its inverter
48, unbuffered. Repair then added 1,926 cells and changed 16,513, and left
-121.0 ps. The stage now buffers the new nets (``repair_design``) before it
repairs timing.

On pass 3's base, with the new nets buffered first (``make eco-patch
eco-layout``, commit 48bd8a7)::

  cells_added 174, 16 of them on spares, 158 new; 0 endpoints differ on
  either draw
  before repair (flow's estimate)        -1,037.6 ps at SS
  after buffering (27 buffers)             -232.5 ps, 1,683 endpoints
  after repair                             -118.0 ps at SS, hold +30.9 ps
  added_cells 663, changed_cells 11,026, router_markers 2

The repair's first step resized 11,048 cells over the whole top (966 up,
3,343 down, 6,739 to another threshold voltage), so the count is far past
the 300 that the ECO may add or move. The worst path runs from
``u_length.previous`` through the new drop test (OA221, AND2, AO22, 155 ps
with their wires) and on through the compaction to the new full-width
compare (XNOR2, AND2) into ``u_queue.long_count``. Two of the ECO's gate
groups stand in series there, and the base has nowhere near 215 ps on that
path.

The drop test changes under the rule only because the base's assigner
takes no entry of count 0. A scratch copy of the patched RTL with the drop
and maybe-long tests left as the base's (so that a parent with an empty
configured list enters the queue with a count of 0) failed ten of the 26
bench runs under the rule, with wrong row masks and rows (``zip-counts-3``,
``random-1``, ``empty-runs-2`` and others), so the assigner would need to
skip such an entry. The Loei-LVX architecture plan (section Late change)
has the base do that. With it, the ECO would leave the drop test, the
maybe-long test and the path above alone.

Not run: the ECO's sign-off and project checks, and a whole sign-off of
this base. Of sign-off's checks on the base, the bench, coverage, mutants
(run on the RTL alone), gate-level runs, crossings, DRC and the constraint
audit were not run on pass 3.
