Layout runs
===========

Timing is at SS after detailed placement, with ideal clocks, 5% OCV and
30 ps of setup uncertainty. Hold is read the same way and means little
before the clock tree. Overflow counts the places where the trial global
route of the timing stage overflowed. DRC counts the faults of the
placement check, since nothing is routed yet. Area is the cell area after
placement, taps and macros left out.

===  ==========  =============  ========  ========  =========  ========  ===  ==========
Run  Level       Stage reached  WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Area (um2)
===  ==========  =============  ========  ========  =========  ========  ===  ==========
01   lvx_gather  timing report  +86.0     0         -7.4       0         0    1,928.2
02   lvx_gather  timing report  +65.0     0         -7.4       0         0    1,924.5
03   lvx_top     timing report  n/a       n/a       n/a        421       0    2,524.3
04   lvx_top     scan stitch    -364.8    -247.9    -5.8       0         0    8,581.9
05   lvx_gather  timing report  +95.1     0         -7.4       0         0    1,960.7
06   lvx_gather  clock tree     +35.2     0         +6.2       n/a       0    2,123.5
07   lvx_gather  fill           +65.1     0         +9.2       0         0    2,163.1
08   lvx_gather  sign-off       +71.2     0         +4.4       0         0    2,163.1
09   lvx_top     fill           -264.1    -81.9     -2.6       0         2    8,877.5
10   lvx_top     sign-off       -267.6    -54.9     -1.5       n/a       0    8,877.5
11   lvx_top     timing report  -42.1     -0.6      -5.4       1         0    10,084.4
12   lvx_top     ECO, final     +4.7      0         +0.7       0         2    10,225.8
13   lvx_top     sign-off       +15.4     0         +10.6      n/a       0    10,225.8
14   lvx_top     sign-off       +15.4     0         +10.6      n/a       0    10,225.8
15   lvx_top     global route   -148.0    -44.5     +26.0      11,486    n/a  10,143.1
16   lvx_top     sign-off       +15.4     0         +10.6      n/a       0    n/a
17   lvx_top     global route   -29.1     -1.0      +6.6       0         n/a  9,584.9
19   lvx_top     sign-off       +16.6     0         +10.0      n/a       0    9,638.1
20   lvx_top     ECO, final     -375.0    n/a       +8.2       n/a       2    n/a
21   lvx_top     sign-off       +4.5      0         +10.0      n/a       2    9,768.8
21z  lvx_top     ECO, final     -118.0    n/a       +10.4      n/a       2    n/a
22   lvx_top     sign-off       +11.4     0         +10.5      n/a       2    9,769.7
22z  lvx_top     ECO, sign-off  -3.2      -0.003    +10.5      n/a       2    n/a
23   lvx_gather  sign-off       +71.2     0         +4.4       n/a       0    2,163.1
23   lvx_top     sign-off       +11.4     0         +10.5      n/a       0    9,769.7
23z  lvx_top     ECO, sign-off  +3.1      0         +10.5      n/a       2    n/a
18   lvx_gather  sign-off       +71.2     0         +4.4       n/a       0    2,163.1
18   lvx_top     sign-off       +6.5      0         +10.3      n/a       0    9,778.1
24   lvx_gather  sign-off       +82.9     0         +9.2       n/a       0    2,199.8
24   lvx_top     ECO, final     -16.3     -0.307    +2.1       n/a       2    n/a
24   lvx_top     sign-off       +3.9      0         +10.3      n/a       2    9,787.6
24z  lvx_top     ECO, final     -28.3     n/a       +3.4       n/a       2    n/a
25   lvx_gather  sign-off       +82.9     0         +9.2       n/a       0    2,199.8
25   lvx_top     sign-off       +3.9      0         +10.3      n/a       2    9,787.6
25z  lvx_top     ECO, sign-off  -19.1     -0.310    +10.3      n/a       2    n/a
25b  lvx_top     sign-off       -0.7      -0.001    +10.3      0         n/a  n/a
26z  lvx_top     ECO, sign-off  -19.1     -0.310    +10.3      n/a       2    n/a
26a  lvx_top     ECO, final     -20.8     -0.251    +3.4       n/a       2    n/a
26b  lvx_top     global route   -88.3     -17.805   +2.4       n/a       n/a  n/a
28a  lvx_top     sign-off       -2.0      -0.004    +10.5      n/a       2    10,030.8
28b  lvx_top     sign-off       +12.2     0         +10.5      n/a       2    n/a
28   lvx_gather  sign-off       +82.9     0         +9.2       n/a       0    2,199.8
28   lvx_top     sign-off       +12.6     0         +10.5      n/a       2    10,030.2
28z  lvx_top     ECO, sign-off  -16.7     -0.755    +10.5      n/a       2    n/a
29a  lvx_top     ECO, final     -2.7      -0.005    +10.1      n/a       2    9,903.6
29b  lvx_top     ECO, final     -19.8     n/a       n/a        n/a       111  n/a
29d  lvx_top     ECO, final     -18.4     n/a       n/a        n/a       2    n/a
29g  lvx_top     ECO, final     -25.6     n/a       n/a        n/a       2    n/a
29   lvx_gather  sign-off       +50.5     0         +1.3       n/a       0    2,181.1
29   lvx_top     sign-off       -12.3     -0.020    +10.1      n/a       2    9,764.8
29z  lvx_top     ECO, sign-off  -17.8     -0.122    +10.1      n/a       2    9,789.8
30a  lvx_top     ECO, final     -18.5     -0.128    n/a        n/a       n/a  n/a
30b  lvx_top     ECO, final     -18.5     -0.117    n/a        n/a       n/a  n/a
30c  lvx_top     ECO, final     -21.4     -0.620    n/a        n/a       n/a  n/a
30d  lvx_top     ECO, final     -10.1     -0.046    +10.5      n/a       2    n/a
30   lvx_top     sign-off       +4.4      0         +10.1      n/a       2    9,765.9
30z  lvx_top     ECO, sign-off  -18.1     -0.085    +10.1      n/a       2    9,790.9
===  ==========  =============  ========  ========  =========  ========  ===  ==========

