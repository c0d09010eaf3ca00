Integration notes
=================

The consolidator is one hard block with three asynchronous clocks, three resets, an echo port from the
extractor, two output streams, an AHB-Lite slave, a TAP and 16 scan chains. It contains no clock
generation, no power switch and no level shifter, and runs from one supply (``VDD``, ``VSS``). The ports,
registers and test procedures are specified in :doc:`interface`, and the design in :doc:`specification`.
Figures of the layout come from run r5 and its whole sign-off run f6, or from the first frozen design
(runs r3 and f4) where they name it (see runs/).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 13 29 29 29

   * - Pin
     - ``func`` and ``mbist``
     - ``capture``
     - ``shift``
   * - ``clk_core``
     - 1.0 GHz, the receiver's ADC clock (4 GS/s) divided by four
     - 1.0 GHz from the test clock controller
     - 100 MHz scan clock from the test clock controller
   * - ``clk_fabric``
     - 500 MHz, the fabric clock of the AHB-Lite segment
     - 500 MHz from the test clock controller
     - the same 100 MHz scan clock
   * - ``tck``
     - up to 50 MHz from the chip's TAP chain, may be stopped
     - up to 50 MHz
     - the same 100 MHz scan clock

In ``func``, ``capture`` and ``mbist`` the three clocks are asynchronous to each other. In ``shift`` they
come from one source with one phase and are timed as related clocks, because chain 0 passes through all
three domains. The echo port has 650 ps budgets each way, so the extractor and this block must take the
same divided clock, or its phase, at the partition boundary, balanced to the block's port registers. The
clock tree of run r5 places every port register within 13.6 ps of its clock's mean arrival for
``clk_core`` at SS (9.9 ps at FF), 1.6 ps for ``clk_fabric`` and 30.2 ps for ``tck`` (run f6).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Period in ``func``, ``capture``, ``mbist``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 1.0 ns
     - 30 ps
     - 8 ps
   * - ``clk_fabric``
     - 2.0 ns
     - 60 ps
     - 8 ps
   * - ``tck``
     - 20 ns
     - 600 ps
     - 8 ps

In ``shift`` every clock has a period of 10 ns with the same uncertainties.

Resets
------

Each reset is active low with asynchronous assertion. ``rst_core_n`` and ``rst_fabric_n`` pass a two-flop
synchronizer, so their clock must run while they are low. The synchronized reset rises at the second
clock edge after the pin, and the logic runs from the third. ``trst_n`` acts asynchronously and must be released while ``tck`` is stopped or
``tms`` is high. With ``test_mode`` 1 the synchronizers are bypassed. The resets may be applied in any
order and each may be applied alone. While a reset is low the ports behind it accept nothing
(``echo_ready`` low, ``ahb_hreadyout`` low).

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Reset
     - Minimum low time
     - Alone
   * - ``rst_core_n``
     - 4 ``clk_core`` and 2 ``clk_fabric`` cycles
     - Clears the pipeline, counters and memory test. The block sends its configuration to the core
       again, follows the enable level and resumes at the next ``echo_sof``. Data in flight and open
       clusters are lost, and no close records are sent for them.
   * - ``rst_fabric_n``
     - 4 ``clk_fabric`` cycles
     - Returns the registers to their reset values. The core receives the reset configuration from the
       next frame on and stops at the next frame end, because the enable request is cleared. Software
       must program the block again.
   * - ``trst_n``
     - one ``tck`` period
     - Resets the TAP and the TCK ends of its crossings. A memory test that is running continues.

The other domains see a core reset through synchronizers. A core reset that the TCK domain misses
(shorter than two ``tck`` cycles, or while ``tck`` is stopped) needs no ``trst_n``. The TAP's memory test
status recovers from the first status copy loaded after the reset has begun, because a core reset leaves
the status handshake to TCK running (see :doc:`interface`).
At power-up all three resets are asserted together and released after the clocks run.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Pin
     - Release bound inside the block
     - Reason
   * - ``rst_core_n``
     - 1 ns (``func``, ``mbist``), 10 ns (``capture``)
     - asynchronous assertion, release through the synchronizer in ``func``; in ``capture`` the tester
       sets it during the last shift and holds it
   * - ``rst_fabric_n``
     - 2 ns (``func``, ``mbist``), 10 ns (``capture``)
     - as ``rst_core_n``
   * - ``trst_n``
     - 10 ns
     - released while ``tck`` is stopped or ``tms`` is high

These bounds replace a budget and have no hold or removal check. In ``shift`` the three pins are timed as
inputs at 3 ns.

Configuration sequence
----------------------

After a fabric reset, with or without a core reset:

#. Poll STATUS until ``core_in_reset`` and ``commit_pending`` are 0. The core then holds the
   reset configuration.
