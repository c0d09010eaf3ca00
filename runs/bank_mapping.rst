Bank mapping by label bit 0 and by parity
=========================================

The accumulator keeps its cluster records in two single-port banks. The specification's bank credit K
takes a label's bank from bit 0, and release 1.1 of the design takes it from the parity of the label's
nine bits, with the word address still label[8:1]. The reference model counts each centre column's bank
accesses under both mappings and computes K under both. The bench's column words keep K by bit 0, so
``tests/cases`` comes out byte for byte as before, and K by parity is only reported.

The command ``python3 model/generate.py --banks`` (``make bank-mapping``) writes the cases and
``runs/bank_mapping.txt``. That file holds the totals of each run over its judged centre columns and one
line for each judged column, with the accesses of bank 0 and bank 1 and K under each mapping.

Results
-------

Totals over the judged columns of each run, from ``python3 model/generate.py --banks``. The busier bank
is max(N_0, N_1) of each column, summed over the run.

.. list-table::
   :header-rows: 1

   * - run
     - judged columns
     - busier bank, bit 0
     - busier bank, parity
     - K, bit 0
     - K, parity
     - columns with K by bit 0 above K by parity
     - largest difference
   * - workload
     - 12
     - 549
     - 545
     - 0
     - 0
     - 0
     - 0
   * - latency
     - 13
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - mbist
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - resets
     - 9
     - 76
     - 77
     - 0
     - 0
     - 0
     - 0
   * - frames
     - 12
     - 290
     - 285
     - 0
     - 0
     - 0
     - 0
   * - backpressure
     - 23
     - 1,994
     - 1,997
     - 134
     - 134
     - 0
     - 0
   * - unions
     - 11
     - 2,106
     - 1,676
     - 238
     - 56
     - 2
     - 91
   * - misses
     - 15
     - 3,632
     - 3,629
     - 534
     - 534
     - 0
     - 0
   * - chains
     - 20
     - 491
     - 492
     - 0
     - 0
     - 0
     - 0
   * - config
     - 9
     - 50
     - 52
     - 0
     - 0
     - 0
     - 0
   * - exhaustion
     - 92
     - 240
     - 240
     - 0
     - 0
     - 0
     - 0
   * - random
     - 112
     - 2,029
     - 2,020
     - 0
     - 0
     - 0
     - 0
   * - all
     - 330
     - 11,457
     - 11,013
     - 906
     - 724
     - 2
     - 91

Over all 330 judged columns the busier bank sums to 11,457 accesses by bit 0 and 11,013 by parity, and K
to 906 cycles by bit 0 and 724 by parity. No column has a larger K by parity than by bit 0.

The whole difference in K comes from columns 1 and 7 of the unions run. Each has 230 accesses of bank 0
and 444 of bank 1 by bit 0 and 337 of each by parity, and its K falls from 119 to 28 cycles, 91 lower
in each column and 182 in total. Columns 2, 4, 8 and 10 of that run put all their accesses in bank 0 by
bit 0 and split them 56 to 57 or 42 to 42 by parity, with K 0 under both. The run's busier bank sums to
2,106 by bit 0 and 1,676 by parity.

In the columns of the backpressure and misses runs that have a credit, the two banks stay within 23
accesses of each other under either mapping, and K is the same under both (134 and 534 cycles). Outside
the unions run the busier-bank sums of a run differ by at most 9 accesses. They are lower by parity in
workload, frames, misses and random, higher in resets, backpressure, chains and config, and equal in
exhaustion. The judged columns of latency and mbist have no bank accesses.

The file, as generated:

.. include:: bank_mapping.txt
   :literal:
