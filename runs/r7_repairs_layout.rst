r7: the layout of the repaired RTL of release 1.1
=================================================

Run r7 lays out the RTL frozen at commit b6af955: release 1.1 with the repairs of the label wait at a
column start, ``LABEL_EXHAUSTED`` counted by return, the record packer's merge beats and their place
ahead of a column's closes, the ascending close order, the TAP start across a core reset and the TAP's
status copy across one. It runs from synthesis in r6's outline, at four threads with ``make final`` in
``build/``. The same layout, rebuilt from a clean checkout of commit cadc9fd, gave a byte-identical
netlist.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - figure
     - r6
     - r7
   * - cells
     - 173,440
     - 174,503
   * - registers
     - 26,970
     - 26,974
   * - area with macros (um2)
     - 33,600.0
     - 33,798.7, inside 33,900

The label close's mask of every pending label and the packer's column-end path add most of the area.

Scan wire with the enable tree
------------------------------

The scan wire share that the own figure check judges now counts every net of the ``scan_en`` tree with
the chain hops (commit f32fe56). On r6's netlist that came to 5.44%, over the 5% that scan may take.
Two changes to the scan steps brought it under, measured on trial layouts of r6's netlist at eight
threads in a folder of their own:

* the chain order after the serpentine is shortened by reversals of up to 40 flops and by moves of one
  to three flops between near flops of their group;
* the tree that placement buffered for fan-out alone is taken out and rebuilt in compact clusters of at
  most 48 loads, a buffer at each centre, level by level up to a buffer at the port.

.. list-table::
   :header-rows: 1

   * - layout
     - chain hops
     - enable tree
     - scan wire share
   * - r6's netlist, r6's scan steps
     - 3.47%
     - 1.97%
     - 5.44%
   * - reversals alone
     - 2.89%
     - 2.42%
     - 5.31%
   * - reversals and moves, tree in clusters of 32
     - 3.03%
     - 1.87%
     - 4.90%
   * - the same in clusters of 48
     - 2.94%
     - 1.74%
     - 4.68%
   * - r7
     - 2.93%
     - 1.85%
     - 4.78%

The tree that the fan-out repair left varies from run to run (1.97% and 2.42% above, from placements that
differ only in the chain order). The scan ports sit on the south edge and every chain a band of the
die, so the 32 port nets alone take 0.28%.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure (flow's own timing, extracted)
     - r6
     - r7
   * - ``clk_core`` setup at SS (ps)
     - +28.0
     - +23.9
   * - ``clk_core`` hold at FF (ps)
     - +9.6
     - +9.2
   * - worst hold of any clock at FF (ps)
     - +8.4 (``clk_fabric``)
     - +5.5 (``clk_fabric``)
   * - global-route edges over capacity, none short
     - 335 (347 tracks)
     - 194 (202 tracks)
   * - router DRC markers
     - 0
     - 0
   * - routed wire (um)
     - 1,774,768
     - 1,743,313
   * - routed utilization
     - 54.1%
     - 54.2%
   * - hold buffers of the ECO stage
     - 17
     - 48
   * - SLVT share, scan wire share with the enable tree
     - 13.9%, 5.44%
     - 13.6%, 4.78%
   * - cells (buffers), macros
     - 197,749 (14,898), 10
     - 197,567 (14,610), 10

The ECO stage found the TAP's ``tdo`` flop 114.2 ps short in the shift mode at SS, on the scan mux
select that ``scan_en`` drives from its input delay of 3,000 ps into a half-cycle path, and resized three
cells; the same stage on r6's netlist with the new scan steps found 107.5 ps there. Its 48 hold buffers
mended 47 hold misses in shift, the worst on the reset synchronizers' clear (-59.8 ps at SS). The picture of the routed layout is
``doc/figures/mec_final.png``.

Own checks of the final netlist
-------------------------------

``make views bumps netlist-checks netlist-check-faults``, run by ``make signoff`` in the clean checkout
of f7:

* scan shift: 16 chains, 6,932 cycles, and each of the 26,958 scan elements rose and fell, passed;
* reset to known state: 5,504 checks on the RTL and on the final netlist, passed;
* memory test over the TAP and AHB-Lite on the final netlist, 5,382 cycles, passed;
* design figures and floorplan check, passed (figures above).

Each of them failed on its planted fault: swapped scan outputs with 3,506 wrong bits, 1,830 unknown
of the 5,504 reset checks, two memory test failures, and the figure check's case with a long functional
wire at 5.57% against 4.49% for its chain hops alone.

Equivalence
-----------

``make equiv`` proved r7's placed netlist equal to the RTL register by register, with 27,022 register bits
in each and none without a partner, in 540 s.
