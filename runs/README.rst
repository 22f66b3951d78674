Flow runs
=========

Each row is a run of the flow that decided something, with its record beside
this file. Timing is at SS (0.63 V, 100 C) with ``constraints/func.sdc``, 5%
derates and 27 ps of setup uncertainty. Before the clock tree, clocks are
ideal and parasitics are estimated from placement. Area is the standard-cell
area without taps. Overflow and DRC count stay empty until a run routes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2), utilization
   * - `1 <r01_synthesis_luma_taps.rst>`_
     - before ``0e06802``
     - synthesis, ``LUMA_TAPS`` 25
     -
     -
     -
     -
     -
     - 12,269 (90,322 cells)
   * - `2 <r02_placement_luma_index.rst>`_
     - ``0e06802``
     - placement
     - -70.9
     - -5,953.2
     - -7.6
     -
     -
     - 12,094 at floorplan, 53.71%
   * - `3 <r03_placement_blend_csc.rst>`_
     - ``34651e6``
     - placement
     - -108.8
     - -9,793.0
     - -7.7
     -
     -
     - 53.7%
   * - `4 <r04_placement_line_position.rst>`_
     - ``8b0142f``
     - placement
     - -60.4
     - -1,194.3
     - -7.7
     -
     -
     - 12,637 at floorplan, 53.65%
   * - `5 <r05_placement_word_end.rst>`_
     - ``102302a``
     - placement
     - -45.7
     - -694.6
     - -7.7
     -
     -
     - 13,031, 53.94% at floorplan
   * - `6 <r06_placement_csc_input.rst>`_
     - ``75b017f``
     - placement
     - -89.3
     - -2,454.9
     - -7.7
     -
     -
     - 53.9% at floorplan
   * - `7 <r07_placement_area_script.rst>`_
     - ``b93aba0``
     - placement
     - 12.0
     - 0.0
     - -7.6
     -
     -
     - 12,880, 53.65% at floorplan
   * - `8 <r08_placement_frozen_rtl.rst>`_
     - ``daefc4d``
     - placement
     - 15.8
     - 0.0
     - -7.6
     -
     -
     - 12,892 (85,976 cells), 53.99% at floorplan
   * - `9 <r09_placement_rtl_freeze.rst>`_
     - ``dd478a1``
     - placement
     - 11.7
     - 0.0
     - -7.6
     -
     -
     - 12,725 (86,861 cells), 53.81% at floorplan
   * - `10 <r10_clock_tree_gate_copies.rst>`_
     - ``816aa1b``
     - clock trees and repair, placement parasitics
     - -0.2
     - -0.2
     - 2.2
     -
     -
     - 13,906 (94,078 cells), 56.35%
   * - `11 <r11_global_route.rst>`_
     - ``a80e337``
     - global routing, no repair
     - -92.4
     - -11,511.0
     - -18.1
     - 0
     -
     - 13,906 (94,078 cells), 56.35%
   * - `12 <r12_routed_frozen_rtl.rst>`_
     - ``dd478a1`` RTL, ``816aa1b`` tree
     - detailed routing, final views without the ECO
     - -31.2
     - -794.3
     - -31.2 (SS), -23.0 (FF)
     - 0
     - 0
     - 14,027 (95,641 cells)
   * - `13 <r13_clock_tree_frozen_rtl.rst>`_
     - ``dd478a1`` RTL, ``6053268`` tree
     - clock trees and global routing, no repair
     - -101.8
     - -8,236.3
     - -18.0
     - 0
     -
     -
   * - `14 <r14_ir_drop_feed_and_grid.rst>`_
     - ``e1de32b``
     - static drop of run 12's layout by feed model and layer
     -
     -
     -
     -
     -
     -
   * - `15 <r15_closure_calibrated_tree.rst>`_
     - ``dd478a1`` RTL, ``c4107f4`` flow
     - detailed routing, final views without the ECO (its route crashed)
     - -1.9
     - -6.3
     - -13.0 (FF)
     - 0
     - 0
     - 13,849 (93,916 cells)
   * - `16 <r16_repair_before_routing.rst>`_
     - ``dd478a1`` RTL, ``6a432a7`` flow
     - detailed routing with hold and slew repaired at global routing, final
       views without the ECO
     - -11.5
     - -36.4
     - -4.1 (FF)
     - 0
     - 0
     - 13,998 (95,983 cells)
   * - `17 <r17_kit_eco_trial.rst>`_
     - ``6a432a7`` flow, on run 15's database
     - kit-update ECO, routed again in full, derived extraction rules
     - -16.2
     - -68.5
     - -7.4 (FF)
     -
     - 0
     - 14,205 (96,460 cells)
   * - `18 <r18_timing_eco_kept_wires.rst>`_
     - ``dd478a1`` RTL, ``caf6f0d`` flow, on run 16's routed database
     - timing ECO with a clock edit for the late port registers, routed
       on the kept wires, final views
     - +6.3
     - 0.0
     - +4.0 (FF)
     - 0
     - 0
     - 14,004 (96,058 cells)
   * - `19 <r19_kit_eco.rst>`_
     - ``8a55742`` flow, on run 18's final database
     - kit-update ECO routed on the kept wires, flavour swaps, derived
       extraction rules
     - +0.2
     - 0.0
     - +1.2 (FF)
     -
     - 0
     - 14,291 (97,662 cells)
   * - `20 <r20_clean_rebuild_held_route.rst>`_
     - ``dd478a1`` RTL, ``3e28f85`` flow to the route, ``5efe1c5`` from the
       ECO, empty ``build/``
     - rebuild from synthesis, timing ECO routed with the kept nets held,
       final views; ``make signoff`` at ``2cdd283`` and at ``7a52070``:
       SIGNOFF PASS; ``--release``: SIGNOFF PASS
     - +6.4
     - 0.0
     - +4.0 (FF)
     - 0
     - 0
     - 14,004 (96,058 cells)
   * - `21 <r21_kit_eco_run20.rst>`_
     - ``2cdd283``, on run 20's final database
     - kit-update ECO with locked legalization, route retried after
       DRT-1231, 16 flavour swaps; ``signoff/dms_eco.toml``: SIGNOFF PASS,
       and in ``make signoff`` at ``7a52070``; ``--release``: SIGNOFF PASS
     - +0.4
     - 0.0
     - +1.5 (FF)
     -
     - 0
     - 14,291 (97,662 cells)
   * - `22 <r22_macro_pin_drivers.rst>`_
     - ``b4e508c`` to placement, ``9664153`` tree and route, ``70f2e6f``
       from the ECO, empty ``build/``
     - rebuild with a driver at each macro clock pin, timing ECO with 135
       hold buffers and two clock edits; ``signoff/dms.toml`` at
       ``7abc5bb``: SIGNOFF PASS
     - +1.4
     - 0.0
     - +4.0 (FF)
     - 0
     - 0
     - 14,017 (96,212 cells)
   * - `23 <r23_kit_eco_run22.rst>`_
     - ``7abc5bb``, on run 22's final database
     - kit-update ECO, route clean on its first try, 18 flavour swaps;
       ``signoff/dms_eco.toml`` at ``ba138f6``: SIGNOFF PASS
     - +0.1
     - 0.0
     - +2.8 (FF)
     -
     - 0
     - 14,305 (97,821 cells)
   * - `24 <r24_make_signoff_restart.rst>`_
     - ``1549b0b``, empty ``build/``
     - ``make signoff``, stopped in the tree stage and restarted; it took
       the run on from the tree stage, repeated run 22's global route, and
       was lost with its machine in the detailed route; no verdict
     -
     -
     -
     -
     -
     -
   * - `25 <r25_make_signoff_release.rst>`_
     - ``49d6dd7``, empty ``build/``, new machine
     - ``make signoff``, stopped in the tree stage and restarted, in
       4 h 27 min: block SIGNOFF PASS (28 passed; ``--release``: 29
       passed), kit-update ECO SIGNOFF PASS (29 passed; ``--release``: 30
       passed), 19 of 19 checks; release 1.1. Every figure from the tree
       stage on equals runs 22 and 23; ECO: setup +0.1 ps, hold +2.8 ps
       (FF), 14,305 um2 (97,821
       cells)
     - +1.4
     - 0.0
     - +4.0 (FF)
     - 0
     - 0
     - 14,017 (96,212 cells)
   * - `26 <r26_port_open_derate.rst>`_
     - ``b4c1fdc`` (stages run at ``a236d8d`` with ``c8479be`` and
       ``c3dc159`` uncommitted)
     - to the GDS and block sign-off: SIGNOFF FAIL (22 passed; gatesim,
       equiv, rtl, crossings, power and ir failed), since the tree stage
       hung one macro on a clk_cfg leaf (mended in ``8ebd5ee``); kit-update
       ECO stopped in its route
     - +2.9
     - 0.0
     - +3.1 (FF)
     - 0
     - 0
     - 13,931 (94,993 cells)
   * - `27 <r27_port_open_derate_signoff.rst>`_
     - ``bf3f8bc``, from the tree stage on run 26's earlier stages
     - ``make signoff``: block SIGNOFF PASS (28 passed; ``--release``: 29
       passed), port registers 21.7 ps at SS over the 15 ps target;
       kit-update ECO stopped in its route (DRT-1231, then the retry with
       exit status 1), not signed off
     - +0.6
     - 0.0
     - +3.7 (FF)
     - 0
     - 0
     - 13,930 (94,972 cells)
   * - `28 <r28_kit_eco_boundary_pins.rst>`_
     - ``7c0b1f5``, kit-update ECO on run 27's final database
     - kit-update ECO: SIGNOFF PASS (``dms_eco``, 29 passed), routed on the
       first try with the boundary-pin nets unrouted; an earlier try at
       ``ebeee27`` routed clean and failed sign-off's clocks check
       (65.0 ps of clock-pin slew at TT), mended by splitting two clock
       leaves
     - +0.2
     - 0.0
     - +0.5 (FF)
     - 0
     - 0
     - 14,216 (96,615 cells)
