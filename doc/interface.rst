DMS interface
=============

The block has a pixel input and a pixel output on ``clk_pix``, a register port
on ``clk_cfg``, one reset for each clock, and scan. Every pixel and register
port is registered at the boundary, with no logic between the pin and its flop,
except ``m_axis_tready`` (see below).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``s_axis_tdata``
     - in
     - 16
     - west
     - ``clk_pix``
     - raw pixel in bits 11:0, bits 15:12 ignored
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - ``clk_pix``
     - beat valid
   * - ``s_axis_tuser``
     - in
     - 1
     - west
     - ``clk_pix``
     - start of stripe, on its first pixel
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - ``clk_pix``
     - end of line, on its last pixel
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - ``clk_pix``
     - ready
   * - ``m_axis_tdata``
     - out
     - 32
     - east
     - ``clk_pix``
     - Y in 9:0, Cb in 19:10, Cr in 29:20, zero in 31:30
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - ``clk_pix``
     - beat valid
   * - ``m_axis_tuser``
     - out
     - 1
     - east
     - ``clk_pix``
     - first pixel of a stripe
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - ``clk_pix``
     - last pixel of a line
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - ``clk_pix``
     - ready
   * - ``cfg_req``
     - in
     - 1
     - south
     - ``clk_cfg``
     - request
   * - ``cfg_we``
     - in
     - 1
     - south
     - ``clk_cfg``
     - write when high, read when low
   * - ``cfg_addr``
     - in
     - 12
     - south
     - ``clk_cfg``
     - byte address; bits 1:0 are ignored
   * - ``cfg_wdata``
     - in
     - 32
     - south
     - ``clk_cfg``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - south
     - ``clk_cfg``
     - acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - south
     - ``clk_cfg``
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``clk_pix``
     - in
     - 1
     - south
     -
     - pixel clock, 1.1 GHz
   * - ``clk_cfg``
     - in
     - 1
     - south
     -
     - register clock, 200 MHz
   * - ``rst_pix_n``
     - in
     - 1
     - south
     -
     - pixel-domain reset, active low, asynchronous
   * - ``rst_cfg_n``
     - in
     - 1
     - south
     -
     - register-domain reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - south
     -
     - scan enable and clock-gate test enable; hold low in operation
   * - ``scan_in``
     - in
     - 12
     - south
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - south
     -
     - scan chain outputs

Pixel input
-----------

``s_axis`` is AXI4-Stream. A beat transfers in a ``clk_pix`` cycle in which
``s_axis_tvalid`` and ``s_axis_tready`` are both high. A stripe is ``WIDTH`` x
``HEIGHT`` pixels in raster order. Its first pixel carries TUSER and the last
pixel of every line carries TLAST.

While no stripe is open, beats are accepted and dropped until one with TUSER
arrives. That beat opens a stripe at the port, which runs on the active
parameter set of that moment until its last pixel leaves ``m_axis``. The block
counts the beats of a stripe at the port: after the ``WIDTH`` x ``HEIGHT``-th
beat, ``s_axis_tready`` is low until the stripe has closed, so no beat of the
next stripe waits inside the block during the drain. The programmed geometry is
authoritative:

* TLAST on a pixel that is not the last of its line sets ``TLAST_EARLY``, and
  the pixel is taken as an ordinary pixel.
* A last pixel of a line without TLAST sets ``TLAST_MISSING``.
* TUSER on any pixel but the first of a stripe sets ``TUSER_IN_STRIPE``, and the
  pixel is taken as an ordinary pixel.

After the last pixel of a stripe, ``s_axis_tready`` stays low during the drain,
at most ``6 (WIDTH + 8) + 64`` cycles while ``m_axis_tready`` is high, and until
the last output beat of the stripe has transferred. It rises again within 4
cycles after that transfer, unless a commit is being copied.

