Protocol models
===============

The tile buffers and the replay records are shared by the tile manager, the
issue stage, the partitions and the decoder, so we check their rules with
two Murphi models before the tile manager's RTL is trusted. The message
model (``model/tiles_msg.m``) treats the decoder, the tile manager, the issue
stage and the banks as parties that exchange events, with no notion of time.
The cycle model (``model/tiles_cycle.m``) follows one lane edge by edge
through the registers of the pipeline, the tile buffers and the replay
buffer. Both run job 0 with two passes followed by job 1 with one pass, so
every lane crosses a pass change and a job change, and its buffer parity
moves with them. ``make model`` builds both with rumur (v2025.02.02) and
runs them, and it fails on an error, a deadlock, a cover never hit or a run
longer than 300 s.

The rules come from the Loei-LVX interface (Column loads, Conflicts and
ordering, Jobs and passes), the Loei-LVX plan (Pipeline, Replay, Expansion
and issue, Tile manager) and the lvx_issue and lvx_tiles rules of the note
Loei-LVX top: internal interfaces.

Message model
-------------

The message model has two lanes with two buffers each. Lane 0 takes up to
three tiles over the run and lane 1 up to two, split over the three passes
in every way, and pass 0 of job 0 may end in an overflow. A tile is two
beats, and a row of the model stands for all rows of one beat.

================  ========================================================
Step              What happens
================  ========================================================
offer             The manager raises ``ld_want`` for the lane's next tile
                  when the tile exists in the running job and fewer than
                  two tiles are held. The decoder holds at most one offer.
beat              The decoder sends a beat and the lane takes it. A tile
                  starts only against an offer, and ``ld_tlast`` marks
                  its second beat.
piece             The issue side chooses the next piece: per lane no row,
                  one row, or one row and the tile before it, never below
                  the last row issued, and whether the piece ends the pass.
issue             The waiting piece leaves for the banks once the manager
                  shows each of its rows written.
release           Once no piece still to be issued may read the lane's
                  oldest tile and the tile is fully taken in, the manager
                  queues a release behind the reads already on their way.
bank              The oldest read or release reaches the banks. A read
                  checks its buffer, and a release frees the buffer.
================  ========================================================

The manager acts in the same step as the event that changes its inputs.
A later answer would release less and offer later, and the decoder's own
delays already cover that. At most two pieces or releases are on their way
to the banks, which is the least that lets a release queue behind a read.

The model checks that

* every read finds in its buffer the tile that the issue side computed
  from the pass parity, with the row written, so no row is read before it
  is written or after its buffer is reloaded,
* every event is one its receiver expects: a tile start comes only against
  an offer, a beat only inside a tile, an offer never reaches a decoder that
  holds one, and a release finds its tile in the buffer and comes in tile
  order,
* no piece waits for a tile that has been released,
* both jobs can end from every state, which needs every tile of the job,
  read or not, to be taken in and released.

Every step raises a score (the pass, the beats taken, the tiles released and
the last row issued), and each step checks that it did. The state graph is
then free of cycles, and a state that cannot reach the end is a state with no
step left, which the deadlock check of rumur reports. For this the issue side
never chooses a piece that reads no new row unless it ends the pass. Such a
piece only delays the pass.

Cycle model
-----------

The cycle model follows one lane. Its clock step is one edge, at which the
decoder may present a beat, ``row_stop`` may be sampled high and the source
may end pass 0 with the beat it loads. Two other steps fall between edges:
the choice of a beat's rows, in the cycle before the beat moves from I0 to
I1a, and the ``START`` of job 1, at any time after job 0 is done.

======================  ===================================================
Register or event       Behaviour in the model
======================  ===================================================
I0                      Loaded by the source whenever it is free: the
                        assigner in pass 0, the replay reader in pass 1.
I1a                     Takes the I0 beat when it is empty or when I1b
                        issues the final piece of its beat, and holds two
                        slots with their rows, the pass parity and the
                        slots still to issue.
I1b (slot bus)          Loads the waiting piece unless the ``row_stop``
                        register is high or a row of the piece is not yet
                        readable.
