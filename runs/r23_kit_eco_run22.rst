Run 23: kit-update ECO on run 22's final database
=================================================

The kit update is taken again by ECO, now on run 22, the block with a driver
at each macro clock pin. The ECO's scripts are those of run 21. It ran as
``make eco-kit eco-gds ECO_THREADS=10`` in ``build/eco`` at ``7abc5bb``,
beside the block's sign-off at 5 threads, as ``make signoff`` now runs it.

Start, edits and repair
-----------------------

On the derived extraction rules (``reports/kit_start.txt``, 241 s) the
block read setup -11.6 ps at SS (19 endpoints, TNS -88.4 ps) and hold +3.7 ps
at FF, against +1.4 ps and +4.0 ps on the installed rules. The edits and
repair (``reports/kit_repair.txt``, 218 s)::

    12,674 inverters from x1 to x2 in their own flavour
    1,573 AND-OR cells remapped into two allowed cells each
    no clock sink delayed (SS min 275.4, max 330.6 ps)
                            start    edits   repair
    setup WNS at SS (ps)    -11.6    -20.5      5.3
    hold WNS at FF (ps)       3.7     -3.9      4.0
    cells changed 15,887, nets unrouted 31,480
    cells locked in legalization 81,956, logic cells freed under wider
    cells 1, wider cells displaced 13 (the dummy loads clkload*)

Route on the kept wires
-----------------------

The route had 33,089 nets to route and ended on its first try, with no
DRT-1231, in 3,619 s at 10 threads (``reports/kit_route.txt``)::

    iteration 0: 15,439 violations, 25.1 min
    iteration 1:    502 violations, 25.0 min
    iteration 2:    216, 3.7 min; 3: 8, 1.2 min; 4: 0
    nets left unrouted 0, router violations 0, antenna violations 0
    total wire length 613,291 um (run 22's block: 612,139 um)

Run 21's route took 88 minutes at 14 threads on its retry, after a first try
that stopped on DRT-1231 after 153 minutes at 8 threads.

Timing fix
----------

``eco_swap.tcl`` on the routed ECO's own extraction (``reports/fix_repair.txt``,
254 s) made 18 flavour swaps, 10 NOR2 and NAND2 cells from R to L and 8
buffers from L to SL, all for setup::

    check                    before    after
    SS setup WNS (ps)         -18.1      0.1
    SS hold WNS (ps)           11.4     11.4
    FF setup WNS (ps)         182.4    182.4
    FF hold WNS (ps)            2.8      2.8
    TT setup WNS (ps)         118.4    118.4
    TT hold WNS (ps)            9.9      9.9

The route cost 23.4 ps of setup at SS against the repair's estimate (+5.3 to
-18.1 ps), as in runs 19 and 21 (21.7 ps). The fix route had no net to route
(95 s).

Before and after
----------------

``reports/eco_kit.txt`` (``eco_kit_final.tcl``, 293 s, the derived extraction
rules, ``flow/dms.sdc``) and ``check_banned.py`` on the final netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (run 22)
     - Final
   * - Banned cells: weak drivers, three-deep AND-OR, series stacks, SLVT flops
     - 12,674, 1,573, 0, 0
     - 0, 0, 0, 0 (0 of 97,845 cells in the netlist, the macros included)
   * - Standard cells, area
     - 96,212, 14,016.8 um2
     - 97,821, 14,304.6 um2
   * - clk_pix insertion at SS, min / mean / max
     - 275.4 / 303.0 / 330.6 ps
     - 276.2 / 303.5 / 331.3 ps
   * - clk_pix skew at SS and FF
     - 55.2 and 41.6 ps
     - 55.2 and 41.8 ps
   * - clk_cfg skew at SS and FF
     - 32.6 and 23.8 ps
     - 32.8 and 23.9 ps
   * - Clock-pin slew, largest at TT (macro clock pins included)
     - 47.9 ps, 0 pins over 60 ps
     - 52.0 ps, 0 pins over 60 ps
   * - Setup WNS at SS and FF
     - -11.6 ps (19 endpoints), +167.4 ps
     - +0.1 ps, +182.4 ps
   * - Hold WNS at SS and FF
     - +10.3 ps, +3.7 ps
     - +11.4 ps, +2.8 ps
   * - Slew and capacitance misses
     - 0 and 0
     - 0 and 0

