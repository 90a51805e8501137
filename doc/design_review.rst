Design review
=============

The plan went through two rounds of review before the RTL was written. The
reviewers had only the requirements and the plan, and every finding below came
with a case that fails on the plan as it stood. The table gives each case, its
severity, what we changed and the bench run (``+test=NAME``) or flow run that
covers it. The runs are listed in the testbench README.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 34 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Eight parents of lengths 1 to 8 need offset 8, which one beat per eight
       parents never sends, so the job hangs or eats the next job's offset.
     - high
     - A job sends N+1 offsets in ceil((N+1)/8) beats, with ``off_last`` on
       the beat that holds offset N.
     - ``basic`` (jobs of 8, 16 and 1 parents back to back)
   * - DR-02
     - A two-pass job of 300 parents with a parent lane in both passes puts
       tile 0 of pass 1 into buffer 1 while reads go to buffer 0.
     - high
     - Each lane numbers its tiles from reset and alternates buffers across
       passes and jobs. Expansion adds the pass's starting parity, and
       ``ld_want`` offers only the buffer of the lane's next tile.
     - ``multipass``
   * - DR-03
     - Under the shortest-list rule child rows skip, tiles go unread and
       replayed child rows drift (lengths (8, 8) then (1, 1); (0, 1500)).
     - high
     - Child rows come from each parent's start offset, in replay too. Tiles
       that no beat reads are released. Beats that need one bank at two
       words are split. The change stays one comparison. We drop parents of
       count 0 in both revisions, which under the longest-list rule are the
       parents whose lists are all empty.
     - ``sparse``; the zip-rule change's own bench
   * - DR-04
     - A null slot drove a bank (lengths (2, 12) then 4 on a CHILD0 lane), and
       a 512-row list-0 column with trailing nulls waited for a tile that
       never comes.
     - high
     - A null slot reads no bank and takes no part in residency or release.
     - ``sparse``
   * - DR-05
     - The top's flops (load register, two slot registers, a wide 16-entry
       queue) exceeded the 4,400 that 11 chains of 400 hold.
     - high
     - No load register in the top, one slot register per lane with 10-bit
       indices and a shared position base, a 10-entry queue without lengths,
       and a flop count per level at every synthesis.
     - synthesis record; chain lengths after stitching
   * - DR-06
     - A 24 um band has 875 raw tracks on M4 and M6 for 1,050 load bits.
     - high
     - A band of about 36 um, with M6 over the partitions' southern 40 um as
       overflow.
     - the top's global route congestion map; floorplan document
   * - DR-07
     - With one offset input register the three ring writes serialize and
       runs of 32 short then 32 long parents reach 7.5 rows a cycle.
     - medium
     - A staging register per list. The length unit reads the staging
       registers in the first pass and the rings only in replayed passes.
     - ``workload``; ``rates`` (runs of 32 short then 32 long parents)
   * - DR-08
     - A decoder that sends each tile whole reaches 4.6 rows a cycle, and
       ``ld_tready`` is a pin-to-pin path of about 250 ps.
     - medium
     - The interface requires an interleaving decoder and states the lower
       rate of the other kind. ``ld_tready`` is a 4:1 mux of flops.
     - ``workload``; ``rates`` (whole-tile decoder)
   * - DR-09
     - Ten parents in three passes with one-beat tiles: ``ld_want`` still high
       from before the second tile was counted.
     - medium
     - ``ld_want`` is registered and counts every beat accepted before its
       cycle.
     - ``multipass``
   * - DR-10
     - A job that stops at beat 512 leaves tiles in the stream that the next
       pass would take as its own.
     - medium
     - ``ld_tlast`` ends every tile, an overflowed job takes in and drops its
       remaining offsets and tiles before ``DONE``, and the decoder and
       writer reset with ``rst_n``.
     - ``errors`` (overflow then a good job); ``resets`` (core reset mid-tile)
   * - DR-11
     - Offsets 0, 600, 100, 700 in a two-pass job move child rows back after
       tile 0 was released.
     - medium
     - Offsets are clamped to their list's running maximum and set
       ``OFFSET_ERR``.
     - ``errors``
   * - DR-12
     - A two-pass table of 4,800 rows does not fit the records or the rings.
     - medium
     - None in hardware. The limits (1,023 parents, 512 beats) are stated,
       the host sizes jobs, and an overflow is reported with ``BEATS``.
     - ``errors``
   * - DR-13
     - The partition's south edge carries about 1,075 pins on 67 um.
     - low
     - Load pins on M3 and M5; slot, clock, reset and scan pins on the inner
       edge.
     - the partition's pin placement and global route
   * - DR-14
     - P0 and P3 do not face the column.
     - low
     - Their slot buses cross P1 and P2 on M6 and come down in the channels,
       counted with the band's overflow.
     - the top's global route
   * - DR-15
     - After a register reset the acknowledge synchronizer reads 0 while the
       core still holds its acknowledge, so a new request could complete on
       the old one.
     - medium
     - After a register reset the bridge forwards nothing until it has seen
       the core's acknowledge low.
     - ``resets`` (register reset in every cycle of a transfer with ``clk``
       at 25 ns, then an access in the next ``reg_clk`` cycle)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 34 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A PARENT lane with parents 0 and 601 of one element and parent 1,202
       of six (all others empty) packs rows in tiles 0, 1 and 2 into one beat
       without a bank conflict. Tile 2 needs tile 0's buffer, which is held
       by this beat, so the job hangs. Rows 0 and 1,024 share bank, buffer
       and word and look like one row.
     - high
     - The conflict test compares tiles as well as words, and a beat is also
       split before the first slot whose tile is neither the lane's first
       tile in the beat nor the one after.
     - ``sparse``
   * - R2-2
     - With one-element parents every eighth parent, each beat splits into
       eight pieces. ``row_stop`` held only issue at I0, so the pieces of a
       beat already past I0 still left and more than eight beats arrived.
     - high
     - ``row_stop`` is registered and holds the issue stage I1b, which is
       where pieces leave. At most four beats follow the first edge at which
       it is seen high.
     - ``stop``
   * - R2-3
     - A core reset of 16 cycles right after a start write: the bridge's
       acknowledge synchronizer rises during the reset, and the core, out of
       reset before the host drops its request, performs the start again on
       default registers.
     - high
     - The minimum core reset is 80 ns (8 ``reg_clk`` cycles). The bridge
       withdraws its request when it sees the acknowledge, and a core reset
       cancels the transfer, which is then acknowledged once the core is up.
     - ``resets``
   * - R2-4
     - A job of 1,000 parents where only parent 0 has rows issues its full
       beat at once, and the beat that should carry ``row_last`` is gone
       when the empty parents have been dropped. An overflowed pass had the
       same gap.
     - medium
     - A beat is issued only when a row after it is known or the length unit
       has passed the last parent, so ``row_last`` rides on a beat with rows.
       When pass 0 overflows, beat 512 carries ``row_last``.
     - ``multipass``; ``errors``
   * - R2-5
     - At full widths the top's queue, the parents and first rows kept for
       expansion, and the 32-bit slot indices put about 5,500 flops in the
       top, more than its chains hold.
     - high
     - The slot bus carries 10-bit indices with a shared 32-bit position
       base, the queue stores starts but no lengths, and the top's flops are
       counted at every synthesis against 4,400.
     - synthesis record

