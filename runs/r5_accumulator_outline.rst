r5: the rebuilt accumulator in its own outline
==============================================

Run r5 lays out the integrated design of commit 6a12de2: the accumulator that takes a whole beam a cycle,
with its area cuts, the memory test status crossing that recovers from any core reset, and
``CONNECTIVITY`` 4. The floorplan takes a 3:2 outline from one figure, the routed area of cells, taps and
macros. A first pass (r5a) took a routed area of 36,800 um2 and routed at 55.1%, outside the target's one
point, with 36,907 um2. The outline of record was then set from that figure.

Outline
-------

At 54.0% the core would be 213.41 x 319.95 um and the die 69,437 um2, over the limit of 68,400 um2. The
target is therefore taken at 54.9%, inside its one point, which gives a core of 211.68 x 317.52 um and a
die of 213.84 x 319.68 um (68,360 um2). The routed design fills 54.9% of the core::

   core 211.680 x 317.520 um, height over width 1.5000
   utilization 0.549 (routed; target 0.54 +- 0.01)
   scan chains 16, lengths 1683 to 1684
   floorplan check passed

From placement to routing the area grew 1.39% (1.8% in r2), and the own floorplan check now projects a
placed design with that figure.

Layout
------

``make final`` took 11 minutes at four threads. The ECO stage found 39 hold misses after routing (the worst
-52.9 ps, on the fabric reset synchronizer's recovery) and inserted 44 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure (flow's own timing, extracted)
     - r3
     - r5a
     - r5
   * - ``clk_core`` setup at SS (ps)
     - +19.6
     - +21.7
     - +29.0
   * - ``clk_core`` hold at FF (ps)
     - +8.6
     - +9.8
     - +9.4
   * - global-route edges over capacity, none short
     - 13
     - 131
     - 159
   * - router DRC markers
     - 0
     - 0
     - 0
   * - routed wire (um)
     - 1,132,561
     - not recorded
     - 1,634,529
   * - routed utilization
     - 52.4%
     - 55.1%
     - 54.9%

The overflow is spread over many edges with none short of tracks, and detailed routing left no marker.

Accumulator paths
-----------------

Of the 50 worst setup paths at SS, 11 have less than 100 ps of slack, and 8 of those start or end in the
accumulator (``scripts/triage_paths.py --depth 2 --below 100``)::

   start unit                       end unit                         paths     worst     total
   u_front.u_window                 u_front.u_window                     2      29.0      58.3
   u_back_end.u_accumulator         u_back_end.u_accumulator             7      32.5     240.0
   u_labeler                        u_labeler.u_resolve                  1      36.3      36.3
   port                             u_back_end.u_accumulator             1      96.7      96.7

The two stages of the cache meet the clock with 32.5 ps at SS in the flow's extraction.

Not run
-------

The sign-off command's partial run f5 read this layout. The own checks of the final netlist
(scan shift, the four-state reset simulation, the memory test over the TAP and AHB-Lite) were not run on
it.
