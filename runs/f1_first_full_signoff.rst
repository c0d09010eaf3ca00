f1: first whole sign-off run on a routed netlist
================================================

The sign-off command ran in full, with three jobs, on the layout that ``make final`` built from commit
7e51b08 (the RTL of commit c4994f1, the flow before its shift-mode ECO). It was stopped after 90 minutes,
during DRC, once its findings were clear, so that the next run could start on the corrected layout.
Mutants, the RTL comparison, clocks, DRC, faults and the record had not reported.

Findings
--------

The netlist reader stopped on the final netlist, so equivalence, RTL comparison, structure, crossings,
power, drop and the gate simulation of the final netlist could not run::

  ERROR: Cannot add cell `\scan_lockup_0_560' because a signal with the same name was already created

The scan stitcher named each lockup latch and its output net alike. The net is now named with a
``_q`` suffix. The same two nets were the only ones without parasitics (2 of 163,291 loaded nets).

With the names mended in a copy of the DEF, a second run of equivalence, structure and crossings gave
the next findings. Equivalence passed. Structure found 65 constant outputs (the reserved bits of the
labeled echo word) and 13 unread inputs (``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``,
``ahb_htrans[0]`` and ``ahb_hwdata[31:28]``), which the interface defines as such. Crossings found
7,894 unlisted crossings in func mode. The configuration now lists every synchronizer, the three bundles
held under their handshakes, the reset synchronizers, asynchronous reset assertion and the test-mode
reset bypass, each with its reason, and both checks then passed.

Slack failed in shift mode only::

  setup/shift/SS: -0.12209 ns, scan_en to u_control.u_tap.tdo$_DFF_NN0_/D
  removal/shift/SS: -0.056591 ns, rst_fabric_n to u_fabric_reset_sync.second$_DFF_PN0_/RESETN
  hold/shift/FF: -0.012286 ns, u_control.u_tck_bridge.start_acknowledge/QN to u_tck_sync.first[2]/D

The flow had repaired timing under the functional constraints alone. The ECO stage now repairs the
functional and shift constraints together (see runs r2 in the table).

.. list-table::
   :header-rows: 1

   * - check
     - result in f1
   * - design, bench, size, electrical, corners, routing, placement, macros, grid, antenna, LVS, coverage
     - passed (bench 17 of 17, coverage 3 of 4 items with the fourth a stale pending row)
   * - gatesim
     - 12 of 13: every run passes on the synthesized netlist; the final netlist could not be read
   * - slack
     - 81 of 87: the shift misses above
   * - parasitics
     - 2 nets without parasitics, the lockup outputs
   * - equiv, rtl, structure, crossings, power, ir
     - could not run: the netlist reader stopped
   * - drc
     - stopped at 105 of 135 windows, with markers in rules outside the stock list (not yet counted)
