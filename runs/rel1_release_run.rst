rel1: release run of release 1.0
================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit 580a536, the release commit.
That commit holds the RTL of 0e348c5, the layout scripts of run r5 and the bench of 1948d9f. The clone
lay in a folder beside the locked limits, so that the command's lock check compared them. Its build
folder and home folder were empty. The run took 297 minutes, from 03:48 to 08:45.

The command refuses ``--record`` together with ``--release`` ("CI and releases compare figures with the
record; write it in a run of its own"). The run therefore compared its figures with
``runs/signoff.csv``. That file was written by f6, and 52ba8f1 renewed the bench's figures in it in a run
of its own (``--only bench --record``).

The layout was rebuilt from synthesis at four threads. Its final netlist equals f6's byte for byte, and
the flow's figures equal r5's. The own checks of the final netlist passed as in f6: scan shift of 16
chains, reset to a known state, the memory test, and the design figures. Each failed on its planted
fault.

Verdict lines, with the time at which each check ended (seconds from the command's start)::

   PASS  lock 2 of 2 (compared with the locked limits), size 83 s, placement 123 s, design 132 s,
         structure 145 s, grid 209 s, coverage 284 s, lvs 1,195 s, crossings 2,092 s, bench 2,546 s,
         equiv 2,737 s, rtl 3,509 s, power 4,540 s, electrical 5,539 s, parasitics 5,544 s,
         slack 87 of 87 (5,564 s), corners 5,568 s, ir 6,480 s, macros 6,562 s, gatesim 24 of 24 (6,574 s),
         routing 8,850 s, drc 10,033 s, mutants 11,618 s, exceptions 16,167 s, clocks, constrained and
         sdc 16,168 s, faults 7 of 7, record 21 of 21
   FAIL  goals 3 of 5: bench_max_stall_excess_cycles 645 (at most 0), bench_max_latency_cycles 290
         (at most 272)
   N/A   frozen, antenna, rebuilt, levels
   SIGNOFF FAIL mec (not signed off): 29 passed; failed: goals

Against f6
----------

The layout and the checks were the same as in f6 (runs/f6_whole_signoff_r5.rst). Every figure of the
layout, its timing and its drop equals f6's, as read from both runs' ``report.json``:

- 170,970 synthesized cells and 190,345 placed cells;
- a die of 68,360 um2 at 54.9% utilization, and 1.632 m of wire;
- setup +40.1 ps and hold +8.0 ps;
- 92.82 mW of power and a drop of 1.31%;
- no DRC marker beyond the 14 rules that stock blocks break, on the sampled 141 of 704 windows.

The differences:

- The lock check compared the locked limits and passed (N/A in f6).
- The bench of 1948d9f passed 12 of 12 runs on the RTL and 24 of 24 on the netlists, where f6 had 8
  and 16. Coverage was 99.3% of lines and 98.3% of branches, and the mutant check caught 26 of 30 and
  15 of 20. These two were not judged in f6.
- The goals now include the stall excess. ``bench_max_latency_cycles`` reads 290 where f6 read 270: the
  misses run now passes and prints its latency, while f6 counted figures only from passing runs.
- The planted faults are seven, with the bench's added stall, and all were caught.
- A release leaves out the kit's extra DRC rules on a design of this size.

What is open, and why
---------------------

Release 1.0 is not signed off. Only the two goals fail, and they stand in ``signoff/pending``, which a
release does not admit:

- The stall rule is missed by up to 645 cycles (unions: 1,037 ``STALLS`` against 392). The exhaustion,
  unions, misses and chains runs and two of the backpressure run's patterns go over it.
- The latency is 290 cycles against 272 in the misses run's frame whose union winners miss the cache.

The causes and the three accumulator designs are in runs/stall_rule_attempts.rst. The design that
combines returned fills into the cache comes after 1.0. The bench scenes of 7bc067b, which raise the
mutant count to 28 of 30, came after the release commit and are not in this run.

Hand-off of the release layout
------------------------------

``make handoff`` ran in the same clone once the run had ended, and took 3 minutes. Its chain file and
timing summary equal those of f6's hand-off (runs/handoff_f6.rst) byte for byte:

- 16 chains of 1,683 to 1,684 flops, 26,930 flops and 2 lockups;
- no violation in any mode at SS or FF. In ``func`` at SS, setup is +29.0 ps and hold +21.4 ps on
  ``clk_core``.

Its drop report reads the release run's ``ir`` check::

   static drop taken from the sign-off run build/signoff/full (ir check, pass)
   power: 92.82 mW on the run test=workload, mode func, corner SS
   VDD       0.630      7.90     1.25        2.16  clkbuf_macro_9_clk_core (111.726, 152.01)
   VSS       0.000      8.23     1.31        2.43  clkbuf_macro_9_clk_core (111.726, 152.28)
   
   drop.png: VDD left, VSS right, worst drop in each 1 um square, blue 0 to red 8.23 mV (bar underneath), white where no cell pin is
