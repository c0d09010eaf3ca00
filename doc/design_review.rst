Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases
through it. Findings R1 to R12 come from that review and were fixed in the plan. Cases 1 to 6 come from a
second reading of the fixed plan and were settled before the RTL. The fixes are part of
:doc:`specification`. Bench runs are named by their ``+test`` argument, the Murphi models run with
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
