r4: trial layout of the rebuilt accumulator
===========================================

The accumulator was rebuilt to take a whole beam a cycle (commit 60db510), at ``CONNECTIVITY`` 4. Before
its stall figures were settled, ``make final`` laid it out at four threads in 13 minutes, on an outline
for a routed area of 35,300 um2 at 54% (``FLOORPLAN_ROUTED_AREA``), to find its area and whether it meets
timing at all. The run is from the integration commit 376a14a.

Synthesis counted 172,520 cells (27,769 registers) and 33,882.0 um2 with the macros, against 140,578 cells
and 29,790.9 um2 of the first frozen RTL at the same ``CONNECTIVITY``. The estimate of the layout in
synthesis missed the clock by 218 ps, but the placed and routed design met it.

.. list-table::
   :header-rows: 1

   * - figure (flow's own timing, extracted)
     - r3 (first frozen RTL)
     - r4
   * - ``clk_core`` setup at SS (ps)
     - +19.6
     - +32.9
   * - hold at FF, worst clock (ps)
     - +8.6
     - +8.3 (``clk_fabric``)
   * - global-route edges over capacity, none short
     - 13
     - 69
   * - router DRC markers
     - 0
     - 0
   * - routed area of cells, taps and macros (um2)
     - 33,319
     - 37,357
   * - routed utilization of the core
     - 52.4%
     - 57.2%

The accumulator added about 4,050 um2 where the plan had allowed 3,000. At 54% the outline would need a
die of about 70,300 um2, over the limit of 68,400. The back end's area was cut by 539 um2 before placement
(a close read shares the second loser's read port, the bank ports keep only the combined word, and each
close queue entry holds one part), and run r5 took the outline from the routed area that followed.
