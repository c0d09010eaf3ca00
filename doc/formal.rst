Protocol models
===============

The labeler's union-find pipeline and the accumulator's cache protocol are
checked with the explicit-state model checker Rumur before their RTL is
written. Both models are in ``formal/`` and run with ``make model``, which
is not part of CI. Each model checks ownership, data, order and deadlock at
the smallest size at which the hazards of the full design meet in one
cycle. The rules that a model had to fix are listed at the end of its
section, and they are part of the specification.

Labeler model
-------------

``formal/labeler.m`` fires one rule per core clock cycle. A beam spends one
or more cycles in the find stage and one or more in the compare stage, and
a new beam can enter the find stage in every cycle. Each stage is evaluated
from the state that its first cycle starts with, so a beam's finds read the
root map, redirect list, write queue and table copies before the unions of
the beam ahead of it are written.

.. list-table:: Labeler model sizes
   :header-rows: 1

   * - item
     - design
     - model
   * - labels
     - 511 and label 511
     - 4 and a label standing for 511
   * - returns a beam
     - 3
     - 1
   * - beams a column
     - 256
     - 3
   * - table entries a word
     - 4
     - 2
   * - redirect list
     - 32
     - 1
   * - write queue
     - 16
     - 2
   * - free FIFO
     - small
     - 2

A beam's input is a link mask over its four causal neighbours, an invalid
return, or no beam. The closed label comes back from the accumulator after
any delay, with one close outstanding at a time.

The model checks:

* Ownership. The free FIFO holds distinct labels, and no free label is
  named in a slot, the redirect list, the write queue, a table parent or a
  pipeline register.
* Data. Every found root equals the root given by a reference parent array
  that is updated in the compare cycle, both table copies read through the
  write queue equal that array, and every redirect entry holds the current
  root of a lost label.
* Order. A union joins two open roots with the smaller as winner, and a
  cluster never closes while a label of the finished column resolves to it.
* Deadlock. The pipeline and the write queue never stall for more than
  four cycles in a row, so they drain when no beam arrives, and no state
  only repeats itself.

The model leaves out the second and third plane (so a beam makes at most one
group and one new label), frames, the slot read and write stages, the skid
FIFO and output back-pressure. A third table read is made together with the
first two and held for its stall cycle.

Deadlock is checked in every cycle rather than as a liveness property. A
cycle in which the pipeline holds a beam or a queued write, and in which no
beam leaves the compare stage, no beam enters it and no write drains, is a
stalled cycle, and more than four stalled cycles in a row are an error. No
new beam is needed for progress, so this bounds the drain of the pipeline
and the write queue. A state whose every rule leaves it unchanged is
reported by the checker as well.

The model runs with four labels. At five labels it did not finish within
five minutes (4.4 million states in 290 s), mostly in the final pass that
proves the liveness property. The cut to four labels leaves out exactly
this: a find with three table reads, and so its stall cycle, is not
reached at four labels (a cover point placed on it was never hit), so that
stall is checked only by its testbench case. Two finds reading the table in one cycle, a table
walk after a redirect miss, two unions in one cycle, a union waiting for
the write queue and renames forwarded to the next beam are all reached,
and each is a cover point that fails the run when it is not hit.

Rules fixed by the labeler model:

#. A find resolves a slot label through the root map, then the redirect
   list, then one table read whose parent is checked against the root map
   and the redirect list in the compare cycle. A parent found in neither is
   followed one table read a hop, with one stall cycle a hop.
#. The write queue is searched on every table read, and the youngest entry
   that holds the label wins over the copies. A write merges into a waiting
   entry of its word, but never into the entry that is written to the
   copies in the same cycle.
#. When a beam completes its compare while the next beam is in the find
   stage, its (loser, winner) pairs are passed to that beam and applied to
   every found root at the start of its compare. A beam that enters the
   find stage later reads the updated tables and gets no pairs.
#. The label of (c-1, b-1) is the previous beam's final label, read in the
   compare cycle.
#. At most two unions are written a cycle, each needing a write queue
   place, and the beam leaves the compare stage after its last union.
   A resolved lost label is inserted into the redirect list only while the
   cycle has fewer than two inserts.