I2 (slot register)      I1b one edge later.
bank read               At the edge after I2 loads, two edges after I1b.
capture                 At the edge that accepts a beat.
bank writes             Half 0 one edge after acceptance, half 1 two edges
                        after.
``ld_tready``           High when the lane did not accept a beat at the
                        last edge and has a tile open or ``ld_want`` high.
``ld_want``             Registered from the counts after the edge.
release                 At the edge after the last piece that reads the
                        tile entered I1b, in tile order, only for tiles
                        fully taken in.
record write            At the edge at which a pass-0 beat leaves I0.
record read             From the edge after ``pass_begin``, one record
                        ahead of I0, on the same single port.
======================  ===================================================

A tile is up to two beats, the last tile of a column may be one beat, and
the lane takes up to three tiles over the run in every split over the
passes. The model keeps two rows of each tile, the first (half 0 of beat 0,
bank 0) and the last (half 1 of the last beat, bank 1), because a row's half
and beat decide when it is written. Two rows of the same bank in different
tiles clash. A beat has two slots and pass 0 has up to three beats. The slot
register keeps, per piece, only the highest row read in each tile, since the
lower rows of that tile are written before it.

One lane is enough for the timing. Another lane reaches this one only through
the load bus and the issue stage. A cycle in which the bus carries another
lane's beat is a cycle in which the decoder sends this lane nothing, and a
piece held for another lane's rows is a piece held at I1b, as by
``row_stop``. The decoder may idle and ``row_stop`` may hold in any cycle,
so both are covered. A split caused by another lane's clash is a piece
boundary that the source can also make by sending the two rows in two beats.
Interactions between lanes that are not timing belong to the message model.

The model checks that

* a bank read finds its tile in the buffer with the row written at an
  earlier edge, and no write of another tile into that buffer at the same
  edge,
* a tile's first write goes into a buffer whose old tile is released, and
  the rows of a tile are written in order,
* no waiting piece needs a released tile,
* ``ld_want`` falls only at the edge at which the lane starts its next tile,
  because a start beat held on the bus would hold the whole stream,
* pass 0 writes one record per beat in beat order, no record is read before
  it is written, no edge both writes and reads the replay buffer, and pass 1
  replays the records in order and as many,
* both jobs can end from every state.

The last check cannot use the state graph's structure, because the clock
makes cycles. From every state the model runs a plain environment for up to
eight edges and requires it to make progress: it sends a beat whenever the
lane takes one, keeps ``row_stop`` low, ends each pass with empty beats and
starts job 1 as soon as the unit is idle. Progress is a score of the job,
the pass, the tiles taken and released and the beats formed and issued.
The states on that path are reachable and are checked in turn, so the score
keeps rising until both jobs end.

Cover statements in both models name the cases that matter (a piece that
reads two tiles, the rest of a beat split at a far tile or a bank clash, a
piece that skips a whole tile, a read of a tile still loading, a tile of the
next pass taken during the current one, job 1 starting in buffer 1, an
overflow that leaves tiles to drain, ``row_stop`` holding a piece). A cover
that is never hit fails the run.

Size and run time
-----------------

The figures are from ``make model`` on this machine with four threads. The
run took 149 s in all, compiling included.

=======  ==============  =========  ===========  =====  ===========
Model    Start states    States     Rules fired  Time   State size
=======  ==============  =========  ===========  =====  ===========
message  265             5,117,722  15,819,808   62 s   183 bits
cycle    59              3,336,878  11,752,827   66 s   171 bits
=======  ==============  =========  ===========  =====  ===========

With lane 1 also taking up to three tiles (``TILES1`` set to 3) the message
model has 14,928,577 states and ran in 177 s without an error. That run was
made once by hand, and ``make model`` keeps lane 1 at two tiles to stay well
inside the five minutes.

What the models leave out
-------------------------

* Tiles are known to exist from the start of the job. A CHILD tile becomes
  known only as offsets arrive, which delays ``ld_want`` and restricts the
  rows a piece may read, so the models allow more than the unit does. A
  piece's rows come from offsets already received, so the tile it waits for
  is always known.
