Interface
=========

The block has an echo input port, two AXI4-Stream outputs, an AHB-Lite register port, an IEEE 1149.1
TAP and scan ports. This document gives what is seen at them. The design behind them is described in
:doc:`specification`.

Ports
-----

Every input is driven by BUFx2_ASAP7_75t_R in timing, and every output loads 10 fF. Every output is
driven straight from a register. Inputs are sampled and outputs launched on the rising edge of their
clock, except ``tdo`` and ``tdo_en``, which change on the falling edge of ``tck``. The budget is the input
or output delay outside the block in ``func``, ``capture`` and ``mbist``. In ``shift`` every port has
3 ns each way against the 100 MHz scan clock.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 9 39

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``echo_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - 650 ps
   * - ``echo_ready``
     - out
     - 1
     - ``clk_core``
     - west
     - 650 ps
   * - ``echo_data``
     - in
     - 120
     - ``clk_core``
     - west
     - 650 ps
   * - ``echo_sof``, ``echo_eof``
     - in
     - 1 each
     - ``clk_core``
     - west
     - 650 ps
   * - ``lab_tdata``
     - out
     - 256
     - ``clk_core``
     - east
     - 450 ps
   * - ``lab_tvalid``, ``lab_tlast``
     - out
     - 1 each
     - ``clk_core``
     - east
     - 450 ps
   * - ``lab_tready``
     - in
     - 1
     - ``clk_core``
     - east
     - 450 ps
   * - ``rec_tdata``
     - out
     - 128
     - ``clk_core``
     - east
     - 450 ps
   * - ``rec_tuser``
     - out
     - 11
     - ``clk_core``
     - east
     - 450 ps
   * - ``rec_tvalid``, ``rec_tlast``
     - out
     - 1 each
     - ``clk_core``
     - east
     - 450 ps
   * - ``rec_tready``
     - in
     - 1
     - ``clk_core``
     - east
     - 450 ps
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hmastlock``, ``ahb_hready``
     - in
     - 1 each
     - ``clk_fabric``
     - north
     - 800 ps
   * - ``ahb_haddr``
     - in
     - 12
     - ``clk_fabric``
     - north
     - 800 ps
   * - ``ahb_htrans``
     - in
     - 2
     - ``clk_fabric``
     - north
     - 800 ps
   * - ``ahb_hsize``, ``ahb_hburst``
     - in
     - 3 each
     - ``clk_fabric``
     - north
     - 800 ps
   * - ``ahb_hprot``
     - in
     - 4
     - ``clk_fabric``
     - north
     - 800 ps
   * - ``ahb_hwdata``
     - in
     - 32
     - ``clk_fabric``
     - north
     - 800 ps
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1 each
     - ``clk_fabric``
     - north
     - 800 ps
   * - ``ahb_hrdata``
     - out
     - 32
     - ``clk_fabric``
     - north
     - 800 ps
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - ``tck``
     - south
     - 6 ns
   * - ``tdo``, ``tdo_en``
     - out
     - 1 each
     - ``tck`` (falling)
     - south
     - 6 ns
   * - ``scan_en``
     - in
     - 1
     - scan clock
     - south
     - 3 ns in ``shift``, 0 in the other modes
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in ``shift`` and ``capture``, 0 otherwise
   * - ``scan_in``
     - in
     - 16
     - scan clock
     - south
     - 3 ns in ``shift``, held at 0 otherwise
   * - ``scan_out``
     - out
     - 16
     - scan clock
     - south
     - 3 ns in ``shift``, false path otherwise
   * - ``clk_core``
     - in
     - 1
     - 1.0 ns
     - west
     -
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - west
     - asynchronous assertion, release synchronized
   * - ``clk_fabric``
     - in
     - 1
     - 2.0 ns
     - north
     -
   * - ``rst_fabric_n``
     - in
     - 1
     - ``clk_fabric``
     - north
     - asynchronous assertion, release synchronized
   * - ``tck``
     - in
     - 1
     - 20 ns
     - south
     -
   * - ``trst_n``
     - in
     - 1
     - ``tck``
     - south
     - asynchronous

The tester reads the scan ports only in ``shift``, so outside it they are held by case analysis or carry
a false path.

Echo input
----------

