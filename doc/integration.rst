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
   * - Liberty at SS, FF (and TT), late
     - ``build/views/dms_slow.lib``, ``dms_fast.lib``, ``dms_typical.lib``
     - ``build/eco_views/dms_slow.lib``, ``dms_fast.lib``, ``dms_typical.lib``
   * - Liberty at SS, FF (and TT), early
     - ``build/views/dms_slow_early.lib``, ``dms_fast_early.lib``, ``dms_typical_early.lib``
     - ``build/eco_views/dms_slow_early.lib``, ``dms_fast_early.lib``, ``dms_typical_early.lib``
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

``make check-views`` loads the LEF as a macro in an empty top, reads each
Liberty model against the port budgets below and compares every port of the
models with the block's own timing, as described under Timing models.

Timing models
-------------

Each corner has two Liberty models of the block. ``dms_CORNER.lib`` serves
the max (late) paths and ``dms_CORNER_early.lib`` the min (early) paths. Both
hold the same setup and hold constraints of every input against its clock
pin, and they differ only in the clock-to-output arcs, which are late in the
first and early in the second. Read the pair as the max and min library of
the corner, for example in OpenSTA:

.. code-block:: tcl

   read_liberty -corner slow -max build/views/dms_slow.lib
   read_liberty -corner slow -min build/views/dms_slow_early.lib

A top that reads ``dms_CORNER.lib`` alone times its min paths with the late
clock-to-output, which is optimistic for hold at the block's outputs.

Every arc of the models equals the block's own timing as sign-off times it.
That is the corner's extracted parasitics, the SDC's derates (5%, and 10% on
the fakeram) and the SDC's boundary, which drives every input, the clocks
too, from a ``BUFx4_ASAP7_75t_L`` and loads every output with 10 fF. The
arcs count from the pins, and your tool adds the delay of your own driver
into each pin's capacitance, on the clocks as on the data inputs. The input
arcs are scalar, so they hold for the slew that the buffer gives at each pin.
A slower edge at ``clk_pix`` or ``clk_cfg`` also slows the block's own clock
tree, which the models cannot show. The clock-to-output tables keep the load
dependence of each output's driver and equal the block at 10 fF of external
load, to which OpenSTA adds the output pin's own capacitance from the model.

.. list-table::
   :header-rows: 1

   * - Item
     - In the models
     - At the top
   * - Setup and hold of each input against its clock pin
     - Yes, with the block's derates
     - The arrival at the pin, with your derates on your own cells and nets
   * - Clock to output, late and early
     - Yes, with the block's derates
     - The paths beyond the pin, with your derates
   * - Clock arrival at ``clk_pix`` and ``clk_cfg``
     - No
     - Your clock tree, propagated
   * - Clock uncertainty
     - No
     - Your own, on both clocks
   * - Clock insertion (``min_clock_tree_path``, ``max_clock_tree_path``)
     - For information, without derates
     - A guide for balancing your tree

The block's derates are inside every arc, so the ``dms`` instance must not be
derated again. Set its cell delay and check derates to 1.0, for example with
``set_timing_derate -late -cell_delay 1.0 [get_cells u_dms]`` and the same for
``-early`` and ``-cell_check``. Time the top with propagated clocks, because
with an ideal clock OpenSTA takes the model's clock insertion off its
clock-to-output arcs.

The models are made in three steps for each corner, each in a session of
its own with one corner loaded:

1. ``flow/scripts/views_model.tcl`` reads the database, the corner's SPEF and
   the func SDC with the clock ports undriven, writes the raw model with
   OpenSTA's ``write_timing_model``, and then times the block with the SDC's
   driving cells on every input. It writes each port's setup, hold and
   clock-to-output figures to ``work/dms_CORNER.block.tsv``.
2. ``flow/scripts/views_model_ports.tcl`` times the raw model in a wrapper
   with the same clocks, driving cells and loads.
3. ``scripts/views_liberty.py`` moves each arc of the raw model by the
   difference between the two and writes both models. Their header comment
   says that they are generated, and by that script.

``write_timing_model`` cannot carry four parts of the block's timing, which
step 3 supplies:

