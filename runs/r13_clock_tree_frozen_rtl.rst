Run 13: the split-gate clock tree on the frozen RTL, to global routing
======================================================================

Commit ``6053268`` splits each clock gate's group where its sinks spread over
25 um and stands each macro's clock buffer beside its leaf buffer. It was run on
the stitched database of run 12 (RTL ``dd478a1``), copied to
``build/flow_new``, with ``make cts groute FLOW_DIR=build/flow_new
FLOW_THREADS=6``. Figures are at SS and FF with placement parasitics and clock
wires estimated on M5::

    clk_pix  SS  15111 sinks  insertion min  292.5 mean  317.7 max  344.8  skew  52.3 ps
    clk_pix  FF  15111 sinks  insertion min  181.0 mean  197.4 max  242.1  skew  61.1 ps
    clk_pix  SS    79 port registers, register mean  317.7 ps, worst  +27.1 ps
    clk_pix  FF    79 port registers, register mean  197.4 ps, worst  +23.9 ps
    setup WNS at SS     -13.8 ps (before repair -2014.2)
    hold WNS at FF      -20.9 ps (before repair -55.7)

The tree meets the 350 ps insertion limit and the 80 ps skew limit at SS. It
misses the 300 ps insertion target by 45 ps and the 15 ps port-register target
by 12 ps at SS and 9 ps at FF. The mean arrival at FF is 0.62 of that at SS.

Global routing took 523 s with no overflow (16.5% usage, 786,340 um). On the
global routes, setup read -101.8 ps (TNS -8,236 ps) at SS and hold -18.0 ps at
FF. The worst path is a gating check: the reset-qualified enable of many gate
copies runs over 388 ps of unbuffered wire, and the gate then asks for 207 ps of
setup. The ECO stage's ``repair_design`` buffers such nets.

Detailed routing of this tree was started and then stopped, so that run 12 had
the cores to finish within the session. This tree is therefore not in the
routed database that was signed off.

.. list-table::
   :header-rows: 1

   * - Tree
     - SS max (ps)
     - SS skew (ps)
     - FF skew (ps)
     - Port registers SS / FF (ps)
   * - run 12, ``816aa1b``
     - 373.9
     - 63.4
     - 61.3
     - +15.0 / +32.3
   * - run 13, ``6053268``
     - 344.8
     - 52.3
     - 61.1
     - +27.1 / +23.9