Within a stripe, while ``m_axis_tready`` is held high, ``s_axis_tready`` is
high in every cycle, line changes included. After ``m_axis_tready`` has been
low, ``s_axis_tready`` may be low at the first three ``clk_pix`` edges that
sample ``m_axis_tready`` high again, and is high from the fourth.

Pixel output
------------

``m_axis`` carries one beat for each pixel of each stripe, in raster order,
with TUSER on the first pixel of the stripe and TLAST on the last pixel of each
line. No beat is lost, repeated or reordered under any pattern of
``m_axis_tready``. ``m_axis_tready`` drives the output register's load and the
output FIFO's pop directly, so a beat is presented again only until it has
transferred. ``m_axis_tvalid`` falls only after a transfer, or when a
``clk_pix`` reset begins. Output pixel ``(r, c)`` leaves at most six input rows
and 64 beats after input pixel ``(r, c)``. While the source keeps up and
``m_axis_tready`` is high, the latency from the input transfer of a pixel to
its output transfer is therefore at most 8 line periods plus 96 cycles, where a
line period is the time between the first pixels of consecutive input lines.

Register port
-------------

The port uses a four-phase handshake on ``clk_cfg``:

1. The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
   ``cfg_wdata`` stable.
2. The block performs the access once and raises ``cfg_ack`` at the second
   ``clk_cfg`` edge that samples ``cfg_req`` high, with ``cfg_rdata`` valid for
   a read.
3. The requester lowers ``cfg_req``. ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
   may change from then on.
4. The block lowers ``cfg_ack`` at the second edge that samples ``cfg_req``
   low. A new request may start in the next cycle.

A request raised while ``cfg_ack`` is still high is not served until
``cfg_ack`` has fallen. The access is performed at the clock edge at which
``cfg_ack`` rises, and never while the domain is in reset, so a request that is
held across a ``clk_cfg`` reset is served once, after the reset. ``cfg_rdata`` is zero while ``cfg_ack`` is low.
Addresses that the map below does not list read as zero and ignore writes, and
are acknowledged like any other. Writes to ``ID``, ``STATUS`` and ``ERROR`` are
ignored, and writing 0 to ``CONTROL`` does nothing.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - R
     - 31:0
     - 0x444D53nn
     - ``DMS`` in bits 31:8, ``LUMA_TAPS`` in bits 7:0
   * - 0x004
     - ``CONTROL``
     - W
     - 0
     - 0
     - write 1 to commit the staged bank; reads as 0
   * - 0x008
     - ``STATUS``
     - R
     - 1:0
     - 0
     - bit 0 ``COMMIT_BUSY``: a commit is open; bit 1 ``STRIPE_OPEN``: a
       stripe is open, from its TUSER beat to its last output beat, seen
       through a synchronizer up to 3 ``clk_cfg`` cycles late
   * - 0x00C
     - ``ERROR``
     - R, clear on read
     - 5:0
     - 0
     - bit 0 ``TLAST_EARLY``, 1 ``TLAST_MISSING``, 2 ``TUSER_IN_STRIPE``,
       3 ``COMMIT_REFUSED_BUSY``, 4 ``COMMIT_REFUSED_GEOMETRY``,
       5 ``COMMIT_DROPPED``
   * - 0x010
     - ``WIDTH``
     - RW
     - 10:0
     - 1280
     - stripe width, 64 to 1,280
   * - 0x014
     - ``HEIGHT``
     - RW
     - 11:0
     - 2160
     - stripe height, 8 to 4,095
   * - 0x018
     - ``CFA``
     - RW
     - 1:0
     - 0
     - Bayer phase: 0 RGGB, 1 GRBG, 2 GBRG, 3 BGGR
   * - 0x01C
     - ``GREEN_THRESHOLD``
     - RW
     - 13:0
     - 512
     - gradient margin for a direction hint
   * - 0x020 + 4k
     - ``CSC_COEFk``, k = 0 to 8
     - RW
     - 11:0
     - 109, 366, 37, -59, -197, 256, 256, -233, -23
     - signed matrix coefficients, rows Y, Cb, Cr, columns R, G, B; 512 is 1.0
   * - 0x044 + 4k
     - ``CSC_OFFSETk``, k = 0 to 2
     - RW
     - 10:0
     - 0, 512, 512
     - signed offsets of Y, Cb, Cr
   * - 0x050
     - ``LUMA_SHIFT``
     - RW
     - 2:0
     - 2
     - right shift of the luma difference before the weight lookup
   * - 0x054
     - ``CHROMA_ENABLE``
     - RW
     - 0
     - 1
     - 3x3 chroma averaging on
   * - 0x058
     - ``CHROMA_EDGE_THRESHOLD``
     - RW
     - 9:0
     - 64
     - luma edge above which chroma is pulled toward neutral
   * - 0x05C
     - ``CHROMA_EDGE_SHIFT``
     - RW
     - 2:0
     - 2
     - right shift of the edge excess
   * - 0x060 + 4k
     - ``LUMA_WEIGHTk``, k = 0 to 3
     - RW
     - 31:0
     - see below
     - range weights 4k to 4k+3, one byte each, weight 4k in bits 7:0

