Run 23: make signoff of the base, and the zip-rule ECO at sign-off
====================================================================

Run 23 is ``make signoff THREADS=4`` in a clean clone of commit a1a5033,
whose base RTL and layout scripts are run 22's. Run 23z is the zip-rule
ECO on that base with the patch, patch builder and ECO stage of commits
250ff1b, c419eae, db70213 and e73d580 (with 18d38d0, 0826eb8 and c2a05dd
in tools/), checked by sign-off's checks in groups.

The base
--------

The clean clone rebuilt both levels from the committed files. Its
partition and top DEFs have the same md5 sums as run 22's
(``7e596c53`` for the top), so run 22's layout is what was signed off.
``make signoff`` ran the partition's sign-off while the top was laid out,
then the top's sign-off from 01:03 to 04:21 (3 h 18 min, of which the two
constraint audits took 3 h 16 min), then the project's checks.

::

    SIGNOFF PASS lvx_gather: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lvx_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    ir: 6.5147 % (at most 0.8), 45.6 mV at u_gather2 (311.646, 99.868)
        7.5324 % (at most 0.8), 52.7 mV at u_gather1 (104.088, 99.854)

==============================  ===================  ===================
Figure                          lvx_gather           lvx_top
==============================  ===================  ===================
setup, func SS                  +71.2 ps             +11.4 ps
setup, shift SS                 +4,061 ps            +240.1 ps
hold, func SS / TT / FF         +28.0 / +16.6 /      +27.8 / +17.5 /
                                +8.9 ps              +10.5 ps
hold, shift FF                  +4.4 ps              +10.5 ps
synthesized cells               10,903               51,077
cell area                       2,163.1 um2          9,769.7 um2
die area                        7,969 um2            69,168 um2
power                           77.36 mW             376.03 mW
DRC                             clean                0 violations
mutants caught (control)        n/a                  96.7% (80%)
coverage, lines / branches      n/a                  100% / 99.41%
clock latency, skew at SS       n/a                  496.5 ps, 78.9 ps
bench rows a cycle              7.892                7.892 (runs 5.458)
==============================  ===================  ===================

The top's one open row is the ``tool:`` row ``lvx_top:ir``, tried again on
this layout with signoff 1.6d: the drop analysis still puts each
partition's current on one node, at the same places and within 0.1 uV of
runs 18 to 21. The project's own drop check stands in for it (below).

The project's checks on the base (``make signoff-scripts`` inside the same
run, on what sign-off left):

==============================  ================================================  ======
Check                           Figure                                            Result
==============================  ================================================  ======
flat timing, func               +11.4/+27.8 ps (SS), +159.5/+8.9 ps (FF)          met
flat timing, shift              +240.1/+27.8 ps (SS), +575.6/+8.9 ps (FF)         met
flat clock at SS                587.5 ps insertion, 78.9 ps skew                  met
SLVT share                      1.95% partition, 16.48% top                       met
top drop                        0.787% VDD, 0.767% VSS; vias 0.473%               met
split                           1.274% of 2%                                      met
floorplan figures               both levels                                       met
scan chains                     12 of at most 237 (partition), 12 of at most 399  met
                                (top, 4,433 flops)
four-state reset                0 unknown in 200 samples                          met
runs rate                       5.458 rows a cycle against 7.8                    miss
                                                                                  (pending
                                                                                  ``runs_rate``)
==============================  ================================================  ======

The ECO part of this ``make signoff`` ran the ECO of commit a1a5033 and
stopped at its bench: ``eco-copy`` had run ``git apply`` inside the
clone's own work tree, where the build folder is a plain folder, and git
then skips every path outside the current folder without an error. The
copy was the base, and its bench did not know the ``zip`` run. Where
``build`` is a link out of the checkout, as in the working trees, the
patch applied. ``eco-copy`` now keeps git from looking for the checkout's
repository and checks that the patch is in (commit c2a05dd); the check
fails on an unpatched copy.

The top scan shift test (``make scan-top``) came after this run. The
project's checks and ``make scan-top`` were run again in the same clone,
updated to commit 754aadd, on this run's sign-off outputs: the same
results, the runs rate again the one miss, and the scan shift clean on
all 60 chains (15,801 flops, longest 399).

The ECO
-------

Run 22z missed setup at SS by 3.2 ps at sign-off, on
``u_queue.long_used[1]`` from ``u_front.u_offset_in.stage_head[65]``
(run 22's record named the next path, into ``u_assigner.staged[65]``, by
mistake; that one had +1.6 ps). The path ran through the long test's new
logic: the list-0 term through an OA221 (50 ps, behind a base net of
12 fF) and the select AO22 (32 ps), and the base's own long test also
through the AO22. Every test that the rule changes had the same two
gates.

Under the rule, each of those tests is an AND over the configured lists,
and that implies the base's OR over the lists, since list 0 is always
configured. The rule's value is therefore the base's signal ANDed with a
mask that is 1 while the rule is off. The base's signal now passes one
AND3, list 0's term an OR2 and the AND3, and the later lists' terms an
OA22 and the AND3. The static terms (no rule, or no rule or list not
configured) come from the base's complement of the configured bits, with
the OR2 and NAND2 that drive them made strong before their buffer trees.

Gate structures tried on the same base, read in the ECO stage's final
report (flow) and, where run, by sign-off's slack check:

================================  =========  ==========  ======================
Structure                         Flow WNS   Sign-off    Note
================================  =========  ==========  ======================
OA221 and AO22 select (22z)       -10.5 ps   -3.2 ps     committed before
OAI221, NAND2 and OAI21           -32.1 ps   not run     the OAI21x1 drove the
                                                         code's loads at 70 ps
                                                         slew