A beat is transferred at a rising edge of ``clk_core`` with ``echo_valid`` and ``echo_ready`` high. One
beat carries one beam position. Beams arrive in order, 256 to a column. ``echo_sof`` belongs with beam 0
of a frame's first column and ``echo_eof`` with beam 255 of its last column.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits of ``echo_data``
     - Content
   * - first return
     - 39:0
     - return format below
   * - strongest return
     - 79:40
     - return format below
   * - last return
     - 119:80
     - return format below

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Return field
     - Bits
     - Content
   * - range
     - 15:0
     - units of 9.375 mm (a quarter of an ADC sample)
   * - intensity
     - 27:16
     - unsigned
   * - pulse width
     - 35:28
     - ADC samples
   * - valid
     - 36
     - 1 for a return, 0 for none
   * - saturated
     - 37
     - carried through, not used
   * - reserved
     - 39:38
     - carried through, not used

``echo_ready`` is low while the core is in reset, until the core holds a configuration, while the
pipeline is disabled, while framing pads a column, while the bypass FIFO has two free entries or fewer,
and while the next column's slot has not been released.
When ``rst_core_n`` falls, ``echo_ready`` keeps its value up to the first rising ``clk_core`` edge of
the reset, so a beat may still be transferred at that edge and is lost, and it is low from that edge on.

Framing
~~~~~~~

After a core reset, and after every frame end, ingest hunts for a beat with ``echo_sof``.

.. list-table::
   :header-rows: 1
   :widths: 35 50 15

   * - Beat
     - Action
     - Counter
   * - without ``echo_sof`` while hunting
     - dropped
     - ``DROPPED_BEATS``
   * - ``echo_sof`` while hunting
     - starts a frame as beam 0 of column 0
     -
   * - ``echo_eof`` at beam 255
     - stored, the frame ends
     - ``FRAMES``
   * - ``echo_sof`` at beam 0 of a later column of an open frame
     - the open frame ends with its last complete column, and this beat starts a new frame
     - ``FRAMING_ERRORS``, ``FRAMES``
   * - ``echo_sof`` at beam j > 0
     - the current column is padded from beam j to 255, the frame ends, and this beat starts a new
       frame as beam 0
     - ``FRAMING_ERRORS``, ``FRAMES``
   * - ``echo_eof`` at beam j < 255
     - stored at beam j, the column is padded from beam j+1 to 255, the frame ends
     - ``FRAMING_ERRORS``, ``FRAMES``

A padded beam is empty (all three returns zero, so invalid), is added at one a cycle with
``echo_ready`` low, and leaves as a labeled beat like any other. A beat with both markers is taken as
``echo_sof`` first and then as ``echo_eof``.

Labeled echo stream
-------------------

The labeled echo stream carries one beat for every beam of every centre column, in column and beam
order, including padded beams. A frame of N columns gives 256 N beats. ``lab_tlast`` is 1 on beam 255 of
every column.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Content
   * - return p
     - 64p+63 : 64p
     - p = 0 first, 1 strongest, 2 last, in the layout below
   * - beam
     - 199:192
     - beam number
   * - column
     - 211:200
     - column number within the frame
   * - frame first
     - 212
     - 1 on beam 0 of the frame's first column
   * - frame last
     - 213
     - 1 on beam 255 of the frame's last column
   * - configuration set
     - 214
     - set (0 or 1) used by the beam's frame
   * - reserved
     - 255:215
     - 0

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Return field
     - Bits (from 64p)
     - Content
   * - data
     - 39:0
     - the return as received
   * - label
     - 48:40
     - cluster label, 511 for rain, an invalid return or no free label
   * - class
     - 50:49
     - 0 surface, 1 vegetation, 2 rain, 3 none (invalid return)
   * - support
     - 55:51
     - links to the returns of the four neighbours, 0 to 12 (the block is built at ``CONNECTIVITY`` 4)
   * - reserved
     - 63:56
     - 0

Returns of surface or vegetation that are linked, directly or through other such returns of the frame,
end in one cluster, unless one of them got label 511. A return's label names its cluster as it stood
when the return was labeled, and a merge record names each later union, so the cluster of any labeled
return is found by following the merge records from its label. Label values are otherwise not
specified. A closed label is free again in the cycle after its close record enters the output FIFO of
the record stream, so while ``rec_tready`` is low the labeled echo stream can carry the label for a new
cluster before that close record has left the block. On the record stream the close record precedes
every record of the new cluster. A label that lost a union can be reused from the second centre column
after its union.

