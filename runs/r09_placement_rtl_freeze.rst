Run 9: placement at the RTL freeze
==================================

Sign-off's RTL comparison on the netlist of run 8 left 475 registers without a
partner and found 37 whose next states differed. Synthesis had packed the
unpacked register arrays of ``data_delay``, ``var_blend`` (the middle-column
pipeline) and ``csc`` into memory words, so their bits took names such as
``row_sum[0][52]`` that the RTL does not have. Commits ``49a9067`` and
``dd478a1`` hold these arrays packed, with signed element selects in ``csc``.
On a scratch synthesis of ``dd478a1`` the comparison passed, 7 of 7 items, with
26 of 53,971 points resting on random cycles::

    PASS  rtl          7 of 7 items passed, 353 s
            note: not a full proof: 26 of 53971 compare points rest on 20000 random cycles

``make place FLOW_THREADS=8`` at ``dd478a1``, the RTL freeze, gave 86,259 cells
after synthesis and 86,861 after placement (82,807 without buffers and ties,
15,839 flops, all scan flops, 143 clock gates, and 7,353 taps besides), 12.0%
SLVT with no SLVT flop, and a die of 340.2 x 170.1 um with a core of 331.56 x
165.78 um at 53.81% (12,725 um2 of cells after scan replacement and 16,854 um2
of macros). At SS with ideal clocks::

    setup WNS      11.7 ps
    setup TNS       0.0 ps
    hold WNS       -7.6 ps
    worst endpoints:
          11.7 ps  m_axis_tready -> u_pix_out.count[2]$_SDFF_PP0_/D
          17.6 ps  m_axis_tready -> u_pix_out.count[1]$_SDFF_PP0_/D
          31.6 ps  u_chroma_nr.source[2]$_DFF_P_/QN -> u_chroma_nr.aligned_average[9]$_DFF_P_/D

The packed arrays cost 1,157 cells after synthesis (86,259 against 85,102).
Where they went was not analysed. Synthesis took 141 s, placement 627 s, on 8 threads.