From run 06 on the clock tree stands. Hold is then the worst at SS and FF,
and from run 08 in both modes. Run 06 is timed by the placement estimate,
run 07 on extracted wires after routing, and run 08 by sign-off. Overflow
counts gcell edges with more wires than tracks, and DRC the router's markers
(run 07) and those of the kit's deck (run 08).

Run 09 is timed on extracted wires at SS, and its hold is the worst at SS
and FF. Its overflow is the global router's count of gcell edges short of
tracks, and its DRC the router's markers. Its detailed route ran from a
scratch copy of the settings that lifts the gate of -50 ps on the global
route's WNS.

Run 10's WNS is the worst of both modes (a port to port path in shift mode),
its TNS that of the functional mode at SS, and its DRC the kit's deck on the
windows it ran on.

Run 03 placed a stand-in netlist, so its timing is left out. Run 04 stopped
at the scan stitch on the chain limit; its timing comes from the stages run
by hand after it, with the limit lifted in a scratch copy of the settings.

Run 11 is the committed placement of that run's trials. Run 12's figures
are the final report's after the ECO stage, on extracted wires, and those of
runs 13 and 14 the functional mode's at sign-off (the shift mode's pin-to-pin miss is left
out, see the run).

Run 15 is the full-count RTL's top at the flow's gate before detailed
routing, with the clock tree in place; its area is the cell area after the
tree. Run 16 is a sign-off of run 14's RTL with the new shift budgets.
Run 17 is the committed flow's top (row S3 of its record) at the same gate;
its overflow counts gcell edges short of free tracks, and its area is the
cell area after the tree. Run 18 is ``make signoff`` of the final RTL; the
top's area there is the flow's final report's.
Run 19 is the ECO-ready base (count rule's signals kept as nets) through
sign-off. Run 20 is the first zip-rule ECO on run 19's routed top, read from
the flow's own final report after repair; it is not signed off. Run 21 is
the base with each list's terms kept (pass 3 of its record), timed by
sign-off's slack check alone, with the router's markers and the flow's
final cell area; 21z is the zip-rule ECO on it, from the flow's final
report after repair. Run 22 is the base whose length unit passes dropped
parents, timed by sign-off's slack check alone; 22z is the zip-rule ECO on
it as committed (sizing on extracted wires), timed by sign-off's slack check
alone. Run 23 is ``make signoff`` from a clean checkout, whose layouts are
run 22's; its DRC is the kit's deck. 23z is the ECO with the masked tests,
timed by sign-off's slack check run with 13 more of its checks, and its
DRC column the router's markers. Run 24 is the base with the reset, bridge,
split and four-state repairs: the partition by its whole sign-off, the
top's first try by the flow's final report (hold at FF), and the kept try
with early clocks by sign-off's slack check, with the router's markers and
the flow's final cell area; 24z is the zip-rule ECO on it, from the flow's
final report.
Run 25 is ``make signoff`` from a clean checkout of commit d0fab72, whose
layouts are run 24's bit for bit: the partition by its whole sign-off, the
top by the slack check of its whole sign-off, with the router's markers and
the flow's final cell area; 25z is the ECO on it by sign-off's slack check
run in a group of its checks. 25b is the top on a partition at the frozen
area (attempt B of run 25), by sign-off's slack check alone, its register
paths only; its overflow is the global route's.
Run 26 signs off run 25's databases again: 26z is the ECO of 25z by its
whole sign-off. 26a and 26b are tries at the ECO's setup miss that were
not kept: 26a is the ECO stage with a round of buffers on the paths that
still miss, by the stage's final report, and 26b the base with 60 ps of
setup uncertainty on the registers behind the rule's gates in its repair
stages, by its global route's report, where the detailed-route gate
stopped it.
Run 28 is the base with the register bridge's held acknowledge repaired:
28a and 28b are the top's first two layouts, by sign-off's slack check
(28a's with the router's markers and the flow's final cell area; 28b's
whole sign-off was stopped after it failed the electrical check on one
slew). Run 28's partition is run 25's layout signed off again, and its top
and 28z, the zip-rule ECO on it, were signed off in the patched copy.
Run 29 lays both levels out again for the misses of runs 24 to 28. Its
tries are read from the flow's final report (29a, the first layout, on run
28's synthesis and grid; 29b, M5 straps of 0.216 um, with the router's
markers; 29d, the synthesis with the static selects' multicycle paths on
the old grid; 29g, that synthesis with M5 pairs every 2.16 um). Run 29's
partition is signed off whole, its top and 29z by sign-off's slack check
in a group of their checks, with the router's markers and sign-off's cell
area.
Run 30 changes only the top's ECO stage on run 29's routed top: 30a to 30d
are its tries, read from the flow's final report (the router's markers
were read for 30d alone), and 30, try 30d, is read from the top's
whole sign-off with the router's markers of the flow's ECO stage. 30z, the
ECO on it, is read from sign-off's slack check run in a group of its
checks.

