Run 27: the port_open mend and the macro check derate, block signed off
=======================================================================

This run lays out the block and the kit-update ECO for the RTL frozen at
``c3dc159`` (the parameter copy waits while the input port holds a stripe
open) and the fakeram's setup and hold checks scaled by 1.10 (``c8479be``),
with the tree stage that hangs each macro on a leaf of its own clock
(``8ebd5ee``). It is ``make signoff`` at ``bf3f8bc``. It signed off the
block. The kit-update ECO's route stopped on its first try with DRT-1231 and
on the make rule's retry with exit status 1, so the ECO is not signed off.

How it ran
----------

``make signoff`` ran in a clone of ``bf3f8bc`` on the machine of run 26,
from 00:24 UTC. Its ``build/`` held a copy (``cp -a``) of run 26's
``build/flow`` and ``build/kit`` folders, whose stages through scan
stitching had run on the same inputs: the RTL, constraints and stage
scripts are unchanged between ``b4c1fdc`` and ``bf3f8bc`` up to
``flow/scripts/cts.tcl``. The stamps hash contents only, so make printed
no ``inputs of ... changed`` line for synthesis, floorplan, scan, grid,
placement, timing or stitching, and began at ``flow: inputs of cts
changed``. Every later stage, the block's sign-off and the own checks ran
under this one make; no stage was run by hand. Beside it ran, by hand, a
``--release`` sign-off of the block, a timing query into the macros, a
trial of ``ECO_ROUTE=window`` and a trial of the tree stage's stop (all
below); none of them wrote into the run's build folder.

Block
-----

- synthesis (run 26's, unchanged): 85,429 standard cells (sign-off's
  ``synth_cells``); placement HPWL 482,061.7 um;
- tree stage (488 s), placement parasitics: all 24 macros on ``clk_pix``,
  15,111 clk_pix and 752 clk_cfg sinks; clk_pix at SS 265.7 / 288.0 /
  310.8 ps (min, mean, max), skew 45.2 ps; setup at SS +7.6 ps and hold at
  FF +4.9 ps after repair. These equal the trial of the mended stage on
  run 26's stitched database (run 26's record, Mend);
- global route (1,301 s): no overflow, setup at SS -69.4 ps, hold at FF
  -11.8 ps (-22.8 ps before repair, 5 endpoints left), 1,939 cells added;
- detailed route (3,577 s): 0 violations, 0 antennas, setup at SS -42.0 ps
  (TNS -200.1 ps), hold at FF -18.0 ps (TNS -183.8 ps). The routed database
  is byte for byte the trial's ``6_route.odb``;
- timing ECO (265 s): 295 cells changed, 571 nets to route again. Setup
  repair resized 39 cells (4 up, 35 to a faster flavour) and swapped the
  pins of 2; hold repair inserted 175 buffers at 170 endpoints, the worst
  ``u_diff_store.dv_window.window[211]`` to ``window[205]`` (a scan hop
  with 54 ps of launch-to-capture skew at FF). No clock edit: the leaf
  ``clkbuf_leaf_12_clk_pix_regs`` carried port registers 18.5 ps from the
  mean, but taking out ``clock_delay_95`` would have left them 33.7 ps off
  and put the leaf's earliest sink ahead of the clock's earliest sink;
- ECO route on the kept wires (pin access 159 s, route 1,827 s): 571 nets
  with 0 violations and 0 antennas on the first try, no DRT-1231. Timed in
  its own session (143 s): setup at SS +0.6 ps, hold at FF +3.7 ps, hold at
  SS +10.9 ps;
- swap stage (212 s): no miss, 0 swaps;
- final stage (250 s), extracted parasitics::

    clk_pix  SS  15111 sinks  insertion min  269.9 mean  293.0 max  323.1  skew  53.1 ps
    clk_pix  FF  15111 sinks  insertion min  171.3 mean  189.9 max  214.3  skew  42.9 ps
    clk_pix  TT  15111 sinks  insertion min  208.3 mean  226.6 max  252.2  skew  44.0 ps
    clk_pix  SS    79 port registers, register mean  293.0 ps, worst  +21.7 ps u_pix_out.m_axis_tlast$_SDFF_PP0_
    clk_pix  FF    79 port registers, register mean  189.9 ps, worst  -18.6 ps u_pix_reset.rst$_DFF_P_
    clk_pix  TT    79 port registers, register mean  226.6 ps, worst  +19.0 ps u_pix_out.m_axis_tlast$_SDFF_PP0_
    clock pin slew at TT, largest 58.3 ps at u_diff_store.ring.macros[3].planes[1].memory.we_launch$_DFF_N_/CLK
    corner      setup WNS    setup TNS   hold WNS     hold TNS
    slow              0.6          0.0       10.9          0.0
    fast            153.0          0.0        3.7          0.0
    typical         108.0          0.0        7.5          0.0
    standard cells 94972, 13929.8 um2 without taps and fill, 727650 fill cells

