Specification
=============

The multi-echo cluster consolidator (``mec``) groups lidar returns into clusters while they stream in.
It accepts one beam position a cycle from the echo extractor, with the first, strongest and last return
of the beam. It holds the recent columns in SRAM, links every return to the returns of its neighbours
under a range gate, classifies each return as surface, vegetation or rain, and gives linked returns one
label through a streaming union-find. Labeled returns leave on a 256-bit stream, and cluster and merge
records on a 128-bit stream. Registers sit on a 32-bit AHB-Lite port, and memory test is started over
AHB-Lite or an IEEE 1149.1 TAP.

The block is one flat level in ASAP7 with ten SRAM macros, timed at 1.0 GHz at SS, 0.63 V, 100 C. The
ports, bit formats and registers are given in :doc:`interface`. Sizes marked as estimates rest on the
macros' typical-only timing and power views or on synthesis estimates.

Column and beam numbering
-------------------------

A column holds 256 beams, delivered in beam order. The pipeline labels centre column c-1 while column
c arrives. A return at (c-1, b) is complete once (c, b+1) has been accepted, because (c, b+1) is its last
neighbour to arrive. Columns are numbered from 0 within their frame (12 bits, so a frame holds at most
4,096 columns). Beams off the column ends (beam -1 and beam 256) and the columns beyond the frame ends
are empty, which means that all their returns are invalid.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 8 18 66

   * - Stage
     - Cycles
     - Unit
     - Work
   * - I
     - 1
     - ingest
     - registers the echo port at the west edge, counts beams and columns, writes the column slot
   * - W
     - 3
     - window
     - reads beam b+1 of columns c-2 and c-1 from their slots, takes (c, b+1) from the bypass FIFO,
       forms the 3 x 3 beam window and computes each return's gate
   * - L
     - 2
     - link array
     - 72 range-gated comparisons (36 at ``CONNECTIVITY`` 4), a causal link vector and a support count
       for each centre return
   * - C
     - 3
     - classifier
     - features, then the depth-3 decision tree for each of the three centre returns
   * - B
     - 3
     - labeler
     - reads the left column's labels, finds roots, unions, takes new labels, writes the centre
       column's labels
   * - O
     - 1
     - output
     - labeled echo into the stream register at the east edge
   * - A
     - 2
     - accumulator
     - updates cluster records beside O, without delaying it

Latency
~~~~~~~

Latency is counted from the clock edge at which an echo beat is accepted (``echo_valid`` and
``echo_ready`` high) to the edge at which its labeled beat is transferred, with ``lab_tready`` held high
and no stall. If (c-1, b) is accepted at edge n, its last neighbour (c, b+1) is accepted at edge
n+257, after the 255 - b beats that follow it in column c-1 and the first b + 2 of column c, one a
cycle. That edge loads stage I. Stage W loads at edges n+258 to n+260, L at n+261 and n+262, C at n+263
to n+265, B at n+266 to n+268 and O at n+269, and the labeled beat is transferred at edge n+270. The
latency is therefore 270 cycles against the limit of 272. Beam 255 of a column is
issued when beam 0 of the column after next arrives, which also gives 257 cycles to its issue, so the
figure holds for every beam. The margin is two cycles, so at most two register stages can be added
between ingest and the east edge.

Throughput and the stall rule
-----------------------------

The front (ingest, bypass FIFO, plane slots, window, link array, classifier) issues one beam a cycle
against credits of the labeler's 16-entry input skid FIFO. It starts with 16 credits and gets one back
for each pop, so no stall signal fans out across the pipeline. The labeler takes one beam a cycle unless
it stalls. A beam occupies the labeler for 1 + S cycles, where

   S = max(0, U - 2) + max(0, M - 2) + F + R + Q + K

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Term
     - Meaning
   * - U
     - unions made by the beam
   * - M
     - accumulator misses of the beam, the groups of the beam whose label (the winner) is neither in the
       32-entry cache nor new
   * - F
     - table reads beyond the second needed by the beam's finds (at most 1, since a beam reads three
       labels)
   * - R
     - one cycle for each table walk hop, when a parent read from the table is neither a root nor in the
       redirect list
   * - Q
     - one cycle for each cycle in which the union write queue is full
   * - K
     - bank credit, the cycles that an ideal accumulator with the two single-port banks must add (see
       `Bank credit`_)

The first two terms are the requirement's allowance. Output back-pressure also holds the labeler, and it
is not a stall of this rule. The labeled echo FIFO holds two beats behind its stream register and the
record FIFO eight records behind its own. The labeler waits while the labeled echo FIFO holds a beat or
the record FIFO holds more than two, and it sees that room one cycle late.

Column time
~~~~~~~~~~~

A centre column c takes

   T(c) = t(c) - t(c-1) - H(t(c-1), t(c))

cycles, where t(c) is the clock edge at which the column's ``lab_tlast`` beat is transferred and H(x, y)
is the number of cycles after edge x, up to edge y, that are held by the outputs. A cycle is held by the
outputs when ``lab_tvalid`` or ``rec_tvalid`` is high while its ready is low. It is also held when it
lies within 3 cycles after the last held cycle of the labeled echo stream, or within 7 after that of the
record stream, up to and including the first cycle in which that stream's ``tvalid`` is low. Once its
stream is ready a FIFO drains one entry a cycle, the labeled echo FIFO from two beats to none and the
record FIFO from eight records to two, and the labeler sees the room a cycle later. A stream's ``tvalid``
is low only when its FIFO is empty. Each cycle counts in the one column interval that holds it, so a hold
across a column boundary is split between the two columns.

The rule requires, for every judged column,

   T(c) <= 256 + A(c) + K(c)

where A(c) is the sum over the column's beams of max(0, U - 2) + max(0, M - 2), and K(c) is the column's
bank credit. The runs written for the other terms add them to the right-hand side: Q in ``+test=unions``,
F and R in ``+test=chains``. The reference model gives A, K, Q, F and R for each column.

The first centre column of a frame has no column before it in the frame, and its interval would hold
the arrival of the frame's column 0. Its last beat leaves 525 cycles after the frame's first beat is
accepted when nothing stalls (255 beats and a latency of 270), so it takes

   T(0) = t(0) - a - 269 - H(a + 256, t(0))

cycles, where a is the edge at which the frame's first beat is accepted. A hold before a + 256 does not
delay the column, because its first centre beat is issued 257 cycles after a. When the edge t(-1) of the
last ``lab_tlast`` beat before the column is later than a, and t(0) - t(-1) - H(t(-1), t(0)) is smaller,
the column takes that time instead, so that a stall of the frame before is not counted twice when frames
follow each other.

A column is judged unless one of the following holds, because its time then also counts a gap in the
echo stream or the handling of a frame error:

