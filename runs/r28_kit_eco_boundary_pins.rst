Run 28: kit-update ECO of run 27's block, boundary pins and split clock leaves
=============================================================================

This run takes the kit update by ECO on the block that run 27 signed off
(``build/flow/6_final.odb`` of run 27, RTL frozen at ``c3dc159``). Run 27's
kit-update route had stopped twice on DRT-1231. This run finds the cause,
unroutes the nets that carry it before the route, routes the ECO clean on
its first try, and then mends a clock-pin slew miss at TT that the first
routed result showed. The second routed result is signed off:
``SIGNOFF PASS dms_eco: 29 passed``, and every own check of the ECO passed.

How it ran
----------

Every stage ran under ``make`` in a checkout of ``main`` whose ``build/``
is run 27's build folder, at ``ECO_THREADS=10`` as ``make signoff`` runs
the ECO. The block's stages were not run again: their stamps are unchanged.
The replay below ran by hand in a scratch folder; tries A and B ran as
``make eco-kit eco-gds``:

.. list-table::
   :header-rows: 1

   * - Try
     - Commit
     - Result
   * - replay of run 27's retry
     - ``fd6c1ec``
     - stopped with DRT-1231 on another flop's ``D`` pin
   * - A
     - ``ebeee27``, fix route at ``0e3668a``
     - routed clean on the first try; clock-pin slew 65.0 ps at TT (limit
       60), so sign-off's ``clocks`` check failed
   * - B
     - ``7c0b1f5``
     - routed clean on the first try; ``SIGNOFF PASS dms_eco: 29
       passed``; clock-pin slew 51.0 ps at TT

Cause of the route stops
------------------------

The pin of run 27's first stop, ``u_csc.low_product[34]$_DFF_P_/D``, has
its preferred access point (``getPrefAccessPoints`` on the repaired
database, the same after a ``pin_access`` run) on M2 at x = 160.749 um.
The full list of its access points was not read. Its kept wire on the repaired
database reaches the pin's M2 shape from the west and is stored as two
segments that meet at x = 160.740 um, which is gcell line 282 (gcells of
0.57 um)::

    path M2  (160533 45243) -> (160740 45243, ext 0)
    path M2  (160740 45243) -> (160749 45243, ext 0)

The router's source (``FlexDRWorker::initNet_term_helper``) gives a pin
only those access points that lie inside the worker's box, and raises
DRT-1231 when none does. Workers own boxes that end on gcell lines, and in
a search-and-repair pass a worker takes in the pins that a wire end inside
its box touches. The likely course is then that a worker whose box ends at
x = 160.740 um takes the pin in from the first segment's end while the
access point lies 9 nm outside its box. Workers without violations are
skipped in those passes, which would explain why the stop comes only in
the third pass and only where the ECO's edits leave violations nearby.
This reading was not traced in the router itself; the replay below bears
it out.

An odb script listed every kept net with a wire point on a gcell line
inside one of its pins: 290 of 65,756 wired nets on run 27's repaired
database (156 of them clock nets), with ``_016616_``, the net of the
first stop, among them. Run 27's retry was then replayed from the same
database at 10 threads (``eco_kit_route.tcl`` with ``ROUTE_RETRY_LOG``, in
a scratch folder). It passed two passes (14,920 and 408 violations) and
stopped in the third::

    [ERROR DRT-1231] Pin u_luma_nr.tap_row\[2\].tap_column\[0\].tap.tap_product\[11\]$_DFF_P_/D does not have access point

Its net ``_016675_`` has a wire point on gcell line 366 (x = 208.620 um)
inside that pin, and is in the list. ``flow/scripts/route_boundary.tcl``
(``7b548f1``, with block ports since ``ebeee27``) unroutes
such nets before the kit-update route, so that the router lays them from
their access points. ``make check-route-boundary`` runs it on a small
routed case and on a database without a gcell grid, which must stop it.

Try A: the route with the boundary nets unrouted
------------------------------------------------

- start, edits and repair: run 27's, unchanged (setup at SS -15.3 ps at the
  start, +5.1 ps after repair on estimated wires; 15,602 cells changed);
- route (3,124 s): 291 boundary nets unrouted, 32,596 nets to route;
  15,849, 482, 199 and 2 violations after the first four passes, then 0;
  0 antennas, 0 nets left open;
- timing fix (195 s): 12 flavour swaps took setup at SS from -14.3 to
  +1.2 ps, hold at FF +0.6 ps;