Record stream
-------------

One beat is one record, and ``rec_tlast`` is 1 on every beat.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Kind (``rec_tuser[10:9]``)
     - ``rec_tuser[8:0]``
     - ``rec_tdata``
   * - 0, close
     - label of the closed cluster
     - cluster record
   * - 1, merge
     - bits 2:0 pair count n (1 to 6), bits 8:3 zero
     - pairs and column below
   * - 2, 3
     - not used
     - not used

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Merge field
     - Bits
     - Content
   * - pair i (i = 0 to 5)
     - 18i+17 : 18i
     - loser in bits 18i+8 : 18i, winner in bits 18i+17 : 18i+9, zero for i >= n
   * - column
     - 119:108
     - centre column of the unions
   * - reserved
     - 127:120
     - 0

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Cluster record field
     - Bits
     - Content
   * - surface count
     - 15:0
     - surface returns, saturating
   * - vegetation count
     - 31:16
     - vegetation returns, saturating
   * - beam min
     - 39:32
     - smallest beam
   * - beam max
     - 47:40
     - largest beam
   * - column first
     - 59:48
     - first column
   * - column last
     - 71:60
     - last column
   * - range min
     - 87:72
     - smallest range
   * - range max
     - 103:88
     - largest range
   * - intensity sum
     - 127:104
     - sum of intensities, saturating

The total count of a cluster is the sum of its surface and vegetation counts. A close record is the
aggregate of every return of the cluster, merged losers included. Merge beats hold unions of one column
only, in union order, and every beat but the last of a column holds six pairs. The last beat of a column
is sent ahead of that column's closes. Closes of a column are sent in ascending label order. At the end
of a frame every open cluster closes. A cluster that lost a union gets no close record. Records of
different columns and frames may interleave, so a long run of closes can end after merge beats and closes
of a later column, also of the next frame.

Both streams follow AXI4-Stream. Once ``tvalid`` is high, ``tdata``, ``tuser`` and ``tlast`` hold until
``tready`` is high.

Registers
---------

Registers are 32 bits at byte addresses on ``clk_fabric``. Unlisted bits read 0 and ignore writes.
Configuration registers write the shadow set, which reaches the core only on a commit.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D454301
     - identification
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - [0] ``enable``, pipeline enable request. [1] ``commit``, write 1 to send the shadow set, reads 0.
   * - 0x008
     - STATUS
     - RO
     - 0x00000014
     - [0] ``enabled`` (core acknowledged), [1] ``idle`` (pipeline empty), [2] ``commit_pending``,
       [3] ``configured`` (core holds a configuration), [4] ``core_in_reset``
   * - 0x010
     - GATE
     - RW
     - 0x00400008
     - [15:0] gate_base, [27:16] gate_slope
   * - 0x014 + 4n
     - NODEn, n = 0 to 6
     - RW
     - see below
     - [11:0] threshold, [13:12] feature
   * - 0x030
     - LEAVES
     - RW
     - 0x00005062
     - [2l+1:2l] class of leaf l, l = 0 to 7
   * - 0x040
     - FRAMING_ERRORS
     - RO
     - 0x00000000
     - [15:0] misplaced frame markers, saturating
   * - 0x044
     - DROPPED_BEATS
     - RO
     - 0x00000000
     - [15:0] beats dropped while hunting, saturating
   * - 0x048
     - LABEL_EXHAUSTED
     - RO
     - 0x00000000
     - [15:0] returns given 511 for want of a label, saturating
   * - 0x04C
     - FRAMES
     - RO
     - 0x00000000
     - [15:0] frames ended at ingest, saturating
   * - 0x050
     - STALLS
     - RO
     - 0x00000000
     - [31:0] cycles in which the labeler or the accumulator stalled, saturating
   * - 0x060
     - MBIST_CTRL
     - WO
     - 0x00000000
     - [0] write 1 to start the memory test, reads 0 (see `Memory test`_)
   * - 0x064
     - MBIST_STATUS
     - RO
     - 0x00000000
     - [0] ``busy``, [1] ``done``, [2] ``fail``, [3] ``refused``, [13:4] ``macro_fail``
   * - 0x068
     - MBIST_CYCLES
     - RO
     - 0x00000000
     - [15:0] ``clk_core`` cycles of the last run, saturating

