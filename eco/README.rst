Zip-rule ECO
============

The base revision pads every parent to its longest list. The ECO adds
``CTRL`` bit 1, ``ZIP``, which makes a job truncate each parent to its
shortest list instead. It is the one functional change after netlist
freeze, and it will be made on the routed netlist with at most 300 top-level
cells added or moved. This folder keeps it as a patch, so that the base
revision's RTL, model and bench stay as they are.

The change
----------

``zip_rule.patch`` is a unified diff against the base, applied with ``-p1``.

==========================  =================================================
File                        Change
==========================  =================================================
``rtl/lvx_regfile.sv``      ``ZIP`` stored on every ``CTRL`` write and read
                            back, and its job copy ``job_zip``, taken from
                            the write data of the ``START`` write
``rtl/lvx_front.sv``        ``job_zip`` from the register file to the length
                            unit
``rtl/lvx_length.sv``       the count rule under ``job_zip``, see below
``doc/interface.rst``       ``ZIP`` in the register table and its rules,
                            ``count = min`` in section Lengths and rows
``model/lvx_ref_pkg.sv``    the rule as a job field, the count of a parent
                            the shortest configured list when it is set
``tb/``                     the rule in each job's ``START`` write, ``+zip``,
                            the ``zip`` cases, which end the ``wide`` run
                            (sign-off takes twelve runs at most) and run
                            alone as ``+test=zip``, and a hand-worked model
                            case
==========================  =================================================

In the length unit only the comparison after the lengths changes. The
outputs of the three pairwise compares, at full width and after clamping to
31, are inverted by ``job_zip``, and a list that is not configured never
wins, which turns the largest length into the smallest. The thermometer
code, the drop test and the long test each take one term from every list (a
length of t or more, of 31 or more, and one other than 0), and the OR of
those terms over the lists becomes an AND over the configured lists under
``job_zip``. A parent is then dropped when any configured list is empty,
and the long test needs every configured list to reach 31. The maybe-long
test, which bounds the pushes early and picks the one parent whose lengths
the full-width compares take, stays as it is: it passes any parent with one
list long enough, which still includes every long parent under the rule.
Such a parent may now be dropped, and the base's done mask then passes it
without a push, so that it does not hold back a long parent behind it
(DR-20). Leaving this test alone keeps ``job_zip`` off the path through the
compares into the long-count register, where the drop test under the rule
would otherwise stand in series with them. The queue, the assigner and
everything after them are unchanged, and so are the tiles of a ``CHILD``
lane.

The base revision keeps each signal that the change works on as a net of
its own (``keep`` on the compares, the short count, the code, the drop,
long and maybe-long tests and each list's terms of the code, the drop test,
the long test and the maybe-long test). Without that, synthesis folds the
compares and the per-list terms into their loads, and no patch of 300 cells
can reach them.

The job takes bit 1 from the data of the write that starts it rather than
from the stored bit, because ``START`` only exists as a ``CTRL`` write. A
``CTRL`` write while ``BUSY`` is 1 stores the bit and leaves the running
job alone.

Applying and running
--------------------

=============================  ================================================
Command                        What it does
=============================  ================================================
``make eco-copy``              exports the committed checkout into
                               ``build/eco/src`` and applies the patch, and
                               fails if any hunk does not apply exactly
``make eco-bench``             builds the copy's bench as section Running of
                               the Loei-LVX testbench gives it, with
                               ``eco/icg_cell.sv`` for the kit's clock gate,
                               then runs every bench run of the copy's
                               ``design.json`` with ``+zip=0`` and with
                               ``+zip=1``, four at a time
``make eco-synth``             synthesizes the copy's top into
                               ``build/eco/synth``
``make eco-bench-selftest``    runs the ``zip`` run on the copy without its
                               RTL hunks and on a copy whose model keeps the
                               longest-list rule, and passes only if both fail
=============================  ================================================

``eco-bench`` fails on any ``BENCH FAIL`` and on any run without
``BENCH PASS``. Its logs are in ``build/eco/bench``. ``ECO_RUNS`` replaces
the run list with the test names given, for example ``make eco-bench
ECO_RUNS=zip``.

By hand, in ``build/eco/src`` after the build::

    obj_dir/Vlvx_tb +test=wide +zip=1 +period_ns=0.943
    obj_dir/Vlvx_tb +test=zip +period_ns=0.943

The ``zip`` run sets each job's rule itself, so ``+zip`` does not change it.

Regenerating the patch
----------------------

The base RTL keeps moving in other files. To carry the change to a new
base, apply the patch in a checkout of it, resolve any hunk that fails,
write the diff of the changed files with ``git diff`` into this folder, and
check the files out again, so that the checkout stays at its base. The
register file hunk is kept small for that reason.

The ECO on the routed top
-------------------------

=============================  ================================================
Command                        What it does
=============================  ================================================
``make eco-patch``             builds the netlist patch of the routed top from
                               the copy's synthesis (``scripts/eco_patch.py``)
                               and checks it by simulation on two draws of
                               4,096 register states
``make eco-patch-selftest``    feeds the patch builder a netlist with one gate
                               changed, which it must refuse
``make eco-layout``            places the new cells with every other cell
                               locked, repairs timing, puts the fill back and
                               routes the changed nets (``flow/eco_zip.tcl``),
                               then the final report and GDS in
                               ``build/eco/layout``
