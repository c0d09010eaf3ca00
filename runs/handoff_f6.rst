Hand-off of the layout of r5
============================

``make handoff`` ran in the clean checkout of commit 1e73ab7 that sign-off run f6 had built, on the
layout of r5 (RTL of 0e348c5) that f6 rebuilt. Its stamps matched the checkout, so no layout stage ran
again; the views that ``make signoff`` had written were copied, and the chain trace, the timing of each
mode at each corner and the drop were made by the hand-off steps. The drop step reads the report of the
sign-off run, which the command writes only when the run ends, so its first try stopped there with the
message that the report was missing, and ``make handoff`` ran again once f6 had ended, repeating only
the drop step.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Step
     - Time
   * - chain trace in the database
     - 2 s
   * - timing of one mode at one corner, one session each
     - 12 to 14 s
   * - drop report and picture
     - 3 s
   * - copies of the database, DEF, stream, netlist, LEF and parasitics
     - under 1 s each

Scan chains
-----------

The trace from each ``scan_in`` port found 26,930 flops in 16 chains of 1,683 to 1,684, every scan flop
of the design, each with its scan enable on ``scan_en``, and it equals the flow's chain file. Chain 0
crosses the three domains:

.. code-block:: text

   chain  scan_in      scan_out      length  lockups  segments (clock edge flops)
   0      scan_in[0]   scan_out[0]   1684    2        tck fall 2, tck rise 72, clk_fabric rise 480, clk_core rise 1130
   1      scan_in[1]   scan_out[1]   1684    0        clk_core rise 1684
   2      scan_in[2]   scan_out[2]   1683    0        clk_core rise 1683

   chain  latch              clock       after position
   0      scan_lockup_0_74   tck         73
   0      scan_lockup_0_554  clk_fabric  553

Timing
------

Worst slack in ps over the clocks, with the clock it is on, in sessions that load one corner and the
flow's parasitics of that corner. No endpoint violates in any mode at either corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``func``, ``capture``, ``mbist``
     - +29.0 ``clk_core``
     - +21.4 ``clk_core``
     - +179.2 ``clk_core``
     - +9.4 ``clk_core``
   * - ``shift``
     - +316.2 ``tck``
     - +21.4 ``clk_core``
     - +862.8 ``tck``
     - +9.3 ``clk_fabric``

Worst paths from ``timing/summary.txt`` (mode, corner, clock, check, worst, total, violations,
endpoints, path):

.. code-block:: text

   func  SS clk_core   setup   29.0 0.0 0 63498  u_front.u_window.w2_slope[25]$_DFF_P_/QN to u_front.u_window.row_widening[143]$_DFF_P_/D
   func  SS clk_core   hold    21.4 0.0 0 54174  u_labeler.u_resolve.port_read[9]$_SDFF_PP0_/QN to u_labeler.u_resolve.p4_parent[17]$_SDFFE_PP0P_/SI
   func  FF clk_core   hold     9.4 0.0 0 54174  u_front.u_ingest.column[5]$_SDFFE_PP0P_/QN to u_front.u_ingest.column[1]$_SDFFE_PP0P_/SI
   func  FF clk_fabric hold    10.4 0.0 0   996  ahb_hwdata[2] to u_control.u_registers.shadow[54]$_DFFE_PP_/D
   shift SS tck        setup  316.2 0.0 0   181  scan_en to u_control.u_tap.tdo$_DFF_NN0_/D
   shift FF clk_fabric hold     9.3 0.0 0  1478  rst_fabric_n to u_fabric_reset_sync.second$_DFF_PN0_/RESETN

``func`` and ``mbist`` also list three endpoints as unclocked (+827.3 ps at SS), ends of paths from
``rst_core_n`` under its ``set_max_delay``, where ``test_mode`` is held at 0.

The sign-off command extracts its own parasitics, so its figures differ from these: setup +40.1 ps in
``func`` at SS and +350.3 ps in ``shift``, hold +9.0 ps in ``func`` and +8.0 ps in ``shift`` at FF
(run f6). The hand-off's hold at FF is 0.4 and 1.3 ps better than the command's, and its setup in
``func`` at SS 11.1 ps worse.

Static drop
-----------

At the workload's power (92.82 mW, SS, ``func``), fed at the 108 points of each rail that the bumps step
wrote, against the locked limit of 2.4%:

.. code-block:: text

   net    supply_V  worst_mV  worst_%  average_mV  worst point
   VDD       0.630      7.90     1.25        2.16  clkbuf_macro_9_clk_core (111.726, 152.01)
   VSS       0.000      8.23     1.31        2.43  clkbuf_macro_9_clk_core (111.726, 152.28)

Both figures rest on the macro powers of the specification, so they are estimates.

Views
-----

The Liberty models were written one corner a session. Clock to output at FF is 0.52 to 0.60 times that
at SS on all 387 output arcs (``lab_tdata[0]`` 293 ps against 539 ps, first table entry), so the fast
model carries no slow delays. The macros have typical views only, so the timing models and the drop rest
on those views and are estimates where a path or current runs through a macro. ``mec_mbist.sdc`` equals
``mec_func.sdc``.

Not checked
-----------

The drop step checks that the run saw this DEF and fed as many points as the configuration lists, not the
points' coordinates. The timing models, the LEF and the written constraints were not read back by another
tool, and the merged scan DEF was not read back in this run.