.. list-table::
   :header-rows: 1
   :widths: 12 14 28 46

   * - Register
     - Reset
     - Test
     - Children
   * - NODE0
     - 0x00000004
     - support >= 4
     - node 1 left, node 2 right
   * - NODE1
     - 0x00001002
     - multiplicity >= 2
     - node 3, node 4
   * - NODE2
     - 0x00003018
     - pulse width >= 24
     - node 5, node 6
   * - NODE3
     - 0x00002400
     - intensity ratio >= 1024
     - leaf 0 rain, leaf 1 surface
   * - NODE4
     - 0x00003018
     - pulse width >= 24
     - leaf 2 rain, leaf 3 vegetation
   * - NODE5
     - 0x00002800
     - intensity ratio >= 2048
     - leaf 4 surface, leaf 5 surface
   * - NODE6
     - 0x00001003
     - multiplicity >= 3
     - leaf 6 vegetation, leaf 7 vegetation

STATUS bits 0, 1 and 3, the counters, MBIST_STATUS and MBIST_CYCLES are copies of core values that a
continuous status transfer brings to the fabric, so a read is a few fabric cycles old. The reset column
gives what a read returns after a fabric reset until the first transfer arrives a few cycles later. From
then on these registers show the core's values, which a fabric reset does not clear. The counters and
MBIST_CYCLES are cleared by a core reset. While the core is in reset, STATUS.core_in_reset is 1 and the
copies hold what was last received (MBIST_STATUS is an exception, see `Memory test`_).
STATUS.core_in_reset also reads 1 for the first two fabric cycles after a fabric reset, before the fabric
has sampled the core's reset state. STATUS.commit_pending is 1 from a commit until the core has loaded the
set, and after a fabric reset until the reset configuration has been loaded.

A read whose address phase falls in the data phase of a write (a back-to-back transfer) returns the
written value of the register written. It does not yet see the effect of that write on other registers,
so a STATUS read right behind a commit returns ``commit_pending`` as it was before the commit, and an
MBIST_STATUS read right behind a start returns the previous run's status. Software must leave one idle
cycle or another transfer between a commit or start and the first poll.

AHB-Lite responses
~~~~~~~~~~~~~~~~~~

A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high. ``ahb_hburst``,
``ahb_hprot`` and ``ahb_hmastlock`` are ignored, so each beat of a burst is decoded as a single transfer.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Transfer
     - Response
   * - word access (``ahb_hsize`` 2, address bits 1:0 zero) to a listed address
     - OKAY with no wait state. A write takes effect in its data phase, and a read in the next
       transfer returns the written value.
   * - write to an RO register, read of MBIST_CTRL
     - OKAY, the write has no effect, the read returns 0
   * - unlisted address, ``ahb_hsize`` other than 2, or address bits 1:0 not zero
     - two-cycle ERROR (``ahb_hreadyout`` 0 with ``ahb_hresp`` 1, then both 1). A write has no effect
       and a read returns 0.
   * - IDLE or BUSY, or ``ahb_hsel`` low
     - OKAY with no wait state, no effect
   * - any transfer during fabric reset
     - ``ahb_hreadyout`` is 0 from the first fabric edge of the reset and rises at the third
       ``clk_fabric`` edge after ``rst_fabric_n`` rises, and no address phase is taken in between. A
       transfer whose address phase the interconnect completed during the reset (with ``ahb_hready``
       high from another slave) waits in its data phase and completes after the reset with OKAY. Its
       write has no effect and its read returns 0. An address phase sampled at that third edge is taken
       normally.
   * - data phase that ends at the first fabric edge of the reset
     - OKAY. A read returns its data, and a write is lost, because the registers reset at that edge.

TAP
---