Findings after the first sign-off
---------------------------------

These came from sign-off runs and the bench on the built design, not from a
review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 34 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - In shift mode every port had 5 ns each way of the 10 ns period, which
       leaves nothing for the pin-to-pin path from ``ld_tdest`` to
       ``ld_tready`` (213 ps short at SS in run 14).
     - medium
     - The specification's limits now give ``ld_*`` and ``off_*`` 3.5 ns
       each way in shift, their functional share of the period, and the
       shift constraints match. The path has 3 ns.
     - sign-off timing in shift mode; ``make flat-timing``
   * - DR-17
     - Under the shortest-list rule a parent of lengths (40, 20) followed by a
       dropped parent of lengths (0, 7) owes 20 rows, but the head's rows
       taken from the next entry's starts give 27, because the queue kept
       counts only up to 32. A full count in every entry needs about 260
       flops, past what the chains hold.
     - high
     - The length comparison works at full width and is the only place
       that knows the rule. Counts of 31 or more keep their full value in
       one of two long-count registers, and the head's owed rows come from
       its count. 38 flops were recovered in the register bridge, the
       first-tile register and the replay fetch (plan, Flop budget).
     - ``wide`` (long parents); the zip-rule patch's bench under both rules
   * - DR-18
     - Runs of 32 one-row parents then 32 seven-row parents meet every
       condition of the interface's rate section and give 5.46 rows a cycle
       against 7.8. A beat of one-row parents holds its eight entries in I0,
       the length unit refills them four at a time in halves that split on
       lack of room, and pushed entries reach the window a cycle later, so
       the one-row runs take five cycles a beat.
     - high
     - None within the chains' 4,400 flops. Three changes were tried on the
       bench (run 15): a queue of 14 entries gave 6.25 and of 15 gave 6.74,
       at 130 flops an entry; freeing I0's entries at the decision, modelled
       with spare entries behind a 10-entry view, gave 5.46, since the
       refill in halves and the push-to-window cycle remain. The miss and
       its figure stand in the interface's rate section and the pending
       list.
     - ``rates`` (printed); ``make runs-rate`` (judged)
   * - DR-19
     - The zip rule as an ECO of at most 300 cells on the routed top. In run
       18's netlist synthesis had folded most of the count rule's compares
       into their loads, so a patch had to rebuild those loads (380 to 450
       cells by estimate). With the signals kept as nets (run 19) the patch
       is 312 cells, and it misses setup at SS by 618 ps before repair,
       because the inverted compares and the ANDs over the lists add two or
       three levels to paths that the base closes with a few picoseconds.
     - high
     - Partly. The count rule's compares, count, code, drop, long and
       maybe-long tests are kept as nets in the base (run 19). The base
       still needs about 100 ps of slack on those paths, and the kept nets
       need to survive the layout's remapping; neither is done.
     - ``make eco-patch``, ``eco-layout`` (run 20)
   * - DR-20
     - The zip-rule ECO on a base that keeps each list's terms as nets,
       dont_touch through layout, with a 40 ps reserve on their paths and
       80 spare gates (run 21). The patch is 174 cells and matches the
       patched RTL on both draws, but setup at SS misses by 118 ps after
       repair, which added 663 cells and resized 11,048. The drop test
       under the rule lies in series with the full-width compares on the
       path into the long-count register, so the ECO puts two of its gate
       groups on one path. The base also does not take a parent of count 0
       into the queue. The Loei-LVX architecture plan (section Late change)
       has the base keep such a parent, while the Loei-LVX plan (section
       Offsets, rings and the length unit) drops it under the rule. A scratch copy with the drop and maybe-long tests left as
       the base's failed ten of the 26 bench runs under the rule.
     - high
     - Partly (run 22). The base's length unit now marks a dropped parent
       that may be long as done when a partial push stops behind it, so the
       ECO leaves the maybe-long test as it is; with the old base the same
       patch stalled 9 of 26 bench runs. The drop test still changes under
       the rule (a parent with an empty configured list is dropped, not
       queued with count 0), since the assigner cannot take count-0
       entries; the drop test is no longer in series with the compares.
       Each compare takes one XOR, the base's count and staged registers
       get a later clock where the ECO needs room, and the ECO stage sizes
       on extracted wires. Run 23z masks the base's code, drop and long
       signals under the rule in place of a select: 219 cells added, 2
       resized, none moved, and sign-off's slack check reads +3.1 ps at
       SS. On the base of runs 24 and 25 the same patch misses by 19.1 ps
       at sign-off (pending after five tries), and its whole sign-off
       (run 26) passes 25 checks. From run 29 the static selects' paths
       have two periods (``make static-check-eco``); on run 30's base the
       patch adds 211 cells and misses by 18.1 ps at SS on 13 ends into
       the queue's counts (pending).
     - ``make eco-patch``, ``eco-layout``, ``eco-bench`` on a scratch copy
       (runs 21, 22, 23z, 24z, 25z, 26)
   * - DR-21
     - ``rst_n`` falls 300 ps after a ``clk`` edge in mid-job. The core's
       flops reset synchronously from a register behind the synchronizer,
       so ``off_ready``, ``ld_tready``, ``ld_want``, ``row_valid`` and the
       rows kept their values for up to two edges, and a beat offered then
       was taken. ``reg_ack`` stayed high for a ``reg_clk`` edge after a
       reset pin fell.
     - high
     - The reset registers clear with the pin, and the outputs that a reset
       must clear are gated by them, in the top and in each partition.
       ``reg_ack`` is gated by both resets' ``reg_clk`` synchronizers.
       ``make proof`` proves the two facts behind the clocked false path
       through each partition's ``rst_n`` to its rows.
     - ``resets`` (run 24)
   * - DR-22
     - A write of ``PARENTS`` raised at the first ``reg_clk`` edge after
       ``rst_n`` fell was forwarded, cancelled and acknowledged with data 0,
       and never done. A read forwarded just before the fall completed
       during the reset with the old value. The bridge saw a core reset only
       through the core's synchronized active flag, two to three
       ``reg_clk`` edges late. With ``clk`` at 25 ns and ``rst_n`` falling
       just after ``reg_ack`` rose, before the host saw it, ``reg_ack``
       rose again two ``reg_clk`` edges after the pin rose, while the core
       was still in reset.
     - high
     - The bridge has its own ``reg_clk`` synchronizer of ``rst_n`` and
       takes the core as running only while that is released and the
       active flag is high. It starts, completes and acknowledges a
       request only while the core runs.
     - ``resets`` (runs 24 and 28)
   * - DR-23
     - One beat over rows 0 (tile 0, bank 0), 600 (tile 1, bank 0) and
       1,100 to 1,199 (tile 2) left as three pieces, 0x01, 0x02 and 0x1c.
       Expansion cut the beat at the far slot, and the issue stage then
       split that piece at the conflict, so the rest kept the first piece's
       tile window.
     - low
     - While a far slot remains, expansion also cuts before an earlier
       conflict, and the rest is expanded again with its own first tiles:
       0x01, then 0x1e.
     - ``sparse`` (``split-rest``, run 24)
   * - DR-24
     - A job of 0 parents after reset, then one with the same lane modes:
       the first-tile registers had never loaded, and ``row_valid``,
       ``row_mask`` and ``row_null`` went unknown in a four-state run of the
       synthesized top.
     - medium
     - A flag for each source, reset and set when its first tile loads;
       the first tiles load only for a source that a lane takes; the offset
       intake's base resets to 0.
     - ``make xcheck-netlist`` (run 24)

