f6: whole sign-off run of the layout of r5
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 1e73ab7, whose RTL is that
of 0e348c5 and whose layout scripts are those of run r5. It rebuilt the layout from synthesis in 10
minutes at four threads, with the flow's figures of r5 (setup +29.0 ps at SS and hold +9.4 ps at FF for
``clk_core``), ran the own checks of the final netlist and their planted faults in 8 minutes, and then the
sign-off command in full with three jobs.

The checkout lay in a folder of its own with no locked limits beside it, so the command's lock check
had nothing to compare (N/A). The same limits passed the lock check in ``make bench`` from the project's
folder at commit a8f1e20 (2 of 2 items).

Own checks of the final netlist and layout (``make netlist-checks``), before the command:

* scan shift: 16 chains, 6,928 cycles, every one of the 26,930 scan elements rose and fell, passed;
* reset to known state: 5,504 checks on the RTL and on the final netlist, passed;
* memory test over the TAP and AHB-Lite on the final netlist, passed;
* design figures: SLVT share 8.1%, utilization 54.9%, 16 chains of 1,683 to 1,684 flops, no scan flop
  outside a chain, scan wire 3.40%, passed; floorplan check 54.9% against 54 +- 1, passed.

Each of those checks then failed on its planted fault (``make netlist-check-faults``): swapped scan
outputs (3,504 wrong bits), a swapped chain order (19 wrong transitions), the ``ahb_hresp`` register's data input made
unknown (1,830 unknown of 5,504), a stuck macro in the memory test (2 failures), a design-figures DEF with six
figures out (6 fails) and one unrouted, and a floorplan check of a thinned and an unrouted DEF.

Verdict lines, with the time at which each check ended::

   PASS  size 78 s, structure 139 s, design 154 s, placement 164 s, grid 286 s, equiv 1,304 s,
         lvs 1,538 s, crossings 2,277 s, macros 3,235 s, rtl 3,609 s, power 3,702 s, ir 4,515 s,
         parasitics 5,268 s, electrical 5,269 s, slack 5,284 s, corners 5,288 s, routing 6,729 s,
         drc 7,778 s
   OPEN  bench 13 of 17 items (2,448 s), coverage 1 of 2 (64 s), mutants 0 of 1 (3,628 s)
   FAIL  gatesim 16 of 24 items (5,359 s)
   PASS  exceptions 16,003 s, clocks 16,005 s, constrained 16,005 s, sdc 16,006 s, goals, faults
   N/A   frozen, lock, rebuilt, antenna, levels, record (18 figures written to runs/signoff.csv)
   SIGNOFF FAIL mec (not signed off): 24 passed; failed: gatesim; open: bench, coverage, mutants

The whole run took 4 hours 50 minutes (``make signoff``, 289.9 minutes of wall time), against 2 hours 30
minutes for f4. Most of the difference lies in the clock, constraint and exception checks, which ended
together after 16,005 s: their audit of each mode's constraints on the routed design ran one mode after
another at SS, 40 to 52 minutes each (``timing/MODE/SS/audit.log``).

Bench, netlists, coverage and mutants
-------------------------------------

The bench on the RTL failed the four runs that miss the stall rule, with the figures that stand in
``signoff/pending`` (unions STALLS 1,037 against 392, misses 1,166 against 918 and a latency of 290,
chains 2 of 20 columns over by up to 9, exhaustion 91 against 0), and passed the other eight. The
synthesized and the final netlists failed the same four runs with the same figures in every start state
(seeds 1 to 3 and all ones), and passed the other eight, so in these twelve runs the netlists behave as the RTL does. Those
eight items were not yet in ``signoff/pending`` at 1e73ab7, which turned an open verdict into a failure;
they were added in commit a8f1e20. Coverage and mutants stop at the first run that fails with no
mutant on, so neither is judged while the four runs fail.

Layout, timing and drop
-----------------------

Worst slack of each mode, from the command's timing reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``), equal, where the partial run f5 on the same layout recorded them (setup at SS, hold at FF), to f5's:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - ``func``, ``capture``, ``mbist``
     - +40.1
     - +181.9
     - +23.6
     - +9.0
   * - ``shift``
     - +350.3
     - +880.2
     - +22.9
     - +8.0

The drop at the workload's power, with the 108 bump feed points of each supply from ``make bumps``::

   VDD  Worstcase IR drop: 7.90e-03 V   Percentage drop  : 1.25 %
   VSS  Worstcase IR drop: 8.23e-03 V   Percentage drop  : 1.31 %

DRC ran on 141 of the die's 704 windows and found no marker beyond the 14 rules that stock blocks break
too (127,505 markers in those rules, not judged). LVS traced the GDS's metal and vias to the cells' pins
(the kit has no LVS deck) and passed its 7 items. The equivalence and RTL checks compared the netlists
with ``scan_en`` at 0 and the scan outputs left out; the RTL check proved all but 293 of 82,490 compare
points, which rest on 20,000 random cycles (bits of the accumulator cache's entries), so it is not a full
proof. The crossings
check passed its 18 items by structure, with ``scan_en`` and the scan inputs taken as 0; the two crossings
of ``rst_core_n`` are listed with a reason and not verified, and Gray coding, pulse widths and data
stability are left to the bench. The macros' power is what their views state, so power and drop are
estimates.

Clocks, goals and faults
------------------------

The clock check passed 44 items. The port registers' clock arrivals lie within 13.6 ps of their clock's
mean for ``clk_core`` (854 registers, window 50 ps), 1.6 ps for ``clk_fabric`` (191, window 100 ps) and
30.2 ps for ``tck`` (9, window 1 ns) in ``func`` at SS, and within 9.9, 1.8 and 12.7 ps at FF. The goals
(4 items, the die area of 68,360 um2 against 68,400 among them) and the command's six planted faults
passed. The power of the workload run at SS was 92.82 mW (56.5 mW of it the macros' stated power).

Against f4 (layout of r3), ``runs/signoff.csv`` now holds 170,970 synthesized cells (142,228), a die of
68,360 um2 (64,643), setup +40.1 ps (+25.1), hold +8.0 ps (+8.7), 92.82 mW (93.04) and 1.63 m of wire
(1.13 m).