Against run 21, the ECO keeps 0.1 ps of setup at SS instead of 0.4 ps. Its
start on the derived rules read -11.6 ps against -11.5 ps, so the kit update
costs about 13 ps of setup at SS on both blocks, and the smaller margin
comes from the block: run 22 keeps +1.4 ps at SS where run 20 kept +6.4 ps.
Run 22's worst setup path lies in the colour matrix's product, between
registers and away from the macros. The timing ECO and the swap stage
repair setup only up to 0 ps, so the margin above that follows the route,
and no stage holds it. The 5 ps were not traced further.

Sign-off and own checks
-----------------------

``make eco-kit-signoff ECO_THREADS=11 ECO_SIGNOFF_ARGS=--record`` at
``ba138f6`` (``signoff run signoff/dms_eco.toml -D eco=build/eco -j 11
--record``) took 2,075 s::

    SIGNOFF PASS dms_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``[frozen]`` passed 6 of 6 items (0 changes of ports, pins, pin order,
outline and placement, with 4,507 changes that ``[frozen].except`` allows).
Setup is +0.1 ps at SS; hold +2.8 ps at FF, +11.4 ps at SS and +9.9 ps at TT,
the same in both modes. Power is 193.9 mW, IR drop 1.57% (11.0 mV),
clock-pin slew at TT at most 52.0 ps, port skew 31.8 ps, 0 DRC and 0 router
violations. The run wrote its figures to ``runs/signoff.csv``.

The worst path of each check (``python3 scripts/worst_paths.py
build/signoff/dms_eco``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Slack (ps)
     - Start, end
     - Cause
   * - func, SS
     - setup
     - +0.1
     - ``u_luma_store.luma_window.window[128]`` to
       ``u_luma_nr.tap_row[2].tap_column[1].tap.tap_index[1]``
     - the luma filter's tap weight from the window, at the swap stage's
       0 ps target
   * - func and shift, SS
     - hold
     - +11.4
     - ``u_diff_store.ring.macros[3].planes[0].memory.wdata_launch[38]`` to
       ``...wdata_launch[36]``
     - scan hop between falling-edge launch flops of one macro
   * - func, FF and TT
     - setup
     - +182.4, +118.4
     - ``u_chroma_store.ring.macros[0].planes[0].memory.wdata_launch[53]``
       to ``u_chroma_store.ring.macros[1].planes[0].memory.macro``
     - half-cycle write data into a macro
   * - func and shift, FF
     - hold
     - +2.8
     - ``u_raw_store.macros[3].memory.rdata[21]`` to
       ``u_raw_store.macros[3].rb_word_held[21]``
     - short path behind the macro's read register
   * - func and shift, TT
     - hold
     - +9.9
     - ``u_diff_store.dv_window.early[84]`` to
       ``u_diff_store.dv_window.window[152]``
     - window shift between neighbouring registers
   * - shift, SS, FF and TT
     - setup
     - +1,762.0, +1,832.3, +1,802.9
     - ``scan_in[1]`` to ``u_raw_store.macros[3].memory.addr_launch[5]``
     - scan input, on the shift clock's period

Own checks on ``build/eco``, all passing:

- ``make eco-kit-clock``: SS insertion 331.3 ps against 350, skew 55.2 ps
  (SS) and 41.8 ps (FF) against 80, port registers 14.7 ps (SS), 14.9 ps
  (FF) and 14.5 ps (TT) against 30 (target 15), clock-pin slew at TT at
  most 52.0 ps over 15,863 pins, the slowest macro pin 28.0 ps; 3 corners,
  0 failed.
- ``make check-vt``: SLVT 11.4%, no SLVT flop.
- ``make check-scan SCAN_DB=build/eco/6_final.odb``: 12 of 12 chains shift.
- ``make check-fourstate-netlist`` on ``build/eco/6_final.v``: 3
  sequences, 0 failed.
- ``make eco-views``: every view read back, and every port of the three
  models equal to the ECO's own timing, ``0 failure(s)``. The comparison
  of each corner, in ps::

    corner   figures  worst optimism                                        worst pessimism
    slow         852  m_axis_tdata[28] late rise (clk_pix ^, late model) +0.00  cfg_rdata[18] late rise (clk_cfg ^, late model) 0.00
    fast         852  m_axis_tdata[10] early fall (clk_pix ^, early model) +0.00  m_axis_tdata[4] early rise (clk_pix ^, early model) 0.00
    typical      852  scan_out[0] early rise (clk_pix ^, early model) +0.00   m_axis_tdata[17] early rise (clk_pix ^, early model) 0.00
