Project checks: first results
=============================

The project's own checks (see the document on project checks) were run
for the first time on the routed partition of run 08 and on stand-ins for
the top, which had not been through sign-off yet. The partition's inputs
were its whole sign-off run in ``build/signoff/lvx_gather_full``
(``final.v`` md5 ``9b0f6dca54a1``, ``final.def`` ``c4a5869bdec4``).

Self-test
---------

``make signoff-scripts-selftest`` passed every case. Each bad case failed on
the figure that it breaks, and the good stand-in passed flat timing at FF
(worst hold +3.0 ps, on a load bus input of the partitions) and the clock
check at SS (insertion 299.3 ps, skew 58.4 ps).

::

  pass flat_late: failed on 'func FF hold WNS -341.9 ps TNS -496128.3 ps 1691 endpoints miss MISS'
  pass clock_late: failed on 'clk skew ps 669.5 up to 100.0 MISS'
  pass slvt_bad: failed on 'lvx_gather 10 4 3 3 30.00 MISS'
  pass ir_high: failed on 'lvx_gather 1.350 1.20 MISS'
  pass ir_open: failed on 'FAIL lvx_gather: ... has no ir_drop_pct figure; the ir check is open ...'
  pass floorplan_top_bad: failed on 'outline width/height 2.5750 2.5 within 1% MISS'
  pass scan_mixed: failed on 'FAIL chain 11: clocks clk, reg_clk, reg_clk alone wanted'
  pass: xcheck_bad.patch fails the check with 3 unknown bits against 2

Partition
---------

``make signoff-scripts`` with the default inputs. Every check of the
partition that has its data passed.

===========================  ==================  ==============  ======
Figure                       Value               Limit           Result
===========================  ==================  ==============  ======
outline height/width         1.9998              2.0 within 1%   met
utilization                  59.0%               54% to 62%      met
pins off their edge          0 of 1,716          0               met
SLVT share                   1.95% (286)         28%             met
chains                       12 of 236 to 237    1 to 400        met
chain clocks                 ``clk`` alone       ``clk``         met
static IR drop               no figure           1.2%            failed
===========================  ==================  ==============  ======

The IR split fails because sign-off has no drop figure for the
partition. Its ``ir`` check is open, since the workload did not build
(``Pin not found: 'held_next'`` in ``rtl/lvx_top.sv``), as run 08 says.
Every check that needs the top failed at once on its missing files
(``build/signoff/lvx_top_full/layout/final.v is missing``).

Top after its clock tree
------------------------

``make signoff-scripts CHECKS_TOP=placed
TOP_PLACED_DEF=build/checks/top_cts/lvx_top_cts.def``. The DEF was written
from a copy of ``10_cts.odb`` of the top's layout run then in progress (md5
``73740170ff31``), so the top has its tree and scan chains, and no hold
repair or routing yet. The top's wires count as zero, so its figures are
estimates.

=============================  ==================  ===================  ======
Figure                         Value               Limit                Result
=============================  ==================  ===================  ======
setup WNS, func SS             +60.3 ps            0                    met
hold WNS, func SS              +9.0 ps             0                    met
hold WNS, func FF              -30.6 ps (185)      0                    missed
setup WNS, shift SS            -128.1 ps (1)       0                    missed
hold WNS, shift FF             -30.6 ps (210)      0                    missed
``clk`` insertion, SS          353.4 ps            595 ps               met
``clk`` skew, SS               80.2 ps             100 ps               met
SLVT share                     31.27%              28%                  missed
outline width/height           2.5000              2.5 within 1%        met
channels P0-P1, P2-P3          8.73, 8.73 um       10 um                met
pins off their edge            0 of 3,602          0                    met
``clk`` from southwest corner  3.0 um              20 um                met
chains 0 to 10                 426 to 427 flops    400                  missed
chain 11                       44 ``reg_clk``      ``reg_clk`` alone    met
=============================  ==================  ===================  ======

The 20 worst func hold misses at FF end at the offset rings' write data
(``wd_in``) inside the top. The shift setup miss is ``ld_tdest`` to
``ld_tready``, a path through the top with 5 ns of input and 5 ns of output
delay in a 10 ns period, so no repair can meet it under the shift
constraints, and the top's own sign-off will see it too. In shift mode some
hold misses cross into the partitions. Among the 20 worst at SS, four end
at a partition's scan input (up to -16.5 ps), and at FF ``scan_in[52]``
reaches ``u_gather3/u_load.capture_data[961]``, the first flop of its chain,
21.4 ps too early. The input delay counts from the unit's mean arrival
(193.6 ps at FF), while that flop sees the clock at 223.9 ps. At SS the
partitions' registers average 323 ps against 269 ps for the top's, and
that offset takes most of the 80 ps of skew.

An earlier run on the placed top before its tree (``9_dpl.def``) read a
clock insertion of 3.9 ns and setup of -2.2 ns from a clock net that
drives every register. It showed only that the scripts run at full size,
in 5 to 8 minutes a session.

Four-state reset check
----------------------

``make xcheck`` failed on the current RTL. From the first sample after
reset on, ``row_pass`` is unknown while every other control output is
known.

::

  XCHECK unknown control output idle at 120000: 000000000xx01001
  XCHECK 200 samples, 200 unknown

``row_pass`` follows ``piece_pass`` of the issue stage through the row
control's three registers. ``piece_pass`` has no reset and loads ``x_pass``
at every edge, so the row control shifts an unknown in as soon as its own
reset ends. The RTL was not changed here.

Not run
-------

Flat timing and the clock check have not run with the top's own SPEF, and
the IR split has no figure at either level. The check that fails on
unannotated drivers when a top SPEF is given was never exercised, because
no top SPEF exists yet.