#. A table entry is written only for a loser. The root map alone tells a
   root, so a new label needs no table write.
#. When a label is freed, every redirect entry with that label as key or
   value is cleared.

Accumulator model
-----------------

``formal/accumulator.m`` models the accumulator of the specification's
Accumulator section cycle by cycle, with the labeler as its environment.
A cycle is one firing of the rule ``unions and cycle``, after ``slots`` (and
``watch``, when no update is watched) have chosen the cycle's transfer. In
each cycle the model takes these steps in order:

#. Stage 2 reads every entry through the selects registered in the cycle
   before, combines each slot's old part, its update, its losers' parts and
   the fills absorbed into it, and writes the result. It also reads the
   parts of evicted entries into their queued write jobs and the parts of
   closed entries into the close queue. The entries that the head stepped
   over then leave the ring.
#. Data read from a bank in the cycle before reaches its fill or its close
   queue entry.
#. Each bank makes one access: the write of a read, combine and write in
   progress, else the head of the read queue unless a queued or unfinished
   write names its word (a fill only while both write queues have room),
   else the head of the write queue.
#. Stage 1 looks up the three slots, the two losers and the close in hand,
   takes the head steps, absorbs returned fills into the cache, queues the
   jobs in stored map order (writes of evicted entries, writes of returned
   fills that are not absorbed, fills, the close read),
   renames fill destinations, makes holes of losers' and closes' entries,
   allocates tail entries and registers the selects. It then computes the
   labeler hold.
#. The close queue sends its head record once the record is complete, and
   its label goes back to the labeler.

The ring is held with the head at offset 0, so that states that differ only
in the head position are one state. Tags are written in stage 1 and parts
in stage 2, so a part is always read one cycle after the lookup that
selected it.

The bank of a label is the parity of its bits. The model's labels 0, 1 and
2 stand for the design's labels 0, 2 and 3, so model labels 0 and 2 are in
bank 0 and model label 1 is in bank 1. A winner is always smaller than its
loser, so only model labels 1 and 2 can lose and have their words read by
fills. Being in different banks, their fills can return in the same cycle,
which two fills of one destination need. Model labels 1 and 2 also share a
word address, as the two labels of one address do in the design.

A fill whose data came back in the cycle before returns in stage 1 and is
absorbed into the cache when its destination, as it stood before the
cycle's renames, is held in an entry that does not lose in the cycle, and
a slot can carry it. That is the slot whose label hits the entry, or else,
when the entry lies outside the head's step window, a spare slot, the
highest for bank port 0 and the lowest for port 1. The combine input of
the port's union in that slot must be free, which it is unless the union's
loser is cached. Two fills of one destination are absorbed together or
both fall back, and two fills of different destinations are both absorbed
only through different slots, else port 1's falls back. An absorbed fill
leaves the transfer table in that cycle and its part waits in a register
of its port. Stage 2 of the next cycle adds the part to the slot's result
and writes the slot's entry, which is the tail entry when the slot's hit
moved. A fill that is not absorbed queues its write as in release 1.0. The
need-read terms of port 1's write and of a union's fill count every fill
that returns in the cycle, absorbed or not.

The labeler sends beams of up to three slots, each an open label, a new
label or nothing, with up to two unions. The winner of a union is a slot
label and the loser an open root with a larger number that is in no slot.
It also sends transfers of unions alone and closes one a cycle in ascending
label order. A column end closes every open root that no slot has named
since the last column end and frees each loser once nothing in the
accumulator names it.

Data are checked with a watched update. While no update is watched, the
labeler can mark one update of a beam, and the model follows the cluster
that holds it through every union. Every part (an entry, a bank word, a
queued write, a fill or a close record) holds the number of watched updates
that it contains. The accumulator never decides on record contents, so an
update that is lost or counted twice anywhere is lost or counted twice when
it is the watched one, and the checker tries every choice of that update.

