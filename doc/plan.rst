Loei-LVX plan
=============

Loei-LVX is the list-explode and positional-zip unit of a columnar query
accelerator. It runs SQL lateral-view explode and posexplode over Arrow list
columns and zips up to three lists by position, padding the shorter lists with
nulls. It is built in ASAP7 for 1.06 GHz at the slow corner (SS, 0.63 V,
100 C) as one top level, ``lvx_top``, and four copies of one hardened
partition, ``lvx_gather`` (``u_gather0`` to ``u_gather3``, lanes 0 to 3 from
west to east). The top makes every decision. The partitions store column
tiles and return rows at the indices and times that the top gives them.

What is seen at the ports and registers is in the interface document. This
plan explains how the unit is built.

Pipeline
--------

A beat is one decision of eight output slots. It passes these stages, each
ending in a register:

=====  ==============  =====================================================
Stage  Where           Work
=====  ==============  =====================================================
I0     top             the assigner (or, in a replayed pass, the replay
                       reader) registers the beat: for each slot its queue
                       entry and position
I1a    top             expansion: per lane and slot, the 10-bit index, null
                       flag and tile step; per lane the first tile and the
                       bank conflicts
I1b    top             issue: conflict split, residency wait and
                       ``row_stop``; the slot bus register next to the lanes
I2     partition       slot register at the inner edge
I3     partition       bank select and validity read; the banks sample the
                       address
I4     partition       bank read, crossbar, output register at the north
                       edge
=====  ==============  =====================================================

The output register loads five edges after the I0 register, so rows reach
the pins six cycles after issue, one inside the limit of seven. The top's row
control (``row_valid``, ``row_mask``, ``row_last``, ``row_pass``) follows the
I1b register through three more registers and leaves with the rows.

Expansion has two stages because the per-slot arithmetic (a 32-bit add and
compare for every slot, list and lane) and the split decision do not fit one
cycle together. I1b stalls I0 and I1a while it waits.

Top units
---------

