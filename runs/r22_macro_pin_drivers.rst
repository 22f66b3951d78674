Run 22: a driver at each macro clock pin
========================================

Runs 20 and 21 left the 24 ``fakeram_256x64`` clock pins at up to 127.6 ps of
slew at TT and 131.9 ps at SS (8 and 43 pins over 60 ps in run 21). The tree
stage hung each macro on the register tree through a BUFx12 beside the
nearest leaf buffer, which then drove up to 64 um of wire into the macro's
25 fF clock pin. Sign-off's clocks check judges only the register clock pins,
and the macro model's clock-to-output is flat, so no check and no timed path
saw this slew.

This run rebuilt the block from an empty ``build/`` on a new machine with
the fix below. Synthesis to scan stitching ran with ``make stitch
FLOW_THREADS=14`` at ``b4e508c``, the tree stage with ``make cts`` at
``9664153``, global and detailed routing with ``make route`` at the same
commit, and the timing ECO to the GDS with ``make gds pictures`` at
``70f2e6f``. No file that those stages read changed between the commits,
except ``flow/scripts/cts.tcl`` ahead of the tree stage.

Change
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cause in runs 20 and 21
     - Fix
   * - Tree
     - the BUFx12 that feeds a macro stands by the leaf and drives the long
       wire and the 25 fF clock pin at its far end
     - a BUFx6f (SLVT) just outside each macro's halo, level with its clock
       pin, drives the pin alone, and the BUFx12 by the leaf drives the wire
       to it; the tree's balancing delays a macro ahead of that driver, so
       the driver stays the pin's only load
   * - Clock check
     - ``scripts/check_clock.sh`` judged SS and FF only
     - it also runs at TT and judges the slew of every clock pin, registers,
       clock gates and macros, against 60 ps; a planted 150 fF on the clock
       net of ``u_raw_store.macros[3].memory.macro`` (fault case
       ``clock_slow_macro_pin``) fails it at 137.1 ps

The 24 drivers stand 2.5 to 3.1 um from their pins (checked on
``6_cts.odb``); the feeding BUFx12 stands up to 64 um away.

Figures by stage
----------------

Synthesis gave 86,259 standard cells (86,283 instances with the 24 macros),
as in run 20. Placement ended at an HPWL of 482,147.9 um after detailed
placement, against 482,149.1 um in run 20: placement at 14 threads on this
machine did not repeat run 20 exactly. The tree stage read::

    clk_pix  SS  15111 sinks  insertion min 263.7 mean 287.7 max 307.8  skew 44.1 ps
    clk_pix  FF  port registers, worst +22.6 ps u_pix_in.port_beat[12]
    24 macro clock pins, 24 pin drivers, slowest at SS 38.6 ps
    setup WNS at SS +8.3 ps, hold WNS at FF +5.0 ps

