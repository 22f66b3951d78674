DMS integration notes
=====================

The DMS block is a hard macro of 340.2 x 170.1 um that takes raw Bayer pixels
from the raw front end on its west edge and hands YCbCr pixels to the color
and tone block on its east edge, one pixel per ``clk_pix`` cycle at 1.1 GHz.
Its ports, registers and protocols are specified in ``doc/interface.rst``.
These notes give what you need to place it, time it, feed it and test it in
the camera control unit, and say where the ECO of the kit update differs.

Views
-----

``make views`` builds the hand-off views of the block from its final
database, and ``make eco-views`` those of the kit-update ECO. Nothing of them
is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Block
     - ECO
   * - GDS
     - ``build/views/dms.gds``
     - ``build/eco_views/dms.gds``
   * - LEF abstract
     - ``build/views/dms.lef``
     - ``build/eco_views/dms.lef``
   * - Liberty at SS, FF (and TT)
     - ``build/views/dms_slow.lib``, ``dms_fast.lib``, ``dms_typical.lib``
     - ``build/eco_views/dms_slow.lib``, ``dms_fast.lib``, ``dms_typical.lib``
   * - Netlist
     - ``build/views/dms.v``
     - ``build/eco_views/dms.v``
   * - SPEF for each corner
     - ``build/views/dms.{slow,fast,typical}.spef``
     - ``build/eco_views/dms.{slow,fast,typical}.spef``
   * - SDC for each mode
     - ``build/views/dms.func.sdc``, ``dms.shift.sdc``
     - ``build/eco_views/dms.func.sdc``, ``dms.shift.sdc``
   * - Pin order
     - ``build/views/dms_pins.csv``
     - ``build/eco_views/dms_pins.csv``

Each Liberty model is written in a session of its own with one corner loaded,
from the mode's SDC without a driving cell, so its clock-to-output and port
arcs are those of that corner alone. ``make check-views`` loads the LEF as a
macro in an empty top and reads each Liberty model against the port budgets
below. On run 20's final database (``make views check-views`` in its
``make signoff``) it found every port inside its budget at SS, FF and TT
(``0 failure(s)``).

Without a driving cell the inputs switch with an ideal edge, and the
models' session then reads the block's own hold slack at ``s_axis_tvalid``
as -7.6 ps at SS (run 20). With the SDC's ``BUFx4_ASAP7_75t_L`` driver,
sign-off reads +5.0 ps there. Drive ``s_axis_tvalid`` from a cell no stronger
than that buffer, or give it hold margin at the top.

The Liberty models leave out the 5% derates, and they keep only the late
clock-to-output of each output, so they read setup and hold better than the
block's own timing does (up to about 27 ps on input hold at FF). Judge hold at
the top with the netlist and its SPEF, as flat timing, and keep the models for
early planning.

Placement and pins
------------------

The pins sit on the edges that the data flow gives: the pixel input on the
west edge, the pixel output on the east edge, and the clocks, resets, register
port and scan around the center of the south edge. The north edge has no
signal pin. Every signal pin is on M4 or M5, and the pin order file lists each
pin with its direction, edge, layer and position. Keep the neighbours' pixel
buses short and direct, since they are flop to flop with no retiming.

The block uses M1 to M7 for signals and M8 and M9 for its supply grid. The
abstract obstructs every layer over the block apart from its pins, so route
top-level signals around it.

Clocks
------

``clk_pix`` (909 ps) and ``clk_cfg`` (5 ns) are asynchronous to each other.
Every crossing between them is synchronized inside the block. The port timing
of ``doc/interface.rst`` counts from the mean arrival of each clock at the
block's registers, and the budgets assume that your ``clk_pix`` tree reaches
the neighbours' pixel registers near 340 ps at SS, as the requirements give.

The arrivals below are those of run 20's final database (``reports/final.txt``
and ``make check-clock-final`` in its ``make signoff``), which is the block
after its timing ECO, as signed off; run 18 gave the same figures.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_pix`` register mean (ps)
     - Port registers from the mean (ps)
     - Offset in the budgets (ps)
   * - SS
     - 295.9
     - 14.9 (``u_pix_reset.u_sync.q``, early)
     - 60
   * - TT
     - 229.0
     - 17.4 (``u_pix_in.port_beat[12]``, late)
     - 46
   * - FF
     - 191.9
     - 22.7 (``u_pix_in.port_beat[12]``, late)
     - 40

Balance your tree to the block's ``clk_pix`` pin so that the neighbours'
registers arrive no later than 340 ps at SS. A later arrival there eats into
the pixel input setup budget and the pixel output hold budget by the same
amount.

Resets
------

``rst_pix_n`` and ``rst_cfg_n`` are asynchronous, active low and synchronized
inside the block. Each must stay low for at least three cycles of its clock
with the clock running. A pixel reset alone empties the pipeline, abandons
any open stripe and returns the active parameters to their reset values,
while the register file keeps its contents, so software commits again once
``COMMIT_BUSY`` is low. A register reset alone returns the staged bank and
``ERROR`` to their reset values, while the pixel side keeps its active
parameters and goes on. The outcome of a commit that meets either reset is
given in ``doc/interface.rst`` (Parameter banks and commit).

Scan
----

Every flop of the block is a scan flop in one of 12 chains. Hold ``scan_en``
high to shift and low in operation, where it also disables the clock gates'
test enables.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Shift clock in the SDC
   * - ``scan_in[0]`` to ``scan_in[9]``
     - ``clk_pix``
     - 1,508 or 1,509 flops
     - 10 ns
   * - ``scan_in[10]``, ``scan_in[11]``
     - ``clk_cfg``
     - 376 flops
     - 10 ns

Every stage inverts (the scan flops have only an inverting output), so a chain
of odd length returns the inverse of the bit shifted in. The chains' parity
is reported by the flow in ``reports/scan_chains.txt``. ``scan_en`` reaches
its loads through a buffer tree from its pin and is untimed in both modes, so
give it at least one ``clk_pix`` cycle to settle after each change.

Power
-----

The supply pins are the M9 straps of ``VDD`` and ``VSS`` (1.6 um wide on a
5.4 um pitch for each rail), which run north to south over the whole block
and carry power only. The block's static drop was judged with the chip's
bumps assumed as follows, and this rule must hold in the chip:

* each rail has bumps on a 54 x 50 um grid over the block, with ``VDD``
  columns from x = 31.12 um of the block's origin, ``VSS`` columns 18.4 um east
  of them, and rows at y = 35, 85 and 135 um,
* each bump lands on a 16 um square pad,
* a bump feeds the M9 straps of its rail that lie under its pad.

The pitch is that of a fine-pitch bump array, and the pad is a usual size for
it. ``scripts/bump_sources.tcl`` turns the rule into sign-off's feed points.
On the workload at TT the block took 192.4 mW in run 20's sign-off. Its
worst static drop there is 1.46% on ``VDD`` and 1.47% on ``VSS``, against the
3% that the chip's budget gives the block.

Kit-update ECO
--------------

The ECO's views keep the block's outline, pins, pin order and macro
placement, so they drop into the same place. Its netlist differs: no banned
cell remains, and its timing models come from extraction with the raised
wire capacitance. Read its Liberty models in place of the block's.

``make eco-views`` on run 21's final database read every view back with
``0 failure(s)``. With an ideal input edge, the models' session reads the
ECO's own hold slack as -1.0 ps at ``s_axis_tvalid`` (SS) and -1.6 ps at
``m_axis_tready`` (FF). Sign-off, with the SDC's ``BUFx4_ASAP7_75t_L``
driver, passes them. The same advice on the driver holds as for the block.
