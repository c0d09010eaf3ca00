f4: whole sign-off run, SIGNOFF PASS
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran from commit f2bafa2 on the layout of r3, which ``make final``
rebuilt as a no-op from the frozen RTL of c4994f1. It ran the own checks of the final netlist and their
planted faults first, and then the sign-off command in full with three jobs. It took 2 hours 30 minutes
and ended in ``SIGNOFF PASS``: every check passed or had nothing to judge.

Its verdict lines::

   PASS  lock, size, placement, design, structure, grid, coverage, crossings, lvs, bench, equiv,
         macros, power, parasitics, electrical, slack, corners, ir, routing, gatesim, rtl, drc,
         mutants, constrained, clocks, exceptions, sdc, goals, faults
   N/A   rebuilt, frozen, antenna, levels, record
   SIGNOFF PASS mec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Cause and fix
-------------

Run f3 had ended in ``SIGNOFF OPEN`` on the mutant check alone, 25 of 30 caught against a bar of 26. The
redirect-list mutant drops entry 16 of the list one cycle after it is written. A probe copy of the RTL
with that change showed that the resolve absorbs the extra table read with the words it holds ahead of
the compare, so no run saw it. The chains run now opens with a frame, right after the core reset, in
which column 2 reads lost labels that have left the list. Three blocks of them cost the resolve one word
of lead each, and then a label that the list holds in entry 16 is read. The RTL takes 256 cycles for the
column with its last word of lead, and the probe copy takes 257 and fails the column's stall-rule check
(``tests/cases/README.rst`` gives the case). The mutant check then caught 26 of 30, and its row left
``signoff/pending``.

The own port-register skew check and its planted fault were removed before this run, since the
command's clocks check already times every port register against its clock's mean arrival. The faults
check therefore planted six faults, not seven.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - f3
     - f4
   * - mutants, all modules
     - 25 of 30 (bar 26)
     - 26 of 30
   * - mutants, control logic
     - 17 of 20 (bar 14)
     - 17 of 20
   * - setup slack, ``func`` SS
     - +25.1 ps
     - +25.1 ps
   * - hold slack, FF
     - +8.7 ps
     - +8.7 ps
   * - drop, ``VDD`` / ``VSS``
     - 1.22% / 1.36%
     - 1.22% / 1.36%
   * - power, workload run, SS
     - 93.04 mW
     - 93.04 mW
   * - planted faults failed
     - 7 of 7
     - 6 of 6
   * - verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS

Other results
-------------

Setup was +25.1 ps in ``func``, ``capture`` and ``mbist`` at SS (``rec_tready`` to the record FIFO's
count) and +38.2 ps in ``shift``, and hold +8.7 ps at FF and +23.7 ps at SS. Clock slew was at most 43.5
ps and the ``clk_core`` port registers lay within 9.1 ps of the mean (window 50 ps). The RTL comparison
proved 28,690 of 28,974 registers' next states and every output, and found no difference in 64 random
runs of 20,000 cycles. The DRC deck ran on 135 of the die's 672 windows with no marker beyond the 16
rules that stock blocks break. The layout figures equal those of f3, since the layout did not change,
and the 18 figures written to ``runs/signoff.csv`` equal f3's.

Not judged by the command: the plan's placed size, the stall rule outside the workload run, the reach of
the equivalence proof of CI and the trial frame of union winners that miss the cache. Each stands in
``signoff/pending`` with its figure. The macros' power is what their views state, so power and drop are
estimates.