* Data values are not modelled. A read is correct when its buffer holds the
  tile it expects with the row written.
* In the message model every tile is two beats. Short last tiles are in the
  cycle model.
* The cycle model's source never leaves I0 empty while it has beats to give.
  Delays on the issue side come from ``row_stop`` and from rows not yet
  written.
* Pass 1 of the cycle model chooses its rows afresh. Its records carry the
  beat number, which is what the replay order needs, and the rows of pass 1
  come from other columns anyway.
* The bound of four beats after ``row_stop`` is not checked. It follows from
  the three row control registers behind I1b.
* Resets, the register port, the offset rings and the queue are not
  modelled.

Decisions not stated in the specification
------------------------------------------

* The rest of a split beat is examined afresh. Its tile steps count from the
  first tile of the remaining slots, and residency and release use that
  tile. See the findings below.
* The parity of a pass is the parity of the number of its first tile, which
  the tile manager keeps. It is not the lane's tile count at the time the
  pass begins.
* A pass-0 record is written at the edge at which its beat leaves I0, and
  ``pass_begin`` comes at the same edge for the pass's last beat, so the
  replay reader's first read is one edge later. A write at any earlier edge
  of the beat's time in I0 is as safe.
* The waiting piece is the piece that I1b would issue next, whether or not
  its rows are written and whether or not ``row_stop`` holds it. Its lowest
  tile sets the release. With no waiting piece, the tile of the highest row
  issued in the pass sets it.
* A tile is released only once fully taken in. A tile that no piece reads is
  released at the edge after its last beat. Several tiles may be released at
  one edge.
* ``ld_want`` is computed from the counts after the edge, counting the beat
  accepted and the tiles released at that edge.
* The issue stage counts a beat as written from the edge after its
  acceptance, which leaves one edge between its last write and the read.
* The decoder presents a tile start only while ``ld_want`` is high and
  holds a presented beat until the lane takes it, as AXI4-Stream requires.
* ``BUSY`` may fall while the job's last reads are still on their way to the
  banks. The release timing that protects the next tile of a job also
  protects the first tile of the next job.

Counterexamples
---------------

Each broken rule is a value of the constant ``FAULT`` (``make model
MODEL_FAULT=n`` sets it in both models). Every variant below fails, and
``FAULT`` 0, the rules as modelled, passes. The traces come from runs with one
thread, which finds the shortest path. For the cycle model the end-of-job
check was left out of those runs, so that the trace ends at the edge that
fails. Edges count from the start of job 0.

================  =========  =================================================
Variant           Model      Rule broken
================  =========  =================================================
1                 both       parity from the lane's tile count when the pass
                             begins
2                 cycle      tile steps of the rest of a split beat counted
                             from the beat's first tile
3                 cycle      the issue stage counts a beat accepted at the
                             same edge as written
4                 cycle      ``ld_want`` computed from the counts before the
                             edge
5                 cycle      release at the edge at which the last reading
                             piece enters I1b
6                 cycle      record written when the beat leaves I1a
7                 message    release without waiting for the reads to reach
                             the banks
8                 message    release ignores the waiting piece, so tiles no
                             piece reads are kept
9                 message    the tile being loaded is not counted as held
================  =========  =================================================

Variant 1, message model. Lane 0 has no tile in pass 0 and one in pass 1.
The decoder loads that tile into buffer 0 while pass 0 runs. Pass 0 ends
with an empty piece and pass 1 takes its parity from the one tile started,
so its first piece reads buffer 1, which is empty: ``read finds another
tile in its buffer``.

Variant 1, cycle model. Job 0 has a one-beat tile in each pass. Pass 0's
only beat leaves I0 at edge 2, before any tile is taken, so pass 1 gets
parity 0. Tile 0 is taken at edge 3, pass 1's tile lands in buffer 1 at
edges 6 and 7, and pass 1 reads buffer 0 at edge 8: ``read finds another
tile in its buffer``. The count is wrong in both directions, too low when a
pass begins before its own tiles arrive and too high when the next pass's
tiles arrive early. Fixed by the parity of the pass's first tile number.

