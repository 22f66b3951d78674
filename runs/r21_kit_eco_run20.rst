Run 21: kit-update ECO on run 20's final database
=================================================

The kit update is taken by ECO on the block that ``make signoff`` signed off,
run 20's ``build/flow/6_final.odb``, built from an empty ``build/``. This is
the first ECO with the legalization locks of ``flow/scripts/eco_lock.tcl``
(commit ``59dddb8``), which keep the cells that the ``[frozen]`` placement of
``signoff/dms_eco.toml`` holds. ``make signoff`` started it as ``make
eco-kit eco-gds ECO_THREADS=8`` in ``build/eco``, beside the block's sign-off.

Start, on the derived extraction rules (``reports/kit_start.txt``)
------------------------------------------------------------------

The same figures as run 19 on run 18's database, since run 20 gives run 18's
layout figures::

    banned cells: 12,674 weak drivers, 1,573 three-deep AND-OR, no SLVT flop,
                  no series stack
    clk_pix SS insertion min 276.0 mean 303.3 max 330.9 ps, skew 54.9 ps
    clk_pix FF skew 52.1 ps
    setup WNS at SS -11.5 ps (TNS -51.5, 13 endpoints), hold WNS at FF +4.0 ps
    no slew or capacitance miss

Edits, repair and legalization (``reports/kit_repair.txt``, 348 s)
-----------------------------------------------------------------

::

    12,674 inverters from x1 to x2 in their own flavour
    1,573 AND-OR cells remapped into two allowed cells each
    no clock sink delayed (SS min 276.0, max 330.9 ps)
                            start    edits   repair
    setup WNS at SS (ps)    -11.5    -17.4      6.1
    hold WNS at FF (ps)       4.0     -3.4      4.0
    cells changed 15,881, nets unrouted 31,347
    cells locked in legalization 81,797, logic cells freed under wider
    cells 1, wider cells displaced 13: clkload19 clkload20 clkload21
    clkload24 clkload26 clkload27 clkload28 clkload30 clkload36 clkload37
    clkload38 clkload39 clkload41

No kept cell outside ``[frozen].except`` moved, so the stage went on to the
route. Run 19's legalization, without the locks, had moved 14 dummy loads and
the hold buffer ``hold9799``.

``[frozen]`` on the legalized database
-------------------------------------

The routes move no cell, so the placement that sign-off freezes is that of
``6_kit_repaired.odb``. ``signoff run signoff/dms_eco.toml -D
eco=build/eco_probe --only frozen --out build/signoff/eco_frozen_probe``, with
``build/eco_probe/6_final.odb`` a link to ``build/eco/6_kit_repaired.odb``
(302 s)::

    FAIL  frozen       6 of 7 items passed, 302 s
            fail pending/placement: nothing fails under the pending row
            dms_eco:frozen:placement: remove the row
            note: placement: frozen.except allows 4496 changes

Placement passes; the one failed item is the pending row that no longer
covers a miss, so the row was taken out of ``signoff/pending``. The run is a
probe on the database before its route, not the ECO's sign-off.

Route on the kept wires: first try stopped on DRT-1231
-------------------------------------------------------

The first try (``logs/eco_kit_route.first.log``, 9,159 s at 8 threads) had
32,951 nets to route. Iteration 0 read 14,751 violations and iteration 1
445. In iteration 2 the router stopped::

    [ERROR DRT-1231] Pin u_cfg_cdc.params\[269\]$_SDFF_PP0_/D does not have access point

The flop and every cell around it stand where they stood in the block, with
their masters; only a new ``OR2x2`` of a remap stands two rows above. The
flop's ``D`` net was untouched and kept its wire. The likeliest cause, not
confirmed, is that the router ripped up that kept net to mend a violation
nearby and then found no access point for the pin; the tool notes of
``signoff help closing`` describe DRT-1231 on untouched nets in ECO routes
on routed blocks. The make rule's retry unrouted the five nets of the named
flop (``route_access.tcl``) and started again at 8 threads.

