f3: whole sign-off run on the layout of r3
==========================================

The sign-off command ran in full, with three jobs and ``--record``, on the layout that ``make final``
builds from commit 29040eb (the frozen RTL of c4994f1, the supply grid of r3, and the bench whose chains
run holds a column to the stall rule). The own checks of the final netlist ran on the same layout first
(``make views bumps netlist-checks netlist-check-faults``) and passed, and every planted fault failed its
check once the port-skew fault accepted the ingest register that the slowed branch now makes the worst
(echo_eof's, which shares the branch with echo_ready's). The run took 2 hours 47 minutes, with a peak of
17.2 GB for the command's own process, and ended in ``SIGNOFF OPEN``: every check passed or had nothing to
judge, but the mutant check, which stands in ``signoff/pending``.

Its verdict lines::

   PASS  lock, size, placement, design, structure, grid, coverage, lvs, bench, crossings, power,
         equiv, macros, parasitics, electrical, slack, corners, ir, routing, rtl, gatesim, drc,
         constrained, exceptions, clocks, sdc, goals, faults
   OPEN  mutants      1 of 2 items passed
   N/A   rebuilt, frozen, antenna, levels, record
   SIGNOFF OPEN mec (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna,
         rebuilt, levels, record

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - result
   * - slack, corners, parasitics
     - passed in every mode at SS, TT and FF: setup +25.1 ps (``func``, ``capture`` and ``mbist`` at SS,
       ``rec_tready`` to the record FIFO's count), +38.2 ps (``shift`` at SS); hold +8.7 ps at FF and
       +23.7 ps at SS
   * - ir
     - passed: 1.22% on ``VDD`` (7.71 mV) and 1.36% on ``VSS`` (8.54 mV) against 2.4%, fed at the 108
       bump points of each net
   * - power
     - passed: 93.04 mW at SS on the workload run, 100% of 709,284 pins annotated; the macros' power
       is what their views state, so power and drop are estimates
   * - clocks
     - passed: 28,986 clock pins on propagated trees, clock slew at most 43.5 ps at TT against 60, port
       registers within 6.8 ps of the mean on ``clk_core`` (window 50 ps)
   * - drc
     - passed: no marker in a rule beyond those that stock blocks break, on 135 of the die's 672
       windows; 109,556 markers in 16 stock rules are not judged
   * - lvs, routing, macros, grid, placement
     - passed
   * - equiv, rtl
     - passed; in the RTL comparison 284 of 88,574 compare points rest on 20,000 random cycles (the
       classifier's product registers), the rest are proved; scan outputs are not compared and
       ``scan_en`` is held at 0
   * - bench, coverage, gatesim
     - passed: 17 of 17 bench items, coverage 3 of 3, every run on the synthesized and the final
       netlist (24 items)
   * - goals
     - passed: column cycles net of allowed stalls 256, latency 270, memory test 5,382 cycles
   * - mutants
     - open: 25 of 30 caught over all modules (bar 26), 17 of 20 in control logic (bar 14); the same
       eight survivors as in f2
   * - faults
     - passed: each of the seven planted faults of the own checks failed its check
   * - record
     - 18 figures written to ``runs/signoff.csv``, which now holds this run's figures

Against f2 (layout of r2), setup at SS is 3.7 ps lower (+25.1 against +28.8), hold at FF 3.4 ps higher
(+8.7 against +5.3), power 0.08 mW lower and the drop fell from 2.60% to 1.36%, as runs D and E of r3
had shown.

Not judged here: the mutant bar. The own checks that the sign-off command does not make (scan shift
through every chain in both directions, the four-state reset simulation with TCK stopped, the memory
test on the final netlist, utilization, SLVT share, chain balance and scan wire share, port-register
skew, the floorplan check) ran on this layout before the run and passed.