The range weights at reset are 255, 225, 155, 83, 35, 11, 3, 1 and then zero,
so ``LUMA_WEIGHT0`` is 0x539BE1FF and ``LUMA_WEIGHT1`` is 0x01030B23. Reads of
a register return its stored bits with zeros above them; a signed field is not
sign-extended.

Port timing
-----------

Port delays count from the mean arrival of the port's clock at the block's
registers. The neighbours launch and capture the pixel buses on their own
``clk_pix`` trees, which arrive near 340 ps at SS, while this block's tree is
designed for a mean arrival of 280 to 300 ps. The difference, 60 ps at SS, is
added to the pixel input setup budgets and to the pixel output hold budgets.
At TT and FF it shrinks with the buffer delays to 46 and 40 ps. A timing
session with several corners loaded takes the SS figure at every corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``m_axis_tready``
     - ``clk_pix``
     - 410 ps + offset / 0
     - 
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``,
       ``m_axis_tuser``, ``m_axis_tlast``
     - ``clk_pix``
     - 
     - 365 ps / -offset
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``clk_cfg``
     - 2,500 ps / 0
     - 
   * - ``cfg_ack``, ``cfg_rdata``
     - ``clk_cfg``
     - 
     - 2,500 ps / 0

The offset is 60 ps at SS, 46 ps at TT and 40 ps at FF. ``make check-clock``
fails if the tree's mean register arrival at SS falls below 280 ps, since the
offset would then understate the neighbours' lead. In scan shift every port has
3 ns at each end against a 10 ns clock.

Parameter banks and commit
--------------------------

The registers from ``WIDTH`` on form the staged bank. Software writes them and
then writes 1 to ``CONTROL``. A commit is accepted only when no commit is open
and the staged ``WIDTH`` and ``HEIGHT`` lie in their ranges. An accepted commit
copies the staged bank into the committed bank in one ``clk_cfg`` cycle and
opens a four-phase handshake to ``clk_pix``. The pixel side copies the committed
bank into the active bank while no stripe is open, before the port takes the
TUSER beat that opens the next stripe, and acknowledges. A commit that reaches
the pixel side after that beat waits for the stripe to close. A commit accepted
while no stripe is open is copied within 4 ``clk_pix`` cycles of the
``clk_cfg`` edge that accepts it, so every stripe whose TUSER beat the port
takes later runs on it. The commit is open until the acknowledge has been seen
to fall again on ``clk_cfg``. ``COMMIT_BUSY`` falls within 8 ``clk_cfg`` cycles
of the accepting access when no stripe is open, and otherwise within 8
``clk_cfg`` cycles after the last output beat of the stripe that the commit
waited for.