#. Write GATE, NODE0 to NODE6 and LEAVES as needed.
#. Write CTRL = 0x2 (``commit``) and, after one other transfer or idle cycle, poll STATUS until
   ``commit_pending`` is 0.
#. Write CTRL = 0x1 (``enable``) and poll STATUS until ``enabled`` is 1.
#. Start the extractor. The block takes its first frame at the next ``echo_sof``.

Committing before enabling keeps the first frame from running on the reset configuration. To change the
configuration while running, write the registers and then CTRL = 0x3, because a write of CTRL with
bit 0 clear disables the pipeline. The new set applies from the next frame. After a core reset alone no
software action is needed.

Test pins in functional use
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Pin
     - Functional use
   * - ``test_mode``
     - tie 0
   * - ``scan_en``
     - tie 0
   * - ``scan_in[15:0]``
     - tie 0
   * - ``scan_out[15:0]``
     - leave open, or to the chip's scan compression or multiplexing
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``tck``, ``trst_n``
     - to the chip's TAP chain; ``tdo_en`` selects ``tdo``, which is not tri-stated

The scan test as the tester applies it, and the chains, are given in :doc:`interface`.

Port budgets
------------

Each budget is the delay outside the block against the port's clock, the same for input and output
(``set_input_delay`` and ``set_output_delay`` at the clock's mean arrival, minimum 0). Every input is
driven by BUFx2_ASAP7_75t_R in timing and every output loads 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Interface
     - Clock
     - ``func``, ``mbist``
     - ``capture``
     - ``shift``
   * - echo input (``echo_*``)
     - ``clk_core``
     - 650 ps
     - 650 ps
     - 3 ns
   * - labeled echo stream (``lab_*``)
     - ``clk_core``
     - 450 ps
     - 450 ps
     - 3 ns
   * - record stream (``rec_*``)
     - ``clk_core``
     - 450 ps
     - 450 ps
     - 3 ns
   * - AHB-Lite (``ahb_*``)
     - ``clk_fabric``
     - 800 ps
     - 800 ps
     - 3 ns
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - ``tck``
     - 6 ns
     - 6 ns
     - 3 ns
   * - ``scan_in``
     - ``clk_core``
     - held 0
     - held 0
     - 3 ns
   * - ``scan_out``
     - ``clk_core``
     - not timed
     - not timed
     - 3 ns
   * - ``scan_en``
     - ``clk_core``
     - held 0
     - held 0
     - 3 ns
   * - ``test_mode``
     - static
     - held 0
     - held 1
     - held 1
   * - resets
     - own clock
     - see `Resets`_
     - see `Resets`_
     - 3 ns

``tdo`` and ``tdo_en`` leave on the falling edge of ``tck`` and are captured outside on the next rising
edge, so their 6 ns are taken from that rising edge.

Pin placement
-------------

The floorplan script (``flow/floorplan.py``) gives each interface a region of its edge and the allowed
layers, M4 and M6 on the west and east edges and M5 and M7 on the north and south edges, and the placer
packs each group in port order at the minimum pitch inside its region. The table below is generated from
the placed DEF (``scripts/layout_tables.py``), so it follows the floorplan when the layout is redone.

.. include:: layout_tables.rst
   :start-after: .. pins start
   :end-before: .. pins end

The supply pins are not on the edges but cover the M9 straps over the whole block (see `Supply`_).

Supply
------

Signals route on M1 to M7, and M8 and M9 carry power alone. The abstract obstructs M1 to M9 over the
block, so the chip routes nothing across it. The grid is built by ``flow/pdn.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Layer
     - Width, pitch
     - Use
   * - M1, M2
     - 0.018 um, 0.54 um
     - cell rails along every row
   * - M5
     - 0.12 um, 5.4 um
     - straps, also picking up the macros' M4 supply pins
   * - M6
     - 0.288 um, 5.4 um
     - straps
   * - M7
     - 0.544 um, 10.8 um
     - straps
   * - M8, M9
     - 1.8 um, 6.0 um
     - mesh under the bumps, power alone; the M9 straps are the block's ``VDD`` and ``VSS`` pins

Over the label slots and union-find copies the M5 to M7 straps are denser (1.08, 2.7 and 2.7 um pitch)
and connect to M8, because those macros draw several times the power per area of the plane slots.

VDD and VSS bumps sit on a 48 um array over the block, alternating in a checkerboard from ``VDD`` at
(24, 24) um. Each bump lands on the M9 straps of its net under a 16 um pad. ``flow/bumps.py`` writes the
same array as the feed points of the sign-off drop analysis (``make bumps``).

.. include:: layout_tables.rst
   :start-after: .. bumps start
   :end-before: .. bumps end

The block's share of the static drop is 3% per rail at 1.25 times the workload power, measured from the
bump pads to the cell rails with the bumps taken as ideal sources, which is 2.4% at the workload power.
Run f6 measured 1.25% on ``VDD`` and 1.31% on ``VSS`` at 92.82 mW (workload run, SS) on the layout of r5
(run f4: 1.22% and 1.36% at 93.04 mW on r3). The drop in the
package, the bumps and any redistribution layer above them belongs to the chip and adds to the block's,
so the chip's budget for those levels is its supply tolerance less 3% at 1.25 times the block's power.
The macro powers used (3 mW for each 256x128 macro and 1.2 mW for each other macro, 22.8 mW in all) are
estimates, so the power and drop figures are estimates.

Timing exceptions
-----------------

Every exception is in ``constraints/`` with its reason. ``shift`` has none beyond ``test_mode`` held at 1.
The Liberty views are timing models of ``func`` alone, and a model carries only arcs between the
block's pins, so some exceptions reach the chip changed or not at all.

.. list-table::
   :header-rows: 1
   :widths: 28 14 30 28

   * - Exception
     - Modes
     - Reason
     - In the Liberty view
   * - ``test_mode`` and ``scan_en`` held at 0 by case analysis
     - ``func``, ``mbist``
     - the tester drives them only in the test modes
     - no arcs on these pins; the chip holds them the same way
   * - ``test_mode`` held at 1, ``scan_en`` at 0
     - ``capture``
     - reset synchronizers bypassed, scan flops load functional data
     - not modeled
   * - ``scan_in`` held at 0 by case analysis
     - ``func``, ``capture``, ``mbist``
     - driven only while shifting
     - no arcs
   * - false path to ``scan_out`` (``-to``)
     - ``func``, ``capture``, ``mbist``
     - sampled only while shifting, where it is timed
     - dropped: ``scan_out`` appears as an output of ``clk_core``, and the chip must cut it again
   * - maximum delay from ``rst_core_n``, ``rst_fabric_n``, ``trst_n`` (``-from``), no hold
     - ``func``, ``capture``, ``mbist``
     - asynchronous assertion, release bounded in place of a budget (see `Resets`_)
     - setup arcs to every clock that the reset reaches through the synchronizers' asynchronous clear,
       no hold arcs; the chip bounds the pins as asynchronous, not against these clocks
   * - maximum delay of one ``clk_core`` period between ``clk_core`` and ``clk_fabric`` and between
       ``clk_core`` and ``tck`` (``-from`` and ``-to`` clocks), no hold
     - ``func``, ``capture``, ``mbist``
     - asynchronous clocks; every crossing passes a synchronizer or a held handshake bundle, and the
       bound keeps a bundle's skew inside the handshake
     - inside the block only, met in its own closure
   * - 10% derate on the macros against 5% on cells
     - every mode
     - the macros have a typical view only
     - included in the arcs through the macros, which are estimates

The timing reports of ``shift``, ``capture`` and ``mbist`` come from the block's own sign-off on the routed
netlist and SPEF. The chip times those modes at the block's boundary with the SDC of the mode, or uses
the ``func`` model in ``mbist``, whose constraints equal those of ``func``.

Known limits
------------

The design of this revision is not signed off. Its accumulator takes a whole beam a cycle, and its
labeler waits for a closed label on its way back rather than give a return label 511. In the patterns
that the specification lists under its known limits, it misses the requirement's stall rule. The
testbench reports the misses as figures, which the sign-off goals judge, and every run passes on
function. They stand in ``signoff/pending`` with their figures.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Limit
     - Figure
     - Run
   * - three new labels a beam, sustained, and more new labels than are free while closed labels are on
       their way back
     - STALLS 1,405 against 508 of allowance and bank credit; two columns 275 cycles over while labels
       return one a cycle, three columns up to 84 over, and the columns after them 3 over at their start
     - ``+test=exhaustion``
   * - unions with losers in the banks, and new labels
     - STALLS 584 against 392, 6 of 11 judged columns over, the worst by 74 cycles
     - ``+test=unions``
   * - two evicting misses a beam, sustained
     - STALLS 1,083 against 918, the worst column 49 cycles over
     - ``+test=misses``
   * - random output ready (two of the three patterns of the run)
     - STALLS 171 and 176 against 134, one column 15 cycles over
     - ``+test=backpressure``

The workload meets the throughput goal (256.12 cycles a column against 256 plus 0.12 of allowed stalls)
and the latency goal (270 cycles). The macros' views are typical only, so every timing figure through a
macro, the power and the drop are estimates.

Hand-off views
--------------

``make handoff`` collects the routed database, the GDS, the scan netlist with the chain definitions (a
text table and a DEF SCANCHAINS section), LEF, Liberty and SPEF at SS and FF, the SDC of each mode, timing
reports of each mode at SS and FF, and the drop report with its picture in ``build/handoff``. The layout
stages run only where their stamps no longer match. :doc:`handoff_files` lists every file, how it is built
and which rest on the macros' typical-only models. The register and TAP maps are in :doc:`interface`.
