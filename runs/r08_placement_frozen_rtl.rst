Run 8: placement of the frozen RTL with the neighbour offset
============================================================

The RTL is frozen at commit ``daefc4d``, which adds the ``COMMIT_DROPPED`` flag
to ``cfg_regs``. The same commit series adds the neighbours' later clock
arrival to the pixel port budgets in ``constraints/func.sdc`` (60 ps of input
setup and output hold at SS). This run shows that placed timing still holds
with both.

``make place FLOW_THREADS=8`` at commit ``daefc4d`` gave 85,102 cells after
synthesis and 85,976 after placement (81,679 without buffers and ties, 15,839
flops, all scan flops, 143 clock gates and 7,336 taps besides), 10.1% SLVT
with no SLVT flop, and a die of 339.12 x 169.56 um with a core of 330.48 x
165.24 um at 53.99% utilization (12,631.9 um2 of cells after scan replacement
and 16,853.8 um2 of macros). At SS with ideal clocks::

    setup WNS      15.8 ps
    setup TNS       0.0 ps
    hold WNS       -7.6 ps
    worst endpoints:
          15.8 ps  m_axis_tready -> u_pix_out.count[2]$_SDFF_PP0_/D
          16.2 ps  u_var_blend.variance_carry_u_6[27]$_DFF_P_/QN -> u_var_blend.divisor_7[7]$_DFF_P_/D

The ``m_axis_tready`` path now leads the list, since its budget lost the 60 ps
of the neighbour offset. It still meets with 15.8 ps to spare before the tree.
Synthesis took 140 s and placement 660 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells placed
     - Utilization
     - WNS (ps)
     - Worst endpoint
   * - 7
     - 85,849
     - 53.65%
     - 12.0
     - ``u_var_blend.window_sum_h_5``
   * - 8
     - 85,976
     - 53.99%
     - 15.8
     - ``m_axis_tready`` to ``u_pix_out.count``
