Run 26: the port_open mend and the macro check derate, not signed off
=====================================================================

This run lays the block out again for two changes: the parameter copy that
waits while the input port holds a stripe open (``c3dc159``), and the
fakeram's setup and hold checks scaled by 1.10 (``c8479be``). Its block
sign-off failed, because the tree stage hung one macro on a ``clk_cfg``
leaf. The kit-update ECO was stopped in its route, and no own check ran on
the final databases. The tree stage is mended in ``8ebd5ee``; no layout of
the current RTL has been signed off.

How it ran
----------

``make gds pictures FLOW_THREADS=14`` ran in a clone of ``a236d8d`` with the
changes of ``c8479be`` and ``c3dc159`` uncommitted, and with a thirteenth
bench run in ``design.json``, from 18:26:40 to 21:40 UTC (11,628 s). Unit
benches, the testbench, sign-off's source checks and CI ran beside it on
the same machine, so its stage times are longer than run 25's. At 21:40
the clone was set to ``b4c1fdc`` and ``make signoff`` started. The new
synthesis stamp, which no longer hashes ``design.json``, ran synthesis once
more (94 s), and its ``1_synth.odb`` was byte-identical, so no later stage
ran again. ``make synth`` in a folder of its own at ``b4c1fdc`` had given
the same ``1_2_yosys.v`` and ``1_synth.odb`` (SHA-256) before.

Block
-----