* The derates. It sets them aside while it times, and its models were the
  same with and without them.
* The early clock-to-output. It keeps the late paths only. Two arcs of one
  type between the same pins do not help either, because OpenSTA times both
  with the first.
* A driving cell on a clock port. It adds that cell's delay to every arc of
  the clock, and the top adds its own again. The clock ports are undriven for
  the raw model.
* A driving cell on a data port. Its arcs then start at the driver's input,
  and the top adds the driver's delay again. The data ports keep the driver
  for the raw model, since it sets the slew at the first stage of each input.

``make check-views`` checks every port at each corner in sessions of its own.
``flow/scripts/views_block_ports.tcl`` times the block on its database and the
corner's SPEF, and ``flow/scripts/views_model_ports.tcl`` times each model
alone in a wrapper. The setup, hold and late clock-to-output figures are
taken from the late model, and the setup, hold and early clock-to-output
figures from the early one. Both sides have the SDC's driving cells and loads
and no clock uncertainty. The check prints the worst optimistic and the worst
pessimistic difference of each corner with its port, and writes every figure
to ``check/compare_CORNER.tsv``. It fails on a figure that is more than
0.5 ps better than the block, on one that is more than 10 ps worse unless
``scripts/check_views_pessimism.tsv`` lists its port with a reason, and on a
figure that only one side has.

On run 27's final database, ``make views check-views`` compared 852 port
figures at each corner, and every model figure equalled the block's (worst
optimism and pessimism 0.00 ps), with ``0 failure(s)``; release 1.1's run
(run 25) gave the same on its block and its kit-update ECO (``make
eco-views``). ``make
check-views-faults`` caught all five damaged views. On run 22's route-stage
database (``6_route.odb`` with ``6_route.spef`` read for every corner), the
raw models of ``write_timing_model`` read better than the block at every
port, by the amounts below, which step 3 removed.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Clock to output, late (ps)
     - Clock to output, early (ps)
   * - SS
     - 2.0 to 26.0
     - 18.1 to 35.5
     - 22.7 to 41.1
     - 19.9 to 181.7
   * - FF
     - 3.1 to 15.7
     - 8.6 to 19.9
     - 11.3 to 23.5
     - 11.6 to 88.7
   * - TT
     - 2.6 to 18.9
     - 12.1 to 25.6
     - 15.5 to 30.1
     - 14.8 to 116.9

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

The arrivals below are those of run 27's final database (``reports/final.txt``
and ``make check-clock-final``), which is the block after its timing ECO, as
signed off in run 27.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_pix`` register mean (ps)
     - Port registers from the mean (ps)
     - Offset in the budgets (ps)
   * - SS
     - 293.0
     - 21.7 (``u_pix_out.m_axis_tlast``, late)
     - 60
   * - TT
     - 226.6
     - 19.0 (``u_pix_out.m_axis_tlast``, late)
     - 46
   * - FF
     - 189.9
     - 18.6 (``u_pix_reset.rst``, early)
     - 40

The kit-update ECO (run 28) has register means of 300.4, 232.3 and
194.7 ps at SS, TT and FF, with the port registers at most 22.1, 19.6 and
19.6 ps from them (``make eco-kit-clock``).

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
On the workload at TT the block took 192.3 mW in run 27's sign-off. Its
worst static drop there is 1.48% (10.3 mV, ``VSS``), against the 3% that the
chip's budget gives the block.

Kit-update ECO
--------------

The ECO's views keep the block's outline, pins, pin order and macro
placement, so they drop into the same place. Its netlist differs: no banned
cell remains, and its timing models come from extraction with the raised
wire capacitance. Read its Liberty models in place of the block's.

``make eco-views`` makes and checks the ECO's timing models from
``build/eco`` in the same way as the block's.

On the kit-update ECO of the current block (run 28), ``make eco-views``
compared 852 port figures at each corner, and every model figure equalled
the ECO's own timing (worst optimism and pessimism 0.00 ps), with ``0
failure(s)``. The ECO keeps the block's worst static drop of 1.48%
(10.3 mV, ``VSS``) and took 193.7 mW on the workload at TT in its
sign-off.
