r8: the layout of the RTL with the TCK-end synchronizer cleared by trst_n
=========================================================================

Run r8 lays out the RTL frozen at commit 823581e. It differs from r7's RTL (b6af955) in one module: the
TCK end's synchronizer of the status request, the start acknowledge and the core's reset level is now
cleared asynchronously by ``trst_n``, so that after a ``trst_n`` of one ``tck`` period, with ``tck``
stopped over it or at power-up, the TCK end no longer copies the memory test status while the core end
reloads it. Its six flops become flops with an asynchronous reset (``DFFASRHQNx1``), each scanned through
a mux ahead of it like the TAP's. A new run was taken over an ECO on r7, because the change swaps cells
inside the scan chains and the flow rebuilds the whole layout in about a quarter of an hour. It ran from
synthesis in r7's outline, with the same flow and settings, at four threads.

It ran from a clean checkout of 823581e (``make signoff``, stopped after the layout and the own checks
of its final netlist had passed, to start again from a later commit of the same RTL). The whole sign-off
run f8 of commit 0cae8b9 used this build, whose layout stamps equal that commit's, so it redid no stage
of the layout. ``make equiv`` in ``build/`` gave the same placed netlist and proved it.

Synthesis and layout
--------------------

.. list-table::
   :header-rows: 1

   * - figure (flow's own timing, extracted)
     - r7
     - r8
   * - synthesized cells, registers
     - 174,503, 26,974
     - 174,842, 26,974
   * - synthesized area with macros (um2)
     - 33,798.7
     - 33,747.3, inside 33,900
   * - ``clk_core`` setup at SS (ps)
     - +23.9
     - +14.5
   * - worst hold of any clock at FF (ps)
     - +5.5 (``clk_fabric``)
     - +6.2 (``clk_core``)
   * - global-route overflow, tracks, none short
     - 202
     - 91 (0.9% of the die above capacity)
   * - router DRC markers
     - 0
     - 0
   * - routed wire (um)
     - 1,743,313
     - 1,745,535
   * - routed utilization
     - 54.2%
     - 53.6%
   * - hold buffers of the ECO stage
     - 48
     - 14
   * - SLVT share, scan wire share with the enable tree
     - 13.6%, 4.78%
     - 12.2%, 4.70% (hops 2.83%, tree 1.87%)
   * - cells (buffers), macros
     - 197,567 (14,610), 10
     - 194,658 (13,493), 10

Synthesis maps the whole block again and gives 339 more cells, and placement starts from that netlist, and
the ``clk_core`` setup margin in the flow's own timing fell by 9.4 ps. The ECO stage found 13 hold misses
in shift (worst -54.6 ps at SS, -36.2 ps at FF) and mended them with 14 hold buffers, to +21.2 ps and
+5.4 ps. No ECO or metal change is specific to r7's layout: the ECO stage is part of the flow and runs on
every layout. The picture of the routed layout is ``doc/figures/mec_final.png``.

Own checks of the final netlist
-------------------------------

``make views bumps netlist-checks netlist-check-faults`` in f8's build:

* scan shift: 16 chains, 6,932 cycles, and each of the 26,958 scan elements rose and fell, passed;
* reset to known state: 5,504 checks on the RTL and on the final netlist, passed;
* memory test over the TAP and AHB-Lite on the final netlist, passed;
* design figures and floorplan check, passed (figures above).

Each of them failed on its planted fault: swapped scan outputs with 3,506 wrong bits, a swapped scan
order with 19 wrong probe checks, 1,830 unknown of the 5,504 reset checks, two memory test failures, and
the figure and floorplan checks' bad layouts.

Equivalence
-----------

``make equiv`` proved r8's placed netlist equal to the RTL of 823581e register by register, with 27,022
register bits in each and none without a partner, in 888 s.
