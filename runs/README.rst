Runs
====

One row for each run that decided something. Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates
and the specification's uncertainties unless the row says otherwise. Clocks are ideal before the clock tree.
WNS and TNS are for ``clk_core``; hold is the worst hold slack over all clocks. The records beside this file give
the cause and fix of each. ``runs/signoff.csv`` holds the main figures of the last whole run, written by the
sign-off command's ``--record``, against which later whole runs are compared.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - s1
     - fd9bd08
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 29,835 (9,537 macros)
     - :doc:`s1_trial_synthesis`
   * - p1
     - fd9bd08
     - detailed placement with repair
     - +30.4
     - 0
     - not timed
     - not routed
     - not routed
     - 33,892 placed cells, taps and macros
     - :doc:`p1_trial_placement`
   * - s2
     - 2896a31
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 29,704 (macros included)
     - :doc:`p2_reworked_labeler`
   * - p2
     - 2896a31
     - detailed placement with repair
     - +32.7
     - 0
     - not timed
     - not routed
     - not routed
     - 32,309 placed cells, taps and macros
     - :doc:`p2_reworked_labeler`
   * - r1
     - uncommitted
     - GDS
     - +21.1
     - not recorded
     - +7.8 (FF)
     - 13 edges, none short
     - 0
     - not recorded
     - :doc:`r1_first_route`
   * - r2
     - c4994f1
     - GDS, with the shift-mode ECO round
     - +21.1
     - 0
     - +5.3 (FF, shift)
     - 13 edges, none short
     - 0 (router)
     - 33,479 placed cells, taps and macros (52.7% of the core)
     - :doc:`r2_shift_eco`
   * - f1
     - c4994f1
     - whole sign-off, stopped in DRC
     - +28.8
     - 0
     - -12.3 (FF, shift)
     - n/a
     - not counted
     - as r2 before the ECO
     - :doc:`f1_first_full_signoff`
   * - f2
     - c4994f1
     - whole sign-off on the layout of r2
     - +28.8
     - 0
     - +5.3 (FF, shift)
     - n/a
     - 0 beyond stock rules
     - as r2
     - :doc:`f2_whole_signoff`
   * - r3
     - c4994f1
     - GDS, with the labeler grid and the 6 um mesh
     - +25.1
     - 0
     - +8.7 (FF)
     - 13 edges, none short
     - 0 (router)
     - 52.4% of the core
     - :doc:`r3_labeler_grid`
   * - f3
     - c4994f1
     - whole sign-off on the layout of r3
     - +25.1
     - 0
     - +8.7 (FF)
     - n/a
     - 0 beyond stock rules
     - as r3
     - :doc:`f3_whole_signoff_r3`
   * - f4
     - c4994f1
     - whole sign-off on the layout of r3, ``SIGNOFF PASS``
     - +25.1
     - 0
     - +8.7 (FF)
     - n/a
     - 0 beyond stock rules
     - as r3
     - :doc:`f4_whole_signoff_pass`
   * - r4
     - 60db510 (in 376a14a)
     - GDS, trial outline for 35,300 um2
     - +32.9
     - 0
     - +8.3 (FF)
     - 69 edges, none short
     - 0 (router)
     - 37,357 routed (57.2% of the core)
     - :doc:`r4_accumulator_trial`
   * - r5
     - 6a12de2
     - GDS in the derived outline, with the ECO round
     - +29.0
     - 0
     - +9.4 (FF)
     - 159 edges, none short
     - 0 (router)
     - 36,907 routed (54.9% of the core)
     - :doc:`r5_accumulator_outline`
   * - f5
     - 6a12de2
     - partial sign-off of the layout of r5, without DRC, LVS and netlist simulations
     - +40.1
     - 0
     - +8.0 (FF, shift)
     - n/a
     - not run
     - as r5
     - :doc:`f5_partial_signoff`
   * - f6
     - 1e73ab7 (RTL of 0e348c5)
     - whole sign-off from a clean checkout, layout of r5 rebuilt
     - +40.1
     - 0
     - +8.0 (FF, shift)
     - as r5
     - none beyond stock rules (141 of 704 windows)
     - as r5
     - :doc:`f6_whole_signoff_r5`
   * - rel1
     - 580a536 (RTL of 0e348c5)
     - release run from a clean checkout beside the locked limits, layout of r5 rebuilt
     - +40.1
     - 0
     - +8.0 (FF, shift)
     - as r5
     - none beyond stock rules (141 of 704 windows)
     - as r5
     - :doc:`rel1_release_run`
   * - r6a
     - 6c38d9f (release 1.1)
     - trial route in release 1.0's outline, eight threads
     - +15.6
     - 0
     - +10.2 (FF, ``clk_core``)
     - not recorded
     - 0 (router)
     - 37,671 routed (56.0% of the core)
     - :doc:`r6_release_1_1_layout`
   * - r6
     - 6c38d9f (release 1.1); ECO of c6b6178
     - GDS in the outline of release 1.1, with the ECO stage
     - +28.0
     - 0
     - +8.4 (FF, ``clk_fabric``)
     - 335 edges, none short
     - 0 (router)
     - 54.1% of the core routed
     - :doc:`r6_release_1_1_layout`
   * - r7
     - b6af955 (release 1.1, repaired)
     - GDS in the outline of release 1.1, with the ECO stage
     - +23.9
     - 0
     - +5.5 (FF, ``clk_fabric``)
     - 194 edges, none short
     - 0 (router)
     - 54.2% of the core routed
     - :doc:`r7_repairs_layout`
   * - f7
     - cadc9fd (RTL of b6af955)
     - whole sign-off from a clean checkout, layout of r7 rebuilt; stopped before the audits of three modes
       and the checks after them ended
     - +34.9
     - 0
     - +6.8 (FF)
     - as r7
     - DRC check passed (146 windows)
     - as r7
     - :doc:`f7_whole_signoff_r7`
   * - r8
     - 823581e (release 1.1, TCK-end synchronizer cleared by ``trst_n``)
     - GDS in the outline of release 1.1, with the ECO stage
     - +14.5
     - 0
     - +6.2 (FF, ``clk_core``)
     - 91 tracks, none short
     - 0 (router)
     - 53.6% of the core routed
     - :doc:`r8_trst_layout`
   * - f8
     - 0cae8b9 (RTL of 823581e)
     - whole sign-off from a clean checkout with r8's layout; stopped during the audit of the last mode,
       before the checks after the audits ended
     - +23.6
     - 0
     - +2.4 (FF)
     - as r8
     - DRC check passed
     - as r8
     - :doc:`f8_whole_signoff_r8`
   * - f9
     - a59a026 (RTL of 823581e)
     - whole sign-off from a clean checkout with r8's layout, four jobs, carried to its end: SIGNOFF OPEN,
       28 checks passed, the stall rule's goal open (897 against 0)
     - +23.6
     - 0
     - +2.4 (FF)
     - as r8
     - DRC check passed
     - as r8
     - :doc:`f9_whole_signoff_r8`

Other records: :doc:`stall_rule_attempts` (the accumulator designs judged against the stall rule,
with their bench figures and patches in ``runs/stall_rule``), :doc:`handoff_r3` and :doc:`handoff_f6`
(the hand-off folders of the layouts of r3 and r5), :doc:`constraint_audit_time` (where the whole run's
time goes in the sign-off command's constraint audits), :doc:`coverage_mutants` (coverage and mutants judged
with every bench run passing, and the scenes added for survivors), :doc:`bank_mapping` (the reference
model's bank accesses and bank credit of every judged column with the bank by label bit 0 and by parity).
