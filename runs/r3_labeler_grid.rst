r3: supply grid over the labeler macros and a denser top mesh
==============================================================

Run r2 met timing and every electrical limit, but its static drop at the workload's power was 2.60% on
``VDD`` and 2.46% on ``VSS``, against a limit of 2.4%. The worst point on both nets was the supply of
``u_labeler.u_table_0``, a ``fakeregfile_128x64`` that draws 6.7 mW (10.6 mA at 0.63 V) on 281 um2. That is
six times the power per area of a plane slot and twice that of a label slot.

Cause
-----

The segment currents of sign-off run C show the path of a table's current. The analysis puts the
macro's current at the middle of each of its 44 ``VDD`` pins on M4. From there it ran about 3 um along
the 0.096 um pin to one of the two M5 straps that crossed the macro, 5.4 um apart. The two straps met
six M6 straps in 12 vias. The one M7 strap over the macro (pitch 10.8 um) took 5.4 mA of it through six
vias, and the rest ran along M6 to the M7 straps on either side, about 10 um away. The nearest ``VDD``
bump lies about 30 um away, at (120, 120) um, so the rest of the drop built up across the mesh of 1.6 um
straps at a 12 um pitch, where M9 has 0.4 ohm a square. One row of pin segments shows the share of the
pins alone::

   M4 (88.456, 126.288) to M4 (91.444, 126.288)    206 uA through 15.2 ohm   3.1 mV
   M4 (88.456, 126.288) to M5 (88.456, 126.177)    206 uA through  5.9 ohm   1.2 mV

The segments from the pins to M7 over the macro and the run across the mesh to the bump each carry a
large share of the drop, so both were changed.

Fix
---

Both parts were changed in the supply grid, and nothing else in the flow.

* The label slots and the tables have a grid of their own, with M5 straps every 1.08 um (eight of each
  net over a table), and M6 and M7 straps every 2.7 um up to the M8 mesh, where the core grid has 5.4
  and 10.8 um. The plane slots and the cluster banks keep the former macro grid.
* The M8 and M9 straps are 1.8 um wide at a 6 um pitch for each pair, in place of 1.6 um at 12 um. M8 and
  M9 may be at most 2 um wide, and straps wider than 1 um need 1 um of space, so this is the densest mesh
  within both rules with 0.2 um of margin. Each bump pad now lies over three M9 straps of its own net.

Layout
------

``make final`` redid the layout of commit cba6894 from the floorplan at four threads in 6 minutes 51
seconds, with the synthesized netlist of r2. A later commit changed only a comment in the grid script,
which makes the next ``make final`` build the same layout again. The denser straps over the labeler macros left routing as clean as before.

.. list-table::
   :header-rows: 1

   * - figure (flow's own timing, extracted)
     - r2
     - r3
   * - ``clk_core`` setup at SS (ps)
     - +21.1
     - +19.6
   * - hold at FF (ps)
     - +7.8
     - +8.6
   * - global-route edges over capacity
     - 13
     - 13
   * - router DRC markers
     - 0
     - 0
   * - routed wire (um)
     - 1,140,652
     - 1,132,561
   * - ECO repair
     - 2 resized, 40 hold buffers
     - 5 resized, 21 hold buffers
   * - shift setup at SS after the ECO (ps)
     - +9.2
     - +0.1

``make bumps`` wrote 108 feed points a net from the final DEF.

Sign-off
--------

Sign-off run D (power and IR drop, 19 minutes) read the final layout with the new feed points. Power
was 93.04 mW at SS (93.12 in run C), and the drop passed on both nets::

   drop/VDD: 1.2233 % (at most 2.4), 7.71 mV at clkbuf_leaf_60_clk_core (127.116, 174.69)
   drop/VSS: 1.3551 % (at most 2.4), 8.54 mV at clkbuf_leaf_24_clk_core (126.522, 132.3)

Over ``u_table_0`` the macro's current now enters M5 through 352 vias in place of 88, and M7 through 39
in place of 6.

.. list-table::
   :header-rows: 1

   * - figure (SS, workload run)
     - run C (r2)
     - run D (r3)
   * - ``VDD`` worst drop
     - 2.60% (16.4 mV), ``u_table_0``
     - 1.22% (7.7 mV), a clock buffer
   * - ``VSS`` worst drop
     - 2.46% (15.5 mV), ``u_table_0``
     - 1.36% (8.5 mV), a clock buffer
   * - ``VDD`` at ``u_table_0``, ``u_table_1`` (mV)
     - 16.4, 12.7
     - 5.8, 3.1
   * - ``VSS`` at ``u_table_0``, ``u_table_1`` (mV)
     - 15.5, 15.1
     - 5.6, 6.4
   * - largest segment current on ``VDD``, ``VSS`` (mA)
     - 3.82, 2.64
     - 2.74, 2.59

Both checks still fail one item each, because the pending list names them while nothing under them fails
any more (``nothing fails under the pending row mec:ir: remove the row``, and the same for ``mec:power``).

Sign-off run E (slack, electrical and routing, 31 minutes) read the same layout. Every item passed in
every mode and corner, and the router's checker found no violation, short or open on any of 161,748
signal nets.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - r2, run B
     - r3, run E
   * - ``func`` setup at SS
     - +28.8
     - +25.1
   * - ``func`` hold at FF
     - +8.6
     - +8.7
   * - ``shift`` setup at SS
     - +44.1
     - +38.2
   * - ``shift`` removal at SS, TT, FF
     - +33.0, +18.8, +9.9
     - +34.2, +17.7, +10.4
   * - ``shift`` hold at FF
     - +5.3
     - +8.7

As in run D, each of the three checks fails only its pending item, for the same reason.

Sign-off run F (DRC, LVS, grid, macros and placement, 45 minutes) read the same GDS and database. Each
check passed, and drc failed only the pending row that still named it. The deck found no marker beyond
the rules that stock blocks break, on 135 of the die's 672 windows, where 109,556 markers lie in 16
stock rules (83,579 in run f2). The own checks of the final netlist passed on this layout too (``make
netlist-checks``): SLVT 5.1% of cells, utilization 52.4%, scan wire 4.83% of routed wire, and the worst
port register 8.9 ps from the mean arrival of ``clk_core`` at SS.

Not checked in these runs: clocks, equivalence, the RTL comparison, gate simulation and the views; the
whole run f3 then checked them on this layout, and they passed. The
drop analysis places each macro's current at the middle of its pins, so the share of the M4 pins is an
upper bound.
