f7: whole sign-off run of the layout of r7
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit cadc9fd in a folder beside
the locked limits, so that the lock check compared them. It rebuilt the layout of r7 from synthesis in
about 12 minutes at four threads (a netlist byte-identical to r7's), ran the own checks of the final
netlist and their planted faults (runs/r7_repairs_layout.rst), and then the sign-off command in full
with three jobs, from about 07:03.

Verdict lines, with the time at which each check ended::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 114 s
   PASS  placement    4 of 4 items passed, 121 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  grid         7 of 7 items passed, 168 s
   PASS  coverage     3 of 3 items passed, 318 s
   PASS  equiv        6 of 6 items passed, 1106 s
   PASS  bench        17 of 17 items passed, 1353 s
   PASS  crossings    18 of 18 items passed, 2131 s
   PASS  lvs          7 of 7 items passed, 3095 s
   PASS  rtl          7 of 7 items passed, 3141 s
   PASS  power        5 of 5 items passed, 4282 s
   PASS  macros       15 of 15 items passed, 5186 s
   PASS  ir           2 of 2 items passed, 5187 s
   PASS  parasitics   3 of 3 items passed, 5388 s
   PASS  electrical   25 of 25 items passed, 5389 s
   PASS  slack        87 of 87 items passed, 5402 s
   PASS  corners      17 of 17 items passed, 5404 s
   PASS  gatesim      24 of 24 items passed, 5764 s
   PASS  routing      6 of 6 items passed, 7178 s
   PASS  drc          3 of 3 items passed, 9077 s
   PASS  mutants      2 of 2 items passed, 10319 s

The slack check's reports give the worst setup and hold of each mode and corner:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - func, capture, mbist
     - +34.9
     - +179.8
     - +18.3
     - +6.8
   * - shift
     - +47.6
     - +737.0
     - +18.3
     - +6.8

The static drop at the workload's power (93.9 mW in the power check) was 1.21% on ``VDD`` and 1.18% on
``VSS`` against 2.4% (r6: 1.29% and 1.40%). The gate-level bench passed every run on the synthesized and
the final netlist (24 of 24), the crossings check passed with the status crossing's new synchronizer in
place (18 of 18), and the DRC check passed its three items over 146 windows of the GDS.

Not ended
---------

The run was stopped at 10:43, after 3 hours 40 minutes of the command, for this landing. The constraint audit of
the functional mode at SS had taken 69 minutes (08:32 to 09:41) and that of shift 60 (to 10:41); the
audit of capture had just started, with mbist after it. The checks sdc, constrained, exceptions and
clocks, which wait for the audits, and goals, faults and record had not ended, so the command gave no verdict and did not
renew ``runs/signoff.csv``. A run of the clocks check alone, started beside it at 09:41 with two jobs,
had timed eight of the twelve modes and corners in an hour and was stopped with it, so the clocks check was
not judged on r7.

The sdc, constrained and exceptions checks passed in the early run of CI on r7's placed design (sdc 40 of
40, constrained 33 of 33 and exceptions 3 of 3 items).