.. list-table:: Accumulator model sizes
   :header-rows: 1

   * - item
     - design
     - model
   * - labels
     - 511
     - 3, standing for 0, 2 and 3 (2 in bank 0)
   * - cache entries
     - 32
     - 12
   * - free entries for the labeler to send
     - 6
     - 6
   * - head steps over two, over one
     - free count 10 or less, 11
     - free count 10 or less, 11
   * - write queue, each bank
     - 8
     - 4
   * - write jobs queued or in flight for a head step, for a fill read
     - 4, 6
     - 0, 2
   * - read queue, each bank, and jobs for the labeler to send
     - 16, 7
     - 16, 7
   * - transfer table and fills for the labeler to send
     - 16, 8
     - one fill a bank word, 8
   * - close queue
     - 4
     - 2
   * - record
     - 128 bits
     - count of watched updates, 0 to 2

The free count thresholds are numbers of free entries, not fractions of the
cache, and the 6 entries that the labeler needs are the two transfers of
three slots that still arrive after the hold is computed. A cache of 12
entries keeps all three numbers unchanged. The write queue keeps both
margins: a head step leaves room for the two steps of a cycle and two
returning fill writes, and a fill read leaves room for the returning writes
of fills read in both banks in one cycle. Depth 4 with limits 0 and 2 keeps
these margins of 4 and 2 jobs. The read queue and the transfer table keep
the design's numbers. With 3 labels they never hold more than 3 jobs or
fills, so those two hold conditions are never met in the model, and
neither is the cache's, since 3 labels and their holes never leave fewer
than 6 entries free. The close queue rule (a free entry) does not depend
on the depth.

The model checks:

* Ownership. A part moves only by the read that consumes it. An entry,
  bank word or write job read with no part, a plain write over a bank word
  that holds a part, a read, combine and write of an empty word, an entry
  written over a part, two fills of one bank word, and fill or close data
  that no job waits for are errors. So are an absorbed part that no slot
  writes or that goes to an entry of another label, a combine input that
  carries both a cached loser's part and an absorbed part, and a slot
  given two entries. A label that is freed or handed out as a new label is
  named by no entry, stored bit, bank word, job, fill, absorbed part or
  close, so no label is reused while its close is queued.
* Data. A close record holds the watched update exactly once when its
  cluster holds it, and never otherwise. A part that would hold it twice
  is an error at once.
* Order. Close records leave in the order in which the labeler sent the
  closes.
* Protocol. A close taken while a fill names its label, counting the fills
  that return, are renamed or start in the same cycle, is an error, and so
  is a fill absorbed into a label that has lost a union. The second holds
  for the loser of a union in stage 2 and for every other label that has
  lost. The protocol holds both unreachable, and the checker found neither.
* Overflow. The cache, the write queues and the read queues never overflow.
* Deadlock. From every state, with no further beams, the accumulator
  drains within 24 cycles: no job, fill, close or hold remains. This is
  checked in each state, so the labeler is never held forever.

Cover points, each of which fails the run when it is not hit, show a hit
under the head moving to the tail, a step stopped at a loser or a close, a
step waiting for write room, two evictions in one cycle, an eviction and a
returned fill merging with their bank words, a read waiting for a write to
its word, a union of two missing labels, a fill destination renamed, a
close waiting for a fill, a close combining cached and bank parts, and the
labeler held by the close queue. For returned fills they show an absorb
through the slot that hits the entry, an absorb through a spare slot, a
fallback because the entry lies in the step window, a fallback because the
entry loses, two fills of one destination absorbed in one cycle, a close
taken in the cycle after an absorb of its label while the absorbed part is
in stage 2, and an absorb into an entry that its slot's hit moves to the
tail in a cycle in which the head steps over it.

The smallest size at which three slots, two unions, a close and two misses
meet in one cycle while a fill is in flight for a label that loses has 7
labels: three slot labels, two losers, the close and the fill's bank word.
At that size the model did not finish within five minutes (see Results),
nor at 6, 5 or 4 labels, so it is cut to 3 labels and a write queue of 4.
The cut leaves out the following, and each is a directed testbench case:

* every cycle that needs more than three labels: a beam of three slots with
  a union or a close, two unions with a second slot, and the collision
  cycle above,
* a fill read waiting for write room, which is not reached at this size,
* the labeler held by the cache, the read queues or the transfer table,
  which 3 labels never fill.

