f2: whole sign-off run on the layout of r2
==========================================

The sign-off command ran in full, with three jobs and ``--record``, on the layout that ``make final``
built from commit 1b82cb1 (the frozen RTL of c4994f1, the shift-mode ECO round, lockup nets named apart
from their latches). The own checks of the final netlist ran on the same layout first
(``make netlist-checks netlist-check-faults``, 9.5 minutes) and passed, and every planted fault failed its
check. The run took 2 hours 24 minutes and ended in ``SIGNOFF FAIL``, whose failed items were all pending rows
left with nothing under them, but the drop and the mutants.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - result
   * - lock, design, size, structure, crossings, placement, grid, macros, LVS
     - passed (crossings 18 of 18 items with the listed schemes, structure with 65 constant outputs and 13
       unread inputs listed)
   * - bench, coverage
     - passed: 17 of 17 bench items, coverage 3 of 3
   * - gatesim
     - every run passed on the synthesized and on the final netlist from three random starts and from all
       ones; the one failing item is the pending row that no longer has a miss under it
   * - equiv, rtl
     - passed; in the RTL comparison 280 of 88,574 compare points rest on 20,000 random cycles (the
       classifier's product registers) and the rest are proved
   * - slack, electrical, corners, parasitics, routing, power
     - passed in every mode at SS, TT and FF (each fails only a pending row with nothing under it)
   * - ir
     - failed: ``drop/VDD: 2.604 % (at most 2.4), 16.4 mV at u_labeler.u_table_0.u_macro``, and 2.465% on
       ``VSS`` at the same macro
   * - drc
     - passed: no marker in a rule beyond those that stock blocks break, on 135 of the die's 672 windows
       (83,579 markers in 16 stock rules are not judged)
   * - mutants
     - failed: 25 of 30 caught over all modules (bar 26), 17 of 20 in control logic (bar 14)
   * - clocks
     - passed: propagated trees, clock slew, and port registers within the skew window of the mean arrival
   * - sdc, constrained, exceptions
     - passed: 40, 33 and 3 items, with 55 exceptions over 51,890 endpoints of 267,198
   * - goals
     - passed: column cycles net of allowed stalls 256, latency 270, memory test 5,382 cycles
   * - faults
     - passed: each of the seven planted faults of the own checks failed its check
   * - record
     - 18 figures written to ``runs/signoff.csv``
   * - antenna, levels, frozen, rebuilt
     - not applicable: the kit has no antenna rules, the block has no hardened partition, nothing is
       frozen and no committed view is listed

Worst slack on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - hold FF (ps)
   * - ``func``, ``capture``, ``mbist``
     - +28.8
     - +8.6
   * - ``shift``
     - +44.1
     - +5.3

What followed
-------------

The drop was mended in run r3 by a denser grid over the labeler macros and a denser top mesh, with the
sign-off command's power, drop, slack, electrical, routing, grid, placement, macro, LVS and DRC checks
run again on that layout (see r3). The whole run was then repeated on the layout of r3 (see f3).
