Run 25: make signoff from an empty folder, release 1.1
======================================================

This run is ``make signoff`` from an empty ``build/`` at commit ``49d6dd7``,
in a clone of its own on a new machine (15 cores, 47 GB), to make release
1.1 from one run. Run 24, the same make at ``1549b0b``, was lost with its
machine in the detailed route (`record <r24_make_signoff_restart.rst>`__).
No stage was run by hand: the run's one command was ``make signoff``, which
was stopped once on purpose and started again.

Stop and restart
----------------

``make signoff`` started at 19:58:54 UTC. A watch script stopped it 20 s
into the tree stage, at 20:08:37, with SIGTERM to its process group; make
reported ``build/flow/6_cts.odb Terminated`` and left no tree database. The
script took the SHA-256 of the five saved databases (floorplan, scan, grid,
placement, stitching) and started ``make signoff`` again at 20:08:52. The
second make printed no ``inputs of ... changed`` line ahead of the tree
stage, ran no earlier stage, and began with ``flow: cts started``;
``sha256sum -c`` read OK on all five databases after the restart.

Block
-----

The block's figures repeated run 22's (`record
<r22_macro_pin_drivers.rst>`__), which ran the same stage inputs on the
machine before this one, to the printed digit from the tree stage on; only
placement's printed HPWL differed:

