Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases
through it. Findings R1 to R12 come from that review and were fixed in the plan. Cases 1 to 6 come from a
second reading of the fixed plan and were settled before the RTL. The accumulator was changed after
the first freeze to take a whole beam a cycle. Findings A1 to A5 come from the review of that change in
the plan, and B1 to B9 from a reading of the accumulator's specification as written, with the
requirements alone. Findings C1 to C5 come from the review of release 1.1's plan, which combines returned
fills into the cache. The fixes are part of :doc:`specification`. Bench runs are named by their ``+test`` argument, the Murphi models run with
``make model``, and the flow runs are the first full pass and the trial placement.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Column c-2 holds isolated returns and every beam of c-1 links two fresh roots, so each beam makes
       two unions, and a four-entry write queue filled after four beams, about 379 cycles for the column.
     - high
     - 16-entry write queue that merges writes to one word, labels handed out in word order, the
       one-write-a-cycle rate stated as a limit with its own stall term (Q)
     - ``+test=unions``, ``make model`` with a full queue
   * - R2
     - Layered foliage with 384 open labels misses on the first beam of every cluster, 1.5 misses a
       cycle, needing three bank accesses a beam against two.
     - high
     - bank cycles budgeted, one evicting miss a cycle sustained, victims taken from the bank that the
       fill does not use, a stall on bank credit under its own term (K)
     - ``+test=misses``
   * - R3
     - Centre c read beams 0 to 3 of the label slot that centre c-1 was still writing with beams 252 to
       255, so every column took 259 or 260 cycles.
     - high
     - labels of beams 252 to 255 kept in 136 flops
     - ``+test=latency``, ``+test=workload``
   * - R4
     - Forty lines met in turn by a vertical run make 33 chained winners against a 32-entry redirect
       list, where a stall deadlocked and no stall split the cluster.
     - high
     - a find that misses the list walks the table, one read and one stall a hop (R)
     - ``make model`` with a full list, ``+test=chains``
   * - R5
     - After ``echo_eof`` the next frame's column 0 entered a bypass FIFO that nothing popped, and the
       pipeline deadlocked after 14 beats. A core reset in mid-frame made the next beat beam 0.
     - high
     - empty right column generated from the frame end, column 0 kept out of the FIFO, beats dropped
       until ``echo_sof`` after a reset, misplaced markers counted
     - ``+test=frames``, ``+test=resets``
   * - R6
     - Two unions at every beam give 512 one-beat merge records in a 256-cycle column.
     - high
     - up to six pairs a merge beat, count in ``rec_tuser``
     - ``+test=unions``
   * - R7
     - After ``rst_core_n`` alone the core ran on defaults while the registers read back programmed
       values, a fabric reset left handshake ends disagreeing, an AHB-Lite write in reset completed
       with no effect, and a synchronous TCK reset never acted with TCK stopped.
     - medium
     - configuration sent again after a core reset and frames refused until it arrives, both ends of
       every handshake cleared by either reset, no AHB-Lite transfer completed in reset, TCK domain reset
       asynchronously
     - ``+test=resets``, the four-state reset simulation with TCK stopped
   * - R8
     - Settings taken at ``echo_sof`` reached the old frame's last column, a tree update across a frame
       start gave a mixed tree, and a disable that waited for the next frame kept the memory test from
       starting.
     - medium
     - shadow set with a commit, two sets in the core selected by a tag that travels with each beam,
       enable and test start on their own handshakes
     - ``+test=config``, ``+test=frames``
   * - R9
     - Beam b unions A and B with B missing, beam b+1 unions A into C, and B's fill then folded into A,
       which had lost, so C's close record lacked B.
     - medium
     - waiting updates and combines for a loser renamed to its winner
     - ``+test=misses``, ``+test=random``
   * - R10
     - (c-1, 9) got a new label in its allocate cycle after (c-1, 10) had compared roots, so two linked
       returns stayed apart.
     - medium
     - new label taken from the free FIFO head in the compare cycle, every beam's final labels forwarded
     - ``make model``, ``+test=random``
   * - R11
     - Taps, hold buffers at the 1,204 macro inputs and repair add 8 to 24% of cell area, so an outline of
       158 x 237 um sized from netlist area places at 57 to 61%.
     - medium
     - trial outline 165 x 248 um, outline set at RTL freeze from the first routed design
     - the first full pass
   * - R12
     - A cluster bank turned R90 is 84 um long against a 52.7 um east third, and R90 turned the south
       bank's pins toward the die edge.
     - low
     - banks upright (R0, pins west) north and south of a mid-height channel
     - the trial placement and its picture
   * - 1
     - A beam whose three left-column labels all lost unions after they were written needs three table
       reads from two copies, and the stall rule had no term for the third. A lost label read again by
       the next beam needed another read.
     - high
     - stall term F for table reads beyond the second, and a label resolved by a table read inserted into
       the redirect list
     - ``+test=chains``, whose second frame is this case and holds the column that reads the three lost
       labels to 256 cycles and its allowance; ``make model``
   * - 2
     - With the labeler held by back-pressure at a frame end, ingest writes the next frame's column 0,
       which does not pass the bypass FIFO and is not held back, and then starts column 1 in the slot of
       the left column that the window still reads.
     - high
     - column k in slot k mod 4, and its first beat accepted only after the window has released column
       k-4
     - ``+test=backpressure``
   * - 3
     - A label freed at its close can be allocated and updated while its close record still waits in
       the cache or bank, so the new cluster's returns enter the old record.
     - high
     - a closed label is freed only after its close record has been read out
     - ``+test=exhaustion``, ``make model``
   * - 4
     - A misplaced ``echo_eof`` that was only dropped left its frame open, so the last column waited for
       the next frame, and a misplaced ``echo_sof`` in mid-column left a partial column that shifted
       every later beam.
     - medium
     - a misplaced marker is counted and ends the frame as at ``echo_eof``, a partial column is padded
       with empty beams, and a misplaced ``echo_sof`` starts the new frame
     - ``+test=frames``
   * - 5
     - A disable that took effect only with the pipeline idle never took effect under back-to-back
       frames, so the memory test could not start while the extractor kept sending.
     - medium
     - ingest refuses beats from the next frame end, and the disable is acknowledged once the pipeline
       has drained
     - ``+test=frames``
   * - 6
     - A cluster of more than 65,535 returns saturated the stored total count, after which the
       vegetation count taken as total less surface was wrong.
     - low
     - surface and vegetation counts stored, the total is their sum
     - ``+test=exhaustion``, whose long cluster saturates the surface count
   * - A1
     - 400 clusters one beam tall and several columns long, on two planes over beams 0 to 199, bring two
       labels a beam and no union. At most 32 stay cached, so 368 miss each column, each with a fill and
       a write-back, 736 accesses of two single-port banks.
     - high
     - bank credit (K) stays a stated limit, computed by the reference model for each column as the
       cycles that an ideal accumulator with these banks cannot avoid; the testbench holds every column
       to 256 cycles, the allowance and K
     - ``+test=misses``, which the design still misses by up to 106 cycles a column (see B1)
   * - A2
     - A frame ends with 200 open clusters and the next frame's beam 0 takes label 0 while the old label
       0's close waits. Beam 255 updates a label whose close then reads the bank before the update
       arrives.
     - high
     - a label is freed only after its close record has left, and a close waits until no update, union or
       fill names its label, including the beam that the labeler still offers
     - ``+test=backpressure`` (200 open clusters at a frame end with the record stream held 1,500 cycles,
       and the labeled stream held while a frame's clusters close), ``make model``
   * - A3
     - Loser X and winner Y both miss and the union renames X's miss entry to Y, so X's fill matches
       nothing, or both entries match Y's fill and count it twice.
     - high
     - a fill is keyed by the bank word it reads and carries a destination label that later unions
       rename, and a destination cannot close while a fill names it
     - ``make model`` (a fill left unrenamed fails it), ``+test=misses`` (two missing labels united with
       the winner's fill in flight, and a close right behind a union whose loser has a bank word)
   * - A4
     - The added read ports, write sources and combine units need about 1,900 um2 of logic before
       placement against 2,000 um2 in the outline.
     - high
     - the outline follows the routed area of the re-frozen design at 54% within one point, and the die
       stays within 68,400 um2
     - own floorplan check (54 +- 1), sign-off goal ``die_area_um2``
   * - A5
     - A cluster updated on every beam, with two unions to one winner, needs a lookup, a 32-way read, a
       combine and a write in one cycle, about 28 gate levels.
     - medium
     - stage 1 looks up every label and registers one-hot selects, stage 2 reads, combines four parts and
       writes in one cycle, so an entry updated by successive beams is read after its write and needs no
       bypass
     - routed timing of run r5 at SS
   * - B1
     - The A1 pattern makes about 792 bank accesses a column through evictions in ring order, and the
       cache's bank credit comes to about 186 cycles a column where the ideal needs 144.
     - high
     - none in this revision: the two evictions of a cycle read an even and an odd entry, but while one
       bank's write queue is full the head waits and the other bank idles. Listed as a miss with its
       figures
     - ``+test=misses``, failing
   * - B2
     - The stage in which a rename, a loser's fill decision and a stored bit change was not stated, so a
       fill could write a word that nothing reads again, or a plain write could overwrite a returned
       fill.
     - high
     - every job of a transfer takes its queue entry and the stored map in stage 2, in the order
       evictions, returned fills, fills, close, and renames act in the same cycle
     - the testbench runs; ``make model`` checks the same order of jobs but
       takes them a stage earlier than the RTL
   * - B3
     - With every fill in the transfer table counted against the write queues, eight fills not yet read
       keep both queues above the fill-read limit, so no fill is ever read.
     - high
     - only queued jobs, the evictions entering the cycle and fills whose data returns in it count
       against a queue, which bounds it at 4 + 2 + 2 = 8
     - ``make model`` (every state drains), every testbench run drains
   * - B4
     - A loser freed at a frame end is reused while its fill still waits behind a younger write to its
       word.
     - medium
     - none needed: a loser is freed at the second column end after its union, at least 256 beams later,
       and the longest fill seen took 19 cycles
     - not covered by a check; the specification gives the argument
   * - B5
     - Four beams of two fills and a close on top of seven queued reads would fill 19 of the 16 read-
       queue entries.
     - medium
     - none needed: the room is registered and counted so that the worst case comes to exactly 16
     - not covered by a test; the model does not reach the read-queue hold
   * - B6
     - Clusters that recur every 14 to 16 beams hit a 32-entry least recently used cache, but the ring
       frees holes late and misses two a beam, with K of 124 to 258 a column.
     - medium
     - none: the reference model keeps the ideal cache, so such a scene fails the testbench
     - not covered, no run has that period
   * - B7
     - 256 isolated returns a column give 256 closes, and any merge beat then takes the record stream
       past one beat a cycle with ``rec_tready`` high.
     - low
     - none: the labeler is then held by a full record FIFO, which the ports cannot tell from a stall
     - not covered by a run
   * - B8
     - A hit moved from under the head read literally as starting empty, steps over holes waiting for
       write room, and a full ring not told from an empty one.
     - low
     - the ring keeps a count beside its pointers, a moved hit combines its old part, and a step over a
       hole never waits
     - ``make model``, all testbench runs
   * - B9
     - Sentences left from the one-operation accumulator contradicted the new structure.
     - low
     - rewritten
     - reading
   * - C1
     - The cut of the long path (bank port 0's pending index, the returned destination's compare with 32
       entries, the absorb and need-read terms, into bank port 1's read queue) moves a job, so a loser
       part is lost or a close is released early, for example when the compare alone is registered.
     - high
     - no job moves: the destination is registered when the fill's read issues (the same value the
       transfer table gives at the return), and the need-read terms come from the fill's end, which is
       exact because a loser in stage 2 has no cache entry; two fills of one destination are absorbed
       together or not at all (specification, Combine and rename)
     - ``make model`` with the absorb; the accumulator's assertion, checked in every bench run, that no
       absorbed fill names a stage-2 loser; the directed union of a returning fill's destination
       (``+test=config``)
   * - C2
     - The cycle model keeps banks by bit 0 and has no absorb, so the close after an absorb and the absorb
       into an entry that the head steps over are unproved, and a planned case (a close while a fill names
       its label) cannot be built.
     - high
     - the model gains the parity bank, the absorb, its fallback and the fill's end terms; the close case
       is asserted as unreachable and the fill's leave logic no longer tests closes
     - ``make model`` covers of both races; the accumulator's assertion, checked in every bench run, that
       no close enters with a returning fill of its label; directed scenes of both races
       (``+test=config``)
   * - C3
     - The bank mapping rests on traces that were not kept, and K by bit 0 no longer describes the banks.
     - medium
     - K stays by bit 0; the reference model reports each column's accesses and K under both mappings
       (``make bank-mapping``), and parity is kept on those figures; unions columns 1 and 7, where K by
       bit 0 exceeds K by parity by 91 cycles, are listed as a weakness
     - runs/bank_mapping.rst, every column's regression bar
   * - C4
     - The die goal leaves no budget for the timing fix.
     - medium
     - the die goal is 70,800 um2, and the synthesized area with macros is held to 33,900 um2 before
       layout
     - synthesis 33,600.0 um2 (run r6a), the own floorplan check and the die goal
   * - C5
     - The frame of four lost labels read in two or three planes of one word fails the latency run's own
       regression bars on both designs.
     - high
     - the frame is in the latency run with bars measured on 0e348c5 (latency 276, 6 stalls, column 14);
       its cause, a parent that is another lost label of the same word, is fixed in the resolve, and the
       bars are lowered to release 1.1's figures (270, no stall)
     - ``+test=latency``

