r6: the layout of release 1.1
=============================

Run r6 lays out the RTL of release 1.1, in which a returned fill combines into its destination's cache
entry and the records are banked by label parity (runs/stall_rule_attempts.rst, Release 1.1). It starts
from synthesis, takes a trial route r6a in release 1.0's outline to measure the routed area, and then
routes in the outline drawn from that area. Every stage ran at four threads with ``make final`` in
``build/``, except r6a, which ran at eight in a folder of its own.

Synthesis
---------

The review of the plan held the synthesized area with macros to 33,900 um2 before layout, so that the
grown design fits the die goal of 70,800 um2 at 54%. ``make synth`` at commit 6c38d9f:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r5)
     - attempt 3 (not laid out)
     - release 1.1 (r6)
   * - cells
     - 170,980
     - 173,093
     - 173,440
   * - registers
     - 26,946
     - not recorded
     - 26,970
   * - area with macros (um2)
     - 33,350.4
     - 33,590.0
     - 33,600.0, inside 33,900
   * - synthesis estimate of the clock, with clock trees (ps)
     - -7
     - -169
     - -214

The estimate counts no repair and reads long wires from fan-out alone. Release 1.0's netlist met the
clock after placement with +11.2 ps where its estimate gave -7 ps. Release 1.1's placed design (r6a,
ideal clocks) met it with +19.4 ps, the worst path in the classifier's product and no accumulator path
among the worst, so the registered destination and the need-read terms from the fill's end removed the
path that the estimate of attempt 3 named. The assertions of commit 369e45e do not reach synthesis, and
its netlist is byte-identical.

Trial route and outline
-----------------------

r6a routed the netlist in release 1.0's outline (213.84 x 319.68 um, 68,360 um2): ``clk_core`` setup
+15.6 ps at SS and hold +10.2 ps at FF in the flow's extraction, and a routed area of cells, taps and
macros of 37,671 um2, 56.0% of that core. The outline of r6 takes that area at 54.2%
(``flow/floorplan.py``). At 54.0% the die would be 70,855 um2, 55 um2 over the goal. Pins keep their
edges and order, the macros their places by the data flow, and the grid and bumps are drawn again for the
new outline::

   core 215.244 x 322.650 um, height over width 1.4990
   utilization 0.541 (routed; target 0.54 +- 0.01)
   scan chains 16, lengths 1684 to 1685
   floorplan check passed

The die is 217.404 x 324.810 um, 70,615 um2.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure (flow's own timing, extracted)
     - r5
     - r6
   * - ``clk_core`` setup at SS (ps)
     - +29.0
     - +28.0
   * - ``clk_core`` hold at FF (ps)
     - +9.4
     - +9.6
   * - worst hold of any clock at FF (ps)
     - +9.4
     - +8.4 (``clk_fabric``)
   * - global-route edges over capacity, none short
     - 159
     - 335 (347 tracks)
   * - router DRC markers
     - 0
     - 0
   * - routed wire (um)
     - 1,634,529
     - 1,774,768
   * - routed utilization
     - 54.9%
     - 54.1%
   * - hold buffers of the ECO stage
     - 44
     - 17
   * - SLVT share, scan wire share
     - 8.1%, 3.40%
     - 13.9%, 3.47%

The ECO stage found the worst hold at -55.9 ps in the shift mode at SS, on a crossing, and its 17
buffers left +24.5 ps there and +6.1 ps at FF. The overflow is spread over many edges with none short of
tracks, and detailed routing left no marker. The picture of the routed layout is
``doc/figures/mec_final.png``.

A partial run of the sign-off command on r6 (``signoff run signoff/mec.toml -j 4 --only
slack,electrical``, 63 minutes) passed the slack of every mode at SS, TT and FF (87 of 87 items, setup
+22.3 ps and hold +8.7 ps by its own extraction) and failed one electrical item::

   FAIL  electrical   24 of 25 items passed, 3771 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: lab_tready

Placement repair had taken out ``lab_tready``'s port buffer, because its path was short of time, and no
later stage puts one back. In release 1.0's layout the same repair had left an inverter there, which
counts as a buffer. The ECO stage now finds every input port whose net reaches a cell that is not a buffer
or an inverter and inserts a buffer after the port before the hold repair (commit c6b6178). On r6 it
found ``lab_tready`` alone, and the setup and hold figures above did not move. The same partial run on
the layout with the buffer (64 minutes) passed both checks::

   PASS  electrical   25 of 25 items passed, 3838 s
   PASS  slack        87 of 87 items passed, 3842 s
   figures: period_ns=1 setup_slack_ns=0.02225 hold_slack_ns=0.00865

A further partial run passed size, structure, grid, placement and equiv (6 of 6 items, 1,214 s); it was
then stopped by the machine's memory limit while a CI rehearsal ran beside it, before its routing, drop,
DRC, LVS, crossings and RTL checks ended. They ran again alone (``--only
routing,antenna,power,ir,drc,lvs,corners,parasitics,clocks,crossings,rtl,macros``, three jobs)::

   N/A   antenna      the kit has no antenna rules
   PASS  lvs          7 of 7 items passed, 952 s
   PASS  crossings    18 of 18 items passed, 1356 s
   PASS  rtl          7 of 7 items passed, 2840 s
   PASS  power        5 of 5 items passed, 2869 s
   PASS  macros       15 of 15 items passed, 3794 s
   PASS  ir           2 of 2 items passed, 3942 s
   PASS  parasitics   3 of 3 items passed, 5675 s
   PASS  corners      17 of 17 items passed, 5682 s
   PASS  routing      6 of 6 items passed, 7692 s

The static drop at the workload's power was 1.29% on ``VDD`` and 1.40% on ``VSS`` against 2.4% (release
1.0: 1.25% and 1.31%). The DRC and clock checks of that run had not ended after 8,400 s, when the run was stopped for the
landing, so DRC was not judged on r6.

Own checks of the final netlist
-------------------------------

``make views bumps netlist-checks netlist-check-faults`` on the layout with the port buffer:

* scan shift: 16 chains, 6,932 cycles, and each of the 26,954 scan elements rose and fell, passed;
* reset to known state: 5,504 checks on the RTL and on the final netlist, passed;
* memory test over the TAP and AHB-Lite on the final netlist, passed;
* design figures and floorplan check, passed (figures above).

Each of them failed on its planted fault, among them swapped scan outputs with 3,506 wrong bits.

Equivalence
-----------

``make equiv`` proved r6's placed netlist equal to the RTL register by register, with 27,018 register bits
in each and none without a partner, in 872 s.

Not run
-------

The whole sign-off run of this layout and the release run of release 1.1 have not been run. The
constraint audits, the gate simulation of r6's netlists, the goals and the planted faults of the sign-off
command were not judged on r6. Nor was DRC.
