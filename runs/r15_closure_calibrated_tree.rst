Run 15: closure of the frozen RTL with a calibrated clock tree
==============================================================

This run rebuilt the block from an empty build folder with every fix that the
sign-off of run 12 called for, on the frozen RTL (``dd478a1``). It ran with
``make FLOW_DIR=build/flow FLOW_THREADS=8 groute`` and then ``gds`` at commit
``c4107f4`` (the flow's inputs have been unchanged since ``878ced2``, apart from the
ECO stage's retry after DRT-1231). Synthesis gave 86,283 cells. The clock-tree
and global-routing figures below equal those of a trial of the same scripts on
run 12's synthesized netlist, which was cut off in detailed routing.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Class
     - Cause in run 12
     - Fix
     - Commit
   * - Outline
     - the core was derived from the netlist's area on every run
     - fixed die 340.2 x 170.1 um and core 331.56 x 165.78 um
     - ``357fd30``
   * - IR drop
     - point feeds every 54 x 50 um, and half the drop in M8 and M9
       (run 14)
     - 16 um bump pads as feeds, M8 and M9 straps at half the pitch
     - ``e1de32b``
   * - Port buffers
     - 37 ports wired straight to logic
     - ``buffer_ports`` at placement
     - ``b6016e9``
   * - Slew on ``scan_en`` and the gate enables
     - the clock-gate copies joined their originals' ``scan_en`` and enable
       nets, which then crossed whole groups unbuffered (1.46 ns)
     - ``scan_en`` built again as a planned tree from its pin,
       ``repair_design`` on the enables before and after timing repair
     - ``48244a8``
   * - Clock tree
     - the placement estimate of clock wires (M5's RC) read the routed tree
       38 ps late on average, and the branches unevenly
     - clock wires estimated at 12.5 ohm/um and 0.13 fF/um, fitted to run
       12's routed sinks; the tree lifted at its root to a register mean of
       285 ps at SS
     - ``878ced2``
   * - Timing ECO
     - detailed routing crashed in the session that had repaired
     - repair and incremental global routing in ``eco.tcl``, detailed
       routing in a session of its own (``eco_route.tcl``), tried once more
       with the named nets unrouted if it stops on DRT-1231
     - ``d1e9702``, ``c4107f4``

Clock tree
----------

The fit was made on run 12: its clock-tree database was timed again with
other clock-wire values and compared sink by sink with its final parasitics
(15,111 ``clk_pix`` sinks at SS).

.. list-table::
   :header-rows: 1

   * - Clock-wire estimate
     - Mean error at SS (ps)
     - Standard deviation (ps)
     - Mean error at FF (ps)
   * - M5 (19.3 ohm/um, 0.172 fF/um), used until now
     - +38.1
     - 8.9
     - +21.8
   * - 12.5 ohm/um, 0.172 fF/um
     - +22.6
     - 6.5
     - +5.0
   * - 19.3 ohm/um, 0.13 fF/um
     - +11.1
     - 7.6
     - +4.8
   * - 12.5 ohm/um, 0.13 fF/um
     - -1.6
     - 7.1
     - -9.2

The routed trees run mostly on M6 and M7 at double spacing, which the fitted
values stand for. Built against them, the tree reads as follows at the
placement estimate, against the same tree script with M5's values
(the trial's ``build/flow14``)::

    M5 estimate   clk_pix SS  insertion min 292.5  mean 317.7  max 344.8  skew 52.2 ps
    fitted        clk_pix SS  insertion min 267.0  mean 287.3  max 309.0  skew 42.0 ps
    fitted        clk_pix FF  insertion min 166.8  mean 179.9  max 217.2  skew 50.4 ps
    fitted        port registers within 14.8 ps of the mean at SS, 10.9 ps at FF

Without the lift, the fitted tree's register mean was 265.6 ps at SS, below the
280 ps that the port budgets assume, so two BUFx12 stages at the ``clk_pix``
port raised every sink by 21.7 ps.

Global routing
--------------

No overflow (16.2% of the resources), setup -44.8 ps and hold -17.3 ps at FF
on the global routes, which read clock wires at the layers' own RC and so
late. The tree with M5's estimate read -47.1 ps there.

Detailed routing and ECO
------------------------

Detailed routing at 8 threads took 2 h 43 min (``flow: route took 9769 s``),
with 21,096 violations after the first pass, 1,864 after the second, 889, 13
and none after the fifth. No antenna violation was left. On the extracted
routes (``reports/route.txt``)::

    setup WNS at SS      -1.9 ps
    setup TNS at SS      -6.3 ps
    hold WNS at FF      -13.0 ps
    hold TNS at FF     -647.9 ps

Setup came out 43 ps better than at global routing, which reads the clock
wires at the layers' own RC. The worst hold misses are at ``clk_pix``
registers behind the stores (-13.0 ps at ``u_raw_store.slots[1].held[9]``,
-12.8 ps at a read-data register of ``u_chroma_store``) and on short scan
paths in the ``clk_cfg`` register file (-5.7 ps), which the ECO stage
repairs.

The timing ECO (``eco.tcl``) repaired on the extracted routes in 307 s: 9
buffers on 5 slew misses, 5 cells swapped to a faster flavor for setup, and
1,037 hold buffers for 1,006 endpoints with hold misses at FF, 1,319 cells
changed in all. Its detailed routing of the 2,479 nets left without wires
then ran in a session of its own (``eco_route.tcl``), and ended after 3,034 s
in a segmentation fault (``Command terminated by signal 11``, 21.8 GB). The
router's log was buffered and holds nothing after its guide processing, so
where it stopped is not known. This is the second crash of this stage: run 12
crashed in the session that had repaired, and moving the route to a fresh
session did not avoid it. No DRT-1231 was seen, so the retry did not start.

The final views and the sign-off below therefore come from the routed
database without the ECO, in a copy of the flow folder
(``make FLOW_DIR=build/flow_r FINISH_FROM=route -o build/flow_r/6_route.odb
gds``), which is not the path of ``make signoff``.

The hold drift names the next attempt. The tree stage repairs hold at FF to
+4.9 ps on its estimated parasitics, and the routed database reads -13.0 ps,
so the estimate is about 18 ps optimistic at FF. Repairing hold in the tree
stage with a margin that covers this drift leaves the routed database with
no ECO to route, or a small one. That is not yet run.

Sign-off
--------

``signoff run signoff/dms.toml -D flow=build/flow_r -j 4 --out
build/signoff/dms_route`` on the routed database without the ECO, against
run 12's sign-off::

    OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 35 pins over; worst output8465/A 0.3429 ns (at most 0.32),
          clock_gate_copy_517/ENA 0.3391 ns (at most 0.32)
    OPEN  slack        29 of 36 items passed
          fail setup/func/SS: -0.001904 ns ... 5 of 35395 endpoints miss
          fail hold/func/FF: -0.013027 ns, u_pix_in.slot[2].beat[1]$_DFF_P_/QN to
          u_raw_store.slots[1].held[9]$_DFF_P_/SI; 240 of 35394 endpoints miss
    OPEN  clocks       14 of 16 items passed
          fail slew/func/TT: 65.625 ps (at most 60), u_pix_in.write_ptr[1]$_SDFF_PP0_/CLK;
          1 of 15839 pins over
    FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row dms:ir:*: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 15 (no ECO)
   * - Setup WNS at SS (ps)
     - -31.2
     - -1.9
   * - Hold WNS at FF (ps)
     - -23.0
     - -13.0
   * - Slew misses at SS
     - 2,671
     - 35
   * - Capacitance misses at SS
     - 16
     - 0
   * - Clock pins over 60 ps at TT
     - 45 (138.7 ps)
     - 1 (65.6 ps)
   * - SS insertion delay, largest (ps)
     - 331.0
     - 323.0
   * - Skew at SS and FF (ps)
     - 79.9, 43.3
     - 53.4, 58.0
   * - Port registers from the mean at SS and FF (ps)
     - 29.2, 16.5
     - 15.2, 17.4
   * - Static drop, VDD and VSS
     - 5.40%, 4.36%
     - 1.49%, 1.47%
   * - Standard cells routed
     - 95,641
     - 93,916

The drop now passes, so its pending row is removed. The own checks ran on the
same database and pass: the clock tree against 339.2 ps and 77.7 ps (the
limits less the kit update's cost), SLVT share 11.3% with no SLVT flop, scan
shift through 12 of 12 chains, the four-state reset on the final netlist and
the floorplan check. ``make views FLOW_DIR=build/flow_r`` built the views,
and their read-back found every port inside its budget with the models
(``0 failure(s)``), while the block's own timing with derates reads the
pixel-input hold at -13.5 ps at SS, the same miss as above.

What is left is the timing ECO. The 35 slew misses sit on port buffers and
clock-gate enables that the ECO's ``repair_design`` reaches, the setup and
hold misses are those it repaired, and the one slow clock pin is a
``pix_in`` register on a leaf of the tree.

Not run
-------

The sign-off run had not finished when this record was written: its routing,
DRC (35 of 126 windows after 45 minutes at 4 cores), gate-level simulation,
mutant, level, goal and fault checks were still running or queued, so it gave
no verdict and no ``report.json``. Run 12's sign-off passed routing and DRC on
the same flow scripts.

``make signoff`` was not run end to end. The sign-off above ran on a copy of
the flow folder whose final views skip the ECO. The kit-update ECO did not
start, since there is no final database with the timing ECO.