The TAP follows IEEE 1149.1 for its controller, instruction register, BYPASS and IDCODE. The block has no
boundary register, so EXTEST, SAMPLE and PRELOAD are not implemented. The instruction register has 4 bits,
Capture-IR loads 0001, and Test-Logic-Reset (``trst_n`` low, or five ``tck`` cycles with ``tms`` high)
selects IDCODE. Data shifts in from ``tdi`` and out on ``tdo`` least significant bit first. ``tdo`` and
``tdo_en`` change on the falling edge of ``tck``, and ``tdo_en`` is 1 from the falling edge after entering
Shift-IR or Shift-DR until the falling edge after leaving it. ``tdo`` is not tri-stated, so the chip's TAP
chain selects it with ``tdo_en``. A new instruction takes effect at the rising edge that leaves Update-IR,
and the MBIST_CTRL start at the rising edge that leaves Update-DR.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 32 32

   * - Code
     - Instruction
     - Length
     - Capture-DR
     - Update-DR
   * - 0001
     - IDCODE
     - 32
     - loads 0x0A1EC001
     - no effect
   * - 1000
     - MBIST_CTRL
     - 1
     - loads 0
     - with the bit at 1, starts the memory test; with 0, no effect
   * - 1001
     - MBIST_STATUS
     - 32
     - loads the memory test status below
     - no effect
   * - 1111 and every other code, 0000 included
     - BYPASS
     - 1
     - loads 0
     - no effect

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - IDCODE field
     - Bits
     - Value
   * - version
     - 31:28
     - 0x0
   * - part number
     - 27:12
     - 0xA1EC
   * - manufacturer
     - 11:1
     - 0x000, which names no JEP106 manufacturer. The chip's own code needs an RTL change.
   * - fixed
     - 0
     - 1

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - MBIST_STATUS field
     - Bits
     - Content
   * - ``busy``, ``done``, ``fail``, ``refused``, ``macro_fail``
     - 13:0
     - as bits 13:0 of the MBIST_STATUS register
   * - reserved
     - 15:14
     - 0
   * - cycles
     - 31:16
     - as MBIST_CYCLES[15:0]

Memory test
-----------

One controller in the core domain tests all ten macros at once (March C- on a solid and a checkerboard
background, and a masked-write element on the two 1R1W macros, as the specification describes). It can be
started and read over AHB-Lite and over the TAP. Both ports see the same controller and the same status.

.. list-table::
   :header-rows: 1
   :widths: 10 34 30 26

   * - Index i
     - Instance
     - Macro
     - Words x bits
   * - 0 to 3
     - ``u_front.u_slot_0`` to ``u_slot_3`` (plane slots)
     - fakeram_256x128
     - 256 x 128
   * - 4, 5
     - ``u_labeler.u_label_slot_0``, ``u_label_slot_1``
     - fakeram7_256x34
     - 256 x 34
   * - 6, 7
     - ``u_labeler.u_table_0``, ``u_table_1`` (union-find copies)
     - fakeregfile_128x64
     - 128 x 64
   * - 8, 9
     - ``u_back_end.u_bank_0``, ``u_bank_1`` (cluster banks)
     - fakeram_256x128
     - 256 x 128

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - MBIST_STATUS field
     - Bits
     - Meaning
   * - ``busy``
     - 0
     - 1 from the start until the run ends, and while a start is in flight to the core
   * - ``done``
     - 1
     - 1 once a run has ended. Held until the next accepted start.
   * - ``fail``
     - 2
     - 1 if any macro failed in the last run
   * - ``refused``
     - 3
     - 1 if the last start was refused. Cleared by an accepted start. ``done``, ``fail`` and
       ``macro_fail`` then still show the run before.
   * - ``macro_fail``
     - 13:4
     - bit 4+i is 1 if macro i failed in the last run

A start is accepted only while the pipeline is disabled and idle and no enable is requested (STATUS reads
``enabled`` 0 and ``idle`` 1 with CTRL.enable 0). Otherwise it sets ``refused`` and nothing runs. A start
while a run is in progress is ignored. A run takes 5,382 ``clk_core`` cycles: the start cycle, one cycle
that clears the fail bits, 5,376 operation cycles and four cycles that drain the last compares (run
``mbist`` of the testbench, in MBIST_CYCLES). The macros' contents are undefined afterwards, and the
configuration in the core is kept. From a start until the first status copy that its port receives
after the core has taken or dropped that start, MBIST_STATUS reads 0x00000001 (``busy`` alone) at that
port. MBIST_CYCLES and bits 31:16 of the TAP's register still show the previous run during that time.

Over AHB-Lite:

#. Write CTRL = 0x0 and poll STATUS until ``enabled`` is 0 and ``idle`` is 1.
#. Write MBIST_CTRL = 0x1.
#. After at least one other transfer or idle cycle, poll MBIST_STATUS until ``busy`` is 0.
#. If ``refused`` is 1, the start was refused. Otherwise ``done`` is 1, and ``fail`` and ``macro_fail``
   give the result and MBIST_CYCLES the run's length.