``make eco-signoff``           sign-off of the ECO revision in the copy: the
                               partition with ``signoff/lvx_gather.toml``
                               into ``build/signoff/lvx_gather_eco``, since
                               the patched bench tests it, then the top with
                               ``signoff/lvx_top_eco.toml``, whose levels
                               check reads that report
=============================  ================================================

The patch builder takes the base's kept nets of each list's terms by name,
and finds every other signal of the count rule by its value, since layout
keeps few names inside the length unit. A net found by value must carry its
signal on a third draw too. It builds the new logic from those nets, hands the loads of the old nets to the new ones
and puts each of the two registers into the scan chain just ahead of a
register of the register file, taking that register's scan input and
clock leaf, in a chain that still has room under the limit of 400 flops
(the base's chains list comes from the scan stitch). Cells of the base that lose all their loads stay
where they are. The ECO's sign-off configuration holds the ports, pins,
outline, clock tree and placement of every old cell to the base's routed
DEF, and bounds the cells added and moved by 300.

Under the rule, each compare takes one gate, an XOR with a static select
(the rule and the compare's later list configured); a list that is not
configured has a length of 0 at the compares, so its compare stays 0.
Where the base drives some loads of a compare through an inverter, those
loads take an XNOR of the compare and the select instead, and the inverter
is left without loads.

The thermometer code and the drop and long tests are the base's signals
masked. Their AND over the configured lists implies the base's OR over the
lists, since list 0 is always configured, so under the rule each is the
base's signal ANDed with (t0 or no rule), (t1 or no rule or list 1 not
configured) and (t2 or no rule or list 2 not configured). The base's
signal then passes one AND3, list 0's term an OR2 and the AND3, and the
later lists' terms an OA22 and the AND3. Run 22z took each through an
OA221 and an AO22 select instead, and missed setup by 3.2 ps on the long
test.

The ECO stage (``flow/eco_zip.tcl``):

#. extracts the base's wires and reads the constraints over them;
#. applies the patch, puts each new cell at the mean place of its
   neighbours on nets of 10 loads or fewer (a static net's driver does not
   pull its loads, since the net gets a buffer tree), and onto a free spare gate of its kind within 20 um where
   there is one;
#. gives each static net of the change with more than 10 loads (the rule
   bit and the configured lists) a strong driver and a tree of buffers by
   place, and legalizes the new cells with every other cell locked;
#. repairs slew and load of the new nets with the base's cells held, routes
   the changed nets and extracts them;
#. sizes, on the extracted wires, the new cells (swapping like pins too),
   then in two rounds also
   swaps the threshold voltage of the base's cells on the 300 worst paths
   that miss, puts back any base cell that the repair moved, pads hold
   only at the ends that miss its margin, and routes the nets of every
   changed cell again after each round, with the base's cells locked;
#. puts the fill back where no new or changed cell sits.

The clock tree is not touched. The base leaves room for the ECO instead:
its own ECO stage gives the queue's count registers and the assigner's
staged codes one buffer of later clock where their inputs keep under 40 ps
and their outputs at least 35 ps (``eco(zip_late_clock)``).

On run 21's base the ECO missed setup at SS by 118 ps after a repair on
global-route estimates that added 663 cells and resized 11,048. On run 22's
base the patch was 154 cells, and the stage added 208 cells, used 14
spares and changed the threshold voltage of 9 base cells; sign-off's slack
check read -3.2 ps at SS on one endpoint (run 22z). With the masked tests
the patch is 194 cells, and the stage adds 219 cells, uses 17 spares and
changes the threshold voltage of 2 base cells, with none moved. Sign-off's
slack check reads setup +3.1 ps and hold +10.5 ps, and its frozen, size,
equivalence and structure checks pass (run 23z).

On run 24's base, with the reset repairs, the same patch adds 251 cells
and uses 9 spares, with no base cell changed, and its frozen and size
checks pass, but sign-off's slack check reads -19.1 ps at SS on 44
endpoints, from the offset stage and the length unit into the queue's
counts and the assigner's codes (run 24z). That base leaves those paths
no margin. ``make signoff`` gave the same layout again (run 25z), whose
frozen, size, equivalence, LVS and structure checks pass and whose slack
check reads the same -19.1 ps (pending ``lvx_top_eco:slack:setup/func/SS``).

Run 28's base differs in one term of the register bridge, and its
synthesis took another shape. The patch builder then had to look past the
first base net with a signal's value for one that also carries it on the
second draw, and the patch has 186 cells for the rule's edits. The rule's
static selects (the rule bit and the configured lists) now reach the base
through trees: a static net of more than four loads gets one, and its gate
a root buffer once it has more than ten. The stage adds 246 cells, uses 10
spares and gives 167 base cells another threshold voltage in place, with
none moved (run 28z). Its frozen, size, equivalence, LVS and DRC checks
pass, and sign-off's slack check reads -16.7 ps at SS on 201 endpoints,
the worst of them from the static selects into the length unit's state
and the queue's starts (pending ``lvx_top_eco:slack:setup/func/SS``).

On run 30's base the static selects' paths have two periods
(``sdc/lvx_top.func.sdc``, section Static selects, backed by ``make
static-check-eco``), and none of them misses. The stage adds 211 cells and
uses 7 spares, with no base cell resized or moved, and its size, frozen,
placement and routing checks pass. Sign-off's slack check reads -18.1 ps
at SS on 13 endpoints, from the offset stage through the rule's inversion
of the length compares into bit 4 of the queue's counts (run 30z, pending
``lvx_top_eco:slack:setup/func/SS``).
