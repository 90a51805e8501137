Loei-LVX interface
==================

Loei-LVX turns Arrow-style list columns into rows. A job names up to three
list columns (lists 0 to 2) that share one parent column. Every parent gives
as many output rows as its longest configured list has elements, and every
output row has four columns, one for each gather lane. This document gives
what is seen at the ports and registers of ``lvx_top`` and of the partition
``lvx_gather``, closely enough to build a checker from it.

Clocks and resets
-----------------

=============  =========================================================
Signal         Rule
=============  =========================================================
``clk``        core clock, 943 ps (1.06 GHz); 10 ns in scan shift
``reg_clk``    register port clock, 10 ns, asynchronous to ``clk``
``rst_n``      core reset, active low, asserted asynchronously
``reg_rst_n``  register port reset, active low, asserted asynchronously
=============  =========================================================

``rst_n`` must stay low for at least 80 ns, which is 85 ``clk`` cycles and
8 ``reg_clk`` cycles, with both clocks running. ``reg_rst_n`` must stay low
for at least 4 ``reg_clk`` cycles (40 ns). Each reset is synchronized in its
own domain, so the logic behind it leaves reset 2 to 3 cycles of that clock
after the pin rises.

While ``rst_n`` is low, and until the core has left reset, ``off_ready``,
``ld_tready``, ``ld_want`` and ``row_valid`` are 0. A core reset alone ends
the running job, returns every register to its reset value and empties the
tile buffers. The decoder and the column writer share ``rst_n``, so they
restart with the unit. A register reset alone leaves the job running and
the registers unchanged. It only clears the register port bridge.

The 80 ns minimum covers the register handshake. The bridge samples the
core's state once per ``reg_clk`` cycle, and it must see a core reset and
withdraw its forwarded request before the core leaves reset. With the
shorter reset of 16 ``clk`` cycles a request could still be pending when the
core restarted, and the core would then perform it a second time on default
registers.

Modes
-----

In functional mode ``scan_en`` is 0. In shift mode both clocks run at 10 ns
and ``scan_en`` is 1. The top's own flops form chains 0 to 11 and each
partition 12 more, 60 in all (``scan_in[59:0]``, ``scan_out[59:0]``). Chain
11 holds the ``reg_clk`` flops and chains 0 to 10 the top's ``clk`` flops.
Chains 12+12k to 23+12k belong to ``u_gather<k>``.
A chain holds at most 400 flops. Scan flops of ASAP7 have an inverted
output, so a chain may invert its data. The scan test script gives the
polarity of each chain.

Register port
-------------

=============  =====  ==========================================
Signal         Dir    Meaning
=============  =====  ==========================================
``reg_req``    in     request, held high until ``reg_ack`` rises
``reg_we``     in     1 for a write
``reg_addr``   in     byte address [7:0], word aligned
``reg_wdata``  in     write data [31:0]
``reg_ack``    out    acknowledge
``reg_rdata``  out    read data [31:0], valid while ``reg_ack`` is high
=============  =====  ==========================================

The handshake is four-phase on ``reg_clk``. The host raises ``reg_req`` with
address, direction and data stable, the unit raises ``reg_ack`` once the
access is done, the host lowers ``reg_req``, and the unit lowers
``reg_ack``. A new request may start only after ``reg_ack`` has fallen. Each
access is done exactly once in the ``clk`` domain, between the rise of
``reg_req`` and the rise of ``reg_ack``. An access takes at most 6
``reg_clk`` cycles from the rise of ``reg_req`` to the rise of ``reg_ack``,
once both domains have left reset and the bridge has seen the core running.

Resets during a transfer:

* While either domain is in reset, ``reg_ack`` stays 0 and no new access
  starts.
* A core reset that starts during a transfer cancels it. The core's state is
  reset anyway, so the access has no effect that outlives the reset, whether
  or not it was done before. Once the core has left reset, the bridge
  acknowledges the cancelled request, with read data 0, and the host
  completes the handshake as usual.
* A request raised while the core is in reset waits, and is done once after
  the core has left reset. A request that the bridge has not sampled when
  ``rst_n`` falls (raised less than one ``reg_clk`` cycle before, while the
  bridge is leaving its own reset, or, with a ``clk`` period over two thirds
  of the ``reg_clk`` period, 6.6 ns, while the core is still closing the
  previous access) is either cancelled or done once after the core reset.
* A register reset during a transfer drops the request and the acknowledge.
  A write that the core had already performed stays performed. After the
  reset the bridge forwards no request until it has seen the core's
  acknowledge low, so a request made in the first cycle after the reset
  waits for the old handshake to finish in the core and is then done once.

Registers
---------