The model also leaves out the merge records and the record stream's
back-pressure, the record fields and the combine logic, and the free FIFO
of the labeler (new labels are the lowest free ones). Slots hold existing
labels in ascending order ahead of new labels, so slot order is not varied.
A loser is freed at a column end only once no job, fill or entry names its
bank word. The design frees it at the second column end after its union,
at least 256 cycles later, which the queues drain far within, so this is
assumed rather than checked.

Two of the absorb's refusals never decide the outcome at this size. A head
step evicts only while its bank has no write queued and no fill has been
read without its write being queued, and a returning fill is such a fill, so
the head never evicts in a cycle in which a fill returns. The step window
refusal guards against exactly that eviction of the entry that a spare slot
writes. A fill also never returns to a losing entry while more than two
entries are in use, so such an entry always lies in the step window, where
no spare slot may take it anyway. Copies of the model with one refusal
removed confirm both (see Results), so both refusals need directed testbench
cases. Reaching an eviction in a return cycle needs a step room of 1, and no
such model finished within five minutes.

Rules fixed by the accumulator model, where the specification leaves the
choice open:

#. The labeler hold is computed in stage 1 after the cycle's allocations
   and head steps, and stops the transfer three cycles later, so two
   transfers still arrive. Every hold condition takes the same delay, and
   a held labeler sends no close either. The close queue holds the labeler
   when it is full after the cycle.
#. A step over a hole, or over an entry that a slot moves to the tail,
   never waits for write room. A second eviction in a cycle counts the
   first one's job.
#. Write jobs in flight are fills that have been read and whose write is
   not yet queued. They count against both banks, because the destination
   can be renamed after the read.
#. Every job is queued in stage 1, in stored map order. The part of an
   eviction joins its job in stage 2 of the next cycle, ahead of that
   cycle's bank access.
#. Data read in a cycle returns in the next, and a returned fill is
   absorbed or queues its write in stage 1 of that cycle. Two fills
   returning together queue their writes in bank order.
#. The transfer table holds at most one fill a bank word, since the stored
   bit is cleared when the fill is queued.

Results
-------

Both models were run with ``make model`` on two threads, with other work
running on the machine and a limit of five minutes each. The labeler's runs
took 144 to 190 s, depending on the load. The accumulator rows from the
third to the tenth are runs of the release 1.0 model at the sizes named,
made while it was cut down. The rows below them are of the model with
returned fills absorbed. Its runs at a step room of 1 were made on copies
with the constants changed, built and run as ``make model`` does, while
other checker runs shared the machine. Each row that did not finish had
found no error when it was stopped.

.. list-table:: Runs
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - labeler, 5 labels, liveness property (before)
     - 4.4 million
     - 290 s
     - not finished
   * - labeler, 4 labels, progress bound
     - 1.47 million
     - 190 s
     - no error
   * - accumulator, 7 labels, record counts to 3, four threads
     - 12.8 million
     - 300 s
     - not finished
   * - accumulator, 7 labels, watched update
     - 9.6 million
     - 290 s
     - not finished
   * - accumulator, 6 labels
     - 7.6 million
     - 290 s
     - not finished
   * - accumulator, 4 labels, four threads
     - 7.3 million
     - 290 s
     - not finished
   * - accumulator, 3 labels, write queue 6, four threads
     - 5.3 million
     - 290 s
     - not finished
   * - accumulator, 4 labels, write queue 4
     - 4.4 million
     - 290 s
     - not finished
   * - accumulator, 4 labels, write queue 4, four threads
     - 34 million
     - 1,500 s
     - not finished
   * - accumulator, 3 labels, write queue 4
     - 2.80 million
     - 208 s
     - no error
   * - accumulator with absorbs, write queue 5, limits 1 and 3
     - 3.64 million
     - 362 s
     - not finished
   * - accumulator with absorbs, write queue 4, limits 1 and 2
     - 3.24 million
     - 311 s
     - not finished
   * - accumulator with absorbs, write queue 4, limits 0 and 2
     - 2.77 million
     - 241 s
     - no error

