f9: whole sign-off run of the layout of r8, carried to its end
==============================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_JOBS=4`` ran from a clean checkout of commit a59a026
in a folder beside the locked limits, so that the lock check compared them. a59a026 has the RTL,
constraints and layout scripts of the clean checkout of 823581e that built r8 (runs/r8_trst_layout.rst),
and the bench with the ``trst_n`` cases. Its build folder started with a copy of r8's layout from
f8's build, every layout stamp matched, and no layout stage ran again. The run wrote the
hand-off views, ran the own checks of the final netlist and their planted faults, and then the sign-off
command in full with four jobs, from 19:05 to 22:28 (3 hours 23 minutes; ``make`` from 18:58).

Own checks of the final netlist and layout, before the command: scan shift of 16 chains in 6,932 cycles,
every one of the 26,958 scan elements rose and fell; reset to known state, 5,504 checks on the RTL and on
the final netlist; the memory test over the TAP and AHB-Lite on the final netlist (status 002, 5,382
cycles); design figures (SLVT 12.2%, utilization 53.6%, 16 chains of 1,684 to 1,685 flops, 2 lockups,
scan wire 4.70%) and the floorplan check. Each failed on its planted fault.

Verdict lines, with the time at which each check ended::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 62 s
   PASS  placement    4 of 4 items passed, 105 s
   PASS  structure    7 of 7 items passed, 114 s
   PASS  design       14 of 14 items passed, 126 s
   PASS  grid         7 of 7 items passed, 141 s
   PASS  bench        17 of 17 items passed, 173 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 776 s
   PASS  crossings    18 of 18 items passed, 1106 s
   PASS  lvs          7 of 7 items passed, 1261 s
   PASS  power        5 of 5 items passed, 2354 s
   PASS  rtl          7 of 7 items passed, 2859 s
   PASS  ir           2 of 2 items passed, 3154 s
   PASS  macros       15 of 15 items passed, 3859 s
   PASS  parasitics   3 of 3 items passed, 4076 s
   PASS  electrical   25 of 25 items passed, 4077 s
   PASS  slack        87 of 87 items passed, 4091 s
   PASS  corners      17 of 17 items passed, 4092 s
   PASS  gatesim      24 of 24 items passed, 4526 s
   PASS  drc          3 of 3 items passed, 6048 s
   PASS  mutants      2 of 2 items passed, 7619 s
   PASS  constrained  33 of 33 items passed, 11578 s
   PASS  exceptions   3 of 3 items passed, 11578 s
   PASS  clocks       44 of 44 items passed, 11578 s
   PASS  sdc          40 of 40 items passed, 11579 s
   PASS  routing      6 of 6 items passed, 11866 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_max_stall_excess_cycles: 897 (at most 0) [open: stall rule missed, ...]
   PASS  faults       9 of 9 items passed, 301 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mec (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

The one open item is the stall rule's goal, on the pending list (``signoff/pending``). Every other check
passed, the scan, memory test, drop, DRC and LVS checks among them. ``runs/signoff.csv`` now holds this
run's figures.

Slack
-----

Worst setup and hold of each mode and corner (slack check):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup TT (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold TT (ps)
     - hold FF (ps)
   * - func, capture, mbist
     - +23.6
     - +139.3
     - +183.5
     - +20.8
     - +13.5
     - +2.4
   * - shift
     - +571.7
     - +828.4
     - +979.1
     - +20.8
     - +13.5
     - +2.4

The worst setup path at SS runs from ``u_back_end.u_accumulator.g_port[0].u_port.pending_merge`` to an
entry of port 1's write queue (``g_port[1].u_port.u_writes.entries[833]``). The worst hold at FF, in every
mode, is the scan hop from ``u_cache.g_entry[7].entry_data[96]`` to the scan input of
``g_entry[31].entry_data[96]`` in the accumulator's cache; the worst output hold is ``echo_ready``
(+70.5 ps at FF).

Clocks, drop and power
----------------------

- Clock trees: 26,986 clock pins in every mode; worst clock slew 43.69 ps at TT against 60; latency of
  ``clk_core`` 310 ps at SS; skew 63.4 ps.
- Port registers against their clock's mean arrival, functional modes: ``clk_core`` 15.8 ps at SS (854
  port registers, at most 50), 15.0 at TT and 14.2 at FF; ``clk_fabric`` 1.7 ps at most (191, at most
  100); ``tck`` 27.5 ps (9, at most 1,000). In shift, where every scan flop of ``clk_core`` is a port
  register (26,407), 47.6 ps at SS against at most 500.
- Static drop at the workload's power (93.6 mW, of it 56.5 mW in the macros): 1.09% on ``VDD`` (6.87
  mV) and 1.26% on ``VSS`` (7.92 mV) against 2.4%.
- DRC: no violation on the 146 windows the deck ran on; 142,352 markers in 16 rules that stock blocks
  also break, which the check does not judge.
- Constraints: 248,592 timed endpoints, 55 exceptions covering 61,226 endpoints, each with its reason.

Bench, coverage and mutants
---------------------------

The bench passed its 12 runs (17 items) on the RTL and gatesim its 24 items on the synthesized and final
netlists. Its figures equal those of f8: latency 270 cycles, the stall rule's largest excess 897 cycles
(exhaustion), memory test 5,382 cycles. Coverage 99.63% of lines and 99.03% of branches. Mutants: 27 of
30 and 16 of 20 in control logic caught; the survivors are the seven of ``tests/cases/README.rst``. The
faults check caught all nine planted faults of the project's own checks.

Time
----

With four jobs the constraint audits began 68 minutes after the command started (97 in f8 at three
jobs) and ran two at a time: func 20:13 to 21:16 and shift 20:13 to 21:08, then capture 21:08 to 22:11
and mbist 21:16 to 22:18. The memory in use, sampled each minute, peaked at 30.9 GB of 47, 15 minutes
after the command started (one sample of f8 at three jobs read about 20 GB). The whole command took 3 hours 23 minutes, against the 6 hours 10
minutes that f8's pace implied.