Registers are 32 bits. Bits not listed read 0 and ignore writes, and so do
addresses not listed.

=======  ===========  ====  ==============================================
Address  Name         Kind  Fields
=======  ===========  ====  ==============================================
0x00     ``CTRL``     RW    bit 0 ``START`` (write 1 to start a job, reads
                            0); bit 1 reserved for the zip rule, reads 0
0x04     ``STATUS``   RO    bit 0 ``BUSY``, bit 1 ``DONE``, bit 2
                            ``ORDER_ERR``, bit 3 ``OFFSET_ERR``, bit 4
                            ``OVERFLOW``
0x08     ``PARENTS``  RW    [15:0] parent count N of the job
0x0C     ``JOB``      RW    [1:0] list count L (1 to 3), [5:4] pass count
                            minus 1 (1 to 4 passes)
0x10     ``MODE0``    RW    lane modes of pass 0, 4 bits a lane: [3:0] lane
                            0, [7:4] lane 1, [11:8] lane 2, [15:12] lane 3
0x14     ``MODE1``    RW    lane modes of pass 1
0x18     ``MODE2``    RW    lane modes of pass 2
0x1C     ``MODE3``    RW    lane modes of pass 3
0x20     ``BEATS``    RO    [15:0] beats of pass 0 of the last job,
                            counted before splitting, each when its last
                            piece is formed, which can be before it is
                            issued, saturating at 65,535
=======  ===========  ====  ==============================================

Lane modes: 0 ``NONE``, 1 ``PARENT``, 2 ``CHILD0``, 3 ``CHILD1``, 4
``CHILD2``, 5 ``POSITION``. Codes 6 to 15 act as ``NONE``. A ``CHILD`` mode
that names a list at or above L acts as ``NONE``. A list count of 0 acts as 1.

Reset values are 0, except ``JOB``, which resets to 1 (one list, one pass).

Writing 1 to ``START`` while ``BUSY`` is 0 starts a job: ``BUSY`` rises,
``DONE``, ``ORDER_ERR``, ``OFFSET_ERR``, ``OVERFLOW`` and ``BEATS`` clear, and
the job takes a copy of ``PARENTS``, ``JOB`` and ``MODE0`` to ``MODE3``. Later
writes to those registers change the next job, not the running one. A
``START`` while ``BUSY`` is 1 is ignored. When the last beat of the last pass
has been issued and every tile of the job has been taken in and released,
``BUSY`` falls and ``DONE`` rises in the same cycle. Status bits are sticky
until the next start.

A register write and the job's own update of ``STATUS`` or ``BEATS`` never
meet, because those registers are read-only. A read returns the value of the
cycle in which the core performs it.

Offsets
-------

=============  =====  ===================================================
Signal         Dir    Meaning
=============  =====  ===================================================
``off_valid``  in     beat valid
``off_ready``  out    beat accepted when both are high
``off_data``   in     [255:0], eight 32-bit offsets, offset j in
                      [32j+31:32j]
``off_list``   in     [1:0], the list of the beat
``off_last``   in     the beat holds offset N of its list
=============  =====  ===================================================

A job of N parents sends offsets 0 to N of each configured list, eight a
beat, in G = ceil((N+1)/8) groups. Group g holds offsets 8g to 8g+7, and the
beats go list 0, list 1, ... list L-1 of group 0, then of group 1, and so on.
``off_last`` is set on the beats of group G-1 and on no other. Offsets past
N in the last beat are ignored. A job of 0 parents sends one group with
offset 0 alone.

``off_ready`` is 0 while no job is in its first pass, and 0 once all of the
job's offsets are in. A beat whose list or ``off_last`` does not match the
expected order is accepted and dropped, and sets ``ORDER_ERR``. The job then
waits for the expected beat.

Offsets must not decrease. An offset below the largest earlier offset of its
list is replaced by that largest offset and sets ``OFFSET_ERR``, so the
parent before it gets length 0 and child rows never go back. Child rows are
counted from the job's first offset: row r of list i is element
``off_i[0] + r`` of the child column. The child rows of a list in one job
must number fewer than 2^31.

Lengths and rows
----------------

For parent p, ``len_i = off_i[p+1] - off_i[p]`` for each configured list and
``count = max(len_0, ..., len_{L-1})``. A parent of count 0 gives no rows and
is left out. A parent of count c gives rows at positions 0 to c-1, in order.
The rows of the job are the rows of parent 0, then parent 1, and so on.

Row (p, q) of the job has, in the column of lane k, for the lane mode of the
current pass:

==============  ==========================================================
Mode            Column value
==============  ==========================================================
``NONE``        null
``PARENT``      element p of the parent column loaded into lane k
``CHILDi``      null if q >= ``len_i``, else element ``off_i[p] - off_i[0]
                + q`` of the child column loaded into lane k
``POSITION``    q, zero-extended to 64 bits, never null
==============  ==========================================================

A gathered element whose validity bit is 0 is null. A null column has data
0. Lane k's column is the one the decoder sends with ``ld_tdest`` k.

Jobs and passes
---------------

A job of P passes (1 to 4) produces the same sequence of rows in each pass.
Pass p uses the lane modes of ``MODEp``. Each pass ends with exactly one beat
that has ``row_last`` set, and ``row_pass`` gives the pass number on every
beat. Pass p+1 starts issuing only after the last beat of pass p has been
issued. The beats of two passes may differ where a bank conflict splits a
beat in one pass and not in the other, but the sequence of rows, read in beat
order and slot order over the set bits of ``row_mask``, is the same.

A pass with no rows gives one beat with ``row_mask`` 0 and ``row_last`` set.
A job with more than one pass keeps its offsets in the offset rings and its
beats in the replay buffers, so it must have N at most 1,023 and at most 512
beats in pass 0. A multi-pass job with N above 1,023 is not run: ``START``
sets ``OVERFLOW`` and ``DONE`` at once and takes no offsets or tiles. When
pass 0 needs a 513th beat, beat 512 is issued with ``row_last`` set,
``OVERFLOW`` is set, and no later pass gives any beat. The unit still takes
in and drops the remaining offsets and every tile of the job, then sets
``DONE``. The host sizes jobs to stay inside these limits.

Beats are full (eight rows) except the last beat of a pass and the pieces of
a split beat. A beat is held back until the unit knows that more rows follow
it or that the pass ends with it.

Column loads
------------

=============  =====  ===================================================
Signal         Dir    Meaning
=============  =====  ===================================================
``ld_tvalid``  in     beat valid
``ld_tready``  out    beat accepted when both are high
``ld_tdata``   in     [1023:0], sixteen 64-bit rows, row j in
                      [64j+63:64j]
``ld_tuser``   in     [15:0], validity bit of row j in bit j
``ld_tdest``   in     [1:0], the lane
``ld_tlast``   in     last beat of a tile
``ld_want``    out    [3:0], registered, see below
=============  =====  ===================================================

Each lane has two tile buffers of ``TILE_ROWS`` rows (512 in this build).
Tile t of a column holds rows ``t*TILE_ROWS`` to ``(t+1)*TILE_ROWS-1`` and
is sent as ``TILE_ROWS/16`` beats, in row order, the last with ``ld_tlast``.
The last tile of a column may be shorter and ends at the beat with
``ld_tlast``. Rows past the column's end in that beat are ignored.

In each pass, lane k takes the tiles of one column: the parent column for
``PARENT``, ceil(N/``TILE_ROWS``) tiles; the child column of list i for
``CHILDi``, ceil(R_i/``TILE_ROWS``) tiles, where ``R_i = off_i[N] -
off_i[0]``; no tiles for ``NONE`` and ``POSITION``. A column of no rows has
no tiles. The decoder sends each lane's tiles in job order, pass order and
tile order, and the lane fills its buffers alternately across tiles, passes
and jobs.

``ld_want[k]`` is high in a cycle when lane k's next tile is known to exist
and its buffer is free after every beat accepted before that cycle. The
decoder starts a tile for lane k only in such a cycle, and then sends the
rest of that tile without waiting for ``ld_want``. ``ld_tready`` depends on
``ld_tdest`` and not on ``ld_tvalid``: it is high when lane ``ld_tdest`` has a
tile started or ``ld_want`` high, and did not accept a beat in the previous
cycle. A lane takes one beat every two cycles, so the decoder interleaves
lanes beat by beat to use the stream fully. A decoder that sends each tile
whole reaches at most half the load rate. The rate below also needs the
decoder to give the stream to the ``CHILD`` lane in every cycle in which
that lane can take a beat, because that lane must load eight rows a cycle,
its whole write rate.

A tile becomes known to exist when the job has started (``PARENT``), or
when the offsets received so far show rows in it (``CHILDi``). The next pass's
tiles may be loaded while the current pass still issues beats. A buffer is
released when no later beat of the job needs a row in it and the reads
already issued from it have passed the banks. Tiles that no beat reads are
taken in and released all the same, so the decoder never waits on a tile
that the rows skip.

Rows
----

=============  =====  ===================================================
Signal         Dir    Meaning
=============  =====  ===================================================
``row_valid``  out    a beat is present
``row_mask``   out    [7:0], slot s holds a row when bit s is set
``row_data``   out    [2047:0], column c of slot s in [512c+64s+63:512c+64s]
``row_null``   out    [31:0], column c of slot s is null when bit 8c+s is set
``row_last``   out    last beat of a pass
``row_pass``   out    [1:0], pass of the beat
``row_stop``   in     the writer can take no more beats
=============  =====  ===================================================

