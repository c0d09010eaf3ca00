r2: route of the labeler fix, and shift repair in the ECO stage
===============================================================

The RTL of commit c4994f1 was taken from synthesis to GDS with ``make final`` at four threads, in 8
minutes 48 seconds. Each routed figure that r1 reported for its run 3 came out the same to the last
digit: ``clk_core`` setup +21.1 ps at SS and hold +7.8 ps at FF on extracted parasitics, 13 global-route
edges over the adjusted capacity (none short of tracks, 4 after repair's incremental route), no router
DRC or antenna marker, 1.14 m of wire and 62.3 ps of worst clock-pin slew at SS.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 32 s
     -
   * - floorplan
     - 25 s
     -
   * - placement, scan and repair
     - 2 min 0 s
     - ``clk_core`` setup +22.4 ps, ideal clocks
   * - clock tree and repair
     - 2 min 5 s
     - setup +22.2 ps (SS), hold +10.0 ps (FF)
   * - global route and repair
     - 49 s
     - setup +11.3 ps, hold +10.0 ps
   * - detailed route and fill
     - 1 min 1 s
     - setup +21.1 ps, hold +7.8 ps, 0 DRC
   * - ECO
     - 16 s
     - nothing to repair under the functional constraints
   * - final and GDS
     - 1 min 41 s
     -

Sign-off run A (slack, electrical and clocks, 70 minutes) read this layout. The modes ``func``,
``capture`` and ``mbist`` met setup and hold at every corner, at worst +28.8 ps setup at SS and +8.6 ps
hold at FF. Electrical passed every item, the ``scan_en`` port included, because the hold repair after
the clock tree had put two buffers at the port, at the head of the enable tree. Clocks passed every
item: clock-pin slew 43.0 ps at TT (limit 60) and registers on port paths at most 27.2 ps from their
clock's mean arrival (``tdo_en`` on ``tck``, limit 30). Shift failed in three ways, none of them timed by
any stage of the flow, which used the functional constraints alone::

   setup/shift/SS:   -0.12209 ns, scan_en to u_control.u_tap.tdo$_DFF_NN0_/D; 2 of 88048 endpoints miss
   removal/shift/SS: -0.056591 ns, rst_fabric_n to u_fabric_reset_sync.second$_DFF_PN0_/RESETN
   hold/shift/FF:    -0.012286 ns, u_control.u_tck_bridge.start_acknowledge$_SDFFE_PP0P_/QN to
                     u_control.u_tck_bridge.u_tck_sync.first[2]$_DFF_P_/D

``scan_en`` reaches the falling-edge TAP output flops through the enable tree, 19 cells deep, and must
arrive within half a ``tck`` period less its 600 ps setup uncertainty. ``rst_fabric_n`` enters at the mean
arrival of ``clk_fabric`` and reached its synchronizer 56 ps before the flops' removal time. Crossings
between the three trees are timed for hold in shift alone.

The ECO stage now times the shift constraints in two scenes of their own beside the two functional ones,
and repairs setup, hold and removal in all four at once, so that a hold buffer for shift is checked
against functional setup. Its timer read the ``tck`` tree 11 ps earlier than sign-off at the fast corner
(197.5 against 208.8 ps at the synchronizer's clock pin, with 17.4 against 19.6 fF on one trunk net),
and the crossings into ``tck`` about 10 ps better. Crossings therefore carry 18 ps of hold uncertainty in
the ECO's shift scenes, 10 ps over the constraints' 8. The repair resized 2 cells and added 40 hold
buffers, and the incremental route ended with no DRC. ``eco.txt`` gives the worst slack of each scene
(ps)::

   before slow max 21.1 slow min 19.7 fast max 175.6 fast min 7.8 shift_slow max -159.8 shift_slow min -56.3 shift_fast max 611.5 shift_fast min -38.0
   after slow max 21.1 slow min 19.7 fast max 175.6 fast min 7.8 shift_slow max 9.2 shift_slow min 19.7 shift_fast max 671.4 shift_fast min 5.2

Sign-off run B (slack and electrical, 23 minutes) read the layout after this ECO. Every item passed, in
every mode and corner. The removal margin of ``rst_fabric_n`` is thinnest at FF::

   removal/shift/FF: 0.009867 ns (at least 0), rst_fabric_n to u_fabric_reset_sync.second$_DFF_PN0_/RESETN
   hold/shift/FF:    0.005312 ns (at least 0), u_control.u_tck_bridge.status_hold[14]$_DFFE_PP_/QN to
                     u_control.u_tck_bridge.status_seen[14]$_DFFE_PN0P_/D

.. list-table::
   :header-rows: 1

   * - figure
     - run A
     - run B
   * - ``func`` setup at SS, TT, FF (ps)
     - +28.8, +127.8, +171.4
     - +28.8, +127.8, +171.4
   * - ``func`` hold at SS, TT, FF (ps)
     - +19.6, +14.0, +8.6
     - +19.6, +14.0, +8.6
   * - ``shift`` setup at SS (ps)
     - -122.1
     - +44.1
   * - ``shift`` removal at SS, TT, FF (ps)
     - -56.6, -46.5, -38.2
     - +33.0, +18.8, +9.9
   * - ``shift`` hold at SS, TT, FF (ps)
     - +19.6, -1.8, -12.3
     - +19.6, +14.0, +5.3
   * - ``capture`` and ``mbist``
     - as ``func``
     - as ``func``
   * - electrical, clocks
     - pass, pass
     - pass, not run
   * - logic cells (buffers)
     - 160,509 (12,729)
     - 160,549 (12,769)
   * - routed wire, router DRC
     - 1,140,636 um, 0
     - 1,140,652 um, 0
   * - utilization, SLVT share, scan wire
     - 52.7%, 3.9%, 4.68%
     - 52.7%, 3.9%, 4.68%

The removal row at SS in run B names ``rst_core_n``, whose synchronizer is now the closer of the two.

``make views`` writes the hand-off views of the final database in 1.5 minutes: the stream, the netlist,
an abstract LEF, a timing model and SPEF for the slow and the fast corner and the constraints of each
mode. The fast model gives ``lab_tvalid`` 305 ps of clock-to-output, against 570 ps in the slow one.
ASAP7 has one set of extraction rules, so both SPEF files come from the same extraction. The timing
models leave out path exceptions with ``-through`` or ``-to``, as the router warns, so they may be tighter
than the block.

``make bumps`` writes the supply feed points of the drop analysis from the final DEF: bumps on a 48 um
array, ``VDD`` and ``VSS`` alternating from ``VDD`` at (24, 24) um, 12 a net, each feeding the two M9 straps
of its net under its 16 um pad at three points.

Sign-off run C (power and IR drop, 19 minutes) read the final layout with these sources. Its first attempt stopped when the netlist was flattened for the workload::

   ERROR: Cannot add cell `\scan_lockup_0_560' because a signal with the same name was already created

Scan stitching had named the output nets of the two lockup latches after the latches. They are now
named apart, and with the two names put back the new final DEF and netlist are byte for byte those that
run B read, so run B holds for this layout. Run C then passed power and failed the drop limit of 2.4%:

.. list-table::
   :header-rows: 1

   * - figure (SS, workload run)
     - value
   * - total power
     - 93.1 mW, of which macros 56.5, clock 8.1 and leakage 2.1 mW
   * - pins with activity
     - 100% of 712,719
   * - ``VDD`` drop
     - 2.60% (16.4 mV) at ``u_labeler.u_table_0.u_macro`` (91.4, 132.8) um
   * - ``VSS`` drop
     - 2.46% (15.5 mV) at the same macro

The drop is worst at the supply pins of the two labeler tables (16.4 and 12.7 mV). At a standard cell it
is at most 13.6 mV (2.16%), so the way into those two tables adds about 3 mV. No change to the grid has
been tried.

Not checked in this run: the full sign-off, equivalence, scan shift and gate simulation of the routed
netlist, the clocks check after the ECO, which changed no clock net, and the IR drop with a denser grid
over the labeler tables.