Variant 2, cycle model. Pass 0 has three tiles. Beat 0 reads the first row
of tile 0 in slot 0 and the first row of tile 2 in slot 1. Tile 0's first
beat is taken at edge 2 and slot 0 issues alone at edge 3. The rest counts
its step from tile 0, passes the residency check on tile 0 and issues at
edge 4, and its bank read at edge 6 finds tile 0 in buffer 0: ``read finds
another tile in its buffer``. Had the residency check used the true tile,
the rest would wait for tile 2 while tiles 0 and 1 hold both buffers, and
the lane would hang. Fixed by counting the steps of the rest from its own
first tile.

Variant 3, cycle model. Pass 0 has one two-beat tile, and its beat reads the
tile's first and last rows. Beat 1 of the tile is taken at edge 4 and the
piece enters I1b at the same edge. Its bank read at edge 6 meets the write
of beat 1's second half: ``row read before it is written``. Fixed by counting
a beat from the edge after its acceptance.

Variant 4, cycle model. Job 0 has one tile, in pass 1. Its start is taken at
edge 2 while ``ld_want`` stays high for one more cycle, although the job has
no further tile, and falls at edge 3: ``ld_want falls before the lane starts
its tile``. A decoder that presented a start in that cycle would hold the
stream. Fixed by computing ``ld_want`` from the counts after the edge.

Variant 5, cycle model. Pass 0 has a two-beat tile 0 and a one-beat tile 1,
and its beat reads the first row of tile 0 and the last row of tile 1. The
piece enters I1b at edge 7 and tile 0 is released at the same edge. Pass 1's
tile is taken at edge 8 into buffer 0, and its first write at edge 9 meets
the piece's read of tile 0: ``load and read of one buffer meet``. Fixed by
releasing at the edge after.

Variant 6, cycle model. Pass 0 has one empty beat. It leaves I0 at edge 2,
which is ``pass_begin``, and issues at edge 3, where it writes its record
while the replay reader reads record 0: ``record buffer read and written in
one cycle``. A beat held at I1b longer is read before it is written. Fixed by
writing the record as the beat leaves I0.

Variant 7, message model. Lane 0 has one tile in pass 0. The pass's only
piece reads it, and the manager frees the buffer as the piece issues. The
read then reaches an empty buffer: ``read finds another tile in its
buffer``. Fixed by queueing the release behind the reads.

Variant 8, message model. Lane 0 has three tiles in pass 0. Tiles 0 and 1
are in, and the waiting piece reads only tile 2. No tile is released, tile 2
is never offered, and the model stops: ``deadlock``. Fixed by releasing below
the waiting piece's lowest tile.

Variant 9, message model. Lane 0 has three tiles in pass 1. When tile 1
starts, the manager counts only tile 0 as held and offers tile 2. The decoder
finishes tile 1 and starts tile 2 into buffer 0, which still holds tile 0:
``tile lands in a buffer that is not free``. Fixed by counting the tile
being loaded.

Findings
--------

Two rules of the plan and one of the note on internal interfaces do not hold
as written.

**Far split (plan, Expansion and issue, and the lvx_issue rule).** The
expansion registers each slot's tile step from the lane's first tile in the
beat, and the issue stage splits before the first slot with a far step. The
rest of the beat then starts with that far slot, and its step is still far.
Read literally the rest never issues. If the issue stage takes its first
slot anyway, it checks residency on the beat's first tile and reads the
far tile's row from the buffer of a tile two before it (variant 2). This
happens in single-pass jobs with more than 1,024 parents in a PARENT lane
when the parents between two rows of a beat are empty.

The interface's rule (the rest is examined again) is right, and the plan
should say that the steps of the rest count from the first tile of its own
remaining slots, which residency and release then use. The cycle model
checks this rule as an issue stage that re-examines the rest every cycle.
That needs each gather slot's
tile at I1b, as a difference from the lane's first tile: 7 bits cover every
PARENT lane at 512-row tiles (8 bits at 256), 224 flops for four lanes in
place of 64 step bits. Under the longest-list rule a CHILD lane's rows in a
beat are consecutive and never step far, but under the shortest-list rule of
the late change they can, and the difference would then need the child row's
whole tile number. The other way is to cut the beat at the expansion stage,
holding I0 and expanding the rest again, which costs cycles for each far
piece and needs the beat's record written only once. The model does not
cover that form exactly. From the tile manager's side the rest then arrives
at I1a as a later beat after empty cycles, in which the release follows the
last issued row and so comes no earlier than in the model.

