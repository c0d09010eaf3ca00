Hand-off of the layout of r3
============================

``make handoff THREADS=1 -j2`` ran from commit aca0364 on the layout of run r3 (RTL of c4994f1). The build
folder held copies of r3's stage databases and stamps, and the stamps matched the checkout, so no layout
stage ran again: every ``done`` file and stamp kept its time. The views and the hand-off folder were
built from empty in 196 s of wall time, two jobs of one thread each. The drop comes from the drop check
of sign-off run f4 on the same DEF, whose report and rail voltages were copied into the build folder as
``build/signoff/full``.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Step
     - Time
   * - abstract (LEF)
     - 4 s
   * - timing model and SPEF, each corner (both at once)
     - 65 s
   * - constraints of one mode (two at once)
     - 11 to 14 s
   * - chain trace in the database
     - 2 s
   * - timing of one mode at one corner (two at once)
     - 21 to 25 s
   * - drop report and picture
     - 3 s
   * - copies of the database, DEF, stream and parasitics
     - under 1 s each
   * - ``make handoff`` in all
     - 196 s

Before the hand-off build, ``make -n BUILD=/var/cache/mec-flow handoff`` on the signed-off build folder
listed synthesis and every layout stage. Its stamps name their inputs under ``build/``, so another BUILD
path changes them, and the stamp targets always run, so ``make -n`` lists every stage after them even
where nothing would change. The chain, timing and drop steps were therefore first run by hand on that
folder's final database, and gave the same figures as the make run.

Scan chains
-----------

The trace from each ``scan_in`` port found 28,958 flops in 16 chains of 1,809 to 1,810, every scan flop
of the design, each with its scan enable on ``scan_en``. It equals the flow's chain file line for line,
instances, clocks, edges, parities and both lockup latches included. Chain 0 crosses the three domains:

.. code-block:: text

   chain  scan_in     scan_out     length  lockups  segments (clock edge flops)
   0      scan_in[0]  scan_out[0]  1810    2        tck fall 2, tck rise 75, clk_fabric rise 483, clk_core rise 1250
   1      scan_in[1]  scan_out[1]  1810    0        clk_core rise 1810

   chain  latch              clock       after position
   0      scan_lockup_0_77   tck         76
   0      scan_lockup_0_560  clk_fabric  559

OpenROAD read ``mec.def`` with the ``SCANCHAINS`` section of ``mec_scan.def`` merged in and held 16
chains. Without a ``PARTITION`` in each chain its DEF reader stopped, so every chain has one.

Timing
------

Worst slack in ps over the clocks, with the clock it is on. No endpoint violates in any mode at either
corner, so every total is 0.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``func``
     - +19.6 ``clk_core``
     - +23.6 ``clk_core``
     - +178.6 ``clk_core``
     - +8.6 ``clk_core``, ``clk_fabric``
   * - ``shift``
     - +0.2 ``tck``
     - +23.6 ``clk_core``
     - +682.7 ``tck``
     - +8.6 ``clk_core``, ``clk_fabric``
   * - ``capture``
     - +19.6 ``clk_core``
     - +23.6 ``clk_core``
     - +178.6 ``clk_core``
     - +8.6 ``clk_core``, ``clk_fabric``
   * - ``mbist``
     - +19.6 ``clk_core``
     - +23.6 ``clk_core``
     - +178.6 ``clk_core``
     - +8.6 ``clk_core``, ``clk_fabric``

Worst paths of ``func`` and ``shift`` from ``timing/summary.txt`` (mode, corner, clock, check, worst, total,
violations, endpoints, path):

.. code-block:: text

   func  SS clk_core   setup   19.6 0.0 0 65506  u_front.u_window.w2_left[17]$_DFF_P_/QN to u_front.u_window.row_widening[26]$_DFF_P_/D
   func  SS clk_fabric setup  451.9 0.0 0  1345  ahb_haddr[9] to u_control.u_registers.ahb_hrdata[9]$_SDFF_PP0_/D
   func  SS tck        setup  770.9 0.0 0   213  u_control.u_tck_bridge.status_hold[29]$_DFFE_PP_/QN to u_control.u_tck_bridge.status_seen[29]$_DFFE_PN0P_/D
   func  FF clk_core   hold     8.6 0.0 0 58368  u_labeler.ev_label[16]$_SDFFE_PP0P_/QN to u_labeler.label_exhausted$_SDFF_PP0_/SI
   func  FF clk_fabric hold     8.6 0.0 0  1002  ahb_hwdata[23] to u_control.u_registers.shadow[121]$_DFFE_PP_/D
   func  FF tck        hold    24.6 0.0 0    95  u_control.u_tck_bridge.u_tck_sync.q[0]$_DFF_P_/QN to u_control.u_tck_bridge.u_tck_sync.q[1]$_DFF_P_/SI
   shift SS tck        setup    0.2 0.0 0   187  scan_en to u_control.u_tap.tdo_en$_DFF_NN0_/D
   shift SS clk_fabric hold    34.0 0.0 0  1487  rst_fabric_n to u_fabric_reset_sync.first$_DFF_PN0_/RESETN

``func`` and ``mbist`` also list four endpoints as unclocked (+764.8 ps at SS). They appear only where
``test_mode`` is held at 0, and the one reported in full (``_189072_/A1``) ends a path from ``rst_core_n``
under its ``set_max_delay``.

The hold figures are within 0.1 ps of run f4's. The setup figures are not, because the hand-off sessions read the SPEF
that the flow extracts and hands off, where the sign-off command extracts its own. In ``shift`` at SS the
path from ``scan_en`` through its inverter chain to the falling-edge ``tdo_en`` flop has +0.2 ps here and
+38.2 ps in f4. The same session with f4's SS parasitics in place of the flow's gave +37.7 ps, so the
difference lies in the extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run f4
     - Hand-off
   * - setup, ``func`` SS
     - +25.1 ps (``rec_tready``)
     - +19.6 ps (``row_widening[26]``)
   * - setup, ``shift`` SS
     - +38.2 ps (``scan_en`` to ``tdo_en``)
     - +0.2 ps (same path)
   * - hold, SS
     - +23.7 ps
     - +23.6 ps
   * - hold, FF
     - +8.7 ps
     - +8.6 ps

Static drop
-----------

At the workload's power (93.04 mW, SS, ``func``), fed at the 108 points of each rail that the bumps step
wrote, against the locked limit of 2.4%:

.. code-block:: text

   net    supply_V  worst_mV  worst_%  average_mV  worst point
   VDD       0.630      7.71     1.22        2.05  clkbuf_leaf_60_clk_core (127.116, 174.69)
   VSS       0.000      8.54     1.36        2.31  clkbuf_leaf_24_clk_core (126.522, 132.3)

Both figures rest on the macro powers of the specification, so they are estimates.

Views
-----

The Liberty models were written one corner a session. Clock to output at FF is 0.52 to 0.60 times that
at SS on all 387 output arcs (``lab_tdata[0]`` 275 ps against 506 ps), so the fast model carries no
slow delays. The two SPEF files hold the same values, since the kit has one set of RC rules, and the TT
corner has none of its own. ``mec_mbist.sdc`` equals ``mec_func.sdc``.

Not checked
-----------

The drop step checks that the run saw this DEF and fed as many points as the configuration lists, not the
points' coordinates. The timing models, the LEF and the written constraints were not read back by another
tool, and the merged scan DEF was read by OpenROAD only. No chain was traced on a database with a broken
chain, so only the comparison with the chain file was seen to fail on a bad input.