A stripe therefore runs on one whole parameter set. The outcomes of requests
that meet are these:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Commit while one is open
     - refused, ``COMMIT_REFUSED_BUSY`` set, the open commit goes on
   * - Commit with ``WIDTH`` or ``HEIGHT`` out of range
     - refused, ``COMMIT_REFUSED_GEOMETRY`` set; a commit that is also made
       while one is open sets both refusal bits
   * - Commit during a stripe or its drain
     - accepted; the copy waits for the stripe to close
   * - Write to the staged bank while a commit is open
     - takes effect in the staged bank; the open commit keeps the committed
       values
   * - Error event in the cycle that ``ERROR`` is read
     - the read returns the bits before the event; the event's bit is set
       after the read
   * - Error events in consecutive cycles
     - each sets its bit; no event is lost while neither domain is in reset,
       and each reaches ``ERROR`` within 12 ``clk_cfg`` cycles of the cycle in
       which the pipeline takes the pixel from the input FIFO
   * - ``clk_cfg`` reset
     - staged bank and ``ERROR`` to reset values; the committed bank has no
       reset and keeps its values; the pixel side keeps its active bank and
       goes on; an open commit is either applied whole by the pixel side with
       the committed values or dropped. The outcome is settled before the
       reset ends, and ``COMMIT_BUSY`` reads 0 after it unless the pixel
       domain is in reset. Error events in flight may be lost, and none is
       invented
   * - ``clk_pix`` reset
     - active bank to reset values, pipeline and FIFOs emptied, any stripe
       abandoned (``m_axis`` stops, and the next output beat carries TUSER);
       the register file keeps its values; an open commit is closed on both
       sides and never applied, even after the reset; software commits again
       once ``COMMIT_BUSY`` is low. Error events of pixels that the pipeline
       took less than 8 ``clk_cfg`` cycles before the fall, and of beats still
       in the input FIFO, may be lost, and none is invented
   * - Commit written while ``clk_pix`` is in reset
     - refused, ``COMMIT_REFUSED_BUSY`` set; ``COMMIT_BUSY`` reads 1 while the
       pixel domain is in reset, as seen through its synchronizer
   * - Commit written after ``rst_pix_n`` falls but before the reset is seen
       on ``clk_cfg`` (up to 3 ``clk_pix`` and 3 ``clk_cfg`` cycles)
     - accepted, then closed unapplied when the reset is seen, with
       ``COMMIT_DROPPED`` set; the same holds for any commit whose
       acknowledge has not yet been seen on ``clk_cfg`` when the reset is
       seen, while a commit already acknowledged counts as applied and
       leaves the flag clear

Resets
------

Each reset is asynchronous to both clocks and must last at least three cycles
of its clock, with the clock running. Count as edge 1 the first rising edge of
the domain's clock that samples the reset port low. The handshake outputs
``s_axis_tready``, ``m_axis_tvalid`` and ``cfg_ack`` are low after edge 2, and
the domain's registers take their reset values at edge 4 and at every later
edge while the reset lasts. Count as edge 1 the first rising edge that samples
the port high again. The registers take their reset values for the last time at
edge 3 and update normally from edge 4 on, and the handshake outputs may rise
after edge 3. They are therefore low in every cycle in which the domain is in
reset and in the cycle before it, so no port accepts a transfer while the logic
behind it is in reset. A request or beat presented in the first cycle after
edge 3 is served normally. ``s_axis_tready`` rises after edge 4, so a beat
presented in the first cycle after edge 3 is taken at edge 5. A reset of one
domain leaves the other running.

Scan
----

With ``scan_en`` high, ``scan_in[k]`` shifts through chain ``k`` to
``scan_out[k]`` on the rising edges of ``clk_pix`` (chains 0 to 9) or
``clk_cfg`` (chains 10 and 11). Falling-edge flops stand at the heads of their
chains. Hold ``scan_en`` low in operation.
