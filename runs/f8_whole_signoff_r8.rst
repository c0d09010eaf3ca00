f8: whole sign-off run of the layout of r8
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 0cae8b9 in a folder beside the
locked limits, so that the lock check compared them. Its build folder started with the layout of r8
from the clean checkout of 823581e (runs/r8_trst_layout.rst). The two commits have the same RTL,
constraints and layout scripts, so every layout stamp matched and no layout stage ran again. The run
wrote the hand-off views, ran the own checks of the final netlist and their planted faults, and then the
sign-off command in full with three jobs, from 12:51.

Verdict lines, with the time at which each check ended::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 50 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 96 s
   PASS  structure    7 of 7 items passed, 118 s
   PASS  placement    4 of 4 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 231 s
   PASS  grid         7 of 7 items passed, 233 s
   PASS  bench        17 of 17 items passed, 236 s
   PASS  equiv        6 of 6 items passed, 1675 s
   PASS  lvs          7 of 7 items passed, 1856 s
   PASS  power        5 of 5 items passed, 2748 s
   PASS  rtl          7 of 7 items passed, 2820 s
   PASS  crossings    18 of 18 items passed, 3361 s
   PASS  ir           2 of 2 items passed, 3923 s
   PASS  macros       15 of 15 items passed, 4269 s
   PASS  parasitics   3 of 3 items passed, 5762 s
   PASS  electrical   25 of 25 items passed, 5763 s
   PASS  slack        87 of 87 items passed, 5777 s
   PASS  corners      17 of 17 items passed, 5780 s
   PASS  gatesim      24 of 24 items passed, 7238 s
   PASS  routing      6 of 6 items passed, 8415 s
   PASS  drc          3 of 3 items passed, 9563 s
   PASS  mutants      2 of 2 items passed, 11278 s

The slack check's reports give the worst setup and hold of each mode and corner:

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

The worst setup path (+23.6 ps at SS) runs from ``u_back_end.u_accumulator.g_port[0].u_port.pending_merge``
to an entry of port 1's write queue; the worst path from an input port, +162.8 ps from ``rst_core_n``,
ends in the labeler's redirect list (``u_labeler.u_redirect_list.key[20]``). The
static drop at the workload's power (93.6 mW) was 1.09% on ``VDD`` and 1.26% on ``VSS`` against 2.4%
(f7: 1.21% and 1.18%). The bench passed its 12 runs with the new ``trst_n`` cases of the mbist run, and
its figures equal those of b6af955: latency 270 cycles, the stall rule's largest excess 897 cycles
(exhaustion), unions 192, misses 165 and the backpressure patterns 37 and 42 cycles over.

Not ended
---------

The run was stopped at 17:53 for the landing, five hours after the command started. The constraint
audits, one mode after another at SS, began 97 minutes after the command started and took 67 minutes for
func (14:28 to 15:35), 56 for shift (to 16:31) and 64 for capture (to 17:35). The audit of mbist had
started at 17:35. The checks sdc, constrained, exceptions and clocks, which wait for the audits, and
goals, faults and record had not ended, so the command gave no verdict and did not renew
``runs/signoff.csv``. The clocks check (port registers' skew to their clock's mean arrival) is therefore
not judged on r8 either; the flow's own figures after routing put the port registers of ``clk_core`` 17.6
ps from the mean arrival at SS and 15.7 ps at FF.

The early run in the CI rehearsal of 0cae8b9, on r8's placed design, passed sdc (40 of 40 items),
constrained (33 of 33) and exceptions (3 of 3).