OA222 mask and AND2               -12.2 ps   not run     list 0's term through
                                                         two gates
OA22, OA211                       -27.7 ps   not run     the base's signal
                                                         through OA211 pin B
                                                         (49 ps)
OA22 and OR2, AND3                -7.9 ps    +3.1 ps     kept (250ff1b)
================================  =========  ==========  ======================

The scan shift test of the routed top (below) then showed that the ECO
had put both new registers into chain 3, which held 401 flops against the
limit of 400. The patch builder now reads the base's stitched chains and
puts each new register after a register of the register file whose chain
has room: ``job_zip`` into chain 3 and ``zip`` into chain 5, 400 flops
each. With that patch the new cells' first places moved, since the mean
place of a cell counted the new register at its new place through the
static nets, and the flow read -56.8 ps, with list 0's OR2 placed 6 fF
from its driver. New cells are now placed by their nets of 10 loads or
fewer, which leaves the static nets out, and the flow reads -8.8 ps
again.

A stage that let base cells on the worst paths grow in place where the
row was free, and routed again the nets that the router's markers named,
ended with six M1 spacing and short markers between the grown cells and
their neighbours' pins, and extraction refused the layout. It was not
kept.

Figures of the final ECO stage (``build/eco/layout/reports/zip_route.txt``):

===========================  =======
Figure                       Value
===========================  =======
patch cells                  194
cells added                  219
spares used                  17
base cells changed           2 (threshold voltage)
fill cells removed           293
fill cells added             476
nets routed again            496
router markers               2 (between macros, as in the base)
flow report, SS setup/hold   -8.81 / +29.48 ps
===========================  =======

Sign-off's checks on the ECO, each group run alone in the patched copy.
The first two rows are on the layout before the stage filled its gaps
(below), the others on the final layout:

==================================================  ==========================================
Checks                                              Result
==================================================  ==========================================
``size,equiv,structure,crossings,rtl,gatesim``      6 passed; synth_cells 50,483; equivalence
(before fill)                                       with the patched RTL at scan_en = 0
``placement,macros,grid,routing,antenna,power,``    8 passed, LVS failed on its wells item:
``lvs,electrical,corners,parasitics``               two n-wells reached no tap where the stage
(before fill)                                       had left gaps without fill
``slack,frozen,size,equiv,structure,placement,``    14 passed; setup +3.1 ps func SS
``macros,grid,routing,power,lvs,electrical,``       (``u_queue.g_entry[9].count_q[0]``),
``corners,parasitics``                              +214.2 ps shift SS; hold +30.2, +17.5,
                                                    +10.5 ps (SS, TT, FF); cells_added 219,
                                                    cells_resized 2, cells_moved 0,
                                                    nets_rerouted 1,217; power 376.05 mW
``design,bench,coverage,mutants``                   design failed on its bench/runs item
(patch with the ``zip`` run)                        (13 runs, at most 12); bench passed (rows a cycle
                                                    7.892); mutants 96.7%, control 80%;
                                                    lines 100%, branches 99.81%
``design,bench,coverage,mutants``                   4 passed; bench rows a cycle 7.892 (runs
(``zip`` cases at the end of ``wide``)              5.458); mutants 96.7%, control 80%
                                                    (the base's five survivors); lines 100%,
                                                    branches 99.81%
``drc``                                             PASS, 0 violations
``clocks,sdc,constrained,exceptions``               not judged: started on the layout
(before fill)                                       before fill and stopped unfinished after
                                                    2 h 38 min, when it could no longer end
                                                    within the working session
==================================================  ==========================================

The design check failed because the patched copy's bench list added the
``zip`` run to the base's twelve, and sign-off allows twelve. The patch
now ends the ``wide`` run with the zip cases and leaves the list as the
base's; ``make eco-bench`` still runs them alone too, and passed all 25
runs (twelve under each rule and ``zip``). The first LVS failure came from the fill: the stage put old fill cells back
only where no new cell sits, which left gaps, and two n-well segments
between them had no tap. The stage now fills every gap that is left (476
fill cells); the timing did not change.

Project checks on the ECO, on the netlist, DEF and parasitics of the
``slack,frozen`` run on the layout before fill (``build/checks_eco23``):

==============================  ================================================  ======
Check                           Figure                                            Result
==============================  ================================================  ======
flat timing, func               +3.1/+28.0 ps (SS), +159.5/+8.9 ps (FF)           met
flat timing, shift              +214.2/+28.0 ps (SS), +568.3/+8.9 ps (FF)         met
flat clock at SS                587.6 ps insertion, 79.0 ps skew                  met
SLVT share                      1.95% partition, 16.64% top                       met
top drop                        0.798% VDD, 0.775% VSS; vias 0.473%               met
split                           1.285% of 2%                                      met
scan chains                     12 of at most 400 (top, 4,435 flops; chains 3     met
                                and 5 at 400)
four-state reset, patched RTL   0 unknown in 200 samples                          met
scan shift, all 60 chains       0 of 600 bits wrong on each; the copy cut at      met
                                ``job_zip`` fails on chain 3 alone
==============================  ================================================  ======

What was not run
----------------

No whole sign-off of the ECO revision. Every one of its checks ran in the
groups above, but the constraint audit, started on the layout before the fill, was
stopped unfinished. The crossing,
RTL and gate-level checks ran on the layout just before the gaps were
filled, which changed fill cells alone. The ECO's project checks ran on
that layout too. ``make signoff`` of both revisions from one checkout was
not run; each top sign-off takes 3.3 to 3.7 hours here.
