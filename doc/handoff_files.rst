Hand-off files
==============

``make handoff`` writes the hand-off folder ``build/handoff`` from the final layout of ``make final`` and the
views of ``make views``. The layout stages run only where their stamps no longer match, so a current
layout is taken as it is. Nothing in the folder is committed.

The macros have typical views only. A file marked as an estimate below holds figures that rest on them:
macro arcs carry a 10% derate on the typical delays, and each macro counts the power that the
specification gives it (3 mW for a 256x128 macro and 1.2 mW for each other macro).

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - File
     - Content
     - Estimate
   * - ``mec.odb``
     - routed database with fill, as the final stage saved it
     - no
   * - ``mec.def``
     - routed DEF of the same database, supply nets and straps included
     - no
   * - ``mec.gds``
     - layout stream with pin labels on datatypes 16 and 20. The three macro cells are empty, because the
       kit's SRAM macros have no layout, and must be replaced by the memory layouts at the chip level.
     - no
   * - ``mec.v``
     - scan-inserted netlist with the lockup latches and scan-out buffers, without fill and tap cells
     - no
   * - ``mec.lef``
     - abstract: pins, obstructions on M1 to M7, and the M8 and M9 supply straps
     - no
   * - ``mec_SS.lib``, ``mec_FF.lib``
     - timing models at SS and FF (library names ``mec_slow`` and ``mec_fast``), each written in a session
       that loads that corner alone, with extracted parasitics and the ``func`` constraints without
       ``set_driving_cell``. Exceptions with ``-through`` or ``-to`` are left out, so the model can be
       tighter than the block.
     - yes, arcs through the macros
   * - ``mec_SS.spef``, ``mec_FF.spef``
     - parasitics extracted from the final database. The kit has one set of RC rules, so both files hold the
       same resistances and capacitances and differ only in node numbering. The TT corner, which sign-off
       reports, uses the same parasitics and has no file of its own.
     - no
   * - ``mec_func.sdc``, ``mec_shift.sdc``, ``mec_capture.sdc``, ``mec_mbist.sdc``
     - constraints of each mode, written by the timing tool after reading ``constraints/mec_MODE.sdc`` on the
       final database: clocks propagated, port budgets referred to the clock pin at the tree's mean arrival,
       case analysis and derates in place. They hold no comments, so the reason of each exception is found
       in ``constraints/``. ``mec_mbist.sdc`` equals ``mec_func.sdc``, because the two source files differ
       only in comments.
     - no
   * - ``scan_chains.txt``
     - chain table: scan-in and scan-out port, length, lockup latches and the clock and edge of each segment
       of every chain, then the flop order with clock, edge and parity. The chains are traced in the
       database from each ``scan_in`` port along the scan pins, and the step fails unless the trace equals
       the chain file that the flow wrote when it stitched them.
     - no
   * - ``mec_scan.def``
     - the same chains as a DEF ``SCANCHAINS`` section, one ``ORDERED`` list and one partition a chain, scan
       muxes and lockup latches with ``BITS 0``. It holds the section alone, to be merged into ``mec.def``.
     - no
   * - ``timing/summary.txt``
     - worst and total negative slack, violating endpoints and the worst path for setup and hold, by
       capturing clock, in every mode at SS and FF
     - yes, paths through the macros
   * - ``timing/MODE_CORNER.txt``, ``timing/MODE_CORNER.paths.txt``
     - the summary of one mode at one corner, and its three worst setup and hold paths in each path group
       that ends on each clock. Each pair comes from a session that loads that corner alone, the mode's file
       in ``constraints/`` and the corner's SPEF above.
     - yes, paths through the macros
   * - ``drop/drop.txt``, ``drop/VDD.txt``, ``drop/VSS.txt``
     - static drop of each rail at the workload's power, taken from the drop check of a sign-off run on the
       same DEF (``build/signoff/full`` unless ``HANDOFF_DROP_RUN`` names another), with the bumps' feed
       points of the sign-off configuration
     - yes, macro power
   * - ``drop/drop.png``
     - worst drop of ``VDD`` (left) and ``VSS`` (right) in each 1 um square, drawn from the same run's rail
       voltages on one colour scale
     - yes, macro power
   * - ``work/``
     - logs, the traced chains and ``seconds.txt`` with the time of each step. It is not part of the hand-off.
     -

Where no whole sign-off run has seen the final DEF, ``make handoff-drop-run`` runs the drop check alone
into ``build/signoff/ir``, and ``make handoff HANDOFF_DROP_RUN=build/signoff/ir`` takes it from there.
``make handoff-check-faults`` gives the chain step a chain file with two flops exchanged and the drop step
a DEF that the run has not seen, and passes only when both fail.