#. Write CTRL = 0x1 to enable the pipeline again.

Over the TAP, with the pipeline disabled and idle:

#. Load MBIST_CTRL (1000), shift a 1 through Shift-DR and pass Update-DR.
#. Load MBIST_STATUS (1001) and repeat Capture-DR and Shift-DR until bit 0 (``busy``) is 0. At 50 MHz a
   run lasts about 270 ``tck`` cycles.
#. Bit 3 set means that the start was refused. Otherwise bit 1 is 1, bits 2 and 13:4 give the result and
   bits 31:16 the cycle count.

Two starts from the TAP must pass Update-DR at least 6 ``tck`` cycles apart. A second start while the
first is still in its crossing is dropped, so the status keeps showing the first.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - AHB-Lite and TAP starts that reach the controller in the same core cycle
     - one run, which both ports report
   * - a start from one port while a run started from the other is in progress
     - ignored. The later port also reports the run in progress, then its end.
   * - a start from one port after a run from the other has ended
     - a new run
   * - AHB-Lite read and TAP Capture-DR of the status in the same cycle
     - independent. Each port holds its own copy of the status, and the two may differ by the few
       cycles of age of each copy.
   * - a second MBIST_CTRL write
     - merged with the first while the first waits in the fabric, otherwise a start of its own
   * - an enable request during a run
     - held until the run ends. STATUS.enabled stays 0 until then, and the pipeline then enables and
       hunts for ``echo_sof``.
   * - a core reset during a run
     - The run is aborted. ``done``, ``fail`` and MBIST_CYCLES read 0 after the reset.
   * - MBIST_CTRL written while STATUS.core_in_reset is 1, or TAP start while the TAP's view of the core
       reset is active
     - dropped, nothing runs
   * - a TAP start in its crossing when the core is reset
     - dropped, nothing runs. A TAP start is in its crossing from the ``tck`` edge that leaves Update-DR
       until the core takes it. A start that reaches the core within two ``clk_core`` cycles after the
       reset ends is dropped as well.
   * - an AHB-Lite start in its crossing when the core is reset
     - dropped, or run once the reset has ended, depending on when the fabric samples the reset.
       MBIST_STATUS reports the outcome.
   * - status read during a core reset
     - MBIST_STATUS holds the last copy from before the reset, or reads ``busy`` alone while a start
       from that port awaits its copy, until copies of the cleared status replace it. The TAP's copies
       go on during the reset, and over AHB-Lite they resume after it. Read it only with
       STATUS.core_in_reset 0.
   * - a fabric reset during a run
     - The run continues. MBIST_STATUS reads 0 until the first status transfer after the reset, then the
       run's status.
   * - ``trst_n`` during a run
     - The run continues, and AHB-Lite reads its status. The TAP's register captures 0 until the first
       status transfer after ``trst_n`` rises.

Neither end of a start crossing counts starts, so a core reset that the TCK or fabric domain does not
sample leaves nothing for the two ends to disagree on. This covers a ``rst_core_n`` pulse of any length,
also one shorter than two ``tck`` cycles or one applied while ``tck`` is stopped. Once the core is out of
reset and ``tck`` runs, MBIST_STATUS over the TAP reads the core's status again within 20 ``tck``
cycles, 0x00000000 until the next start, and ``trst_n`` is not needed. Over AHB-Lite the same holds
against ``clk_fabric``, and MBIST_STATUS and MBIST_CYCLES read 0 from the first status transfer after
the reset until the next start.

Scan test
---------

The block has full scan in 16 chains with lockup latches where a chain crosses clock domains. The tester
applies it through the chip's test clock controller and the scan ports.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - Shift
     - Capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``clk_core``, ``clk_fabric``, ``tck``
     - the same 100 MHz scan clock from the test clock controller on all three pins, one source and
       phase
     - functional clocks from the test clock controller (1.0 GHz, 500 MHz, up to 50 MHz)
   * - ``scan_in[15:0]``
     - chain data, 3 ns input budget
     - held (any value)
   * - ``scan_out[15:0]``
     - chain data, 3 ns output budget, sampled by the tester
     - not sampled
   * - ``rst_core_n``, ``rst_fabric_n``
     - 1
     - 1, or a pattern value set in the last shift cycle and held through the capture
   * - ``trst_n``
     - 1
     - 1
   * - ``tms``
     - 1
     - 1
   * - every other input
     - any value, timed at 3 ns against the scan clock
     - pattern values, held through the capture