* it or the column after it was padded at a misplaced ``echo_sof`` or ``echo_eof``
* the echo beats from its own first beat to the first beat of the column after next (or to the beat after
  the frame's last) include an idle cycle of the source, a wait for an idle pipeline, a frame start with a
  changed or committed configuration set, a beat dropped by ingest, a misplaced ``echo_sof``, a core or
  fabric reset, or a disable (for a frame's first column, what comes before its first beat is not
  counted, apart from a misplaced ``echo_sof``)
* the echo stream ends before that last beat

A core reset starts a new count, and no column is judged across it.

At the end of every run, ``STALLS`` must not exceed the sum of A, K and the run's added terms over all its
centre columns, judged or not. A stall in a cycle that is held by the outputs does not show in the column
times, and this bound covers it for the run as a whole.

Bank credit
~~~~~~~~~~~

The reference model keeps the cache as 32 least recently used records and removes a record when its
label closes or loses. Every cached record has been updated, so every victim is written back. Bank b
(label bit 0) serves one access a cycle, and a column needs N_b(c) accesses of it:

* a fill for each miss (M)
* a read for each loser that is not in the cache
* a write-back for each record evicted
* a read for each close of a label that is not in the cache, counted in the column after the one that
  closes it, because the closes are made after that column's last union

An ideal accumulator may leave accesses waiting at the end of a column, at most one for each cache entry.
With W_b(c-1) the accesses of bank b still waiting from the column before, the excess of the column is
E_b = W_b(c-1) + N_b(c) - 256 - A(c). K(c) is the smallest integer K >= 0 for which the sum over both
banks of max(0, E_b - K) is at most 32, and W_b(c) = max(0, E_b - K(c)). W starts at 0 after a core reset
and when the pipeline has drained before a frame.

K is defined with the banks by label bit 0, the ideal, and does not follow the design's own mapping by
parity (Cache and banks), so the bound of a column never moves with the design. The reference model also
gives each column's accesses and credit by parity (``make bank-mapping``). In columns 1 and 7 of
``+test=unions`` the credit by bit 0 is 119 cycles and that by parity 28, so up to 91 stall cycles in each
of them pass the bound although the design's banks do not cause them. No other column differs.

The model's other terms follow the same ideal. Q counts the cycles that a beam waits for the 16-entry
write queue, which takes the words (label[8:2]) of the beam's losers that are not already waiting behind
its head and writes one word a cycle. F and R come from a 32-entry redirect list that takes each union's
loser and the first label of a beam that a table read resolves. The model does not see the resolve's
words ahead of the compare, which absorb a third read, so its F is an upper bound.

Throughput goal
~~~~~~~~~~~~~~~

The throughput goal, measured by the sustained workload run (``+test=workload``, dense vegetation, every
echo valid, both streams always ready), is

   ``column_cycles`` - ``column_stall_allowance`` <= 256

``column_cycles`` is the steady-state mean number of cycles between successive ``lab_tlast`` beats, over
centre columns 3 to 10. ``column_stall_allowance`` is the reference model's mean of A over the same
columns. The goal admits only the stalls that the requirements allow, so every cycle of F, R, Q or K
counts against it. The goal is the same at ``CONNECTIVITY`` 4 and 8.

The workload is one frame of 12 columns of foliage under the reset configuration. Each plane holds one
layer, the first return at a range of about 2,000 units (18.75 m), the strongest at 3,500 and the last at
5,000, with an offset of 0 to 26 units that varies with beam and column. In each column and plane, every
block of four beams is pushed back by 400 units with a probability of one in four. The gate at these
ranges is 39 to 92 units, wider than the offsets and narrower than the push. A return therefore links to
each neighbour of its own layer whose block lies at the same depth, which holds within a block and with
a probability of 0.625 across a block edge or a column boundary, and the layers never link to each
other. Every return thus has a support of 1 to 4. Intensities run from 200 to 3,999 and pulse widths
from 24 to 59 samples, so the reset tree classes every return as vegetation.

Known limits
~~~~~~~~~~~~

The following patterns stall beyond the allowance. Each is a stated limit with its own run.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Pattern
     - Cost
     - Run
   * - two unions a beam whose losers lie in different table words
     - the table takes one write a cycle, so the write queue grows by one entry a beam and each beam
       after the sixteenth stalls one cycle (Q)
     - ``+test=unions``
   * - more than one evicting miss a cycle, sustained, or a burst of closes of records that left the
       cache
     - each evicting miss needs a fill and a write-back on single-port banks, and each such close a read,
       so beyond one access a bank a cycle the labeler waits for bank credit (K)
     - ``+test=misses``, ``+test=unions``
   * - three labels in one beam that lost unions and miss the redirect list
     - one stall for the third table read (F)
     - ``+test=chains``
   * - chains of winners longer than the redirect list holds
     - one stall a hop of the table walk (R)
     - ``+test=chains``
   * - more new labels than are free, while closed labels are on their way back
     - the beam waits for them (see `New labels and the free list`_). Closed labels return at most one a
       cycle, so a beam of three new labels from the closes of the column before waits two cycles beyond
       its own, and a beam at a column start that finds fewer than three labels in the free FIFO waits
       up to three cycles for the closes of the column before, also when none come.
     - ``+test=exhaustion``

A lost label that hits the redirect list costs no stall. The ``chains`` run therefore also holds two
columns to 256 cycles and the allowance alone, without F and R. In its second frame, three labels of
column 1 lose at beam 128 to three older layers, and column 2 reads them in each of its beams 0 to 127.
In its first frame, which follows a core reset, column 2 reads lost labels that have left the list,
three times with a label that the resolve reads again, and then two with a label that the list still
holds. The resolve's words ahead of the compare absorb the extra reads, so the column meets the rule only
while that entry of the list is used.

The accumulator takes a whole beam a cycle but misses the rule in three patterns, which the testbench
fails where they show. The runs of the integrated design and their figures are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Pattern
     - Cause
     - Run
   * - three new labels a beam, sustained
     - the cache's head evicts at most two entries a cycle, so the free entries fall by one a beam and the
       labeler waits once they are spent. New labels are not misses, so the rule allows no stall.
     - ``+test=exhaustion``, ``+test=unions``
   * - two evicting misses of stored labels a beam, sustained
     - evictions leave in ring order, so while one bank's write queue is full the head waits and the other
       bank idles. The ideal of `Bank credit`_ keeps both banks busy.
     - ``+test=misses``, ``+test=unions``
   * - closes of records that left the cache, at a column start
     - each takes a read, and reads go before writes, so the write queues fill and the head waits where
       the ideal spreads the reads over the column
     - ``+test=unions``

A union whose loser has a bank word took three bank cycles in release 1.0. A returned fill now joins its
destination's cache entry where it can, and the union winners that miss the cache no longer take the
latency past 272 cycles.

The testbench sees only the ports. A cycle that is held by the outputs is taken from the column's time
even where the labeler worked or stalled in it, for example while a FIFO still has room. Under frequent
back-pressure the column times therefore fall well below 256 and hide stalls of that size. In
``+test=random``, with an accumulator whose ``STALLS`` reads 0, the longest column takes 199 cycles, so
there the ``STALLS`` bound, which trusts the design's own count, is the only full check of the rule. The
first centre column of a frame may also be credited with up to 13 held cycles between a + 256 and a + 269.
The drain figures of 3 and 7 cycles hold only for the FIFO depths and the room rule given above.

Front
-----

Ingest and plane slots
~~~~~~~~~~~~~~~~~~~~~~

``echo_ready`` is a register. A beat is accepted at a rising edge with ``echo_valid`` and
``echo_ready`` high. Ingest keeps a beam counter (0 to 255) and a column counter. Column k is written to
plane slot k mod 4, where k counts columns from the last core reset across frames, so the slots are used
round robin. Each slot is written only by ingest and read only by the window.

Ingest writes the slot of column c on every cycle, so that single-port macro never serves a read. The
window therefore takes column c from a 16-entry bypass FIFO of ingested beams and reads only columns c-1
and c-2 from their slots. The FIFO passes a beat through in the cycle after ingest when it is empty.
Column 0 of a frame is no centre's right column and is not pushed into the FIFO. ``echo_ready`` falls
when the FIFO has two free entries left.

The first beat of column k is accepted only after the window has released column k-4, which held the
same slot. The window releases a column when the last centre that reads it (centre k-3, for which it is
the left column) has been issued. Four slots let ingest start column c+1 while the window still reads
column c-2 for the last beams of centre c-1, which happens at every column boundary. Without
back-pressure the release is never late. ``echo_ready`` falls early enough that no beat is lost.

Frames and framing errors
~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset, once the core holds a configuration and is enabled, and after every frame end,
ingest hunts for a beat with ``echo_sof`` and drops the beats before it (``DROPPED_BEATS``). A frame ends
at ``echo_eof`` on beam 255. A misplaced marker is counted (``FRAMING_ERRORS``) and ends the frame as
``echo_eof`` would. If the current column is incomplete, ingest pads it with empty beams at one a cycle,
with ``echo_ready`` low, before the frame ends. A misplaced ``echo_sof`` then starts the next frame as its
beam 0, and after a misplaced ``echo_eof`` ingest hunts again. The cases are listed in :doc:`interface`.

Window
~~~~~~

The window issues one centre beam for each pop of the bypass FIFO. A pop of (c, j) issues centre
(c-1, j-1) for j = 1 to 255. Beam 255 of a centre column, whose right neighbour (c, 256) is empty, is
issued with the pop of (c+1, 0), or alone when no pop can follow. The first centre column of a frame has
an empty left column. From the end of a frame on, the window
generates an empty right column at one beam a cycle, so the last column is labeled without waiting for
the next frame. The generated column is not output.

Gate and links
~~~~~~~~~~~~~~

The gate of a range r (16 bits) is ``gate(r) = gate_base + ((r * gate_slope) >> 12)``, saturated to
16 bits, with ``gate_base`` (16 bits) and ``gate_slope`` (12 bits) from the configuration. Returns a and b
link when both are valid (flag bit 36) and ``|ra - rb| <= max(gate(ra), gate(rb))``. The gate rises with
range, so this equals ``gate(max(ra, rb))``. The rule is symmetric, so a pair gives the same answer from
either side.

At ``CONNECTIVITY`` 8 each of the three centre returns is compared with the three returns of each of its
eight neighbours, 72 comparisons. At ``CONNECTIVITY`` 4 the neighbours are (c-2, b), (c, b), (c-1, b-1)
and (c-1, b+1), 36 comparisons. The support count of a centre return is the number of its links to all
neighbours (0 to 24, or 0 to 12 at ``CONNECTIVITY`` 4). The causal link vector of a centre return has
12 bits. Bit 3n+q is the link to plane q of causal neighbour n, where n = 0 is (c-2, b-1), 1 is (c-2, b),
2 is (c-2, b+1) and 3 is (c-1, b-1). At ``CONNECTIVITY`` 4 only n = 1 and n = 3 can be set. The block is
built at ``CONNECTIVITY`` 4 (``mec_pkg``), so its support counts run from 0 to 12.

Classifier
~~~~~~~~~~

Each valid return is classified by a depth-3 tree of 7 nodes in heap order. The children of node n are
2n+1 (left) and 2n+2 (right). Node n holds a feature select (2 bits) and a threshold (12 bits), and the
path goes right when the feature value is at least the threshold. The leaf index is the path, most
significant bit first, with 1 for right. Leaf l holds a class code, and a leaf value of 3 is taken as
rain. An invalid return gets class 3 (none) whatever the tree.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Select
     - Feature
     - Value
   * - 0
     - support
     - support count, 0 to 12
   * - 1
     - multiplicity
     - valid returns of the beam, 1 to 3
   * - 2
     - intensity ratio
     - floor(intensity x 4096 / m) clipped to 4095, where m is the largest intensity among the
       beam's valid returns. It is compared as intensity x 4096 >= threshold x m without a divider, so
       m = 0 gives 4095.
   * - 3
     - pulse width
     - 0 to 255 ADC samples

The reset tree is given by the reset values of the NODE and LEAVES registers in :doc:`interface`.

Labeler
-------

Label slots
~~~~~~~~~~~

Labels are 9 bits. Label 511 (``LABEL_NONE``) marks rain, invalid returns and returns for which no label
was free. It is never allocated, it touches no cluster, and links to a neighbour labeled 511 are ignored.
Rain is therefore never linked.

Two label slots hold the final labels of a column, ping-pong by centre column. For each beam a slot word
holds three fields of label (9 bits) and class (2 bits), plus one spare bit. Centre c reads the slot
that centre c-1 wrote, from beam 0, while the last beams of c-1 are still being written. To keep the
single-port macro free of that overlap, the labels of beams 252 to 255 are held in 136 flops and read
from there, and only beams 0 to 251 pass through the slot.

Finds
~~~~~

A label read from the left column's slot was a root when it was written. A find resolves it to its
current root in this order:

#. The root map (512 flops) says whether the label has lost a union. A label that has not lost
   resolves to itself. That covers live roots and also the roots closed at a frame's end, whose
   words the next frame's first centre column still reads.
#. The redirect list (32 entries, fully associative, label to current root) gives the root of a label
   that lost a union.
#. Otherwise the union-find table gives its parent. There are two identical copies, each with one read a
   cycle, so a beam's finds take two table reads without a stall. The parent is checked against the root
   map and the redirect list.
#. A parent that is another lost label of the same word takes that label's root in the cycle in which
   that label's own check succeeds, so a label that lost to its neighbour in the word costs no read.
#. A parent that is none of these walks the table, one read and one stall cycle a hop. The walk ends
   because every parent is in the table.

A table read searches the write queue first, and the youngest queued write to the entry wins. A label
resolved by a table read is inserted into the redirect list, so that a lost label read again hits. The
list takes one insert a cycle: of the labels whose table read is checked in the cycle, the first in plane
order. A label that the word ahead has just resolved takes that result without a check and is not
inserted, so in a run of words that hold the same two lost labels the second is read from the table in
every word, one read and no stall.
Replacement in the list is round robin over the entries. Inserting a key that is already present
overwrites that entry. An entry is removed when its label is freed. No entry is needed for correctness,
because the table holds every parent. Finds of one label in one beam are made once.

The finds run ahead of the compare. The resolve takes the left column's words in beam order, one a cycle,
through five stages (slot read, root map and redirect lookup, table read, parent, check) into a feed, and
from there into a queue of six words in front of the compare. The feed and the five stages hold at most 12
words. The compare takes beam b only when words b+2 to b+4 are resolved, so that the unions of beam b
rename the words that the next three beams take into their window. Every resolved word beyond these three
is a word of lead, and the lead is at most 15 words.

The lead at the start of a column is set by the label slot. The compare writes beams 0 to 239 of the
column into the slot two cycles after it takes them (beams 240 to 255 go to flops), and the resolve reads
word 0 of that column for the next centre column in the first cycle without a slot write. That word
reaches the compare's queue seven cycles after its read. When the compare takes a beam every cycle from
beam 239 on, the next centre column therefore starts with three words of lead, or with the lead left at
beam 239 if that is less.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Lead
   * - a cycle in which the compare takes no beam (empty skid FIFO, union emission, Q, K or output
       back-pressure)
     - one word more, up to 15
   * - a cycle in which the check stage delivers no word (the third table read of a word, a table walk
       hop, a read that waits for a port held by a walk)
     - one word less
   * - a beam that would find fewer than three resolved words ahead
     - none left, so the compare waits, and the cycle counts as F or R

A design must give the lead in this table. A column therefore absorbs as many lost cycles of the resolve
as it has words of lead, and the F and R terms of the stall rule count only the cycles beyond them. The
``chains`` run tests the rule in the first column that it holds to the goal, which starts with three
words of lead and spends all three on third table reads.

Winner rule
~~~~~~~~~~~

For each valid centre return that is not rain, the labeler collects the current roots of its linked
causal neighbours. Returns of the beam that share a root form a group, and groups that come to share a
root through a third return are one group. Two centre returns never link directly. In each group with
roots, the winner is the root with the smallest label number, every other root loses one union (loser,
winner), and every return of the group takes the winner. The unions of a beam are made in the order of
the neighbour return through which each losing root is first found: beams b-1, b and b+1 of the left
column, then beam b-1 of the centre column, each in plane order. Every losing root gives one union. This
is the union order of the merge records. No winner loses in the same beam, so the unions of a beam give
the same clusters in any order. A return with no root forms a group of its own and takes a new label.

Unions and forwarding
~~~~~~~~~~~~~~~~~~~~~

A union is a two-cycle step (parent read, root compare, write-back). It clears the loser's root map bit,
rewrites every redirect entry whose root is the loser to the winner, inserts (loser, winner) into the
redirect list, and writes the loser's table entry to both copies through the write queue. Each beam's
final labels, new labels as well as winners, and its unions are forwarded into the next beam's root
compare, so the next beam's finds see them although they read the tables one cycle earlier.

A table entry has 16 bits (parent in bits 8:0, root flag in bit 9, zero above). A 64-bit word holds four
entries, the word address is label[8:2] and the entry is label[1:0]. A union writes the flag as 0. The
root map, not the flag, decides whether a label is a root.

Write queue
~~~~~~~~~~~

Each table copy has one write port, so the table takes one union a cycle, the same write to both copies.
The 16-entry write queue lets two unions meet in one cycle without a stall. A union to a word that is
already queued merges into that entry under the bit mask. Labels are handed out a word at a time, so
losers allocated together often share a word. The queue writes its oldest entry to both copies every
cycle in which it holds one. A beam that finds the queue full stalls (Q).

New labels and the free list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new label is taken from the head of a small free FIFO in the compare cycle, so it is forwarded to the
next beam like a winner. The FIFO is refilled from the 512-bit free map with the free labels of one
table word (four labels) at a time, in an order that is not specified. Labels 0 to 510 are usable. A
return that needs a new label gets 511 only when no label is free and none is on its way, and
``LABEL_EXHAUSTED`` counts each such return (saturating). When fewer labels are free than the returns of a beam need, the lower planes
take them and the others get 511. Label numbers are otherwise not defined, so the testbench compares
clusters (the partition of returns and the records), not label values.

The FIFO takes one word of the free map a cycle, and a closed label returns only after its close record
(`Close and merge records`_), at most one a cycle. A beam with a return of class surface or vegetation
therefore waits in the compare while the FIFO holds fewer than three labels and a label is on its way,
that is, while any of the following holds:

* the free map holds a label
* a close taken from the root map has not yet returned its label
* the last beam of a column has left the compare, until two cycles after it has been sent on to the
  output register, because the closes and frees of that column reach the first two terms only then

The first two terms are registered, so they act one cycle late. Each cycle of the wait counts in
``STALLS``. When no other label is free, the reference model takes a closed label that is still on its
way back, so it gives 511 to the same returns as the labeler.

Closing
~~~~~~~

After the last beam of centre column k has been labeled, every root with no member in column k closes. A
member is a return labeled with the root, or with a loser that merged into it, in that column. Returns
labeled later lie in column k+1 or beyond and link only to columns k and later, so nothing can reach
the root any more. At the end of a frame's last
centre column every open root closes. The closes of a column are sent to the accumulator one a cycle in
ascending label order, after the column's last union. The scan always sends the lowest label that waits
to close, so the closes of a column that arrive while those of the column before are still being sent
interleave with them, and each column keeps its own order. Moving the scan down to a lower 32-label group
costs a cycle without a close.

Freeing
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Label
     - Freed when
   * - closed root
     - the accumulator has read its close record out of the cache or bank and returned the label
   * - loser
     - the centre column after the column of its union has been labeled, when no slot can name it any
       more (also across a frame end), so it can be taken again from the second column after its union

A freed label is set in the free map and removed from the redirect list. A union never meets a close on
one label, because a closing root has no member in the column just labeled, and closes follow the
column's last union. A frame needs no flush. The next frame starts with whatever labels are free.

Accumulator
-----------

Records
~~~~~~~

Every label in use owns a 128-bit cluster record (see :doc:`interface` for the fields). Counters
saturate. A return of class surface or vegetation updates its label's record with its class, beam,
column, range and intensity. The cluster's total count is the sum of its surface and vegetation counts.
Counts and the intensity sum add with saturation, beam and range keep their minimum and maximum, the first
column keeps the minimum and the last column the maximum. Partial records of one cluster therefore combine
in any order, and the empty record (counts and sum zero, minima all ones, maxima zero) changes nothing.

A cluster's record is held in up to three kinds of part: its cache entry, its bank word, and the bank
words of losers still on their way to it. The accumulator never fetches a record in order to update it.
A label that misses the cache gets an entry that starts from the empty record, and its bank word joins
the rest when the entry is written back, when the label loses a union, or when it closes. A new label
is treated like any other miss.

Cache and banks
~~~~~~~~~~~~~~~

The records live in two cluster banks behind a 32-entry cache in flops that is searched fully
associatively. A label's bank is the parity of its nine bits and its address is label[8:1], so the two
labels of an address lie in different banks. The parity spreads runs of labels that share bit 0 over both
banks; the figures that chose it are kept in the run record of the bank mapping. A stored map of 512 bits marks the labels whose bank word
holds a part. Its bit is set when a write to the word is queued and cleared when a fill or close read
of the word is queued, so whether a job must read the word is decided in queue order.

The entries form a ring in allocation order. Entries are allocated at the tail and evicted at the head,
and the entries between them are in use or are holes left by losers and closes. A count of the entries
from head to tail (0 to 32) is kept beside the two pointers, because equal pointers mean either an empty
or a full ring. The free count is 32 less that count. The following rules decide every step.

#. In each cycle the head steps over two entries when the free count at the start of the cycle is 10 or
   less, over one when it is 11, and over none otherwise. A step over a hole never waits and frees it. A
   step over an entry in use at the start of the cycle waits while the write queue of the entry's bank
   is short of room (below), also when a hit moves that entry to the tail in the same cycle (rule 3),
   which then queues no job and leaves a hole. An entry in use that is not moved is evicted: its part is
   queued as a write to its bank word, which is a read, combine and write (two bank cycles) when the
   label's stored bit is set and a plain write (one cycle) when it is clear, and the bit is set.
#. A step is not taken over an entry whose label loses or closes in the same cycle. The entry becomes a
   hole and is freed by a later step.
#. A slot (below) whose label is not in the cache, or is held in an entry that the head may step over
   in the cycle (the first entry from the head when the free count is 11, the first two when it is 10
   or less), takes a tail entry, whether or not the step waits. The k-th such slot of the cycle, in slot
   order, takes the k-th entry from the tail. A hit near the head therefore moves the part to the tail
   without a bank access, and the entry it leaves becomes a hole.

Every other hit updates its entry in place, and a cluster that lives and closes in the cache never
touches a bank.

Beam operation
~~~~~~~~~~~~~~

The accumulator takes one transfer from the labeler a cycle, a beam with up to two unions or unions
alone, and processes it in two stages beside stage O.

The updates of a beam are first merged by label into at most three slots. Slot p holds the label of
plane p and the combined update of every plane with that label, unless a lower plane has the same label.
A transfer of unions alone fills slots 0 and 1 with the winners and empty updates. The winner of every
union of a beam is the label of one of its returns, so each union belongs to exactly one slot.

Stage 1 compares the labels of the three slots, the two losers and the close in hand (below) with the
32 tags, applies the ring rules above, and registers one-hot read and write selects for each of them.
Tags are written in stage 1, so the next cycle's lookups already see this cycle's allocations, losses,
closes and evictions. Stage 2 reads each entry through its registered select, combines the slot's old
part, its merged update and the parts of its losers in one four-input combine, and writes the result to
the slot's entry. The old part is the part of the entry that the label hit in stage 1, also when that
hit moves to a tail entry, and the empty record only when the label missed. Stage 2 also reads the parts
of evicted entries and of closes. A close is read through the select of the second loser, so it enters
stage 1 only in a cycle without a second union.
The two entries that the head steps over in a cycle are always one even and one odd entry, so each of
the two eviction reads selects among 16 entries.

Because stage 2 reads, combines and writes in one cycle, an entry updated by two successive beams is
read after its write and no bypass is needed. The lookup of a loser is made in stage 1 with the others,
and its part is read in stage 2 through the registered select. The tags and ring rules also make every
read of an evicted or moved entry precede its next allocation.

Combine and rename
~~~~~~~~~~~~~~~~~~

On every union the loser's cache part is combined into the winner's slot in stage 2, and the loser's
entry becomes a hole. When the loser's stored bit is set, its bank word is fetched by a fill. A fill is
keyed by the bank word that it reads, which never changes, and carries a destination label, set to the
winner. A later union whose loser is the destination renames it to that union's winner. The fills from
their decision to the return of their data are held in a 16-entry transfer table. A destination with a
fill in the table cannot close. Until its data returns a fill holds no cache entry, so its destination
can still be evicted or renamed, and a union of two missing labels takes each bank word once.

When the data returns in cycle T, the fill's destination is the one that stood before T's renames. The
fill joins the destination's cache entry (it is absorbed) when all of the following hold in stage 1 of T:

* The destination is held in an entry in use, and that entry does not lose a union in T.
* The slot that hits the entry carries the fill. When no slot hits it and the entry does not lie in the
  head's step window of T (rule 3 above), a slot without a label of its own in the transfer carries it,
  the highest such slot for bank port 0 and the lowest for bank port 1.
* The loser input of that slot for the fill's port is free, because the port's union of the transfer is
  in another slot or its loser is not cached.
* Two fills of one destination in T are absorbed together through one slot, or neither is. Fills of two
  destinations are both absorbed only through different slots.

An absorbed fill's word is combined in stage 2 of T + 1 on the slot's loser input (port 0 on the first,
port 1 on the second) and written with the slot's result, to the tail entry when the slot's hit moves.
The word waits in its port's merge register, which no merge write needs in that cycle. The fill leaves
the table in T and queues no bank job, and the stored map is unchanged. A close of the destination can
be taken in T + 1 at the earliest, and its stage 2 in T + 2 reads the entry after the absorbed write. An
entry in the step window is not chosen through a spare slot, because its eviction would read the entry in
T + 1, before the write lands.

A fill that is not absorbed is queued as a write to the destination's bank word (read, combine and write
when the destination's stored bit is set), as before. The need-read terms do not wait for the absorb. A
union in stage 2 of T whose loser is a returning fill's destination treats that fill as queued, which is
exact, because the loser's entry left the cache in T - 1 and no later return carries a lost label, so
that fill is never absorbed. A close of a label with a fill in the table never enters stage 1, so an
entry never closes under a returning fill. The accumulator asserts both, and every testbench run on the
RTL checks them.

Every job of a transfer takes its queue entry, and reads and writes the stored map, in stage 2 of the
cycle that carries it. That cycle queues the evictions that stage 1 decided in the cycle before, with
their parts read through the registered selects, the writes of the fills whose data returns in it, the
fills of its unions and the read of its close. The renames of its unions are applied to the transfer
table in the same cycle, and the stored bit of each loser is read and cleared there, so no fill is
decided before or after the rename that moves its part. The jobs take the stored map in this order:
evictions, returned fills, fills, then the close read. A returned fill takes its destination as it stood
before the cycle's renames. When that destination loses in the same cycle, its write is queued to the
loser's word and sets the stored bit, and the loser's fill, decided next, reads the word after that
write. An eviction and a returned fill to one word in one cycle are queued in that order, so the second
is a read, combine and write. The two unions of a beam never chain, because every loser of a beam
loses to the smallest root of its group, so a new fill takes its union's winner as destination.

Close and merge records
~~~~~~~~~~~~~~~~~~~~~~~

Closes from the labeler wait in a buffer of two. A close enters it only while the labeler does not offer
the last beam of a column, because the closes of a column exist once that beam has been emitted and must
not pass its unions. The accumulator takes one a cycle into stage 1, in the order the labeler sends them.
A close waits while a fill in the transfer table names the label as its destination, while stage 2 holds
a union with the label as winner (whose fill or rename is still being queued), and while stage 1 or the
labeler's offered transfer names the label as a return's label or a winner. The last of these matters at
a frame end, where every open cluster closes right after the last beam. Stage 1 finds the label's entry
and makes it a hole, and stage 2 reads its part into the close queue (four entries). When the label's stored bit is
set, a close read of its bank word is queued and its data is combined with the cached part when it
returns. Records leave the close queue in order, so close records keep the labeler's ascending label
order within a column, and the label is returned to the labeler's free list in the cycle after its close
record enters the record FIFO. A label is therefore never reused while its close is queued.

Merge records carry the unions of one centre column in union order, up to six (loser, winner) pairs a
beat. A merge beat is sent when it holds six pairs, and the partial beat of a column is sent in the cycle
in which the column's last beam reaches the back end. When that beam brings a seventh pair, the six leave
first and the seventh follows alone in the next cycle, in which no close is written. The closes of a
column reach the record FIFO at least three cycles after its last beam, so they follow its merge beats.
Closes of an earlier column never wait for the pairs of a later one. The record stream carries one beat
a cycle.

Bank ports and stalls
~~~~~~~~~~~~~~~~~~~~~

Each bank has a write queue (eight jobs, each with its 128-bit part) and a read queue (16 fill or close
reads). Its single port performs one access a cycle: the write of a read, combine and write in progress
first, then the head of the read queue unless a queued or unfinished write names the same word, then
the head of the write queue. A read of the same word as an earlier write therefore sees it. A read also
waits for a younger write of its word, and no such write can exist: a fill reads the word of a loser,
which returns to the free map at the second column end after its union (at least 256 beams later, also
across a frame end), and a close reads the word of a label that is freed only after its close record.
Every fill therefore completes long before its word can take a new owner's write. A blocked read head
leaves the port to the write queue, and writes wait only for an unfinished read, combine and write of
their word, so the queues cannot deadlock.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Queue
     - Depth
     - Room required
   * - free cache entries
     - 32
     - at least 6 after the cycle's allocations and steps for the labeler to send (two beams of three
       slots may still arrive)
   * - write queue, each bank
     - 8
     - at most 4 writes counted for a head step over an entry in use, at most 6 in both banks for a
       fill read
   * - read queue, each bank
     - 16
     - at most 6 reads queued for the labeler to send, and in the close's bank for a close to enter
       stage 1
   * - transfer table
     - 16
     - at most 8 fills for the labeler to send, not counting fills whose data returns in the cycle,
       which leave the table at its end
   * - close queue
     - 4
     - a free entry, counting the close in stage 2, for a close to enter stage 1