Rows go in slot order, and the first row of a beat follows the last row of
the beat before. ``row_mask`` may have holes where a beat was split. A slot
whose mask bit is 0, and every slot while ``row_valid`` is 0, has
``row_data`` 0 and ``row_null`` set. ``row_mask``, ``row_last`` and
``row_pass`` carry no meaning while ``row_valid`` is 0, but they are never
unknown after reset. There is no ready signal: the writer
must take every beat with ``row_valid`` set.

``row_stop`` is sampled on each ``clk`` edge. After the first edge at which it
is sampled high, at most 4 beats arrive, and then none until an edge at which
it is sampled low. The writer has room for 8.

Conflicts and ordering
----------------------

The eight slots of a beat read the banks of each lane in one cycle. Bank b
of a lane holds the rows with ``row mod 8 = b`` of both buffers. Where two
slots of a lane need one bank at two different rows, or a slot needs a tile
other than the first tile of its lane in the beat or the one after, the
beat is split before the first such slot. The first piece is issued, and
the rest is examined again in the next cycle. Two slots that read the same
row do not conflict. Pieces keep their slots, so a piece's ``row_mask`` has
the slots that it carries, and only the last piece may carry ``row_last``.

A load and a read of one buffer never meet, because a buffer is offered for
a new tile only after its reads have passed the banks, and a slot is issued
only after the load has written its row. Rows of a beat accepted in cycle t
are readable by slots issued from cycle t+1.

The rate
--------

The peak is one beat a cycle. With lists averaging four or more elements
over every 64 consecutive parents (empty parents included), one ``CHILD``
lane and three ``PARENT`` lanes, a decoder that gives the stream to the
``CHILD`` lane in every cycle in which that lane can take a beat, no bank
conflicts and ``row_stop`` low, the unit gives at least 7.8 rows a cycle over a run of
2,048 beats or more. The average is taken over a window because offsets
arrive at eight a cycle, so a long stretch of empty parents delays the rows
behind it whatever the design.

This revision misses that floor where one-row parents come in runs. The
length unit takes four parents a cycle and the queue holds ten, of which a
beat of one-row parents keeps eight until it leaves the first stage, so such
a run gives about 1.6 parents a cycle. Runs of 32 one-row parents then 32
seven-row parents give 5.46 rows a cycle. A second ``CHILD`` lane needs
more than the load stream carries, and each split costs a cycle.

Partition ports
---------------

``lvx_gather`` is one lane. The top drives it from registers at its inner
edge, except for the load bus, which comes from the top's pins.

=================  =====  ================================================
Signal             Dir    Meaning
=================  =====  ================================================
``clk``            in     core clock
``rst_n``          in     reset, active low, from the top's lane reset
                          register: falls with the top's ``rst_n`` pin,
                          rises at a ``clk`` edge
``ld_sel``         in     capture the load bus at this edge (set by the
                          top for at most one cycle in two)
``ld_wbuf``        in     buffer of the beat
``ld_wbeat``       in     [4:0], beat within the tile
``ld_tdata``       in     [1023:0], from the top's pins
``ld_tuser``       in     [15:0], from the top's pins
``slot_mode``      in     [1:0], 0 none, 1 gather, 2 position
``slot_null``      in     [7:0], slot s reads nothing and returns null
``slot_index``     in     [79:0], 10 bits a slot, see below
``slot_base``      in     [31:0], position base
``row_data``       out    [511:0], slot s in [64s+63:64s]
``row_null``       out    [7:0]
``scan_en``        in     scan enable
``scan_in``        in     [11:0]
``scan_out``       out    [11:0]
=================  =====  ================================================

A beat captured at edge c is written as rows 16w to 16w+7 of buffer
``ld_wbuf`` (w = ``ld_wbeat``) at edge c+1 and rows 16w+8 to 16w+15 at edge
c+2, one row into each bank. In gather mode slot s's index is ``{buffer,
row[8:0]}``: bank ``row[2:0]``, word ``{buffer, row[8:3]}``. In position mode
its value is ``(index[9] ? slot_base : 0) + index[8:0]``. Slots sampled at
edge r read the banks at edge r+1 and leave on ``row_data`` from edge r+2.
A slot is null when ``slot_null`` is set, the mode is none, or the validity
bit of its row is 0. The top never sends two rows of one bank in a beat.
The partition's flops sample ``rst_n`` as a synchronous reset. While it is
low, ``row_data`` is 0 and ``row_null`` all ones, from the moment it falls.
