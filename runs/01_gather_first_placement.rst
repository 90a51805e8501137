Run 01: bringing up the partition's flow
========================================

The partition was taken through every stage of the layout flow, from the
floorplan to the timing report at SS. The netlist came from the synthesis
script in ``tools/`` on the partition RTL of commit 3be175d, run in a scratch
folder because ``rtl/files.f`` did not exist yet, so ``make synth-gather`` could
not make it. The SDC was ``sdc/lvx_gather.func.sdc`` as it stood at the time,
with the rows and chain outputs budgeted at 570 ps.

Four stages failed or gave a wrong result on the first tries. Each was
mended in the flow, and the figures below are those of the last, clean run
on that netlist (``make place-gather`` from an empty build folder). Run 02
repeats it on the netlist that ``make synth-gather`` makes.

What failed
-----------

The power grid stopped because the bank grid's halo overlapped rows that
were still whole. Rows are cut around the macros by the tap stage, so the taps
now come before the grid.

The scan swap refused to swap a flop for its twin, because the twin has two
more pins. Each flop is now rebuilt as its twin with the same name, and D,
CLK and QN move across. A flop with only Q (``DFFHQx4``, barred in synthesis
but handled in case one comes through) gets an inverter after the twin's QN;
that path was tried on a hand-written netlist of two flops.

The trial route found 761 bank pins with no access point. All of them were on
the flipped banks (MX and R180). A flipped bank's pins land half an M4 pitch
off the tracks when the bank sits on the 2.16 um grid, so the north banks are
now placed 0.024 um higher.

============================  ==============  ==============
Figure                        Before          After
============================  ==============  ==============
bank pins without access      761             0
north bank row, y (um)        63.840          63.864
============================  ==============  ==============

The floorplan check first reported every chain as broken. Repair buffers sit
between some flops and the next scan input, so the check now follows
buffers and inverters along a chain. It also reported 190 cells inside the
banks' keep-outs on the DEF after global placement, whose cells are not yet
on their rows. Keep-outs are now judged by the rows until the cells are
legalized, and by the cells after that.

Figures
-------

===============================  ===================================
Figure                           Value
===============================  ===================================
netlist cells, flops             10,909, 2,842
netlist cell area                1,626.6 um2
scan twins' extra area           207.2 um2
bank area (8 banks)              2,247.2 um2
die                              63.126 x 126.240 um
core                             60.966 x 123.930 um
utilization at the floorplan     54.0%
channels (west, east)            13.78, 13.75 um
rows, taps and end caps          716, 1,638
pins south, north, east          1,047, 520, 149
cells after placement            12,058 (taps left out)
cell area after placement        1,928.2 um2
placed utilization               55.9% (taps and banks included)
WNS, TNS at SS                   +86.0 ps, 0
worst hold at SS, ideal clock    -7.4 ps
SLVT, LVT share of cells         0.4%, 30.4%
global route overflow            0 (trial route, not kept)
placement faults                 0
chains                           12 of 236 or 237 flops
===============================  ===================================

The floorplan check (``make check-floorplan-gather``) met every target. The
early sign-off run on ``9_dpl.def`` passed its placement (taps), exceptions,
constrained and sdc checks.

Worst paths at SS
-----------------

::

  inputs to registers    rst_n -> u_xbar.row_data[202] (D)       +86.0 ps
  registers to registers u_select.index[72] -> u_select.pick_valid[5] +90.2 ps
  registers to outputs   u_load.capture_beat[3] -> row_data[232] +109.8 ps

The reset path is the worst: ``rst_n`` arrives 400 ps into the cycle and
fans out to the 520 output flops through a buffer tree. The worst path
between registers is the validity read at I3, from a slot index through the
128-to-1 select of a bank's validity flops, with 16 cells in a row. Nothing
needs an RTL change at this stage.

Not checked
-----------

The clock is ideal, so hold is not meaningful yet: the load bus has no
minimum input delay and misses hold by 7.4 ps before any clock tree. The
global route of the timing stage overflowed nowhere. A trial detailed route,
run once by hand and not part of the flow, left about 1,975 markers, most of
them within 2 um of x = 39.9 um, the pin edge of the middle banks in the east
channel. Routing is a later stage and was not run.