The last row is ``make model`` on the committed model, with nothing else
running: 2,770,155 states and 5,592,530 rules fired in 241 s, with every
cover point hit. The same run checked the labeler model in 144 s, with
1,472,997 states and 15,647,322 rules fired.

.. list-table:: Accumulator cover points for returned fills, ``make model``
   :header-rows: 1

   * - cover point
     - hits
   * - fill absorbed through the slot that hits its entry
     - 30,154
   * - fill absorbed through a spare slot
     - 2,522
   * - fill falls back, its entry in the step window
     - 612,071
   * - fill falls back, its entry loses
     - 4,788
   * - two fills of one destination absorbed together
     - 218
   * - close taken while its absorbed part is in stage 2
     - 4,503
   * - fill absorbed into an entry that its slot moves to the tail
     - 25,443

The step window cover counts fallbacks in which a spare slot was free, so
the window alone refused the absorb. The loser cover counts every fallback
of a fill whose entry loses. On a copy with added cover points, run as
``make model`` runs it, no such fallback had its entry outside the step
window or more than two entries in use.

Two copies of the model, each with one refusal removed and run on two
threads as ``make model`` runs it, found no error:

.. list-table:: Refusals removed
   :header-rows: 1

   * - refusal removed
     - states
     - result
   * - spare slot for an entry in the step window
     - 2,634,866
     - no error, only the step window fallback cover unreached
   * - entry that loses in the cycle
     - 2,770,155
     - no error, every cover hit

``make model-faults`` applies each patch in ``tests/faults`` whose name
begins with ``model_`` to a copy of the models and passes only when the
checker reports the error named on the patch's ``expect:`` line.

.. list-table:: Deliberate faults
   :header-rows: 1

   * - patch
     - broken rule
     - error reported
   * - ``model_labeler_rename_dropped``
     - the compare stage passes no renames to the beam in the find stage
     - find gives a label that is not the root (1,076 states)
   * - ``model_accumulator_fill_not_renamed``
     - a union does not rename the destination of a fill in flight
     - close record is not the sum of its updates (279,550 states)
   * - ``model_accumulator_close_during_fill``
     - the close in hand is taken while a fill names its label
     - close while a fill names its label (13,321 states)
   * - ``model_accumulator_fill_need_read_dropped``
     - port 1's fallback write does not read its word for port 0's fill of
       the same destination
     - bank part overwritten (15,202 states)
   * - ``model_accumulator_combine_input_shared``
     - a fill is absorbed through its slot while its port's union brings a
       cached loser's part into that slot
     - combine input taken by a loser and a fill (190,342 states)

The figures are from one ``make model-faults`` run, which took 142 s.

Counterexamples
---------------

Each is a directed testbench case.

Rename not forwarded (labeler, with the rename pairs deliberately not passed
to the next beam). Column c-2 holds one cluster X over beams b
and b+1, and column c-1 has cluster Y, with Y smaller than X, at beam b-2.
Beam b-1 of centre column c-1 links (c-2, b) and (c-1, b-2), which joins X
into Y. Beam b, back to back, links only (c-2, b+1). Its find reads X as a
root in the cycle of the union, and without the forwarded pair it would
take label X, which has lost.

Fill destination not renamed (accumulator, with the rename of fill
destinations deliberately left out). Cycle 1 brings a beam of three new
labels 0, 1 and 2, and the update of label 2 is watched. Cycle 2 brings
labels 0, 1 and 2 again, and the head steps over the entries of 0 and 1,
which move to the tail. In cycle 3 a beam of labels 0 and 1 arrives, the
head evicts label 2 and a plain write of its part is queued to bank 0.
Cycle 4 brings a beam of 0 and 1 that joins 2 into 1. Bank 0 writes the
word of 2 in that cycle, and the union queues a fill of that word with
destination 1. Cycle 5 brings a beam of 0 that joins 1 into 0 while the
fill is read. The returned part must be written to the word of 0, but
without the rename it goes to the word of 1, which has lost. Two column
ends close 0, and its record lacks the watched update.

The current model found no failure of the specification's rules or of the
release 1.1 return protocol at the size that finished, so it adds no
counterexample of its own. In particular, no close was taken while a fill
named its label, and no fill was absorbed into a label that had lost a
union.