With ``test_mode`` 1 the reset synchronizers are bypassed and the reset pins reach the logic directly.
The ``capture`` constraints time a reset value set during the last shift, but the crossing check of the
sign-off judged the resets held at 1, so patterns that pulse a reset in capture are not covered by it.
``scan_en`` is also the test enable of every clock gate. ``trst_n`` must stay high because the TCK-domain
flops in the chains have an asynchronous reset from it. ``tms`` held at 1 keeps the TAP controller, which
is not in the chains, in Test-Logic-Reset with IDCODE selected, so its state is known in every pattern.
The scan shift check of the final netlist applies exactly the shift column of this table.

Each chain runs from ``scan_in[n]`` to ``scan_out[n]``, and data moves one position a scan clock. Every
scan flop drives its successor from its QN output, so a flop holds the bit shifted in or its complement.
The chain definition file (``scan_chains.txt``, handed over with the scan netlist) lists each chain from
``scan_in`` to ``scan_out`` with the instance, clock, edge and that parity for every position, and the
lockup latches between them. The two falling-edge flops of ``tdo`` and ``tdo_en`` head chain 0, so they
need no latch. Chain 0 runs from the TCK domain through the fabric domain into the core domain, with a
lockup latch (DLLx1_ASAP7_75t_R, transparent while its clock is low) after the last flop of each domain,
clocked by that domain's clock. It holds the old bit through the high phase of that clock, so the next
domain may capture up to half a scan period after it without a hold failure. A load or unload takes as
many scan clocks as the longest chain, 18.1 us at 100 MHz for the chains below.

A capture pulses the functional clocks, which are asynchronous to each other and timed in ``capture``
only within their own domain. Paths between domains are bounded but have no hold check, so a pattern
captures one clock domain at a time or masks the flops that receive a crossing.

.. include:: layout_tables.rst
   :start-after: .. chains start
   :end-before: .. chains end

The layout is redone after each change of the netlist, and the chain lengths and latch positions change
with it. This table is generated from the chain definition file of the run that it names
(``scripts/layout_tables.py``).

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - two finds on one label
     - A beam makes one find for each distinct label, so two neighbours with one label cost one table
       read at most and get the same root. A find in the beam after a union on its label sees the union
       through forwarding.
   * - a union and a close on one label
     - They never meet. A closing root has no member in the column just labeled, so no later beam links
       to it, and the closes of a column are issued after its last union. The close record includes
       every combine into the root.
   * - a close and a new allocation of one label
     - The label is free only after its close record has been read out, so the new cluster starts with a
       fresh record.
   * - a configuration commit during a frame
     - The running frame keeps its set to its last beam. The new set is used from the next ``echo_sof``
       that ingest accepts after the set has been loaded. An ``echo_sof`` at beam j > 0 is stored only
       after the open frame's column has been padded, and its frame takes a set loaded during the padding.
       The loading waits while the other set is still used by a frame in the front.
   * - two commits before a frame starts
     - The second loads the other set once it is free, and the next frame uses the second.
   * - a configuration write while a commit is pending
     - A commit copies the shadow set when its transfer starts. That is the cycle after the commit's
       data phase when no transfer is in flight, and otherwise the cycle after the previous transfer
       ends, which waits while the core has no free set. A write taken before the copy joins the commit,
       and a later write changes the shadow set only.
   * - records of one column against its labeled echoes
     - The two streams are independent and their relative order is free. A merge record may precede or
       follow the labeled beats that carry its winner, so a receiver that joins the streams buffers
       both.
   * - a core reset during an AHB-Lite access
     - The access completes normally, since the register file is in the fabric domain. After the core
       reset the fabric sends the last committed set again, or the shadow set if a commit was pending. A
       configuration write without a commit stays in the shadow set and reaches the core only with the
       next commit.
   * - a fabric reset during a configuration transfer
     - The transfer is abandoned at both ends, and after the reset the reset configuration is sent.
   * - an echo beat at the first edge of a core reset
     - The beat is lost with all data in flight.
   * - an AHB-Lite read after a write to the same register
     - The read returns the written value, also back to back. Effects on other registers show one
       cycle later (see `Registers`_).