- the fix route at ``ebeee27`` found 248 boundary nets on the clean routed
  database and began to route them, which sweeps the whole block and moves
  wires that the swaps were timed on. It was stopped. Since ``0e3668a`` the
  route unroutes boundary nets only when the pass has open nets. ``make
  -o build/eco/6_kit_routed.odb eco-kit eco-gds`` then kept the routed
  database (the kit pass's path is unchanged by that commit) and ran the
  fix route (0 nets, 10 s), the final stage and the GDS;
- final, on the derived extraction rules: setup at SS +1.2 ps, hold at FF
  +0.6 ps, clk_pix SS insertion at most 331.7 ps, skew 54.5 ps, 0 banned
  cells, 96,600 cells.

``make eco-kit-clock`` failed::

    check_clock: TT: FAIL clock pin slew, largest                           65.0 ps (limit 60)
    check_clock: TT:        over   65.0 ps  u_diff_store.ring.macros[3].planes[1].memory.we_launch$_DFF_N_/CLK (register)

and sign-off's ``clocks`` check failed the same four pins in both modes
(``signoff run signoff/dms_eco.toml -D eco=build/eco -j 6 --record``).
The kit update's start already read 62.5 ps there (4 pins over 60 ps at
TT): the raised wire capacitance takes the far sinks of
``clknet_leaf_1_clk_pix_regs``, a ``BUFx12_ASAP7_75t_SL`` leaf with 31
sinks over a box of 38 x 27 um, past the limit. The block had 58.3 ps
there. Try A's sign-off took 2,448 s at 6 threads and ended::

    SIGNOFF FAIL dms_eco (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

with every other check passed, ``drc``, ``gatesim``, ``equiv`` and
``slack`` among them. It wrote its figures to ``runs/signoff.csv``; try B's
sign-off wrote over them.

Try B: clock leaves split in the kit stage
------------------------------------------

``7c0b1f5`` makes the kit stage split each clock leaf with a register
clock pin over 60 ps at SS (the stage times SS and FF only; the four pins over
60 ps at TT read 70.5 to 71.7 ps at SS): the far half of the leaf's sinks moves
to a copy of its driver, placed at their centroid and fed from the same
net. On this block it split ``clknet_leaf_1_clk_pix_regs`` and
``clock_split_net_142`` and moved 24 sinks. The repair then estimated
setup at SS +5.8 ps and hold at FF +4.0 ps (15,653 cells changed, 30,744
nets unrouted, 198 s).

Try B ran ``make eco-kit eco-gds ECO_THREADS=10`` at ``7c0b1f5`` from the
kit stage on (4,025 s):

- route (3,259 s): 290 boundary nets unrouted, 32,677 nets to route;
  16,173, 473, 233 and 4 violations after the first four passes, then 0;
  0 antennas, 0 nets left open, on the first try;
- timing fix (212 s): 12 flavour swaps took setup at SS from -16.8 to
  +0.2 ps; hold at FF +0.5 ps, at SS +4.4 ps, at TT +3.5 ps;
- fix route (63 s): no open net, so no boundary net was unrouted and the
  router did not run;
- final stage (248 s), some lines of ``reports/eco_kit.txt``, on the
  derived extraction rules::

    figure                                    start        final
    banned_and_or_3                            1575            0
    banned_weak_driver                        12314            0
    cells                                     94972        96615
    cell_area_um2                           13929.8      14215.5
    clk_pix_ss_insertion_min_ps               276.8        276.9
    clk_pix_ss_insertion_mean_ps              299.6        300.4
    clk_pix_ss_insertion_max_ps               330.8        331.7
    clk_pix_ss_skew_ps                         54.0         54.8
    clk_pix_ff_skew_ps                         44.4         46.2
    clock_pin_slew_tt_ps                       62.5         51.0
    clock_pins_over_60ps_tt                       4            0
    clock_pin_slew_ss_ps                       69.4         57.4
    setup_wns_ss_ps                           -15.3          0.2
    hold_wns_ss_ps                             12.6          4.4
    hold_wns_ff_ps                              2.9          0.5
    slew_violations                               0            0
    capacitance_violations                        0            0

- ``check_banned.py``: 0 of 228 banned masters among 96,624 netlist cells.

Own checks of the ECO
---------------------

Each ran by hand with the target that ``make signoff`` uses for it, beside
the ECO's sign-off:

- ``make eco-kit-clock`` (163 s): SS insertion 331.7 ps (limit 350, target
  300), skew 54.8 ps at SS and 46.2 ps at FF, port registers 22.1, 19.6 and
  19.6 ps at SS, FF and TT (limit 30, target 15), clock-pin slew at TT at
  most 51.0 ps over 15,863 pins (limit 60), the slowest macro clock pin
  27.2 ps at TT. Its first call failed at once, with no check run, on a
  stamp rule that it shared with the sign-off's make started seconds
  before; it passed when run again alone;
- ``make check-vt`` on the ECO's netlist (12 s): SLVT 12.7%, no SLVT flop
  among 17,893 sequential cells;
- ``make check-scan`` on the ECO's database (148 s): 12 of 12 chains shift;
- ``make check-fourstate-netlist`` on the ECO's netlist (145 s): pass;
- ``make eco-views`` (1,443 s): 852 port figures at each corner, 0.00 ps
  of optimism and of pessimism at SS, FF and TT, ``0 failure(s)``.

Sign-off of try B
-----------------

``make eco-kit-signoff ECO_THREADS=10 ECO_SIGNOFF_ARGS=--record``, that is
``signoff run signoff/dms_eco.toml -D eco=build/eco -j 10 --record --out
build/signoff/dms_eco``, took 1,716 s::

    SIGNOFF PASS dms_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``clocks`` passed 16 of 16 items, ``frozen`` 6 of 6 (the ECO's changes lie
in the 4,455 that ``frozen.except`` allows), and ``drc``, ``equiv``,
``gatesim``, ``mutants`` and ``routing`` passed. Its figures in
``runs/signoff.csv``: setup +0.174 ps, hold +0.478 ps, 193.69 mW,
609,840 um of wire, 14,215 um2 of cells, 70,962 timed endpoints; IR drop
1.48% (10.3 mV, ``VSS``; ``VDD`` 1.13%). ``python3 scripts/worst_paths.py
build/signoff/dms_eco`` gave:

- setup at SS +0.2 ps, ``u_luma_nr.work[3][20]`` to ``u_luma_nr.work[4][20]``;
- hold at FF +0.5 ps, ``u_raw_store.green_current[95]`` to
  ``u_raw_store.address[10]``;
- hold at SS +4.4 ps and at TT +3.5 ps,
  ``u_diff_store.ring.macros[3].planes[0].memory.wdata_launch[4]`` to
  ``wdata_launch[27]``, the scan hop of run 27's worst hold;
- setup at FF +151.2 ps and at TT +103.1 ps, on the write paths into
  ``u_diff_store.ring.macros[3]``;
- shift mode: the same hold paths; setup at least +1,748.7 ps.

The worst setup into a macro at SS is +7.2 ps, from the falling-edge
``u_diff_store.ring.macros[3].planes[0].memory.wdata_launch[20]`` to
``wd_in[20]``, with the derated 55.0 ps of library setup time, and the worst
hold into a macro +487.3 ps (OpenSTA with ``report_checks -to`` every macro
input, on this sign-off's SS libraries, ``layout/final.odb``,
``parasitics/SS.spef`` and ``constraints/func.sdc``).

As the ``--record`` run ended, ``signoff run signoff/dms_eco.toml -D
eco=build/eco --release -j 10 --out build/signoff/dms_eco_release`` ran on
the same ECO, beside CI, and took 1,684 s::

    SIGNOFF PASS dms_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record passing 21 of 21 items. It read ``signoff/pending`` with
the three rows of ``72edc40``, whose keys are the project's own.

Stage times
-----------

.. list-table:: Run 28, kit-update ECO at 10 threads
   :header-rows: 1

   * - Stage
     - Time (s)
   * - replay of run 27's retry, to its stop
     - about 3,000
   * - try A: route, timing fix
     - 3,124, 195
   * - try B: kit stage, route, timing fix, fix route, final, GDS
     - 215, 3,259, 212, 63, 248, 28
   * - try A's sign-off (``--record``, 6 threads)
     - 2,448
   * - try B's sign-off (``--record``, 10 threads)
     - 1,716
   * - try B's sign-off (``--release``, 10 threads)
     - 1,684
   * - CI (``.ci/run`` on a clean clone of ``7c0b1f5``, nice 19, beside try
       B's route)
     - 1,002 (18 of 18 checks passed)

Not run
-------

The block was not laid out again: its stamps are unchanged, and run 27's
sign-off stands for it. ``make signoff`` as one command did not run in this
run; its ECO stages and checks ran as the separate make targets above. The
kit pass's route was not repeated at ``0e3668a``, whose change leaves that
pass's path as it was; try B ran at ``7c0b1f5`` from the kit stage on.
After try B, a comment in ``flow/scripts/route_boundary.tcl`` was corrected
(the pin's preferred access point, not its only one). No code changed, but
the kit-update route's stamp hashes the file, so the next ``make`` on this
build folder will run the ECO from its route again.
