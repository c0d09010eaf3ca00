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
     - 4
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
cycle. That edge loads stage I. Stages W, L, C, B and O load at edges n+258 to n+270, and the labeled beat is transferred at
edge n+271. The latency is therefore 271 cycles against the limit of 272. Beam 255 of a column is
issued when beam 0 of the column after next arrives, which also gives 257 cycles to its issue, so the
figure holds for every beam. The margin is one cycle, so any added register stage between ingest and
the east edge breaks the limit.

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
     - one cycle for each cycle without bank credit in the accumulator

Output back-pressure (the labeled echo FIFO or the record FIFO full) also holds the labeler. It is not a
stall of this rule. A column takes 256 cycles plus the sum of S over its beams when both streams are
ready and the echo source never pauses, and plus the cycles that the accumulator's one operation a cycle
adds in busy scenes (see `Known limits`_).

The throughput goal, measured by the sustained workload run (``+test=workload``, dense vegetation, every
echo valid, both streams always ready), is

   ``column_cycles`` - ``column_stall_allowance`` <= 256

``column_cycles`` is the steady-state mean number of cycles between successive ``lab_tlast`` beats.
``column_stall_allowance`` is the reference model's steady-state mean per column of
max(0, U - 2) + max(0, M - 2) summed over the beams. The model keeps the cache as 32 least recently used
records and removes a record when its label closes or loses. The goal therefore admits only the stalls
that the requirements allow, and every cycle of F, R, Q or K counts against it. The goal is the same at
``CONNECTIVITY`` 4 and 8.

Known limits
~~~~~~~~~~~~

The following patterns stall beyond the allowance. Each is a stated limit and has its own run.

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
   * - more than one evicting miss a cycle, sustained
     - each evicting miss needs a fill and a write-back on single-port banks, and beyond one a cycle the
       misses wait for bank credit (K)
     - ``+test=misses``
   * - three labels in one beam that lost unions and miss the redirect list
     - one stall for the third table read (F)
     - ``+test=chains``
   * - chains of winners longer than the redirect list holds
     - one stall a hop of the table walk (R)
     - ``+test=chains``
   * - more than 511 open clusters
     - no stall, but returns get label 511 (see `New labels and the free list`_)
     - ``+test=exhaustion``
   * - more than one accumulator operation a cycle, sustained: an update for each plane whose label
       changes, each union and each close, with a miss holding the operation while its bank works
     - the accumulator performs one operation a cycle; its queues take bursts, and beyond them the
       labeler is held and the cycles count in ``STALLS``. This misses the requirement's rule, which
       allows these without a stall, and is listed as open (three new clusters a beam stall once, two
       misses in a beam stall once)
     - ``+test=random``, ``+test=exhaustion``, ``+test=backpressure`` (counted, not judged)

A lost label that hits the redirect list costs no stall. The ``chains`` run therefore also holds two
columns to the goal alone, each of which must take 256 cycles and the column's allowance. In its second
frame, three labels of column 1 lose at beam 127 to three older layers, and column 2 reads all three in
each of its beams 0 to 127. In its first frame, which follows a core reset, column 2 reads lost labels
that have left the list, three times with a label that the resolve reads again, and then two with a
label that the list still holds; the resolve's words ahead of the compare absorb the extra reads, so the
column meets the goal only while that entry of the list is used.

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
2 is (c-2, b+1) and 3 is (c-1, b-1). At ``CONNECTIVITY`` 4 only n = 1 and n = 3 can be set.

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
     - support count, 0 to 24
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
#. A parent that is neither walks the table, one read and one stall cycle a hop. The walk ends because
   every parent is in the table.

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
winner), and every return of the group takes the winner. The unions of a beam are made in order of the
group's lowest plane, and within a group in ascending loser label. This is the union order of the merge
records. A return with no root forms a group of its own and takes a new label.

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
already queued merges into that entry under the bit mask. Labels are handed out in ascending order, so
losers allocated together often share a word. The queue writes its oldest entry to both copies every
cycle in which it holds one. A beam that finds the queue full stalls (Q).

