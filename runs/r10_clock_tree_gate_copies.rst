Run 10: clock trees with the clock gates copied to the leaves
=============================================================

The stages run on the placement of 07:47 (``make place`` at commit
``4b8067c``, setup WNS +20.9 ps at SS with ideal clocks), copied to
``build/flow_be``. ``make stitch`` stitched the 12 chains in 47 s (1,508 or
1,509 flops on each ``clk_pix`` chain, 375 and 376 on the ``clk_cfg`` chains,
none ending on a synchronizer's first stage). The trees were then built three
times with ``make cts FLOW_DIR=build/flow_be FLOW_THREADS=8``. Figures are at
SS and FF with placement parasitics and clock wires estimated on M5.

With ``flow/scripts/cts.tcl`` of commit ``70699b6``, the first tree reached
400 ps at SS. Its latest sinks sat behind the clock gate of ``var_blend``
(2,345 registers), which the builder treats as a sink of the root tree and
then gives a tree of its own three or four buffers deep. Every gated register
therefore passed through two trees and the gate between them, and the
balancing brought all other sinks up to the same depth::

    clk_pix  SS  15111 sinks  insertion min  354.9 mean  380.9 max  400.4  skew  45.5 ps
    clk_pix  FF  15111 sinks  insertion min  208.9 mean  230.0 max  263.9  skew  55.0 ps
    clk_pix  FF    79 port registers, register mean  230.0 ps, worst  +33.9 ps u_pix_in.port_beat\[4\]$_DFF_P_

The second tree copied each gate once for every 20 nearby sinks, so that the
gating moves to the leaves. The builder still gave each copy a tree of two
BUFx12, so insertion only fell to 379 ps. A latest path at SS read::

    38.5   38.5 ^ clk_pix (in)
    48.0   86.5 ^ clkbuf_0_clk_pix/Y (BUFx12_ASAP7_75t_L)
    36.7  123.2 ^ clkbuf_1_1_0_clk_pix/Y (BUFx12_ASAP7_75t_L)
    47.8  171.0 ^ clkbuf_2_2_0_clk_pix/Y (BUFx12_ASAP7_75t_L)
    94.4  265.4 ^ clkbuf_leaf_28_clk_pix/Y (BUFx12_ASAP7_75t_L)
    38.4  303.9 ^ clock_delay_367/Y (BUFx2_ASAP7_75t_L)
    20.8  324.6 ^ clock_gate_copy_149/GCLK (ICGx2_ASAP7_75t_L)
    25.1  349.8 ^ clkbuf_0_clock_gate_copy_net_149/Y (BUFx12_ASAP7_75t_L)
    26.0  375.7 ^ clkbuf_1_0__f_clock_gate_copy_net_149/Y (BUFx12_ASAP7_75t_L)

The third tree (commit ``816aa1b``) copies each gate for every 12 sinks, so
that an ICGx2 can drive its group directly, builds trees on the two root nets
alone (``-clk_nets``), uses SLVT BUFx12 and marks every tree net as a clock
net for the router. It took 638 s and gave::

    clk_pix  SS  15111 sinks  insertion min  308.2 mean  337.4 max  365.1  skew  56.9 ps
    clk_pix  FF  15111 sinks  insertion min  193.1 mean  211.9 max  246.0  skew  53.0 ps
    clk_cfg  SS    751 sinks  insertion min  148.3 mean  165.4 max  177.9  skew  29.6 ps
    clk_pix  SS    79 port registers, register mean  337.4 ps, worst  +27.7 ps u_csc.high_product\[2\]\[32\]$_DFF_P_
    clk_pix  FF    79 port registers, register mean  211.9 ps, worst  +28.2 ps u_pix_out.read_ptr\[0\]$_SDFF_PP0_
    setup WNS at SS      -0.2 ps (before repair -1808.0)
    hold WNS at FF        2.2 ps (before repair -73.2)

.. list-table::
   :header-rows: 1

   * - Tree
     - SS max (ps)
     - SS mean (ps)
     - SS skew (ps)
     - FF skew (ps)
     - Port registers SS / FF (ps)
     - Hold buffers
   * - 1, ``70699b6``
     - 400.4
     - 380.9
     - 45.5
     - 55.0
     - +13.5 / +33.9
     - about 6,780 (stopped at the end)
   * - 2, copies of 20
     - 378.6
     - 355.5
     - 40.7
     - 65.6
     - +18.4 / +37.8
     - not counted
   * - 3, ``816aa1b``
     - 365.1
     - 337.4
     - 56.9
     - 53.0
     - +27.7 / +28.2
     - 4,267
   * - 7, trial with the pull at 40 um
     - 324.2
     - 300.3
     - 47.1
     - 60.8
     - +17.6 / +18.6
     - 4,111

The third tree is the one routed in run 11. It misses the insertion limit of
350 ps at SS by 15 ps and the port register target of 15 ps, and keeps the
limit of 30 ps. Its latest sinks sit behind two kinds of detour. A gate with
few sinks is not split even when they lie far apart, so one copy drove
``u_pipe_ctrl.pixel[7]`` at x = 22 um and ``u_pipe_ctrl.pos[0]`` at x = 167 um
with 169 ps of slew at SS. Each macro's own BUFx12 stands beside the macro and
hangs on an upper tree net, whose wire to all the macros loads it to 113 fF.
A trial (4) on the same stitched database that also splits a gate's group wider
than 25 um and puts each macro's buffer beside its leaf buffer gave, before
timing repair, SS insertion 277.1, 300.4 and 337.6 ps (skew 60.5 ps) and FF
skew 60.8 ps, but a scan chain tail ``u_luma_store...rdata[1]`` at +37.2 ps from
the mean at SS. The port register pull had moved it, with some other tails,
to leaf nets up to 60 um away, whose far end arrives later than the mean of
their other sinks. Moving late port registers ahead of their delay buffers
(trial 5) and padding each sink to the nearest buffer count (trial 6) made
things worse (SS skew 112 ps, 16,484 delay buffers) and were dropped.

With the pull limited to 40 um again (trial 7, 577 s), every limit measured
here was met, and the flow now builds the tree this way::

    clk_pix  SS  15111 sinks  insertion min  277.1 mean  300.3 max  324.2  skew  47.1 ps
    clk_pix  FF  15111 sinks  insertion min  170.0 mean  193.8 max  230.8  skew  60.8 ps
    clk_pix  SS    79 port registers, register mean  300.3 ps, worst  +17.6 ps u_diff_store.ring.macros\[2\].planes\[0\].memory.rdata\[3\]$_DFF_P_
    clk_pix  FF    79 port registers, register mean  193.8 ps, worst  +18.6 ps u_luma_store.ring.macros\[1\].planes\[0\].memory.rdata\[1\]$_DFF_P_
    setup WNS at SS       0.5 ps (before repair -1853.0)
    hold WNS at FF        4.1 ps (before repair -57.7)
    [INFO RSZ-0032] Inserted 4111 hold buffers.

Against the third tree, SS insertion falls by 41 ps and the port registers
come within 19 ps, at SS skew 47 ps. The insertion target of 300 ps and the
port register target of 15 ps are still missed, by 24 and 4 ps. This tree has
not been routed, and all of its figures use placement parasitics.