Review of the full counts
-------------------------

The change behind DR-17 and DR-18 went to a reviewer who had no part in it,
with the requirements, the changed plan and the interface document. The
reviewer worked cases by hand and in a small cycle model of the queue and
assigner of their own, which reproduced 5.44 rows a cycle for the runs
pattern.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 34 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The runs pattern misses the rate floor, and the plan's estimate of
       21 entries for eight one-row parents a cycle leaves out the cycle in
       I0, the cycle back to the length unit and the push-to-window cycle.
       About 29 to 32 entries would be needed, and a length unit of four
       parents a cycle caps one-row parents at four rows a cycle at any
       depth.
     - high
     - The plan's estimate is corrected. The miss stays listed (DR-18).
     - ``make runs-rate``
   * - R3-2
     - 8,000 empty parents then 2,000 parents of 20 elements average four,
       but the offsets alone take 1,000 cycles before the first row, so no
       design reaches more than 6.67 rows a cycle.
     - medium
     - The interface's rate section now says over which parents the average
       is taken.
     - none (a limit of the stream)
   * - R3-3
     - The flop budget before recovery was 4,430, 30 over the chains, and
       gave no room for the change's own two flops.
     - medium
     - The plan lists every flop change, and 38 were recovered, which
       left seven places after synthesis at medium effort, and leaves ten
       at the high effort that the top now takes.
     - synthesis records (runs 15 and 17)
   * - R3-4
     - With L = 2 and parents (40, 40), (40, 20), (40, 40), the third waits
       for a long-count register while the second is the newest entry and
       the head, and its list-1 rows past 16 need the right end.
     - medium
     - The end of the newest entry is the length unit's tail, the start of
       the first parent of its half not yet pushed, which the plan now
       states. The RTL already worked that way.
     - ``wide`` (long parents)
   * - R3-5
     - A count-31 parent that starts inside its predecessor's last beat is
       the head for three beats, not four, so the argument for two
       long-count registers was wrong as stated.
     - low
     - The plan gives the corrected argument and when a freed register can
       take the next long parent.
     - ``wide`` (long parents)
   * - R3-6
     - A write of 0x3 to ``CTRL`` sets ``START`` and the zip bit together,
       and the plan did not say which rule the job takes.
     - medium
     - The zip-rule patch states that the job takes the written bit, and
       that the bit is written on every ``CTRL`` write.
     - the zip-rule patch's bench
