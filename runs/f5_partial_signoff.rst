f5: partial sign-off of the layout of r5
========================================

The sign-off command read the layout of run r5 (commit 6a12de2 and its records) with the checks of the
layout, its timing and its drop, at three jobs::

   signoff run signoff/mec.toml -j 3 --only lock,design,bench,size,placement,structure,grid,macros,
     parasitics,electrical,slack,corners,clocks,sdc,constrained,exceptions,power,ir,routing,crossings,goals

DRC, LVS, the netlist simulations (gatesim), the equivalence and RTL checks, coverage and mutants were
left out: the bench still fails four runs, and DRC alone takes about two hours. The checks below had
ended after 5,237 s. The clock, constraint, exception and goal checks were still running when the
records were committed, so they are not judged here.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time (s)
   * - lock, size, design, structure, grid, placement
     - passed
     - 0 to 208
   * - bench
     - open: unions, misses, chains and exhaustion miss the stall rule, as listed
     - 500
   * - crossings
     - 18 of 18 passed
     - 719
   * - power, macros
     - passed
     - 2,187, 2,377
   * - ir
     - 2 of 2 passed
     - 2,822
   * - parasitics, electrical, slack, corners
     - 3, 25, 87 and 17 items passed
     - 4,214 to 4,233
   * - routing
     - 6 of 6 passed
     - 5,237

Worst slack of each mode, from the command's timing reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - hold FF (ps)
     - f4 on r3, setup SS / hold FF (ps)
   * - ``func``, ``capture``, ``mbist``
     - +40.1
     - +9.0
     - +25.1 / +8.7
   * - ``shift``
     - +350.3
     - +8.0
     - +38.2 / +8.7

The drop at the workload's power, with the bump feed points of ``make bumps``::

   VDD  Worstcase IR drop: 7.90e-03 V   Percentage drop  : 1.25 %
   VSS  Worstcase IR drop: 8.23e-03 V   Percentage drop  : 1.31 %

Both stay under the limit of 2.4% (1.22% and 1.36% in f4). The power of the workload run is in the
command's figures, which it prints only when the run ends.

Not run: DRC, LVS, gatesim, equivalence, the RTL and register checks, coverage and mutants, and the own
checks of the final netlist. The whole ``make signoff`` waits for the re-frozen RTL.