- synthesis: 86,259 standard cells (sign-off's ``synth_cells``);
- placement: HPWL 482,147.5 um after detailed placement (run 22:
  482,147.9 um, run 24: 482,148.7 um);
- tree stage, placement parasitics: clk_pix at SS 263.7 / 287.7 / 307.8 ps
  (min, mean, max), skew 44.1 ps; setup at SS +8.3 ps and hold at FF
  +5.0 ps after repair; the 24 macro clock pins at most 38.6 ps at SS;
- global route: no overflow, setup at SS -35.1 ps, hold at FF -8.9 ps
  (-44.7 ps before repair), 2,035 cells added;
- detailed route: 0 violations, 0 antennas, setup at SS -8.7 ps, hold at FF
  -13.7 ps;
- timing ECO: the two clock edits of run 22 (``clock_delay_16``: port
  registers 17.3 ps from the mean before, 7.3 ps after; ``clock_delay_141``:
  16.5 ps before, 14.5 ps after), 206 cells changed. Its route on the kept
  wires stopped after 314 s with DRT-1231 on
  ``u_chroma_store.ring.current[289]$_DFF_P_/SE``, as in run 22; the make
  rule's retry routed 388 nets with 0 violations and 0 antennas in 1,956 s.
  The routed ECO was then timed in a session of its own (``eco_report``,
  176 s): setup at SS +1.4 ps, hold at FF +4.0 ps, hold at SS +8.6 ps;
- swap stage: no miss, 0 swaps;
- final stage, extracted parasitics::

    clk_pix  SS  15111 sinks  insertion min  268.8 mean  295.7 max  323.3  skew  54.4 ps
    clk_pix  FF  15111 sinks  insertion min  173.3 mean  191.6 max  213.9  skew  40.6 ps
    clk_pix  TT  15111 sinks  insertion min  207.6 mean  228.7 max  252.6  skew  45.0 ps
    clk_pix  SS    79 port registers, register mean  295.7 ps, worst  -13.1 ps u_pix_reset.u_sync.q$_DFF_P_
    clk_pix  FF    79 port registers, register mean  191.6 ps, worst  -13.7 ps u_pix_reset.u_sync.q$_DFF_P_
    clock pin slew at TT, largest 46.6 ps at u_cfg_regs.rdata[30]$_SDFF_PN0_/CLK
    corner      setup WNS    setup TNS   hold WNS     hold TNS
    slow              1.4          0.0        8.6          0.0
    fast            177.8          0.0        4.0          0.0
    typical         132.0          0.0        7.5          0.0
    standard cells 96212, 14016.8 um2 without taps and fill, 724800 fill cells

The layout picture that ``make pictures`` wrote (``doc/layout_routed.png``)
is byte for byte the committed picture of run 22.

``signoff run signoff/dms.toml -j 5 --record --out build/signoff/dms``, run
by ``make signoff`` beside the kit-update ECO at 10 threads, took 2,947 s::

    SIGNOFF PASS dms: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, written to ``runs/signoff.csv``, left the file unchanged: each
of the 19 equals run 22's row (setup +1.4 ps, hold +4.0 ps, 192.524 mW,
612,139 um of wire, 14,016.8 um2 of cells). ``python3 scripts/worst_paths.py
build/signoff/dms`` gave the same worst path at each mode and corner as run
22: setup +1.4 ps at SS from ``u_csc.sample[14]`` to
``u_csc.low_product[141]`` (the colour matrix's product carry chain), hold
+4.0 ps at FF from ``u_var_blend.place[0][139]`` to
``u_raw_store.rb_entry_pos[17]`` (a scan hop between leaves), and the rest
as listed in run 22's record.

Own checks of the block, all passing, with the same figures as run 22:
``make check-clock-final`` (SS insertion 323.3 ps against 339.2, skew
54.4 ps at SS and 40.6 ps at FF, port registers 13.1, 13.7 and 13.1 ps at
SS, FF and TT, clock-pin slew at TT at most 46.6 ps over 15,863 pins, the
slowest macro pin 27.9 ps), ``make check-vt`` (SLVT 11.1%, no SLVT flop),
``make flow-check``, ``make check-scan`` (12 of 12 chains), ``make
check-scan-faults``, ``make check-fourstate``, ``make
check-fourstate-netlist`` on ``6_final.v``, ``make check-faults-own``,
``make views check-views`` and ``make check-views-faults``. The views'
comparison of each corner, in ps::

    corner   figures  worst optimism                                      worst pessimism
    slow         852  m_axis_tvalid late rise (clk_pix ^, late model) +0.00 ps  cfg_rdata[0] early rise (clk_cfg ^, early model) 0.00 ps
    fast         852  m_axis_tdata[8] early fall (clk_pix ^, early model) +0.00 ps  m_axis_tdata[15] early fall (clk_pix ^, early model) 0.00 ps
    typical      852  scan_out[9] early fall (clk_pix ^, early model) +0.00 ps  m_axis_tdata[12] early rise (clk_pix ^, early model) 0.00 ps

Kit-update ECO
--------------

``make eco-kit eco-gds ECO_THREADS=10`` took 4,280 s beside the block's
sign-off, with the same figures as run 23 (`record
<r23_kit_eco_run22.rst>`__): 1,573 banned and-or cells and 12,674 banned
weak drivers at its start, 0 at its end, 33,089 nets routed on the kept wires with 0 violations and 0
antennas on the first try, setup at SS -18.1 ps after that route, 18
flavour swaps to +0.1 ps, and 0 banned cells of 97,845 netlist instances
(``check_banned.py``). Its final figures on the derived extraction rules::

    clk_pix  SS  insertion min 276.2  mean 303.5  max 331.3  skew 55.2 ps
    clk_pix  FF  insertion min 178.0  mean 196.6  max 219.7  skew 41.8 ps
    clock pin slew at TT at most 52.0 ps, 0 pins over 60 ps
    setup WNS at SS +0.1 ps, hold WNS at FF +2.8 ps, at SS +11.4 ps
    standard cells 97821, 14304.6 um2

``make eco-kit-signoff ECO_THREADS=6 ECO_SIGNOFF_ARGS=--record``, run by
``make signoff``, took 2,233 s::

    SIGNOFF PASS dms_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``[frozen]`` passed 6 of 6 items (4,507 changes that ``[frozen].except``
allows). Its figures left ``runs/signoff.csv`` unchanged, each equal to run
23's row (setup +0.149 ps, hold +2.811 ps, 193.86 mW). ``python3
scripts/worst_paths.py build/signoff/dms_eco`` gave the same worst path at
each mode and corner as run 23: setup +0.1 ps at SS from
``u_luma_store.luma_window.window[128]`` to
``u_luma_nr.tap_row[2].tap_column[1].tap.tap_index[1]`` (the luma
filter's tap weight, at the swap stage's 0 ps target), hold +2.8 ps at FF
from ``u_raw_store.macros[3].memory.rdata[21]`` to
``u_raw_store.macros[3].rb_word_held[21]`` (a short path behind the
macro's read register), and the rest as listed in run 23's record.

Own checks of the ECO, all passing with run 23's figures: ``make
eco-kit-clock`` (SS insertion 331.3 ps against 350, skew 55.2 ps at SS and
41.8 ps at FF, port registers 14.7, 14.9 and 14.5 ps, clock-pin slew at TT
at most 52.0 ps, the slowest macro pin 28.0 ps), ``make check-vt`` (SLVT
11.4%, no SLVT flop), ``make check-scan`` on ``build/eco/6_final.odb``,
``make check-fourstate-netlist`` on ``build/eco/6_final.v`` and ``make
eco-views`` (0.00 ps of optimism and of pessimism at each corner).

Release runs
------------

As each ``--record`` sign-off ended, a ``--release`` run started on the
same build folder, beside the rest of ``make signoff``:

- ``signoff run signoff/dms.toml --release -j 5 --out
  build/signoff/dms_release``, 22:59 to 23:41 UTC (2,513 s)::

    SIGNOFF PASS dms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  with the record passing 21 of 21 items;
- ``signoff run signoff/dms_eco.toml -D eco=build/eco --release -j 10 --out
  build/signoff/dms_eco_release``, 23:58 to 00:24 UTC (1,514 s)::

    SIGNOFF PASS dms_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

  with ``[frozen]`` 6 of 6 and the record 21 of 21 items.

Both release runs read ``signoff/pending`` with its three rows of the
project's own keys (the insertion target, the kit-update margin and this
release), which name no check of sign-off, and passed.

Stage times
-----------

.. list-table:: Run 25, at 14 threads (block) and 10 threads (kit-update ECO)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan, scan, grid
     - 83, 8, 2, 73
   * - placement and its timing, scan stitching
     - 349, 13, 27
   * - tree (after the restart)
     - 359
   * - global route and repair
     - 853
   * - detailed route
     - 2,684
   * - timing ECO, pin access
     - 215, 162
   * - ECO route (first try, retry), its timing
     - 314, 1,956, 176
   * - swaps, final views
     - 243, 256
   * - block to the GDS and pictures (make's check ``flow_gds``)
     - 583 before the stop, 7,267 after
   * - kit-update ECO: start, repair, route, fix, fix route, final
     - 254, 244, 3,309, 180, 50, 212
   * - kit-update ECO to its GDS (check ``eco_kit``)
     - 4,280
   * - block sign-off, beside the kit-update ECO
     - 2,947
   * - ECO sign-off, beside the own checks
     - 2,233
   * - own checks: views, ECO views, scan faults, the rest
     - 1,230, 1,238, 301, 11 to 162 each
   * - ``make signoff`` in all
     - 15,996 (4 h 27 min): 19:58:54 to 00:25:30 UTC

The 7 hours aimed at for a release that can be rebuilt and read in one
working session hold on this machine, with both release runs inside the
same wall time. The timing ECO's route is still the largest single cost
for the 388 nets it routes: its retry after DRT-1231 sweeps the whole block
in its first iterations (1,956 s). ``ECO_ROUTE=window`` was not tried on it.

CI on the same machine
----------------------

``.ci/run`` on a clean clone of ``7ed54d8`` (the run's commit plus run
24's record), with an empty HOME and at nice 19 beside this run's tree and
global-route stages: 17 of 17 checks passed in 633 s of wall time; the
longest part was the flow through placement (543 s), beside sign-off's
source checks (218 s) and the unit benches.

After the run, ``.ci/run`` on a clean clone of ``94e889f`` (the release
notes' first commit), with an empty HOME and nothing else running on the
machine, passed 17 of 17 checks in 708 s; the flow through placement took
614 s and sign-off's source checks 232 s.
