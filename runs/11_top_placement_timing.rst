Run 11: the top's placed timing
===============================

Run 09 placed the top at -64.5 ps against the -47 ps that placement must
reach. We read the failing ends of that placement and of each trial below
(``report_checks -format end`` under -25 ps, grouped by register), fixed
each group at its cause and placed again. Every trial ran the stages of
``make place-top`` from a scratch folder, at 4 threads.

Causes
------

``u_tiles.tile_rel`` (-64.5 ps). The rebased tile number subtracted the
issue pass's tile count, which the lane's mode selected from four counts
first, so the mode lookup and a 24-bit subtraction ran in series. The
tile manager now subtracts each of the four counts and lets the mode pick
the result. The same shape held ``u_tiles.want`` (-54.4 ps in trial 4),
whose compares of the load pass's count now run beside the mode lookup.

``u_assigner.left_before`` (-62.3 ps, and -47.8 ps in trial 2). The rows
that the newest entry has left were the length unit's tail, itself
``lower - base``, minus the head's start and position: two carry chains in
series from ``stage_head``. The assigner now takes ``lower`` and ``base``
and forms the four terms in one sum, and puts back the part that the cut of
the tail to 31 bits removes, which needs only the top bits of
``lower - base``. The two forms gave the same value on 20 million random and
corner inputs in a scratch simulation, and differed as soon as the sign of
the correction was flipped.

``ld_tready`` (-69.5 ps in trial 1). The output is a mux of the four lane
busy flops selected by ``ld_tdest``, with about 250 ps from pin to pin. The
placer had put the flops and the mux next to the partitions' channel at
x = 70 um, 80 um from the pins. The tile manager now keeps a copy of the
busy flops for the mux alone, and placement keeps that copy and the mux in
an 8 by 4 um region at the ``ld_tready`` pin. The pin-to-pin path then had
+82 ps. The copy's own input path is long instead (-65.5 ps in trial 3r).

Channels between partitions. The tile manager's lanes were placed in the
9 um channels between the outer partitions, beside the partitions' load
pins, and the issue stage and assigner in the column read their beats over
seven buffers (270 ps). Placement now fills those channels to 10% at most
during global placement, as it already did for the band under the
partitions. The lanes then stood at the column's west edge.

Repair. The repair after legalization aims 20 ps past the clock, and
synthesis of the top builds for 80 ps of setup uncertainty instead of the
SDC's 30. Each cost some SLVT and gained 10 to 20 ps.

Trials
------

=====  =============================================  ========  ========  ======
Trial  Change                                         WNS (ps)  TNS (ns)  SLVT
=====  =============================================  ========  ========  ======
09     run 09's placement                             -64.5     -7.07     25.9%
1      tile_rel subtracted before the mode lookup     -69.5     -0.61     25.5%
2      and the copy of the busy flops                 -47.8     -0.44     24.3%
3      and the tail in one sum                        -74.1     -5.36     27.1%
3r     and the handshake region                       -65.5     -8.88     28.2%
3c     and the channels at 10%                        -56.4     -4.48     22.9%
4      and the want compares beside the lookup        -54.4     -4.60     27.1%
4m     and the repair margin of 20 ps                 -38.0     -2.38     31.6%
5      and synthesis at 80 ps of uncertainty          -42.1     -0.57     28.4%
=====  =============================================  ========  ========  ======

Each change to the RTL or to synthesis also draws the netlist anew, which
moves the worst slack by up to about 30 ps either way (trials 2 and 3
differ by one RTL change on a path that was not critical). The table is
therefore read by the groups of ends, not by the worst figure alone. Trial 5
is what ``make place-top`` builds on the committed RTL and settings, and its
worst ends are those of ``u_assigner.staged`` and ``u_tiles.want``.

SLVT rose to 28.4% of the cells at placement, and the clock tree adds more.
Banning SLVT buffers and inverters from every repair (a trial from trial 5)
gave 9.9% SLVT but -117 ps, so SLVT is to be traded for slack after
routing, where paths with slack to spare are known.

Not done here: the trials were judged at placement alone. The routed
timing of trial 5 is in run 12.
