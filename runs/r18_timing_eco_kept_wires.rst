Run 18: timing ECO routed on the kept wires
===========================================

Run 16 routed clean and left 13 slack misses (setup -11.5 ps at SS, hold
-4.1 ps at FF) and one port register 32.5 ps from the register mean at FF.
Its timing ECO had no detailed route that kept the untouched wires. This run
gives the ECO stage a clock edit for the late port registers and routes only
the nets that the ECO opens, on a database written without extraction.

It ran in ``build/flow_h2``, a copy of run 16's folder ``build/flow_h`` after
its route stage (same synthesis, placement, chains, tree and routes), with
``make FLOW_DIR=build/flow_h2 FLOW_THREADS=7 eco`` and then ``gds``, with the
stage scripts of commit ``caf6f0d``. Beside it, ``build/flow_h`` ran the ECO
of ``d8a29a6`` (no clock edit) and the same incremental route at 8 threads,
as a fall-back and a comparison.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cause in run 16
     - Fix
   * - ECO route
     - the stage destroyed every signal wire and routed the whole block
       again, which moved timing by 10 to 20 ps (run 17); the incremental
       route had failed only on databases extracted in the session that
       wrote them (run 16's record)
     - only the open nets are routed, on the kept wires of the others;
       ``ECO_ROUTE=full`` keeps the whole-block route as an option; the stage
       fails on any router violation or open net
   * - ECO stage, clock
     - ``u_pix_in.port_beat`` stood 25.3 ps late at SS and 32.5 ps at FF. The
       tree stage balanced its leaf ``clkbuf_leaf_4_clk_pix_regs`` with two
       BUFx2 delay buffers beside the leaf, timed on clock wires estimated at
       M5's 12.5 ohm/um. Routed, the 97 um wire from
       ``clkbuf_1_0_0_clk_pix_regs`` to the first of them took 89.4 ps at FF
       with 208 ps of slew at its end at SS. The routed picture counts 58,139
       clock segments on M2 to M4 and 3,528 on M5 to M7.
     - the ECO takes out the second delay buffer of a chain ahead of a leaf
       whose port registers stand more than 15 ps from the mean, where that
       brings them nearer the mean at SS and FF and no sink of the leaf
       earlier than its clock's earliest; the long wire is not touched
   * - ECO stage, trigger
     - it repaired only where setup or hold missed
     - it also runs where a port register is more than 15 ps from the mean
   * - New swap stage
     - a miss left by the ECO's route would need another route
     - ``eco_swap.tcl`` swaps cells on missing paths between the L, R and SL
       flavours, which share outline and pins, so no wire changes

Figures by stage
----------------

ECO stage (``reports/eco_repair.txt``, the route stage's SPEF, 394 s)::

    setup WNS at SS before  -11.5 ps (TNS -36.4)
    hold WNS at FF before    -4.1 ps (TNS -12.9)
    port register offset before 32.5 ps
    clock: removed clock_delay_157 before clkbuf_leaf_4_clk_pix_regs
           (21.6 ps at SS, 12.0 ps at FF): 32.5 ps from the mean, 20.5 ps after
    setup repair: 12 cells resized (10 flavour swaps, 2 upsized), +6.0 ps
    hold repair: 76 hold buffers, +4.0 ps at FF
    cells changed 106, nets unrouted 207

OpenROAD warned EST-0027 (no estimated parasitics, wire-load models used) at
each repair: the new and changed nets were timed without wires until routed.

ECO route (``reports/eco.txt``, 9,282 s at 7 threads beside the other route)::

    nets to route 208
    iteration 0: 176 violations, 70 min
    iteration 1: 7 violations, 67 min
    then 0 violations; 0 antenna violations, 0 nets open; peak 18.5 GB
    setup WNS at SS +6.3 ps, hold WNS at FF +4.0 ps, hold WNS at SS +5.0 ps

The router swept the whole block in each of its first iterations, whatever
was open, so the incremental route takes about as long as a full one (run 16:
10,208 s at 8 threads alone). What it saves is timing: the untouched wires
stay as they were timed.

Swap stage (``reports/eco_swap.txt``, 428 s): no check misses, so it made no
swap::

    SS setup +6.3, SS hold +5.0, FF setup +170.6, FF hold +4.0,
    TT setup +126.7, TT hold +7.2 ps

Its swap path was run on a copy of run 16's routed database read as an ECO
database (``build/swap_probe``): 8 swaps (4 buffers L to SL and 4 NOR2 cells
R to L) took setup at SS from -11.5 to +2.1 ps with no other check
made worse; FF hold stayed at -4.1 ps and is listed as left, since those
misses are scan hops whose only cells are the launching flop and an RVT hold
buffer.

Final views (``reports/final.txt``, 449 s)::

    clk_pix  SS  insertion min 269.1  mean 296.0  max 323.4  skew 54.3 ps
    clk_pix  FF  insertion min 173.6  mean 191.9  max 221.5  skew 48.0 ps
    clk_pix  TT  insertion min 207.8  mean 229.0  max 253.5  skew 45.7 ps
    port registers: SS -14.9 ps, FF +22.7 ps, TT +17.4 ps (u_pix_in.port_beat[12])
    slow setup +6.3 hold +5.0; fast setup +170.6 hold +4.0; typical setup +126.7 hold +7.2
    standard cells 96,058, 14,003.9 um2 without taps and fill

Own checks on the final database, all PASS:

- ``make check-clock-final``: SS insertion at most 323.4 ps (limit 339.2),
  skew 54.3 ps at SS and 48.0 ps at FF (limit 77.7), port registers 14.9 ps
  at SS and 22.7 ps at FF (limit 30, target 15, missed at FF).
- ``make check-vt``: SLVT 11.1%, no SLVT sequential cell among 17,877.
- ``make check-scan``: 12 of 12 chains shift.
- ``make check-fourstate-netlist``: 3 sequences, 0 failed.
- ``make flow-check``: floorplan check, 0 failed.

The comparison run
------------------

``build/flow_h`` (the ECO without the clock edit) changed 99 cells and
routed 195 nets in 8,281 s with 0 violations; setup at SS read +6.3 ps. Its
route stage's own timing read hold -1.5 ps at FF on ``m_axis_tready`` to
``u_pix_out.valid``, while the swap stage's session on the same database read
+4.0 ps at FF and +7.0 ps at SS. The two sessions differ in the order of
extraction, constraints and SPEF (``eco_route.tcl`` extracts and reads the
constraints before it reads the SPEF; ``eco_swap.tcl`` reads the SPEF on
both sides of the constraints). Which of them matches sign-off is not known,
since ``build/flow_h`` was not signed off.

Sign-off
--------

``signoff run signoff/dms.toml -D flow=build/flow_h2 -j 7 --record --out
build/signoff/dms_h2`` with ``signoff/pending`` empty (a first run with the
slack row still listed failed only on that row, since nothing failed under
it, and was stopped)::

    SIGNOFF PASS dms: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    slack        36 of 36    setup +6.312 ps, hold +3.98 ps
    electrical   13 of 13    clocks 16 of 16
    ir           VDD 1.46% (10.2 mV at clkbuf_leaf_48_clk_pix),
                 VSS 1.47% (10.3 mV at u_raw_store.macros[2].memory.macro)
    power        192.4 mW at TT (macros 146.8 mW, clock 13.4 mW, leakage 3.3 mW)
    drc          3 of 3, 126 of 630 windows
    routing 6 of 6, lvs 7 of 7, gatesim 24 of 24, mutants 2 of 2 (survivors
    26 and 98), bench 16 of 16, coverage 3 of 3, rtl 7 of 7, equiv 6 of 6

The run took 3,679 s. ``make views check-views FLOW_DIR=build/flow_h2
VIEWS_DIR=build/views_h2`` wrote the views and read them back with
``0 failure(s)``.

What is still open
------------------

- The port registers stand 22.7 ps from the mean at FF, inside the 30 ps
  limit and over the 15 ps target. The cause is in the tree stage: it balances
  on an M5 estimate of the clock wires, which the routed leaves do not keep.
- The router sweeps the whole block three times on an incremental route,
  about 2.5 hours for a few hundred nets.
- ``eco_route.tcl``'s own timing report reads the constraints before the
  SPEF (see the comparison run).
- The run is a copy of run 16's folder, not ``make signoff`` from an empty
  build folder.