New labels and the free list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new label is taken from the head of a small free FIFO in the compare cycle, so it is forwarded to the
next beam like a winner. The FIFO is refilled from the 512-bit free map in ascending label order. Labels
0 to 510 are usable, and after a core reset they are handed out from 0 upward. A return that needs a new
label while the FIFO is empty gets 511, and ``LABEL_EXHAUSTED`` rises (saturating). The pipeline never
waits for a label, because labels are freed only as columns complete. Label numbers are otherwise not
defined, so the testbench compares clusters (the partition of returns and the records), not label
values.

Closing
~~~~~~~

After the last beam of centre column k has been labeled, every root with no member in column k closes. A
member is a return labeled with the root, or with a loser that merged into it, in that column. Returns
labeled later lie in column k+1 or beyond and link only to columns k and later, so nothing can reach
the root any more. At the end of a frame's last
centre column every open root closes. The closes of a column are sent to the accumulator one a cycle in
ascending label order, after the column's last union.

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
     - the second centre column after the column of its union has been labeled, when no slot can name it
       any more, or at the end of the frame if that comes first

A freed label is set in the free map and removed from the redirect list. A union never meets a close on
one label, because a closing root has no member in the column just labeled, and closes follow the
column's last union. A frame needs no flush. The next frame starts with whatever labels are free.

Accumulator
-----------

Records
~~~~~~~

Every label in use owns a 128-bit cluster record (see :doc:`interface` for the fields). Counters
saturate. A return of class surface or vegetation updates its label's record with its class, beam,
column, range and intensity. A new label's record is initialised from its first returns and needs no
fill. The cluster's total count is the sum of its surface and vegetation counts.

Cache and banks
~~~~~~~~~~~~~~~

The records live in two cluster banks, bank label[0] at address label[8:1], behind a 32-entry fully
associative write-back cache in flops. A hit updates in place, and a cluster that lives and closes in the
cache never touches a bank. A miss fetches the record from its bank while the update waits in a miss
queue. The victim is the least recently used entry of the bank that the fill does not use, so that the
fill and the write-back use both banks in one cycle, or else the least recently used entry. The two
single-port banks give two accesses a cycle, so one evicting miss a cycle is sustained, and a miss
stalls only on bank credit (K).

Combine and rename
~~~~~~~~~~~~~~~~~~

On every union the loser's record is combined into the winner's. Counts and the intensity sum add with
saturation, beam and range take the minimum and maximum, the first column takes the minimum and the last
column the maximum. The loser's entry is then dropped. Every update or combine still waiting for the
loser is renamed to the winner with the same rename that the labeler forwards, so a fill that returns
after its label has lost lands in the current winner. These operations are commutative, so a close
record equals the aggregate of all returns of the cluster, whatever the order of updates and fills.

Close and merge records
~~~~~~~~~~~~~~~~~~~~~~~

A close reads the record from the cache or bank, after every earlier update or combine of its label,
sends it as one close beat with the label in ``rec_tuser``, and returns the label to the labeler.
Merge records carry the unions of one centre column in union order, up to six (loser, winner) pairs a
beat. A merge beat is sent when it holds six pairs, and the partial beat of a column is sent once the
column's last beam has been labeled, ahead of the column's closes. The record stream carries one beat a
cycle.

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
     - one 128-bit record for each label, banked by label bit 0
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

Single-bit levels and toggles cross through two-flop synchronizers (``mec_sync``). Multi-bit values
cross as a bundle held stable under a request and acknowledge handshake. Each end sees the other end's
reset as a synchronized level and clears its handshake state while the other end is in reset, so either
reset clears both ends.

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
       a pending test start, and after the reset sends the whole shadow configuration again. The core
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
two sets. Every beam carries the set of its frame, and a frame uses the set that was next at its
``echo_sof``, so each stage switches when the first beam of the new frame passes it. A commit loads the
set that the next frame would not use, once no frame between ingest and the classifier uses it, and
makes it the next frame's set. A commit that finds that set in use waits, with ``STATUS.commit_pending``
high. After a core reset, the first configuration received loads set 0 and the core counts as
configured (``STATUS.configured``). A commit during a frame therefore takes effect at the next
``echo_sof``, and the running frame keeps its set to its end.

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