That retry was stopped by hand after about 13 minutes and started again at 14
threads, outside ``make`` (``/usr/bin/time openroad -threads 14`` with the
make rule's environment and ``ROUTE_RETRY_LOG``), so that the route ends
sooner; ``make signoff`` was stopped with it, after the block's part. ``make
eco-kit eco-gds ECO_THREADS=14`` then takes the ECO on from the routed
database.

Route, second try (``reports/kit_route.txt``, 5,260 s at 14 threads)
--------------------------------------------------------------------

::

    route_access: 5 nets named in build/eco/logs/eco_kit_route.first.log, 5 unrouted
    eco_kit_route: 32956 nets to route
    iteration 0: 14,780 violations; 1: 436; 2: 209; 3: 8; 4: 0
    [INFO DRT-0267] cpu time = 17:07:54, elapsed time = 01:19:18, memory = 18559.27 (MB), peak = 20329.74 (MB)
    nets left unrouted 0, router violations 0, antenna violations 0
    total wire length 613,083 um (run 20's block: 611,947 um)

At 14 threads the whole route took 88 minutes, against 153 minutes for the
first try at 8 threads up to its stop in iteration 2.

Timing fix (``reports/fix_repair.txt``, 298 s; fix route 122 s, no net)
-----------------------------------------------------------------------

``eco_swap.tcl`` on the routed ECO's own extraction with the derived rules
made the same kind of swaps as in run 19, sixteen of them::

    check                    before    after
    SS setup WNS (ps)         -15.6      0.4
    SS hold WNS (ps)           10.8     10.8
    FF setup WNS (ps)         174.5    174.5
    FF hold WNS (ps)           -0.1      1.2
    TT setup WNS (ps)         121.2    121.2
    TT hold WNS (ps)            8.6      8.6
    swaps: 7 NOR2 and 2 NAND2 cells R to L, 6 buffers L to SL for setup;
    the input buffer input8375 SL to L for hold

So the route on the kept wires costs 21.7 ps of setup at SS against the
repair's wire-load estimates (+6.1 to -15.6 ps), as in run 19 (+5.2 to
-15.5 ps). The swaps change no wire, so the fix route had no net to route.


Before and after
----------------

``reports/eco_kit.txt`` (``eco_kit_final.tcl``, 416 s, the derived extraction
rules, ``flow/dms.sdc``), and ``check_banned.py`` on the final netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (run 20's final database)
     - Final
   * - Banned cells: weak drivers, three-deep AND-OR, series stacks, SLVT flops
     - 12,674, 1,573, 0, 0
     - 0, 0, 0, 0 (0 of 97,686 cells in the netlist)
   * - Cells, area
     - 96,058, 14,003.9 um2
     - 97,662, 14,291.2 um2
   * - clk_pix insertion at SS, min / mean / max
     - 276.0 / 303.3 / 330.9 ps
     - 277.1 / 303.9 / 331.8 ps
   * - clk_pix skew at SS and FF
     - 54.9 and 52.1 ps
     - 54.7 and 52.8 ps
   * - clk_cfg skew at SS and FF
     - 34.5 and 27.3 ps
     - 34.3 and 27.3 ps
   * - Clock-pin slew, largest at TT and SS (macro clock pins included)
     - 127.5 and 131.8 ps (8 and 43 pins over 60 ps)
     - 127.6 and 131.9 ps (8 and 43)
   * - Setup WNS at SS and FF
     - -11.5 ps (13 endpoints), +158.6 ps
     - +0.4 ps, +174.5 ps
   * - Hold WNS at SS and FF
     - +8.0 ps, +4.0 ps
     - +10.8 ps, +1.2 ps
   * - Slew and capacitance misses
     - 0 and 0
     - 0 and 0

The final figures equal run 19's within 0.2 ps, since run 20's layout equals
run 18's and the ECO's edits are the same. The GDS stage streamed the
final database with its 24 macros.

Own checks on the final database
--------------------------------

Run beside the ECO's sign-off, with the ECO's final SPEF:

- ``make eco-kit-clock`` (``scripts/check_clock.sh``, 196 s): PASS. SS
  insertion at most 331.8 ps (limit 350), skew 54.7 ps at SS and 52.8 ps at
  FF (limit 80), port registers 16.6 ps from the mean at SS and 27.5 ps at FF
  (limit 30; the 15 ps target is missed at both).
- ``make check-vt`` on the final netlist and database: PASS, SLVT 11.4% of
  97,662 cells, no SLVT sequential cell among 17,877.
- ``make check-scan SCAN_DB=build/eco/6_final.odb SCAN_DIR=build/scan_eco``:
  PASS, 12 of 12 chains shift.
- ``make check-fourstate-netlist CHECK_NETLIST=build/eco/6_final.v``:
  PASS, 3 sequences, 0 failed (306 s).
- ``check_banned.py`` (in ``make eco-kit``): PASS, 0 of 97,686 cells banned.
- ``make eco-views`` (1,436 s): every view built and read back, ``0
  failure(s)``. With an ideal input edge, the models' session reads the
  ECO's own hold slack as -1.0 ps at ``s_axis_tvalid`` (SS) and -1.6 ps at
  ``m_axis_tready`` (FF).

Sign-off
--------

``signoff run signoff/dms_eco.toml -D eco=build/eco -j 11 --record --out
build/signoff/dms_eco`` (2,835 s, beside the own checks)::

    SIGNOFF PASS dms_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

    frozen       ports, pins, pin order, outline, placement: 0 changes;
                 0 frozen.except names that match no change
    setup slack  func SS +0.4 ps
    hold slack   func SS +10.8   TT +8.6   FF +1.5 ps
    clock-pin slew at TT at most 50.1 ps (limit 60), 0 of 15,839 pins over
    port registers in func at most 27.1 ps from the mean (FF, limit 45.5)
    IR drop 1.51% on VDD, 1.47% on VSS; power 193.7 mW on the workload at TT
    router violations 0, DRC violations 0, 97,662 cells, 14,291.2 um2

Commit ``294d243`` records these figures in ``runs/signoff.csv``. The setup
margin at SS is 0.4 ps: the kit update costs this block its whole margin,
and the ECO closes it with flavour swaps and no margin to spare.

Release run
-----------

``signoff run signoff/dms_eco.toml -D eco=build/eco --release -j 14 --out
build/signoff/dms_eco_release``, on the same ``build/eco`` at commit
``7a52070`` (2,702 s, alone on the machine)::

    SIGNOFF PASS dms_eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

    frozen 6 of 6, slack 36 of 36, routing 6 of 6, drc 3 of 3
    goals  4 of 4
    record 21 of 21 (compared with the dms_eco rows of runs/signoff.csv)
    setup_slack_ns=0.000423 hold_slack_ns=0.001473 power_mw=193.73
    cell_area_um2=14291 wire_length_um=6.1308e+05

An earlier release run on the same folder was stopped after 43 minutes,
before routing, goals and record had ended; it has no verdict.

``make signoff`` at ``7a52070`` then found run 21's stages current and ran
its sign-off and own checks again (``signoff run signoff/dms_eco.toml -D
eco=build/eco -j 8``, 3,594 s): ``SIGNOFF PASS dms_eco: 30 passed``, the
record comparing 21 of 21 figures with the sign-off above. Its own checks
gave the figures above: ``eco-kit-clock`` 331.8 ps, 54.7 and 52.8 ps, port
registers 16.6 ps at SS and 27.5 ps at FF; SLVT 11.4%; scan 12 of 12;
four-state 3 sequences, 0 failed; ``eco-views`` ``0 failure(s)``; 0 banned
cells.

What is still open
------------------

- The ECO's route was retried at 14 threads by hand, and the rest of ``make
  eco-kit eco-gds`` followed as a separate command; the sign-off inside
  ``make signoff`` at ``7a52070`` found those stages current.
- The port registers stand 27.5 ps from the mean at FF in the own check,
  inside the 30 ps limit and over the 15 ps target.
- The route on the kept wires can stop on DRT-1231 at a kept net, late in a
  long route; the retry costs a whole route again.