Reset and register port
~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` goes through a two-flop reset synchronizer in ``clk``. Its output
drives reset registers, one for the top and one next to each lane, that are
the synchronous reset of every other ``clk`` flop of the top and of the
partitions (``rst_n`` of ``lvx_gather``). These registers also clear with
the pin, and they gate the port outputs that a reset must clear at once
(``off_ready``, ``ld_tready``, ``ld_want``, ``row_valid``, and in each
partition ``row_data`` and ``row_null``), so the outputs fall with the pin
and the flops behind them reset at the next edge. ``reg_rst_n`` has its own
synchronizer in ``reg_clk``.

The bridge holds ``reg_addr``, ``reg_we`` and ``reg_wdata`` in ``reg_clk``
flops and raises a forwarded request. The core side synchronizes it, performs
the access once, and raises its acknowledge with the read data held. The
bridge withdraws the request as soon as it sees the acknowledge, raises
``reg_ack`` and waits for ``reg_req`` and the core's acknowledge to fall.
The bridge takes the core as running while a second synchronizer of
``rst_n``, in ``reg_clk``, is released and a synchronized copy of the core's
"out of reset" flag is high. The synchronizer clears with the pin, so no
request starts or completes from then on, and a forwarded request is
cancelled as the interface document says. ``reg_ack`` is gated by both
resets' ``reg_clk`` synchronizers.

Offsets, rings and the length unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each list has a staging register that holds one beat. In pass 0 every beat is
written to its list's ring, two 128-bit words a beat at word ``offset
index / 4`` (mod 256), while the length unit works through it.

The length unit takes four parents a cycle, half a staging beat, once the
staging registers of all configured lists hold the same group. For each list
it has the last offset of the previous half. It checks that no offset falls
below the previous one; a half that has such an offset is clamped in place,
one offset a cycle, and sets ``OFFSET_ERR``. In the normal case the lengths
are plain differences, parents of count 0 are dropped, and up to four entries
are pushed into the queue in that cycle.

A beat holds eight parents. While the length unit does not wait for queue
space, a long-count register or a clamped half, it uses one beat of each
configured list every two cycles, and the port takes at least one beat every
two cycles. That keeps up with a job of one list, because list 1's register
stages a second beat, which moves into list 0 as list 0 empties. With two
or three lists the length unit waits for the port.

The count rule lives in one place, the comparison right after the lengths.
For each parent it compares the configured lists' lengths at full width and
selects the largest as ``count``. The same comparison gives the drop test
(no configured list has an element) and the 1-to-9 thermometer code that the
assigner loads (bit t-1 set when some list has t or more elements). The
shortest-list rule of the planned zip change selects the smallest instead,
drops a parent when any configured list is empty, and needs every list to
have t or more elements for bit t-1. It adds a control bit and its job copy
and touches nothing after this comparison.

A queue entry is ``{parent[15:0], count[4:0], start0[30:0], start1[30:0],
start2[30:0], length0[4:0], length1[4:0], length2[4:0]}``. Starts count from
the list's first offset, and lengths are clamped to 16. The 5-bit count holds
1 to 30 as they are, and 31 for any count of 31 or more. Such a long entry
has its full 31-bit count in one of two long-count registers, taken in push
order. The length unit pushes at most one long parent a cycle, and only when
a long-count register is free. Whether a parent may be long is found from its
offsets without the subtraction (they differ above bit 4, or are 0 and 31
below it), so that this limit does not wait for the lengths. Only the first
such parent of a cycle can be pushed as long, so the full-width comparison
is made for that parent alone. A register is freed at the edge where the
head moves past its entry, and the length unit may push into it in the next
cycle. Two are enough for back-to-back long parents. A long parent that
starts inside the beat that finishes its predecessor has at least 24 rows
left, so it stays the head for three more beats, and the parent after it is
pushed and visible within two cycles of the register being freed.

A slot of list i is null when its row reaches the next entry's start, or,
for the newest entry, the length unit's tail. The tail is the start of the
first parent of the current half that has not been pushed, dropped parents
included, so it stays right while a half is pushed in parts, whether for
lack of queue space or of a long-count register. Under the
longest-list rule every dropped parent has empty lists, so that bound is the
list's own end. Under the shortest-list rule no row is ever null, because
every position is below the count and so below every length, and dropped
parents only move the next start further out. The bound therefore holds
under both rules. The rows that the head still owes are taken from its count
alone, never from the list ends, since those overstate it under the
shortest-list rule.

The queue's entries load through clock gates. Every free entry within reach
of the four push ports loads in every cycle, pushed or not, so the gates
follow the tail and the registered free count and never wait for the length
unit. A free entry is read by nothing until it is pushed.

In a replayed pass the length unit reads the rings from word 0, one word of
each list a cycle, into the staging registers, and pushes the same entries
again.

Slot assigner
~~~~~~~~~~~~~

The assigner sees the eight entries from the queue head. The head's count is
replaced by the rows it still owes. Counts are clamped to 8 and summed with
saturating prefix sums; slot s goes to the first entry whose prefix sum
exceeds s. Clamped counts are stored with each entry at push time, so the
loop works on 4-bit values. The head's full count (its 5-bit count, or its
long-count register) less the head's position is formed a cycle ahead,
clamped and registered beside the loop, as are the per-list rows left that
give the head's nulls.

A beat is issued only when the queue holds a row after it, or when the
length unit has passed the job's last parent. So a beat is short only at the
end of a pass, and ``row_last`` goes on a beat that carries rows whenever
the pass has any. The queue holds more entries than the window, so a window
full of one-row parents still sees the next one.

Queue depth and short parents
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue has ten entries. A beat holds its entries in place until it
leaves I0, because expansion reads their starts and parents there. With
one-row parents a beat takes eight entries and needs a ninth to know that a
row follows, so while it sits in I0 only one entry is free. The space it
frees reaches the length unit a cycle after it leaves I0, the pushed entries
reach the assigner a cycle after the push, and a half that does not fit is
pushed in two parts. A cycle trace of the ``rates`` run (runs of 32 one-row
parents then 32 seven-row parents) shows one beat every five cycles through
the one-row runs, 1.6 parents a cycle, and 5.46 rows a cycle overall.

The length unit's width is not the limit. Eight one-row parents a cycle
would need about 21 entries (eight held by I0, nine in the window, four
being pushed), and at 160 flops an entry that is about 1,700 flops more
than the top's chains hold. The changes tried against this limit, and their
figures, are in the design review under DR-18.

Flop budget
~~~~~~~~~~~

The top's chains 0 to 10 hold at most 4,400 ``clk`` flops, and the zip
change needs two places in them (the control bit and its job copy). The
synthesis before the full counts had 4,369. The changes count as follows.

==================================================  =====
Change                                              Flops
==================================================  =====
two long-count registers                            +62
their pointers and occupancy                        +4
rows the head still owes, registered                +5
5-bit queue counts instead of 6                     -10
core side of the register bridge reads the held     -21
request fields
first-tile register keeps only the bits a tile      -15
number can set
replay fetch flags follow from its index            -2
a top bit of the lists' base offsets, which         +1
synthesis now keeps
the top bits of the three base offsets, which       -3
nothing reads, removed by synthesis at high effort
==================================================  =====

Synthesis of the result gave 4,393 at medium effort (run 15) and 4,390 at
the high effort that the top now takes (run 17). With the count rule's
signals kept as nets for the zip-rule ECO it gives 4,391 (run 19), because
synthesis then keeps one more top bit of a list's base offset, which leaves
nine places.

Replay
~~~~~~

In pass 0 of a multi-pass job every beat writes a 128-bit record as it moves
from I0 to I1a, so that the write never meets a replay read on the single
port:
for each slot a valid bit and the parent index (15 bits). Records 0 to 255
go to replay buffer 0 and 256 to 511 to buffer 1. In later passes the replay
reader reads the records in order and forms the same I0 beat. Positions come
from a counter that restarts when the parent changes. The queue is refilled
from the rings, so starts and nulls are computed as in pass 0.

Expansion and issue
~~~~~~~~~~~~~~~~~~~

For each lane the expansion stage forms, per slot, the row (parent index or
child row) and from it the bank, the word and the tile. The lane's buffer for
tile t of the pass is ``(t + parity) mod 2``, where ``parity`` is the parity
of the lane's number for the pass's first tile (see the tile manager). Rows in a lane never decrease
along the slots, so the first non-null slot has the lane's first tile T0.
Each slot gets a tile step of 0, 1 or "far" (2 or more).

The issue stage splits before the first slot that has a far step or needs a
bank that an earlier slot of the piece reads at another word, in any gather
lane. It issues a piece only when every row of it is written, and holds
while ``row_stop`` (registered) is high.

The rest of a split is examined again with its own first tiles. A beat
with a far slot is cut in the expansion stage, before its first far slot
or before an earlier bank conflict, whichever comes first, and the rest
stays in I0 to be expanded again. A beat with no far slot is split at its
conflicts in the issue stage, one piece a cycle, since its rest can't leave
the first piece's two tiles. For example, slots in tile 0 (bank 0), tile 1
(bank 0) and tile 2 give the pieces 0x01 and then the rest, whose first
tile is 1.

Tile manager
~~~~~~~~~~~~

Each lane numbers its tiles from reset, across passes and jobs, and tile q
lives in buffer ``q mod 2``. The manager keeps the number of tiles started
and released, the rows written into the tile being loaded, and the number of
the first tile of each pass. A tile is released when no row that a beat not
yet issued may need lies in it: the lowest tile that the waiting piece at
I1b needs in that lane, or the tile of the last issued row, or every tile of
the pass once the pass has issued its last beat. ``ld_want`` is set when the
next tile is known to exist and fewer than two tiles are held. A beat
accepted at edge t writes its rows at t+1 and t+2, and the issue stage may
let slots read them from the I1b register loaded at edge t+1. A buffer is
released at the edge after the last piece that reads it has entered the I1b
register; the reads then reach the banks before the first write of the next
tile.

Size
----

The requirements estimate about 21,000 cells for a partition and 19,000 for
the top. With ``TILE_ROWS`` at 512, the top of its range, synthesis gives
the counts below (run 19, commit 149a515; the top at high effort, which
gave 52,711 cells and 4,393 ``clk`` flops at medium effort in run 15, and
50,562 cells and 4,390 flops in run 17 before the count rule's signals were
kept as nets). We take them as the corrected planned size. Neither level is
padded or cut.

============  ========  =========  ===============================
Level         Estimate  Synthesis  Flops
============  ========  =========  ===============================
lvx_gather    21,000    10,911     2,842
lvx_top       19,000    51,743     4,391 in ``clk``, 46 in ``reg_clk``
============  ========  =========  ===============================

The partition keeps its tiles in the eight bank macros, so its cells are
the load register, the 1,024 validity flops, the slot registers and the 8x8
crossbar of 64-bit rows. The top holds most of the design's registers and
arithmetic: the offset staging (768 flops), the queue (1,290 flops, read by
absolute index from ten entries), and in expansion and issue the 31-bit rows
of eight slots in four lanes with their tile and bank compares. We have not
broken the top's count down by unit. Layout then adds the load-bus
repeaters, port buffers, the clock tree and hold cells, about 74,000 cells
in the top after the clock tree (run 17).

Partition
---------

A lane captures the load bus at ``ld_sel`` into a clock-gated register of 16
rows with their validity bits, buffer and beat number, and writes it as
eight rows a cycle over the next two cycles, one row into each bank. The
validity bits are flops, 128 per bank. The slot register at the inner edge
gives, per bank, the word of the slot that reads it. The banks sample their
addresses at I3, when the validity bits of the read words are registered
too. At I4 an 8x8 crossbar of 64-bit rows picks each slot's bank, adds the
position for position mode, forces nulls to 0 and loads the output register.