- synthesis: 85,429 standard cells (sign-off's ``synth_cells``);
- placement: HPWL 482,061.7 um after detailed placement;
- tree stage, placement parasitics: clk_pix at SS 265.7 / 288.0 /
  310.8 ps (min, mean, max), skew 45.2 ps; setup at SS +7.6 ps and hold at
  FF +4.9 ps after repair; 15,110 clk_pix sinks and 753 clk_cfg sinks;
- global route: no overflow, setup at SS -69.4 ps, hold at FF -1.5 ps
  (-26.9 ps before repair), 2,000 cells added. The worst setup paths were
  ``u_var_blend.edge_flags[0][17]`` to ``u_var_blend.window_sum_u_5[13]``
  (68 ps of launch-to-capture skew on the global-route clock wires) and
  ``m_axis_tready`` to ``u_pix_out.count[1]`` (two hold buffers of 35 and
  40 ps on the input path);
- detailed route: 0 violations, 0 antennas, setup at SS -32.1 ps, hold at
  FF -6.0 ps;
- timing ECO: 181 cells changed (17 resized, 126 hold buffers), no clock
  edit. The leaf ``clkbuf_leaf_12_clk_pix_regs`` carried port registers
  17.6 ps from the mean, but taking out ``clock_delay_96`` would have put
  its earliest sink ahead of the clock's earliest sink, so it stayed. Its
  route on the kept wires stopped after 1,929 s with DRT-1231 on
  ``u_cfg_regs.committed[22]$_DFF_P_/SE``, and the retry routed 368 nets
  with 0 violations in 1,896 s. Setup at SS +2.8 ps, hold at FF +3.1 ps;
- swap stage: no miss, 0 swaps;
- final stage, extracted parasitics::

    clk_pix  SS  15110 sinks  insertion min  270.7 mean  293.1 max  322.9  skew  52.2 ps
    clk_pix  FF  15110 sinks  insertion min  171.1 mean  189.9 max  214.2  skew  43.1 ps
    clk_pix  SS    79 port registers, register mean  293.2 ps, worst  +21.1 ps u_pix_out.m_axis_tlast$_SDFF_PP0_
    clk_pix  FF    79 port registers, register mean  189.9 ps, worst  -17.6 ps u_diff_store.ring.macros\[3\].planes\[1\].memory.addr_launch\[0\]$_DFF_N_
    clk_pix  TT    79 port registers, register mean  226.7 ps, worst  +18.5 ps u_pix_out.m_axis_tlast$_SDFF_PP0_
    corner      setup WNS    setup TNS   hold WNS     hold TNS
    slow              2.9          0.0        4.3          0.0
    fast            154.4          0.0        3.1          0.0
    typical         107.6          0.0        5.3          0.0
    standard cells 94993, 13931.3 um2 without taps and fill, 727592 fill cells

The port registers missed the plan's 15 ps target at SS, FF and TT
(``u_pix_out.m_axis_tlast`` and ``m_axis_tuser`` on the leaf above), and
would have stood in ``signoff/pending`` had the run been signed off.

Sign-off
--------

``signoff run signoff/dms.toml -j 5 --record --out build/signoff/dms``
took 2,300 s::

    SIGNOFF FAIL dms (not signed off): 22 passed; failed: gatesim, equiv, rtl, crossings, power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failure has one cause. ``crossings`` found 130 paths between
``clk_pix`` registers and the pins of
``u_luma_store.ring.macros[0].planes[0].memory.macro``, which it took as
clocked by ``clk_cfg``; ``equiv`` and ``rtl`` found that macro's ``clk``
input unlike the netlist's and the RTL's; the gate-level runs and the
workload of ``power`` and ``ir`` read wrong luma values from it (``stripe 0
(wl_a) row 0 column 5: expected 200802e4, got 200802e5``). A script that
follows each macro's clock pin up through buffers, inverters and clock
gates found 23 macros on ``clk_pix`` and this one on ``clk_cfg``, in
``6_cts.odb`` and in ``6_final.odb``. The tree stage takes the macros off
the tree and hangs each on the nearest register leaf behind the same clock
gate. The ungated leaves of both clocks had the same key, so the nearest
leaf could be a ``clk_cfg`` one; in earlier runs none was nearest. The
figures that the run wrote into the clone's ``runs/signoff.csv`` are not
committed.

The rest passed, timing included, with the fakeram's checks at 55 ps:
``slack`` 36 of 36, with setup at SS +2.1 ps (``m_axis_tready`` to
``u_pix_out.count[2]``) and hold at FF +3.1 ps (``u_csc.position.stage[0][0]``
to ``u_cfg_cdc.params[310]``). The worst setup into a macro at SS was
+7.2 ps, from the falling-edge ``wdata_launch[35]`` to ``wd_in[35]`` of
``u_diff_store.ring.macros[3].planes[1]``, with 55 ps of library setup
time. The macro that hung on ``clk_cfg`` was timed as a crossing, so its
pins were not judged.

Mend
----

``8ebd5ee`` keys the leaves by clock port and clock gate, and stops the
stage if a macro's clock pin does not trace to the port it had. The tree
stage with it, on a copy of this run's ``6_stitch.odb`` at 8 threads
(493 s), put all 24 macros on ``clk_pix`` (15,111 clk_pix sinks, 752
clk_cfg sinks) and otherwise gave the same tree: SS insertion 265.7 /
288.0 / 310.8 ps, skew 45.2 ps, setup at SS +7.6 ps and hold at FF +4.9 ps
after repair. The global-route stage on that tree (1,384 s at 10 threads)
found no overflow and left setup at SS -69.4 ps (the same
``u_var_blend.window_sum_u_5[13]`` path as above) and hold at FF -11.8 ps
after repair (-22.8 ps before, 5 endpoints left, the worst
``u_diff_store.dv_window.window[211]`` to ``window[205]``), with 1,939
cells added; run 26 had left -1.5 ps there. Its detailed route (3,316 s
at 14 threads) ended with 0 violations and 0 antennas, setup at SS
-42.0 ps (TNS -200.1 ps) and hold at FF -18.0 ps (TNS -183.8 ps), where
run 26's route had -32.1 ps and -6.0 ps before its timing ECO closed both.
The timing ECO did not run on it. The new stop was not seen to
fail on a bad database; the script that found the bad macro follows the
same path.

What was stopped and not run
----------------------------

The kit-update ECO (``make eco-kit eco-gds ECO_THREADS=10``) was stopped in
its route at 22:00 UTC, since its base was not a valid block, and so was
the rest of ``make signoff``: no own check ran on the final database, and
no views were written. The picture of the final database
(``scripts/layout_picture.py``) was drawn but is not committed, since the
layout is not signed off.

Stage times
-----------

.. list-table:: Run 26, block at 14 threads
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan, scan, grid
     - 121, 12, 3, 127
   * - placement and its timing, scan stitching
     - 628, 21, 52
   * - tree
     - 635
   * - global route and repair
     - 1,528
   * - detailed route
     - 3,665
   * - timing ECO, pin access
     - 208, 165
   * - ECO route (first try, retry), its timing
     - 1,929, 1,896, 149
   * - swaps, final views
     - 204, 237
   * - block sign-off
     - 2,300