Scan is full scan in 16 chains of equal length within 10 flops, ordered by placement. About 18,500 scan
flops (an estimate) give chains of about 1,160 flops, so one load takes about 11.6 us at 100 MHz. A lockup
latch (DLLx1_ASAP7_75t_R) is inserted wherever a chain passes between the core, fabric and TCK domains.
The two falling-edge flops of ``tdo`` and ``tdo_en`` head their chain, where they need no latch. Clock
gates (ICGx1_ASAP7_75t_R behind ``mec_clock_gate``) take ``scan_en`` as their test enable. The reset
synchronizers' flops and the TAP controller's state and instruction registers stay out of the chains.
The other TCK-domain flops have an asynchronous reset. The kit has no scan flop with one, so they are
scanned through a mux ahead of DFFASRHQNx1_ASAP7_75t_R, and ``trst_n`` must be held high during shift
and capture. Scan nets take at most 5% of the routed wirelength. ``scan_out`` is tied low in the RTL and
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

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Area (um2)
     - Share of synthesis
   * - synthesized cells, about 45,000 of which about 18,500 scan flops (SDFHx1, 0.36 um2)
     - 10,500
     - estimate
   * - tap and end-cap cells, about 10,000 of 0.029 um2 (910 rows, caps at the core and macro edges)
     - 300
     - 3%
   * - clock tree, about 1,000 buffers
     - 150 to 300
     - 1 to 3%
   * - hold repair at the 1,204 macro inputs, 5 to 10 buffers (HB1xp67, 0.058 um2) each
     - 350 to 700
     - 3 to 7%
   * - other repair (setup buffering, resizing, hold elsewhere)
     - 0 to 1,220
     - 0 to 12%
   * - placed cells
     - 11,300 to 13,020
     - 8 to 24% over synthesis
   * - macros (6 x 1,404.5 + 2 x 375.1 + 2 x 280.9)
     - 9,739
     -

Utilization is the placed cell area plus the macro area over the core area. At 54% the placed range
needs a core of 38,960 to 42,150 um2, which as a 3:2 rectangle is 161 x 242 um to 168 x 252 um. The
trial outline is a die of 165 x 248 um (long west and east sides) with the core inset by 1.08 um (four
rows) on every side, a core of 162.84 x 245.84 um = 40,033 um2. It reaches 54% at 11,880 um2 of placed
cells (13% over synthesis) and places at 52.6% to 56.9% over the range. The outline is set at RTL freeze
from the first routed design, taps and repair included. The repair figures depend on timing against
the macros' typical-only views, so the whole derivation is an estimate. About 52,000 to 60,000
instances are placed besides the taps.

The first synthesis of the full RTL came out at about three times this estimate (142,005 cells in
19,965 um2 of logic, mostly flops with their enable multiplexers in the labeler and the accumulator), so
the outline is derived from the placed area instead. Placed cells of about 24,600 um2 and the macros'
9,739 um2 at 54% need 63,600 um2, which at 3:2 gives a core of 205.85 x 308.61 um and a die of
208.01 x 310.77 um. The regions and macro positions below scale with the outline. The size against the
plan is an open miss of the implementation.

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
     - Layers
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

The pins of each interface are spread in bit order over the middle 80% of their edge. The east edge's
401 pins on two layers over 197 um leave about 1 um between pins of one layer.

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

The requirement limits the static drop to 3% per rail at 1.25 times the power of the workload (a column
of dense vegetation with every echo valid). Static drop scales linearly with current, so the limit at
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