The writes counted for a bank are the jobs in its write queue, the evictions entering it in the cycle
(decided by stage 1 in the cycle before), and one for every fill whose data returns in the cycle, of
either bank, because a rename can move the destination to either bank. Fills in the transfer table whose
read has not issued are not counted, so the count falls as the write queues drain and a waiting fill
read always issues. The counts are taken at the start of the cycle. A step taken at a count of 4 adds
at most two evictions in the next cycle and a fill read at 6 returns at most two writes there, so a write
queue holds at most 4 + 2 + 2 = 8 jobs.

The room for the labeler is registered, and a transfer accepted in cycle t reaches stage 2 in t + 2, so
fills are queued three cycles after the room they were sent on, and close reads one cycle after the
count they entered on. From the last cycle t with at most 6 reads, a bank's read queue takes at most
three jobs in t (two fills and a close), three in t + 1, and then only the two fills of each of the two
transfers still sent on a room of t - 1 and t, so it holds at most 6 + 3 + 3 + 2 + 2 = 16 reads.

A cycle in which one of these holds the labeler counts as bank credit (K), the only stall that the
accumulator causes. The labeled echo stream never waits for the accumulator. An evicting miss of a
stored label costs two bank cycles and an unstored one a single cycle, so beyond one evicting miss of
a stored label a cycle, or two of unstored labels, sustained past the free entries and the write
queues, no schedule of the two single-port banks avoids K. A fill costs three bank cycles (the fill read
and the destination's read, combine and write), so two unions a beam with stored losers also cost K.
Three new labels a beam need three evictions a cycle, of which the head gives at most two, so the free
count falls by one a beam and the labeler waits.

The depths were set from the reference model's events run through a copy of these rules, with the
labeler taking a beam whenever the rules allow and one queue of reads and writes for each bank. On
``+test=random`` a bank had at most 7 jobs queued, the transfer table held at most 2 fills and the close
queue 4 records, with 1,358 evictions and 78 fills in 3,072 beams and no stall. On ``+test=exhaustion``
171 beams bring three new labels each, which gives 80 stall cycles, against about 86 that the two banks
alone impose on 513 writes in 171 cycles. On ``+test=backpressure`` the copy gave 2 stall cycles, on
``+test=misses`` 360 and on ``+test=workload`` none. The copy uses the model's label numbers, which
differ from the labeler's, so bank balance and these figures are estimates.

Memories
--------

All ten macros sit behind wrappers (``mec_sram_1rw``, ``mec_regfile_1r1w``) that contain their memory test
collars. Read data is valid in the cycle after the read. Clock to output is 218 ps in the typical view,
about 240 ps with the 10% derate (estimate), so read data is registered after at most a few gate levels.

.. list-table::
   :header-rows: 1
   :widths: 6 20 20 26 28

   * - Index
     - Instance
     - Macro
     - Content
     - Accesses a cycle
   * - 0 to 3
     - ``u_front.u_slot_0`` to ``_3``
     - fakeram_256x128 (1RW)
     - one column each, the three 40-bit returns of a beam in 120 bits, 8 spare
     - ingest writes one slot, the window reads two, the fourth is idle or finishing
   * - 4, 5
     - ``u_labeler.u_label_slot_0``, ``_1``
     - fakeram7_256x34 (1RW)
     - per beam three labels and classes, 1 spare, beams 0 to 251
     - one read (left column) on one slot, one write (centre column) on the other
   * - 6, 7
     - ``u_labeler.u_table_0``, ``_1``
     - fakeregfile_128x64 (1R1W, bit mask)
     - 512 table entries of 16 bits, four to a word, identical copies
     - one find read on each copy, the same write to both
   * - 8, 9
     - ``u_back_end.u_bank_0``, ``_1``
     - fakeram_256x128 (1RW)
     - one 128-bit record for each label, banked by the parity of the label
     - one fill, write-back or close read on each

Inside each wrapper the macro instance is ``u_macro``. The index is the bit of the macro in the memory
test status.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 12 73

   * - Clock
     - Period
     - Logic
   * - ``clk_core``
     - 1.0 ns
     - pipeline, all ten macros, memory test controller and collars, core ends of the crossings
   * - ``clk_fabric``
     - 2.0 ns
     - AHB-Lite slave, register file with the shadow configuration, fabric ends of the crossings
   * - ``tck``
     - 20 ns
     - TAP, TCK ends of the memory test crossings

The three clocks are asynchronous to each other. Each of ``rst_core_n`` and ``rst_fabric_n`` passes a
two-flop reset synchronizer with asynchronous assertion, synchronous release and a bypass to the raw
port when ``test_mode`` is 1. Logic behind it uses a synchronous active-low reset, so plain scan flops
serve, and is cleared at the first clock edge of the reset. The TAP and the TCK ends of the crossings
reset asynchronously from ``trst_n``, as IEEE 1149.1 requires, because TCK is usually stopped. A port
accepts no transfer while the logic behind it is in reset.

Crossings
~~~~~~~~~

Single-bit levels and toggles cross through two-flop synchronizers (``mec_sync``). Those into TCK
(``mec_sync_clear``) are cleared asynchronously by ``trst_n``, so that after ``trst_n`` the TCK ends act
only on values raised after the release, also when ``tck`` was stopped over the reset. Multi-bit values
cross as a bundle held stable under a request and acknowledge handshake. Each end sees the other end's
reset as a synchronized level and clears its handshake state while the other end is in reset, so either
reset clears both ends. The memory test status to TCK is the exception. Only ``trst_n`` clears its
handshake, because the TCK end can miss a short core reset and would then copy a bundle that the core
reloads.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Crossing
     - Direction
     - Kind and use
   * - configuration
     - fabric to core
     - bundle, sent on commit, after a fabric reset and after a core reset
   * - pipeline enable
     - fabric to core
     - level (``CTRL.enable``)
   * - memory test start
     - fabric to core, TCK to core
     - toggle, one from each side
   * - status and counters
     - core to fabric
     - bundle, sent continuously, so a read is a few fabric cycles old
   * - memory test status
     - core to TCK
     - bundle, captured by the MBIST_STATUS data register
   * - reset state
     - each domain to the others
     - level

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Clears the pipeline, both configuration sets, the label state, the cache, the counters and the
       memory test controller, and aborts a running test. Data in flight is lost, and a beat transferred
       at the first edge of the reset is lost with it. ``echo_ready``, ``lab_tvalid`` and ``rec_tvalid``
       are low from that edge. The fabric keeps its registers, reads ``STATUS.core_in_reset`` as 1, drops
       a pending test start, and after the reset sends the last committed set again, or the shadow set if
       a commit was pending. A configuration write without a commit stays in the shadow set. The core
       refuses frames until the configuration has arrived, follows the enable level again, and then drops
       beats until ``echo_sof``. Macro contents are kept but not used.
   * - ``rst_fabric_n``
     - Returns every register to its reset value and holds ``ahb_hreadyout`` low, so no transfer
       completes. The core keeps running on the sets it holds. After the reset the fabric sends the
       reset configuration as a commit, which takes effect from the next frame, and the enable request
       is 0, so the pipeline stops at the next frame end.
   * - ``trst_n``
     - Puts the TAP in Test-Logic-Reset with IDCODE selected and ``tdo_en`` low, and clears the TCK ends of
       the crossings. A test already running in the core continues, and its status is readable over
       AHB-Lite.

Configuration sets and commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers write a shadow set in the fabric. Writing ``CTRL.commit`` sends it to the core, which holds
two sets. Every beam carries the set of its frame, and a frame uses the set that is next when ingest
stores its ``echo_sof`` beat, so each stage switches when the first beam of the new frame passes it. An
``echo_sof`` at beam j > 0 waits while the open frame's column is padded, so a set loaded during the padding
applies to the new frame. A commit loads the
set that the next frame would not use, once no frame between ingest and the classifier uses it, and
makes it the next frame's set. A commit that finds that set in use waits, with ``STATUS.commit_pending``
high. After a core reset, the first configuration received loads set 0 and the core counts as
configured (``STATUS.configured``). A commit during a frame therefore takes effect at the next
``echo_sof``, and the running frame keeps its set to its end. At power-up, whichever of ``rst_core_n``
and ``rst_fabric_n`` is released first, the core receives a single configuration and loads it as set 0.
It is the shadow set as it stands when the transfer starts, which is the reset set unless software has
already written the registers. Frames carry set 0 until a later commit has been loaded.

Enable and disable
~~~~~~~~~~~~~~~~~~

``CTRL.enable`` crosses as a level. The core enables when the level is high, it holds a configuration,
and no memory test is running. An enable request during a test is held until the test ends. On enable,
ingest drops beats until one carries ``echo_sof``. On disable, ingest accepts until the end of the open
frame and then refuses beats, or refuses at once if no frame is open. ``STATUS.enabled`` falls once the
pipeline has drained (no beam, close or record in flight). While the pipeline is disabled,
``echo_ready`` is low. Back-to-back frames therefore cannot keep a disable from taking effect.

Memory test interlocks
~~~~~~~~~~~~~~~~~~~~~~

A test start is taken only while the pipeline is disabled and idle and no enable is requested. A start
that finds the pipeline enabled, an enable requested, or the pipeline not idle sets
``MBIST_STATUS.refused`` and runs nothing. A start while a test runs is ignored. Starts from AHB-Lite
and the TAP are equal, and the first to reach the controller wins. During a test the collars own the
macros and the functional ports of the wrappers are ignored. Macro contents are undefined after a test.
This is harmless, because a frame starts with an empty left column and initialises every record it uses.

Test
----

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Conditions
   * - ``func``
     - functional clocks, ``test_mode`` 0, ``scan_en`` 0, scan ports held by case analysis or false paths
   * - ``shift``
     - all three clock pins carry the 100 MHz scan clock from the chip's test clock controller and are
       timed as related clocks, ``test_mode`` 1, ``scan_en`` free and timed against the scan clock, every
       port at 3 ns each way
   * - ``capture``
     - functional clocks, ``scan_en`` 0, ``test_mode`` 1
   * - ``mbist``
     - ``func`` with the collars selected, the test running at 1.0 GHz

Scan
~~~~

Scan is full scan in 16 chains of equal length within 10 flops, ordered by placement. The layout of run
r5 has 26,930 scan elements in chains of 1,683 and 1,684, so one load takes about 16.8 us at 100 MHz. A lockup
latch (DLLx1_ASAP7_75t_R) is inserted wherever a chain passes between the core, fabric and TCK domains.
The two falling-edge flops of ``tdo`` and ``tdo_en`` head their chain, where they need no latch. Clock
gates (ICGx1_ASAP7_75t_R behind ``mec_clock_gate``) take ``scan_en`` as their test enable. The reset
synchronizers' flops and the TAP controller's state and instruction registers stay out of the chains.
The other TCK-domain flops have an asynchronous reset. The kit has no scan flop with one, so they are
scanned through a mux ahead of DFFASRHQNx1_ASAP7_75t_R, and ``trst_n`` must be held high during shift
and capture. Scan nets, the chain hops and the whole ``scan_en`` tree, take at most 5% of the routed wirelength. ``scan_out`` is tied low in the RTL and
the chains are stitched in the flow.

Memory test
~~~~~~~~~~~

One controller in the core domain drives all ten collars at once with the same operation each cycle.
Each collar has its own comparator and a sticky fail bit. The algorithm is March C-, first on a solid
background and then on a checkerboard background, followed on the two 1R1W macros by a masked-write
element.

.. list-table::
   :header-rows: 1
   :widths: 8 42 25 25

   * - Step
     - Element
     - Operations a word
     - Cycles
   * - 1
     - ascending (w0)
     - 1
     - 256
   * - 2
     - ascending (r0, w1)
     - 2
     - 512
   * - 3
     - ascending (r1, w0)
     - 2
     - 512
   * - 4
     - descending (r0, w1)
     - 2
     - 512
   * - 5
     - descending (r1, w0)
     - 2
     - 512
   * - 6
     - ascending (r0)
     - 1
     - 256
   * - 7
     - steps 1 to 6 on the checkerboard background
     - 10
     - 2,560
   * - 8
     - ascending (w1 with every mask bit clear, r0), 1R1W macros only
     - 2
     - 256

On the checkerboard background, data 0 is the word whose bit i is (i + a) mod 2 at address a, and data 1
is its complement. March C- detects address decoder faults, so it shows that each write reaches only one
word. Step 8 shows that a write with a clear mask leaves the word unchanged.
Macros of 128 words skip addresses 128 to 255 in steps 1 to 7. The run takes 20 x 256 + 2 x 128 = 5,376
operation cycles, plus a few cycles to start, clear the fail bits and drain the last compares, about
5,380 cycles in all against the limit of 20,000. The controller reports busy, done, fail, fail
per macro, refused and the cycle count of the last run (``MBIST_STATUS``, ``MBIST_CYCLES``).

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, the instructions BYPASS, IDCODE,
MBIST_CTRL and MBIST_STATUS, and ``tdo`` and ``tdo_en`` changing on the falling edge of TCK. The codes and
data registers are given in :doc:`interface`.

Model checking
--------------

The labeler's union-find protocol is model-checked in Murphi (``make model``) with one rule firing per
clock cycle. The model holds the table copies and their words, the root map, the redirect list, the
write queue, the free FIFO, the label slots and the compare-cycle forwarding, with only the stalls and
bypasses stated above. It is cut to the smallest case in which two finds, two unions and a redirect miss
meet in one cycle: 8 labels, one return a beam, 3 beams a column, two entries a word, a 2-entry redirect
list, a 2-entry write queue and a 2-entry free FIFO. It checks that no freed label is named by a slot,
the redirect list, the write queue, a parent or the pipeline, that both table copies agree with the
parents, and that the pipeline drains.

The model leaves out the second and third plane (so a beam has at most one new label and one group),
frames (a column of invalid returns stands for a frame start), the slot read and write stages, the skid
FIFO and output back-pressure, and the accumulator, which returns a closed label after any delay. In
the model a third table read is made with the first two and held for its stall cycle.

The accumulator's cache is modelled cycle by cycle in the same way, with the slots, both stages and their
registered selects, the ring with its head steps and holes, the stored map, fills with their renamed
destinations, the close queue, the bank queues and the labeler's hold. Data is followed as one watched
update, which every close record must hold exactly once if its cluster owns it. The model must stop
within five minutes, and only 3 labels with a write queue of 4 do so (2.8 million states), so the case in
which three slots, two unions, a close and two misses meet in one cycle with a fill in flight is not
reached by it and is left to the testbench. :doc:`formal` gives the sizes, the cuts and the decisions
that the model had to make.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

Planned size
^^^^^^^^^^^^

The requirements estimate about 50,000 placed instances. The design holds more than three times that,
because the labeler's maps and the accumulator's cache and bank queues are flops, each bit with its own
update logic, and every flop becomes a scan flop in the layout. The planned size was corrected after the
first synthesis to about 150,000 synthesized cells and 165,000 placed instances. The accumulator that
takes a whole beam a cycle adds about 30,000 cells, so the design now counts 170,980 synthesized cells and
196,870 placed instances, against the limit of 200,000 synthesized cells.

The counts below come from synthesis with every module kept (``make synth-units``) of commit 6a12de2, the
RTL of run r5, at ``CONNECTIVITY`` 4. Its totals equal those of the flat synthesis that the layout reads.
Areas are those of the cells' LEF views.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Unit
     - Cells
     - Registers
     - Area (um2)
   * - ingest and bypass FIFO
     - 1,697
     - 1,227
     - 418.0
   * - window
     - 6,661
     - 1,076
     - 997.6
   * - link array
     - 4,042
     - 1,007
     - 609.1
   * - classifier and the rest of the front
     - 5,865
     - 1,008
     - 837.7
   * - labeler root map (with the free map)
     - 17,077
     - 2,048
     - 2,034.8
   * - labeler free list, redirect list and write queue
     - 8,325
     - 1,752
     - 1,239.0
   * - labeler finds, closes and labels of beams 252 to 255
     - 9,186
     - 1,073
     - 1,254.8
   * - labeler pipeline and unions
     - 32,821
     - 4,424
     - 4,198.5
   * - accumulator cache
     - 32,120
     - 5,193
     - 4,818.8
   * - accumulator bank ports
     - 14,405
     - 3,262
     - 2,263.7
   * - accumulator merge, fills, closes and queues
     - 17,057
     - 1,325
     - 2,266.2
   * - output streams and record packer
     - 13,721
     - 2,158
     - 1,879.7
   * - control, registers, TAP and memory test
     - 4,071
     - 1,203
     - 609.5
   * - memory wrappers and BIST collars
     - 2,993
     - 190
     - 324.5
   * - top level (port buffers)
     - 929
     - 0
     - 61.5
   * - logic in all
     - 170,970
     - 26,946
     - 23,813.4
   * - macros
     - 10
     - 
     - 9,738.8

The root map keeps four bits for each of the 512 labels (root, two state bits and the column member bit),
2,048 flops, and each label has its own logic for three marks, two losers, frees, closes, offers and
five queries. The cache holds 32 entries of a 128-bit record with its tag and flags and the 512-bit map of
the labels whose bank word holds a part, and it reads, combines and writes up to three slots, two losers
and two evictions a cycle, which makes it the largest unit. Each bank port holds a write queue of eight
128-bit parts and a read queue of sixteen jobs. At the first synthesis (commit 1d2cd56, the accumulator
that took one operation a cycle) the design counted 140,578 cells at ``CONNECTIVITY`` 4 and 142,238 at 8.
``CONNECTIVITY`` 4 halves the link array's comparisons and saves 1,660 cells (1.2%), so the parameter
moves the size by about one percent.

The layout reads the flat netlist, whose logic cells carry no unit path. ``scripts/count_units.py``
therefore counts a placed or routed design by unit only for its registers and other named cells, and
those counts equal the ones of synthesis.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Instances
     - Placed, run r5
     - Routed, run r3 (first frozen RTL)
   * - registers and other cells named by unit
     - 27,229
     - 29,110
   * - synthesized logic without a unit path, and top level
     - 139,687
     - 110,419
   * - timing and hold repair
     - 19,603
     - 18,404
   * - clock tree
     - none yet
     - 907
   * - scan ports and lockup latches
     - 19
     - 19
   * - taps and end caps
     - 10,322
     - 10,069
   * - macros
     - 10
     - 10
   * - instances in all
     - 196,870
     - 168,938
   * - area of cells, taps and macros (um2)
     - 36,401.0
     - 33,318.7

Outline
^^^^^^^

The outline is derived from one figure, the routed area of cells, taps and macros (fill left out), which
is 36,907 um2 for the design with the rebuilt accumulator in run r5 (33,300 um2 for the first frozen RTL
in run r3). The die may not exceed 68,400 um2, which at 54.0% admits a routed area of 36,300 um2 only.
At 54.0% the core would be 213.41 x 319.95 um and the die 69,437 um2. The target is therefore taken at
54.9%, inside its one point. The core needs 36,907 / 0.549 = 67,226 um2, which as a 3:2 rectangle with the
long sides west and east is 211.70 um wide. Rounded down to the 0.054 um site and the 0.27 um row, the
core is 211.680 x 317.520 um (67,212.6 um2), and with the 1.08 um margin on every side the die is
213.840 x 319.680 um (68,360.4 um2). Run r5 routed at 54.9% on that core.

Macros and pins are found by query and placed relative to the core and the die, the grid's straps are
laid from the core by pitch and offset, and the bump array is taken from the die, so a new figure needs
no other edit. The floorplan refuses an outline whose die exceeds the limit.

Utilization must be 54% within one point once routed. A placed design lacks the clock tree and the hold
and ECO buffers, which added 1.39% to the placed area in run r5 (36,401 to 36,907 um2; 1.8% in run r2),
so the floorplan check adds that share to a placed design before it holds it to the same window. CI runs
the check on the placed design, and it fails once the placed area no longer matches the routed area that
the outline was derived from.

.. list-table::
   :header-rows: 1
   :widths: 45 20 20 15

   * - Design
     - Placed
     - Routed, or placed with 1.39%
     - Check
   * - run r3, core of 205.85 x 308.61 um
     -
     - 52.4%
     - fails
   * - run r5a, outline for 36,800 um2
     -
     - 55.1%
     - fails
   * - run r5, outline for 36,907 um2
     - 54.2%
     - 54.9%
     - passes
   * - placed r5 with every tenth unnamed logic cell removed (``make fault-floorplan``)
     - 51.9%
     - 52.6%
     - fails

Regions
~~~~~~~

The data flows west to east, so the regions follow it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Content
   * - west edge (x < 12 um)
     - echo pins and the ingest registers, in front of the plane slots
   * - west third
     - plane slots in two stacks of two with an 11.3 um channel between the stacks for the west stack's
       pins and read registers
   * - centre
     - window, link array and classifier, then the labeler between the label slots and the
       union-find copies at mid height
   * - east third
     - cluster cache, and the cluster banks north and south of a 20 um mid-height channel that carries
       the labeled echo path to the east edge
   * - east edge (x > 140.7 um)
     - output FIFOs and stream registers along the whole edge
   * - north edge
     - AHB-Lite pins and the register file, west of the north bank
   * - south edge
     - TAP, scan pins and the memory test controller

Macro placement
~~~~~~~~~~~~~~~

Every macro has its signal pins on the west edge in R0 on M4. MY turns them east. Positions are the
lower-left corners of the placed macros in die coordinates. Each macro has a 2 um halo free of rows,
and every pin side faces at least 8 um of free channel.

.. list-table::
   :header-rows: 1
   :widths: 28 22 20 30

   * - Macro
     - Lower left (um)
     - Orientation
     - Pins face
   * - plane slot 0
     - (12.00, 36.00)
     - MY
     - channel between the stacks
   * - plane slot 1
     - (12.00, 128.00)
     - MY
     - channel between the stacks
   * - plane slot 2
     - (40.00, 36.00)
     - MY
     - window
   * - plane slot 3
     - (40.00, 128.00)
     - MY
     - window
   * - label slot 0
     - (72.00, 80.00)
     - MY
     - labeler
   * - label slot 1
     - (72.00, 126.00)
     - MY
     - labeler
   * - union-find copy 0
     - (100.00, 86.00)
     - R0
     - labeler
   * - union-find copy 1
     - (100.00, 128.40)
     - R0
     - labeler
   * - cluster bank 0
     - (124.00, 30.00)
     - R0
     - cache
   * - cluster bank 1
     - (124.00, 134.00)
     - R0
     - cache

Each column of macros is centred on the core's mid height (124 um). The cluster banks stand upright,
because a bank turned R90 would be 84 um wide, more than the east third. Signals route over the macros on
M5 to M7, since the macros block M1 to M4 only.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 45 15 25

   * - Edge
     - Ports
     - Pins
     - Allowed layers
   * - west
     - echo port, ``clk_core``, ``rst_core_n``
     - 126
     - M4, M6
   * - east
     - labeled echo and record streams
     - 401
     - M4, M6
   * - north
     - AHB-Lite, ``clk_fabric``, ``rst_fabric_n``
     - 96
     - M5, M7
   * - south
     - TAP, ``tck``, ``trst_n``, scan ports
     - 40
     - M5, M7

Each interface has a region of its edge, and the pin placer packs its pins in port order at the minimum
pitch inside that region. In the layout of run r3 it used the lower layer of each pair only (M4 west and
east, M5 north and south), and :doc:`integration` gives every pin's position from the placed design.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry power alone.

.. list-table::
   :header-rows: 1
   :widths: 12 15 35 38

   * - Layer
     - Direction
     - Straps
     - Connects
   * - M1, M2
     - rails
     - 0.018 um on every row boundary
     - cell supply pins
   * - M5
     - vertical
     - 0.12 um, VDD and VSS pair every 5.4 um, over the label slots and tables every 1.08 um
     - M2 rails and the macros' M4 supply pins
   * - M6
     - horizontal
     - 0.288 um, pair every 5.4 um, over the label slots and tables every 2.7 um
     - M5
   * - M7
     - vertical
     - 0.544 um, pair every 10.8 um, over the label slots and tables every 2.7 um
     - M6 and M8
   * - M8
     - horizontal
     - 1.8 um, VDD and VSS pair every 6 um
     - M7 and M9
   * - M9
     - vertical
     - 1.8 um, VDD and VSS pair every 6 um
     - bumps

The label slots and the tables draw two to six times the power per area of the plane slots, so they
have denser straps from M5 to M7 than the core. M8 and M9 are as dense as the rules for wide metal allow
(at most 2 um wide, 1 um of space beside a strap wider than 1 um).

VDD and VSS bumps sit on a 48 um array over the block, at x = 24, 72, 120 and 168 um and y = 24, 72,
120, 168, 216 and 264 um, alternating in a checkerboard from VDD at (24, 24). That gives 12 bumps of each
net. Each 16 um pad lies over three M9 straps of its own net and feeds them.

IR drop
~~~~~~~

The requirement limits the static drop to 3% per rail at 1.25 times the power of the workload (the
scene of `Throughput goal`_). Static drop scales linearly with current, so the limit at
the workload's own power is 3% / 1.25 = 2.4%, which is the figure held in the sign-off limits. It is
checked at SS with the workload run's activity. The macros count 3 mW for each 256x128 macro and 1.2 mW
for each other macro at 1 GHz, 22.8 mW in all, and these figures are estimates. The drop is measured
from the bump pads, taken as ideal sources, to the cell rails. The drop ahead of the bumps belongs to the
chip level and adds to it (see :doc:`integration`).

Verification figures
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Figure
     - Limit
     - Run
   * - ``column_cycles`` - ``column_stall_allowance``
     - at most 256
     - ``+test=workload``
   * - ``latency_cycles``
     - at most 272
     - ``+test=latency``
   * - ``mbist_cycles``
     - at most 20,000
     - ``+test=mbist``