The insertion and skew equal run 20's to the tenth of a picosecond on
placement parasitics. The global-route stage had no overflow. Its hold repair
ended at +6.0 ps within its own estimate, with 1,629 hold buffers and 21 slew
buffers (2,035 cells with the legalizer's), but the parasitics after the
incremental global route read hold at FF as -8.9 ps (run 20: +3.0 ps), on
scan hops between leaves (``u_raw_store.address[43]`` to
``u_var_blend.square_sum_h_1[17]``, 34 ps of skew at FF). Setup at SS read
-35.1 ps, as in run 16, on parasitics that read it about 40 ps low.

Detailed routing took 3,188 s at 14 threads, with 0 violations and 0
antennas, and read setup -8.7 ps at SS and hold -13.7 ps at FF (-112.9 ps
total).

The timing ECO (182 s) removed two delay buffers ahead of late port
registers (``clock_delay_16``: 17.3 ps from the mean before, 7.3 ps after;
``clock_delay_141``: 16.5 ps before, 14.5 ps after), inserted 135 hold
buffers for 128 endpoints and resized 12 cells (11 flavour swaps), 206 cells
changed, leaving 383 nets to route. The held route stopped after 301 s with
DRT-1231 on ``u_chroma_store.ring.current[289]$_DFF_P_/SE``. The make rule's
retry unrouted that pin's nets and routed clean in 1,770 s: 0 violations,
0 antennas, 81,852 nets held and none of them wired. The session then wrote
``6_eco.odb`` and its SPEF and exited with status 1 in its report step, with
no message, since the session's output went to ``/dev/null``; the report
``eco.txt`` stayed empty. Since then (``7abc5bb``) each session's output
goes to a ``.out`` log and a failed stage leaves no output behind. The same
report commands in a session of their own, on the written database and
SPEF, read::

    setup WNS at SS  +1.4 ps   hold WNS at FF +4.0 ps   hold WNS at SS +8.6 ps

and ``make -o build/flow/6_eco.odb gds pictures FLOW_THREADS=14`` took the
stages on from there. The swap stage (158 s) found no miss and made no swap.
The final stage (214 s) read::

    clk_pix  SS  insertion min 268.8  mean 295.7  max 323.3  skew 54.4 ps
    clk_pix  FF  insertion min 173.3  mean 191.6  max 213.9  skew 40.6 ps
    clk_pix  TT  insertion min 207.6  mean 228.7  max 252.6  skew 45.0 ps
    clk_pix  SS  79 port registers, worst -13.1 ps u_pix_reset.u_sync.q
    clk_pix  FF  79 port registers, worst -13.7 ps u_pix_reset.u_sync.q
    slow     setup +1.4 ps   hold +8.6 ps
    fast     setup +177.8 ps hold +4.0 ps
    typical  setup +132.0 ps hold +7.5 ps
    standard cells 96212, 14016.8 um2 without taps and fill

.. list-table:: Run 20 against run 22, final database
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 22
   * - Macro clock pins, slowest slew at TT
     - 127.6 ps (in run 21's ECO; 8 pins over 60 ps)
     - 27.9 ps (``check_clock.sh`` at TT)
   * - Clock pins over 60 ps at TT, all kinds
     - 8 (run 21)
     - 0 of 15,863
   * - clk_pix SS insertion, min / mean / max
     - 269.1 / 296.0 / 323.4 ps
     - 268.8 / 295.7 / 323.3 ps
   * - clk_pix skew at SS and FF
     - 54.3 and 48.0 ps
     - 54.4 and 40.6 ps
   * - Port registers from the mean at SS and FF
     - 14.9 and 22.7 ps
     - 13.1 and 13.7 ps
   * - Setup at SS, hold at FF (flow's timing)
     - +6.4 ps, +4.0 ps
     - +1.4 ps, +4.0 ps
   * - Hold buffers in the timing ECO, nets routed
     - 76, 208
     - 135, 383
   * - Standard cells, area
     - 96,058, 14,003.9 um2
     - 96,212, 14,016.8 um2

The port registers now meet the plan's 15 ps target at SS and FF, with the
ECO's clock edit on the new tree. The SS insertion stays 23 ps over the
300 ps target. Setup at SS keeps 1.4 ps, 5 ps less than run 20, which leaves
less room for the kit update (see run 23).

Stage times
-----------

.. list-table:: Run times at 14 threads on this machine
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan, scan, grid
     - 81, 7, 2, 75
   * - placement and its timing
     - 383, 14
   * - scan stitching
     - 27
   * - tree
     - 381
   * - global route and repair
     - 1,084
   * - detailed route
     - 3,188
   * - timing ECO, pin access
     - 182, 131
   * - ECO route (first try, retry)
     - 301, 1,770
   * - swaps, final views
     - 158, 214

Other work shared the machine through most of these stages: CI trials, a
views build and two small routing experiments, at a load average of 13 to 20
on 15 cores. The tree stage took 381 s against run 20's 1,230 s, and detailed
routing 3,188 s against 7,088 s, on a machine of the same core count.

Own checks on the final database
--------------------------------

- ``make check-clock-final``: SS insertion 323.3 ps against 339.2, skew
  54.4 ps (SS) and 40.6 ps (FF) against 77.7, port registers 13.1 ps (SS),
  13.7 ps (FF) and 13.1 ps (TT) against 30, clock-pin slew at TT at most
  46.6 ps over 15,863 pins, the slowest macro pin 27.9 ps; 3 corners, 0
  failed.
- ``make check-vt``: SLVT 11.1% (10,682 cells), no SLVT flop.
- ``make flow-check``: 0 failed.
- ``make check-scan``: 12 of 12 chains shift (165 s); ``make
  check-scan-faults``: every scan fault caught.
- ``make check-fourstate-netlist`` on ``6_final.v``: 3 sequences, 0 failed.
- ``make views check-views``: every view read back, and every port of the
  three models equal to the block's own timing, ``0 failure(s)``; ``make
  check-views-faults``: every damaged view caught. The comparison of each
  corner, in ps::

    corner   figures  worst optimism                                        worst pessimism
    slow         852  m_axis_tvalid late rise (clk_pix ^, late model) +0.00   cfg_rdata[0] early rise (clk_cfg ^, early model) 0.00
    fast         852  m_axis_tdata[8] early fall (clk_pix ^, early model) +0.00  m_axis_tdata[15] early fall (clk_pix ^, early model) 0.00
    typical      852  scan_out[9] early fall (clk_pix ^, early model) +0.00   m_axis_tdata[12] early rise (clk_pix ^, early model) 0.00

Sign-off
--------

``signoff run signoff/dms.toml -j 5 --record --out build/signoff/dms`` at
``7abc5bb`` took 3,093 s, beside the kit-update ECO at 10 threads::

    SIGNOFF PASS dms: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its figures to ``runs/signoff.csv``: setup +1.4 ps at SS, hold
+4.0 ps at FF (+8.6 ps at SS, +7.5 ps at TT, the same in both modes), power
192.5 mW on the workload at TT, IR drop 1.53% (10.7 mV), clock-pin slew at TT
at most 46.6 ps, port skew 33.2 ps, 0 DRC and 0 router violations.

The worst path of each check, from sign-off's reports
(``python3 scripts/worst_paths.py build/signoff/dms``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Slack (ps)
     - Start, end
     - Cause
   * - func, SS
     - setup
     - +1.4
     - ``u_csc.sample[14]`` to ``u_csc.low_product[141]``
     - carry chain of the colour matrix's product (XOR, MAJ and AO21 stages)
   * - func and shift, SS
     - hold
     - +8.6
     - ``u_diff_store.ring.macros[3].planes[0].memory.wdata_launch[38]`` to
       ``...wdata_launch[36]``
     - scan hop between falling-edge launch flops of one macro
   * - func, FF
     - setup
     - +177.8
     - ``u_diff_store.ring.macros[3].planes[0].memory.wdata_launch[56]`` to
       the macro
     - half-cycle write data into the macro
   * - func and shift, FF
     - hold
     - +4.0
     - ``u_var_blend.place[0][139]`` to ``u_raw_store.rb_entry_pos[17]``
     - scan hop between leaves, repaired to the flow's hold margin
   * - func, TT
     - setup
     - +132.0
     - ``u_diff_store.ring.macros[3].planes[1].memory.wdata_launch[14]`` to
       ``u_diff_store.ring.macros[0].planes[1].memory.macro``
     - half-cycle write data into a macro
   * - func and shift, TT
     - hold
     - +7.5
     - ``u_raw_store.green_ready[4]`` to ``u_raw_store.head[350]``
     - scan hop between leaves
   * - shift, SS, FF and TT
     - setup
     - +1,767.7, +1,837.0, +1,808.6
     - ``scan_in[1]`` to ``u_raw_store.macros[3].memory.addr_launch[5]``
     - scan input, on the shift clock's period
