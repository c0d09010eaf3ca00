Attempts at the stall rule
==========================

The requirement allows a 256-beam column 256 cycles, plus one stall for each union or accumulator miss
beyond the second in a cycle. The specification adds the bank credit K, the cycles that an ideal
accumulator with the two single-port banks cannot avoid (specification, Throughput and the stall rule,
and Bank credit), and the bench judges every centre column of every run against it. Three different
changes of the accumulator were made for the rule. Each was judged by the bench of the sign-off command
(``make bench``, 12 runs); none closes a failing run, so the rule stays listed in ``signoff/pending``
with the best figures of the design as built and the causes below, and the hand-off and the release go
on from the routed design of the first attempt.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 14 24

   * - design
     - exhaustion STALLS (allowed 0)
     - unions STALLS (allowed 392)
     - misses STALLS (allowed 918), latency
     - chains, columns over
     - where it stands
   * - one operation a cycle (first frozen RTL, c4994f1)
     - 326
     - not judged by column then
     - not judged by column then; latency 296
     - 0 of 2 held columns
     - replaced; run f4
   * - 1: a whole beam a cycle (RTL of 0e348c5, release 1.0)
     - 91; column 0 by 80
     - 1,037; 8 of 11 columns, worst by 111
     - 1,166; 6 of 15, worst by 106; 290
     - 2 of 20, worst by 9
     - laid out in r5 and run through the whole sign-off run f6, released as 1.0, not signed off
   * - 2: the head's entry moved to the tail when its bank's write queue is full
     - 91
     - 967
     - 1,149; column 12 by 93; 286
     - 4 of 20
     - not kept; figures from its bench run
   * - 3: returned fills combined into the cache, bank by label parity
     - 91; column 0 by 80
     - 599; 6 of 11, worst by 74
     - 1,084; 4 of 15, worst by 49; 270
     - 3 of 20, worst by 3
     - patch in ``runs/stall_rule``; synthesized, clock missed by the estimate
   * - 4: attempt 3 with the destination registered at the read, need-read terms from the fill's end,
       and the labeler fixes below (release 1.1)
     - 91; column 0 by 80
     - 579; 6 of 11, worst by 74
     - 1,083; 4 of 15, worst by 49; 270
     - 0 of 20
     - the design of release 1.1, laid out

Attempt 1
---------

The accumulator takes a whole beam a cycle (specification, Accumulator): the beam's updates merged by
label into three slots, two stages with registered selects, a ring of 32 entries, fills keyed by the
bank word with renamed destinations, a close queue and a write and a read queue for each bank. With the
bench of its own commit (60db510) it cut the random run's STALLS from 691 to none, exhaustion's from 326
to 80 and backpressure's from 31 to none, and left the four runs above once the bench judged every
column. Run r4 laid out an earlier state of it; r5 and the whole sign-off run f6 hold the final one.

Attempt 2
---------

A head step that would wait for room in its entry's bank moved the entry to the tail through the beam's
third slot, so that the other bank's evictions could go on. It helped unions and misses by 70 and 17
cycles, but it took slots that the labeler's returns needed, and two more chains columns went over, so it
was not kept. Its change is not in the repository; the figures above are those of its bench run on the
RTL of attempt 1.

Attempt 3
---------

``runs/stall_rule/fill_into_cache.patch`` (first step) and ``runs/stall_rule/fill_into_cache_parity.patch``
(both steps) apply to the RTL of attempt 1 with ``git apply``. In the first step, a fill whose destination
is held in a cache entry in use when its data returns combines into that entry in stage 2, through the
slot that writes the entry or a spare slot, so such a fill costs one bank cycle instead of three; it falls
back to the write job when the entry loses, closes or lies under the head. The second step selects the
bank by the parity of the label's nine bits instead of bit 0, because after the first step bank 1 of the
unions run's columns 1 and 7 carried 432 port cycles of evictions against 222 in bank 0 (324 and 330
with parity), by the event traces described below. The
returned part is held in the bank port's merge register, so both steps add 6 flops, with the tag
compares of the returned fills' destinations and the parity trees.

Bench figures (``make bench``) of each step:

.. list-table::
   :header-rows: 1

   * - run
     - attempt 1
     - first step
     - both steps
   * - unions, STALLS against 392
     - 1,037
     - 837
     - 599
   * - unions, judged columns over, worst
     - 8 of 11, column 1 523 against 412
     - 6 of 11, column 1 523 against 412
     - 6 of 11, column 6 330 against 256
   * - misses, STALLS against 918
     - 1,166
     - 1,094
     - 1,084
   * - misses, judged columns over, worst
     - 6 of 15, column 12 494 against 388
     - 4 of 15, column 12 442 against 388
     - 4 of 15, column 10 433 against 384
   * - misses, latency of the frame whose union winners miss the cache (at most 272)
     - 290
     - 270
     - 270
   * - chains, judged columns over
     - 2 of 20: column 1 by 9, column 14 by 1
     - 3 of 20: columns 8, 9 and 14 by 2, 3 and 1
     - as the first step
   * - exhaustion, STALLS against 0
     - 91
     - 91
     - 91
   * - runs passing
     - 8 of 12
     - 8 of 12
     - 8 of 12

The bank parity alone, without the first step, gave unions 769 and misses 1,147 with a latency of 306
(probe runs of the bench's simulation model, not ``make bench``),
so it pays only on top of the first step. Synthesis of both steps (``make synth`` with the patch applied, the
flow's settings unchanged) gave 173,093 cells and 33,590.0 um2 against 170,980 and 33,350.4 for attempt 1,
and its estimate of the layout misses the clock by 573 ps with ideal clocks and by 169 ps with their
trees, against 176 and 7 ps for attempt 1, whose layout met it with +29.0 ps (r5). Its latest path runs
from bank port 0's pending index register to an entry of bank port 1's read queue. The
design of attempt 1 was kept for the layout and the release: attempt 3 closes no run, makes one more
chains column fail, misses the clock by its synthesis estimate, and adds 240 um2 of cells where the die
stands at 68,360 of its 68,400 um2 and the utilization at 54.9% of its 54 +- 1. It was not laid out. Its fallback for an entry under the head is never reached in the bench, so its correctness there
rests on an argument alone.

What still stalls
-----------------

From the accumulator's and labeler's events in the failing columns, with both steps of attempt 3. The
events come from probe runs of the bench's simulation model with the accumulator's and the labeler's
events written out; the traces were read and summed there and not kept, so these counts name those
probe runs and cannot be read again from the repository:

* exhaustion: column 0 has 171 beams with three new labels each and 491 evictions, all plain writes,
  246 and 245 in the two banks, so bank cycles do not limit it. The head steps over at most two entries a
  cycle, so the free entries fall by one a beam and the labeler waits 80 cycles. The bank credit of this
  column is 0, because the model lets any number of accesses wait inside a column and only 32 past its
  end. A design that holds waiting parts only in its 32 entries and its 16 write queue jobs cannot meet
  that: after t beams without a stall it holds 3t parts and has written at most 2t, so from about the
  48th beam each further beam of three new labels needs one and a half bank cycles, at least about 60
  stall cycles over the 123 beams that remain. The K of the specification is therefore not reachable here
  by any design with this storage, which is a weakness of the bench's ideal, listed with the row.
* unions: columns 0 and 6 (70 and 74 over) are the exhaustion pattern. In columns 1 and 7 (9 and 14
  over) 317 of 337 evictions are read, combine and write jobs, and the head waits for write queue room in
  its entry's bank in 222 cycles while the other bank has room, because evictions leave in ring order. In
  columns 3 and 9 (42 and 41 over, K 0) about 234 close reads of records that left the cache arrive one a
  cycle at the column start on top of two-miss beams; reads go before writes, so the write queues fill
  and the head waits, where the model spreads those reads over the column.
* misses: in columns 2, 10, 11 and 12 (43 to 49 over) two stored misses a beam cost two read, combine and
  write jobs, two port cycles of each bank a beam, and the banks are idle only on the column's unlabeled
  beams (55 at the start of column 2, about 43 in the others). The model counts all 256 + K cycles of the
  column as bank time and lets 32 accesses wait into the next column, where the design can run ahead of
  the banks only by its free cache entries.
* chains: a waveform of column 1 on the frozen RTL (cycles 806 to 1070 of ``+test=chains``, 265 cycles
  against 256) shows all 9 excess cycles as accumulator stalls (``miss_stall``); the labeler's own stall
  terms are never high in the column and its resolve never waits. From beam 120 to beam 169 every third
  beam joins two labels whose records are already in the cluster banks with two more such labels, so
  both the losers and the winners are stored. Each such union costs its bank a fill read of the loser and
  a read, combine and write at the winner, and both bank ports are busy in every cycle from 929 to 994.
  The evictions of stored winners then wait in the write queues: bank 0 has more than four writes
  queued or in flight from cycle 967, so the cache head (label 40, in bank 0) cannot step for 16
  cycles, new entries take the free cache entries down to 5 against the 6 that room needs, and the
  accumulator withholds room in cycles 974 to 982. This paragraph earlier said, from the probe runs
  of attempt 3, that the accumulator never withholds room in chains and that the labeler's resolve
  waits for table reads of lost labels; the trace of the frozen RTL does not bear that out for attempt 1,
  and attempt 3's probe runs were not kept, so that statement stands for nothing that can be read
  again. Column 14 (one cycle over) was not traced. The trace was taken with the design's signals only
  (the simulator would not build with the bench's own variables traced), between 804.5 and 1070 ns of
  the run, and printed the same bench lines as the run without it.

The backpressure run passes the rule with the bench's seed 1 (STALLS 69). Probe runs with the output
stalls of seeds 6 and 8 (``+test=backpressure +seed=N`` on the bench's simulation model) counted 170 and
176 STALLS against the run's 134 cycles of allowance and K on the RTL of attempt 1, with seed 8's column
2 sixteen cycles over, and the same on attempt 3. The backpressure run now repeats its stimulus from a
reset of every domain under those two patterns after its own (commit 1948d9f): on the frozen RTL the
passes count 171 and 176 STALLS, and seed 8's column 2 takes 405 cycles against 390. After a pass's
reset the pattern need not meet the stimulus at the same cycle as in a fresh run, which may explain the
one-cycle differences; that was not traced.

Four shared losers in the latency run
-------------------------------------

The latency run's fourth frame (``shared_losers_columns`` in ``model/generate.py``, commit d4c1ef0) has
four losers whose planes start labels of their own in the first beam, join in the second and lose to
column 0 in the third. On the frozen RTL its column 2 (centre column 14) takes 262 cycles against 256,
with 6 ``STALLS`` and a latency of 276. The trace below comes from ``+test=latency`` on a direct build of
the bench's simulation model with monitors bound into ``mec``, ``mec_labeler`` and
``mec_labeler_resolve`` that print their signals at each rising ``clk_core`` edge. The monitors sit
outside the committed files, the RTL is unchanged, and the run printed the same figures as ``make
bench``. Edges are counted as the bench counts core cycles, and a line gives the state held before
its edge.

.. list-table::
   :header-rows: 1

   * - loser
     - column 1 word
     - labels of the word
     - resolve held
     - compare waits
     - ``stall_cycle`` high
   * - 8
     - 110
     - 20, 21, 22
     - edges 5322 and 5323
     - none
     - none
   * - 16
     - 142
     - 34, 35
     - edges 5356 and 5357
     - edges 5358 and 5359
     - edges 5359 and 5360
   * - 24
     - 174
     - 39, 64, 65
     - edges 5390 and 5391
     - edges 5392 and 5393
     - edges 5393 and 5394
   * - 32
     - 206
     - 25, 26
     - edges 5424 and 5425
     - edges 5426 and 5427
     - edges 5427 and 5428

All six stall cycles are the labeler's ``stall_cycle`` through its compare term: ``a_valid`` is high,
``feed_ok`` is low and ``label_wait`` is low. ``miss_stall`` stays low for the whole run, so the
accumulator withholds no room. Each wait starts in ``mec_labeler_resolve`` at the word of a loser's first
beam, which holds two or three different labels that have left the redirect list. In word 142 the
table parent of label 35 is 34, which is neither a root nor listed, so ``p5_state`` of plane 2 goes from
``CHECK`` to ``WAIT`` for one more table read, and ``p5_done`` and ``advance`` are low for two edges.
In words 110 and 174 the third label's read finds both table ports taken and is issued a cycle late
from ``p4_defer``, and the parent of the second label (20 and 39) needs one more read as in word 142.
The two overlap, so the hold is again two edges. The word after each, with one label in two
or three planes, takes the word ahead's result through ``repeat_hit`` and costs nothing. These are the
third reads and walk hops of the specification's known limits, and the model counts F 2 and R 6 for
this column, which the latency run does not add to its bound.

The compare starts the column with six resolved words (``near_count`` 3 and ``feed_count`` 3 at edge
5220), three more than it needs. The resolve issues one word a cycle, as the compare takes them, so its
lead grows only while the compare waits. The hold of loser 8 spends two of the spare words and leaves
a lead of four. At each later hold the feed runs empty (``feed_count`` 0 and ``near_count`` 2), and the
word pushed after the hold reaches ``near`` one edge later, so the compare waits two cycles and the
lead returns to four. Each loser after the first therefore costs two stall cycles, and the latency
rises by two at each of them, to 276 from beam 202.

Release 1.1
-----------

The design of release 1.1 is attempt 3 with its long path cut and three findings of its bench fixed. The
return protocol is written in the specification (Accumulator, Combine and rename). The fill's destination
is registered when its read issues, so the return no longer looks it up in the transfer table, and the
need-read terms of the fills and of a second returned fill come from the fill's end instead of the
absorb. Two fills of one destination are absorbed together or not at all. Figures are from ``make bench``
on commit e2de831.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.0 (0e348c5)
     - release 1.1
   * - unions, STALLS against 392
     - 1,037
     - 579
   * - unions, judged columns over
     - 8 of 11, worst column 1 by 111
     - 6 of 11, worst column 6 by 74
   * - misses, STALLS against 918
     - 1,166
     - 1,083
   * - misses, judged columns over
     - 6 of 15, worst column 12 by 106
     - 4 of 15, worst column 10 by 49
   * - largest timed latency (misses and latency runs, at most 272)
     - 290
     - 270
   * - chains, judged columns over
     - 2 of 20 (columns 1 and 14)
     - none
   * - latency, STALLS and columns over
     - 6, column 14 by 6
     - none
   * - exhaustion, STALLS against 0
     - 91
     - 91
   * - backpressure, STALLS of the passes with seeds 6 and 8 against 134
     - 171 and 176
     - 171 and 176

With the accumulator change alone, chains columns 8 and 9, which meet the rule on release 1.0, took 298
cycles against 296 and 259 against 256. A build of the bench's simulation model with monitors bound in
(outside the repository, ``+test=chains``) showed that their stall cycles are the labeler's compare
waiting for the resolve's feed, with the accumulator idle. The new accumulator removes chains column 1's
nine stall cycles, so the run reaches its third frame nine cycles earlier. While the free FIFO was full,
its pick rotated among the free words of the free map, one a cycle, and the word that went into the FIFO
when room appeared followed the cycle count: word 1 (labels 4 to 7) instead of word 0. Labels 0 and 1
then reached the seventh tooth of the frame's first column instead of the fourth, that tooth's label
became the run's winner later, and the resolve of the next column walked one more parent at two words
(words 5 and 17, two and three cycles). The specification asks for the FIFO to be refilled in ascending
label order, so the free list now keeps a pick that the full FIFO turns away, and all 20 chains columns
meet the rule, column 1 and 14 included.

That changed the labels of the config run, where six transfers with two unions of stored losers each
brought the transfer table to 9 fills and the accumulator withheld room for two cycles, above the run's
bound of 1. Two of those 9 fills returned in the cycle, and a fill leaves the table at the end of the cycle
in which its data returns, so the room now leaves those out. The worst case of the table is the same,
because the count after the cycle is what the room bounds. The run counts no stall.

The four shared losers of the latency run cost two stall cycles each on release 1.0 because the parent of
one lost label of the word was another lost label of the same word. The check stage now takes that
label's root in the cycle its own check succeeds (specification, Finds), and the run counts no stall and
a largest latency of 270.

The rest is as for attempt 3 above: exhaustion and the columns of unions and misses that still miss the
rule have the causes given in "What still stalls". The bank mapping by parity is kept on the figures of
the reference model in runs/bank_mapping.rst: over all runs the busier bank's accesses fall from 11,457
to 11,013, nearly all in unions, and the credit by bit 0 exceeds that by parity only in unions columns 1
and 7, by 91 cycles each.