The port registers miss the plan's 15 ps target at SS, FF and TT
(``u_pix_out.m_axis_tlast`` and ``m_axis_tuser`` late on
``clkbuf_leaf_12_clk_pix_regs``, ``u_pix_reset.rst`` early at FF), inside
the 30 ps limit; the row ``port_register_target`` of ``signoff/pending``
holds it. Run 26 left the same registers 21.1 ps from the mean.

``signoff run signoff/dms.toml -j 5 --record --out build/signoff/dms``, run
by ``make signoff`` beside the kit-update ECO at 10 threads, took 3,214 s::

    SIGNOFF PASS dms: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``crossings``, ``equiv``, ``rtl``, ``gatesim``, ``power`` and ``ir``, which
failed in run 26, passed. Its figures in ``runs/signoff.csv``: setup
+0.604 ps, hold +3.655 ps, 192.339 mW, 608,497 um of wire, 13,929.8 um2 of
cells, 85,429 cells after synthesis, 70,962 timed endpoints.
``python3 scripts/worst_paths.py build/signoff/dms`` gave:

- setup at SS +0.6 ps, ``u_var_blend.edge_flags[0][17]`` to
  ``u_var_blend.window_sum_u_5[14]`` (the blend's window sum; the launch
  clock arrives 56.7 ps after the capture clock, less 20.7 ps of
  reconvergence);
- hold at FF +3.7 ps (and at SS +10.9 ps),
  ``u_diff_store.ring.macros[3].planes[0].memory.wdata_launch[4]`` to
  ``wdata_launch[27]``, a scan hop between two falling-edge write-data
  registers of one macro;
- hold at TT +7.5 ps, ``u_diff_store.dh_window.early[5]`` to ``early[1]``;
- setup at FF +153.0 ps and at TT +108.0 ps, on the write-data and
  write-enable paths into ``u_diff_store.ring.macros[3]``;
- shift mode: the same hold paths; setup at least +1,759.6 ps.

As the ``--record`` run ended, ``signoff run signoff/dms.toml --release -j 5``
started on the same build folder, with an ``--out`` folder of its own, beside
the kit-update ECO, and took 2,971 s::

    SIGNOFF PASS dms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record passing 21 of 21 items. It read ``signoff/pending`` of
``bf3f8bc``, whose three rows use the project's own keys.

The worst setup into a macro at SS is +9.1 ps, from the falling-edge
``u_diff_store.ring.macros[3].planes[1].memory.wdata_launch[35]`` to
``wd_in[35]``, with the derated 55.0 ps of library setup time (OpenSTA with
``report_checks -to`` every macro input, on sign-off's SS libraries,
``layout/final.odb``, ``parasitics/SS.spef`` and ``constraints/func.sdc``
of this run). The worst hold into a macro at SS is +490.3 ps.

Own checks of the block
-----------------------

All passed, each in its ``make signoff`` check:

- ``make flow-check`` (15 s): utilization and outline of the floorplan;
- ``make check-clock-final`` (164 s): SS insertion 323.1 ps against 339.2
  (target 300), skew 53.1 ps at SS and 42.9 ps at FF, register mean
  293.0 ps at SS, port registers 21.7, 18.6 and 19.0 ps at SS, FF and TT
  (limit 30, target 15; two registers over 15 ps at SS), clock-pin slew at
  TT at most 58.3 ps over 15,863 pins (limit 60), the slowest macro clock
  pin 27.1 ps at TT. At SS, five falling-edge write registers of
  ``u_diff_store.ring.macros[3].planes[1]`` have 60.0 to 64.9 ps of clock
  slew, where the check sets no limit;
- ``make check-vt`` on ``6_final.v`` and ``6_final.odb`` (10 s): SLVT 12.4%
  of 94,972 cells, no SLVT flop among 17,893 sequential cells;
- ``make check-scan`` (144 s): 12 of 12 chains shift; ``make
  check-scan-faults`` (345 s): every planted chain fault was caught;
- ``make check-fourstate`` (12 s) and ``make check-fourstate-netlist`` on
  ``6_final.v`` (120 s);
- ``make check-faults-own`` (121 s): every planted fault of the own checks
  was caught;
- ``make views check-views`` (1,629 s): 852 port figures at each corner,
  0.00 ps of optimism and of pessimism at SS, FF and TT, 0 failures;
  ``make check-views-faults`` (169 s): every damaged view was caught::

    corner   figures  worst optimism                                      worst pessimism
    slow         852  cfg_rdata[9] late rise (clk_cfg ^, late model) +0.00 ps  cfg_rdata[9] early fall (clk_cfg ^, early model) 0.00 ps
    fast         852  m_axis_tdata[26] early fall (clk_pix ^, early model) +0.00 ps  m_axis_tdata[8] late fall (clk_pix ^, late model) 0.00 ps
    typical      852  m_axis_tdata[21] early rise (clk_pix ^, early model) +0.00 ps  m_axis_tdata[23] early rise (clk_pix ^, early model) 0.00 ps

Kit-update ECO
--------------

``make eco-kit eco-gds ECO_THREADS=10`` started as the block reached its
GDS (02:40 UTC), beside the block's sign-off, and failed after 6,927 s:

- start (232 s): on the derived extraction rules the block read -15.3 ps of
  setup at SS and +2.9 ps of hold at FF, with 1,575 banned and-or cells and
  12,314 banned weak drivers; clk_pix at SS 276.8 / 299.6 / 330.8 ps, skew
  54.0 ps;
- edits and repair (230 s): 15,602 cells changed (the banned cells split or
  widened), setup at SS -16.3 ps after the edits and +5.1 ps after repair
  on estimated wires for the new nets, hold at FF +4.0 ps; no clk_pix sink
  delayed;
- route on the kept wires, first try (3,417 s): 32,305 open nets; the
  router's first pass left 14,920 violations and its second 407. Early in
  its third pass it stopped::

    [ERROR DRT-1231] Pin u_csc.low_product\[34\]$_DFF_P_/D does not have access point

- the make rule's retry (3,047 s) unrouted the nets of that pin and routed
  again; it passed its first two passes (14,920 and 408 violations) and
  stopped with exit status 1 during its third. Its log and output were overwritten when
  ``make eco-kit-signoff``, the next check of ``make signoff``, started the
  route a third time from the same repaired database; that third try was
  stopped by hand after 13 minutes, since it could not end inside this
  session. A watch script then stopped each further try that the ECO's own
  checks started, so those checks failed without running. The cause of the
  retry's stop is not known.

The pin's cell did not move in the kit edits (``SDFHx1_ASAP7_75t_L`` at
(160.434, 45.090) um, flipped, in ``6_final.odb`` and in
``6_kit_repaired.odb``), nor did its row neighbours ``_091262_`` and
``place6513``, which abut it. The nearest edits are ``_094880_`` (INVx1 to
INVx2, 1.4 um to the west) and the split of ``_091243_`` into
``kit_remap_302`` and an OR2x2 in the row above, ending 0.7 um west of the
cell (an odb script that listed the cells within 1.5 um of it in both
databases). What took the pin's access points in the router's third pass
was not found.

No ECO database was routed, so no ECO sign-off or ECO check ran, and the
``dms_eco`` rows of ``runs/signoff.csv`` stay release 1.1's. Release 1.1's
kit-update ECO (run 25) routed its 33,089 nets on the first try.


The tree stage's stop, on the fault of run 26
---------------------------------------------

``8ebd5ee`` stops the tree stage when a macro's clock pin does not trace to
the clock port it had. To see it fail, a copy of ``cts.tcl`` with run 26's
keying of the leaves (the clock gate alone, and the port left empty) was
run on run 26's ``6_stitch.odb`` at 2 threads. The three changed lines::

    dict lappend leaves [list "" [clock_gate $output]] $inst
    if {![dict exists $leaves [list "" [lindex $key 1]]]} {
    foreach leaf [dict get $leaves [list "" [lindex $key 1]]] {

It stopped with exit status 1 after the tree was built::

    Error: cts_oldkey.tcl, 347 cts: u_luma_store.ring.macros\[0\].planes\[0\].memory.macro hangs on clk_cfg, not on clk_pix

which is the macro that run 26's sign-off found on ``clk_cfg``.

``ECO_ROUTE=window`` on this block
----------------------------------

The timing ECO of the trial above (the same 295 cells and 571 open nets as
this run) was routed once with ``ECO_ROUTE=window`` at 4 threads, beside
this run's global and detailed route. ``route_window.tcl`` boxed the open
nets at 84.1% of the die (gcells 22 to 587 of 596 in x, 0 to 265 of 298 in
y). The router's first pass took 40 min 40 s and left 456 violations; the
trial was stopped in its second pass to leave the cores to this run, so
no result of it stands. With the box at 84% of the die, the window mode
cannot save much on this block's timing ECO, and ``held`` stays the
default.

Stage times
-----------

.. list-table:: Run 27, at 14 threads (block) and 10 threads (kit-update ECO)
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis to scan stitching
     - not run: run 26's, with unchanged inputs
   * - tree
     - 488
   * - global route and repair
     - 1,301
   * - detailed route
     - 3,577
   * - timing ECO, pin access
     - 265, 159
   * - ECO route, its timing
     - 1,827, 143
   * - swaps, final views
     - 212, 250
   * - block to the GDS and pictures (make's check ``flow_gds``)
     - 8,269
   * - kit-update ECO: start, edits and repair, route (first try, retry)
     - 232, 230, 3,417, 3,047
   * - kit-update ECO in all (check ``eco_kit``, failed)
     - 6,927
   * - block sign-off (``--record``), beside the kit-update ECO
     - 3,214
   * - block sign-off (``--release``), beside the kit-update ECO
     - 2,971
   * - own checks of the block: views, view faults, scan faults, the rest
     - 1,629, 169, 345, 10 to 164 each
   * - ``make signoff`` in all
     - 17,931 (4 h 59 min): 00:24:44 to 05:17:35 UTC, 12 checks passed and
       7 failed (``eco_kit``, ``eco_signoff`` and the five ECO checks)