**Pass parity (plan, Expansion and issue).** "The lane's tile count, mod 2,
at the start of the pass" fails both ways (variant 1). We propose "the
parity of the number of the pass's first tile, which the tile manager
keeps", which is what the Tile manager section and the ``lane_parity`` signal
of the lvx_expand rule already mean.

**Record timing (note, Queue and I0).** Records are written "at I1a time".
Read as the edge at which the beat leaves I1a, this clashes with the replay
reader on the single port, or lets it read a record not yet written
(variant 6). We propose "at the edge at which the beat moves from I0 to
I1a", as the plan's Replay section says.

Bench tests
-----------

These stimuli on the ``lvx_top`` ports carry the counterexamples to the
bench. Each starts after a core reset, so the lane's first tile is in
buffer 0. The bench compares every row with the reference and also asserts
that, outside reset, ``ld_want[k]`` falls only in the cycle after an edge
that accepted a tile start on lane k.

* Far split. One pass, one list, ``PARENTS`` 1,101, lane 0 ``PARENT`` and
  the other lanes ``NONE``. List 0 offsets are 0, 1, then 1 up to offset
  1,100, and 2 for offset 1,101, so parents 0 and 1,100 have one element
  each. The decoder sends lane 0's three tiles (512, 512 and 77 rows) as
  ``ld_want[0]`` allows. The pass gives parent 0's row and then parent
  1,100's row, whose lane 0 value is parent 1,100's and not parent 76's,
  and ``DONE`` rises.
* Unread tile. One pass, lane 0 ``PARENT``, ``PARENTS`` 1,032, parents 0
  to 7 and 1,024 to 1,031 with one element each and the others with none,
  so the second beat reads tile 2 and no row reads tile 1. The decoder still
  sends all three tiles, and ``DONE`` rises.
* Pass parity, early pass. Two passes, ``PARENTS`` 4 with one element each,
  lane 0 ``PARENT`` in pass 0 and ``CHILD0`` in pass 1. The decoder keeps
  ``ld_tvalid`` low for 20 cycles after ``START``, then sends lane 0's tiles
  as ``ld_want[0]`` allows. Pass 1 gives the child values.
* Pass parity, preloaded pass. As above with ``PARENTS`` 300, and the writer
  holds ``row_stop`` high for 200 cycles once pass 0 has given its first
  beats, while the decoder sends pass 1's tile as soon as ``ld_want[0]``
  rises. Pass 1 gives the child values.
* Release margin. One pass, lane 0 ``PARENT``, ``PARENTS`` 1,100, parent 0
  with five elements and every other parent with one, so beat 64 holds
  parents 508 to 515 across tiles 0 and 1. The decoder starts each tile in
  the first cycle ``ld_want[0]`` is high. The rows of parents 508 to 511
  carry tile 0's values.
* Watermark. One pass, lane 0 ``PARENT``, ``PARENTS`` 600 with one element
  each. The decoder holds back the last beat of tile 0 until no row has come
  out for 10 cycles, then sends it. Parent 511's row carries its value.
* One-beat tiles. Three passes, ``PARENTS`` 10, lane 0 ``PARENT`` in every
  pass. The decoder presents a tile start on lane 0 in every cycle in which
  ``ld_want[0]`` is high. The ``ld_want`` assertion holds and every pass
  gives the same rows.
* Record port. Two passes, ``PARENTS`` 4 with one element each, lane 0
  ``PARENT`` in pass 0 and ``POSITION`` in pass 1. The decoder keeps
  ``ld_tvalid`` low for 20 cycles after ``START``, so pass 0's only beat
  waits at issue after ``pass_begin``. Pass 1 gives the same four rows with
  their positions in lane 0.
