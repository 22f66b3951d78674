Run 12: the frozen RTL stitched, clocked and routed
===================================================

The placement of run 9 (RTL ``dd478a1``) went through ``make stitch cts groute
route`` in ``build/flow`` on 8 threads, with ``flow/scripts/cts.tcl`` of commit
``816aa1b`` (gate copies at the leaves, trees on the root nets, SLVT buffers).
The later tree of run 13 came too late for this chain.

Stitching gave 12 chains in 57 s: 1,508 or 1,509 flops on each ``clk_pix``
chain and 376 on each ``clk_cfg`` chain. The trees took 684 s. At SS and FF with
placement parasitics, after the repair that follows the tree::

    clk_pix  SS  15111 sinks  insertion min  310.5 mean  337.7 max  373.9  skew  63.4 ps
    clk_pix  FF  15111 sinks  insertion min  193.4 mean  211.8 max  254.7  skew  61.3 ps
    clk_cfg  SS    752 sinks  insertion min  148.8 mean  166.0 max  178.5  skew  29.8 ps
    clk_pix  SS    79 port registers, register mean  337.7 ps, worst  +15.0 ps
    clk_pix  FF    79 port registers, register mean  211.8 ps, worst  +32.3 ps
    setup WNS at SS       1.5 ps (before repair -2033.3)
    hold WNS at FF        3.9 ps (before repair -79.2)

The SS insertion delay misses the 350 ps limit by 24 ps and the 300 ps target by
74 ps. Skew meets its limit of 80 ps and misses the 60 ps target by 3 ps. The
FF port registers miss the 15 ps target by 17 ps.

Global routing took 467 s with no overflow (16.7% usage, 794,689 um of wire),
with setup at -74.0 ps and hold at -27.0 ps on the global routes and no repair
there. Detailed routing took 1 h 31 min on 8 threads and ended with no router
violation and no antenna violation (ASAP7 has no antenna rules). On extracted
parasitics the routed design read -31.2 ps of setup at SS and -23.0 ps of hold
at FF. The worst setup path runs from the stripe geometry in ``cfg_cdc.params``
through 18 gates into the advance enable copies of ``pipe_ctrl``, whose clock
arrives 68 ps before the launching register's::

    326.0  326.0   clock network delay (propagated)
      0.0  326.0 ^ u_cfg_cdc.params[318]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     70.6 1124.8 ^ u_pipe_ctrl.copy[9].advance_copy$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    258.0 1167.0   clock network delay (propagated)
    -31.2   slack (VIOLATED)

The ECO stage repaired setup to +5.0 ps and hold to +4.0 ps with 1,223 hold
buffers (2,084 cells changed, 3,699 nets to route again), and its incremental
detailed routing then ended with a segmentation fault after 30 minutes (exit
139). There was no time left in the session for a second attempt, so the final
views were written from the routed database without the ECO
(``make final gds FINISH_FROM=route``). The sign-off run on those views is
summarized in the README and its misses are listed in ``signoff/pending``.
