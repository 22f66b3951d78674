Run 16: repair ahead of detailed routing
========================================

Run 15 left its timing ECO to route 2,479 nets into the routed block, and
that route ended in a segmentation fault for the second time. This run moved
the repairs ahead of detailed routing, so that the routed database would need
no ECO, and looked for the cause of the crash. It ran in ``build/flow_h``,
copied from run 15's folder up to scan stitching (same synthesis, floorplan,
placement and chains), with ``make FLOW_DIR=build/flow_h FLOW_THREADS=8
groute`` and then ``gds`` at commit ``6a432a7``.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cause in run 15
     - Fix
   * - Tree stage, setup
     - setup at SS fell from +2.8 ps at the placement estimate to -1.9 ps
       on the routed parasitics
     - setup repair keeps 8 ps in hand
   * - Tree stage, slew
     - the clock-gate enable nets, repaired to the 320 ps limit, read
       325 to 343 ps routed
     - ``repair_design -slew_margin 10 -cap_margin 10``
   * - Tree stage, split clock nets
     - the split gave the half of the loads farthest from the driver to a
       copy, which put loads from both sides of the driver on one net
       (x = 17 to 128 um, 65.6 ps of clock-pin slew at TT on
       ``u_pix_in.write_ptr[1]``)
     - the loads are halved at the median of the longer side of their box
   * - Global-route stage
     - hold at FF was +4.9 ps at the placement estimate and -13.0 ps routed;
       the ECO then had 1,037 hold buffers to route
     - ``repair_design`` and hold repair (6 ps in hand) on global-route
       parasitics with incremental global routing; setup is not repaired
       there, since those parasitics read setup 43 ps low
   * - ECO stage
     - it repaired whenever hold at FF was below 4 ps
     - it repairs only where setup or hold misses

Figures by stage
----------------

Tree stage (``reports/cts.txt``, placement parasitics, 929 s)::

    clk_pix  SS  insertion min 263.7  mean 287.7  max 307.8  skew 44.1 ps
    clk_pix  FF  insertion min 165.8  mean 180.1  max 215.5  skew 49.7 ps
    port registers within 18.6 ps of the mean at SS and 20.4 ps at FF
    setup WNS at SS  8.1 ps (before repair -83.3), hold WNS at FF 4.9 ps

The split clock nets needed 33 second and 18 third splits, where run 15
needed 47 and 22. The port registers moved away from the mean: 18.6 ps
and 20.4 ps against 14.8 ps and 10.9 ps in run 15. The port-register loop
still changed 14 registers in its third and last round, so it had not
settled.

Global-route stage (``reports/groute.txt``, 2,134 s)::

    no overflow (16.22% of the resources)
    hold WNS at FF   3.0 ps (before repair -37.7)
    setup WNS at SS  -35.7 ps
    cells added by repair  1,945 (21 slew buffers on 12 nets, 1,924 hold buffers)

Hold repair with incremental global routing took about 20 minutes for 1,740
endpoints, where run 10's attempt at this stage, which also repaired setup,
ran 50 minutes without ending.

Detailed routing (``flow: route took 10208 s``, 19.8 GB, 8 threads): seven
passes, 13,365 violations after the first, then 1,370, 646, 35, 3, 3 and
none. No antenna violation. On the extracted routes::

    setup WNS at SS     -11.5 ps   TNS  -36.4 ps
    hold WNS at FF       -4.1 ps   TNS  -12.9 ps

Hold came out 7.1 ps below the global-route figure, where run 15's came out
4.3 ps above it, and setup 24 ps above it, where run 15's came out 43 ps
above it. The worst setup path runs from ``u_csc.sample[14]`` to
``u_csc.low_product[141]`` through 17 gates, nine of them RVT, with the
capture clock 51.7 ps earlier than the launch clock. The hold misses are
scan hops in ``csc`` (``high_product[83]`` to ``low_product[88]``, with a
hold buffer already in place and 47 ps between the two clocks) and in
``cfg_cdc``.

The final stage on a copy without the ECO (``make FLOW_DIR=build/flow_hr
FINISH_FROM=route -o build/flow_hr/6_route.odb gds``, ``reports/final.txt``)::

    clk_pix  SS  insertion min 269.1  mean 296.0  max 323.4  skew 54.3 ps
    clk_pix  FF  insertion min 173.6  mean 191.9  max 224.4  skew 50.9 ps
    clk_pix  port registers: worst u_pix_in.port_beat[12], +25.3 ps at SS,
             +32.5 ps at FF, +30.1 ps at TT
    standard cells 95,983, 13,998.4 um2

The port register ``u_pix_in.port_beat[12]`` is now over the 30 ps limit at
FF and TT. It was the worst one at FF in run 15 too (+10.9 ps at the
estimate, +17.4 ps routed); this tree put it at +20.4 ps at the estimate,
and the routed clock adds another 12 ps. This is a regression of this run.

The ECO and the cause of the crash
----------------------------------

The ECO stage repaired the routed database in 477 s (99 cells changed, 195
nets left without wires).

Run 15's ECO route was run again with its output line-buffered
(``stdbuf -oL``, under ``gdb``). Its first pass read::

    Completing 20% with 0 violations.
    Completing 30% with 976581 violations.
    elapsed time = 00:16:18, memory = 19564.81 (MB).

where a full route reads 3,755 violations at 30%. Its track assignment
reported 389,350 vertical wires, the count of a whole block, for 2,479 open
nets. The same holds for this run's 195 open nets (392,231 wires). The
database keeps the global routes of every net, and the router takes every
net that has global routes as a net to route, while the wires of the nets
that the ECO did not touch are still in place. It then routes the whole
block a second time on top of the first, which gives the violations, and in
runs 12 and 15 ended in the crash.

That first reading suggested that the router routes every net with global
routes again, on top of its wires. Two fixes were tried:

* Destroy the wires of every signal net and route the whole block again on
  the kept global routes (committed in ``6a432a7`` for both ECO routes).
  The kit-update ECO on run 15's database routed so without a violation
  (``runs/r17_kit_eco_trial.rst``), but a full route moves timing again:
  there it turned +5.1 ps of setup and +4.0 ps of hold before routing into
  -16.2 ps and -7.4 ps after it.
* Clear the global routes of the 97,320 nets that keep their wires, so that
  the router takes only the 195 open nets, on a copy of this run's repaired
  database (``build/flow_he2``, not committed). Track assignment then took
  only the open nets (934 vertical wires), but the first pass read the same
  thing, and the run was stopped::

      Completing 20% with 0 violations.
      Completing 30% with 1012432 violations.

So the violations do not come from the untouched nets' global routes. A
probe then read this run's routed database as the route stage wrote it
(fillers removed, no net open, no extraction) and routed it for one pass at 7
threads::

    Completing 30% with 0 violations.
    Completing 40% with 0 violations.
    Completing 50% with 0 violations.

(stopped there). The routed block itself is clean to the router. What the
ECO databases have in common is that ``eco.tcl`` ran ``extract_parasitics`` on
them before writing them back, and ``route.tcl`` already writes its database
ahead of extraction because extraction drops the router's patches. Every
routed net of an ECO database had lost its patches, which fits about a
million violations. ``d8a29a6`` times the ECO on the route stage's SPEF
instead, so that nothing is extracted in the session that writes the
database. A trial of that ECO (``build/flow_he3``, 300 s, the same -11.5 ps
and -4.1 ps before repair, 99 cells changed, 195 nets open) followed by the
incremental route of the open nets read::

    Completing 20% with 0 violations.
    Completing 30% with 66 violations.

where the extracted databases read about a million. The trial was still in
its first pass when this record was written, so whether it finishes clean and
what it gives for timing is not known. Until it does, the ECO stage as
committed routes the whole block again (about 3 hours).

Sign-off without the ECO
------------------------

``signoff run signoff/dms.toml -D flow=build/flow_hr -j 7 --out
build/signoff/dms_hr``, on the final views written from the routed database
(``FINISH_FROM=route``), with ``signoff/pending`` still holding run 15's three
rows::

    FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row dms:electrical:*: remove the row
    OPEN  slack        33 of 36 items passed
          fail setup/func/SS: -0.011531 ns, u_csc.sample[14]$_DFF_P_/QN to
          u_csc.low_product[141]$_DFF_P_/D; 7 of 35380 endpoints miss
          fail hold/func/FF: -0.004131 ns, u_csc.high_product[83]$_DFF_P_/QN to
          u_csc.low_product[88]$_DFF_P_/SI; 6 of 35379 endpoints miss
          fail hold/shift/FF: the same path
    FAIL  clocks       16 of 17 items passed
          fail pending/slew/*: nothing fails under the pending row dms:clocks:slew/*: remove the row
    PASS  ir           2 of 2 items passed

Slew, capacitance and clock-pin slew now pass, so their pending rows are
removed; the slack row now gives run 16's figures. The static drop is 1.46%
on ``VDD`` and 1.47% on ``VSS``, and the workload takes 192.4 mW at TT
(``power_mw``). Hold at TT and SS passes (run 15: -6.2 ps and -0.3 ps).
Routing, DRC (126 windows), LVS, gate-level simulation (24 of 24) and the
mutant check (the two known survivors) pass. The run ended::

    FAIL  record       18 of 21 items passed
          fail hold_slack_ns: -0.004131, recorded as -0.031168 (within 0.0182)
          fail setup_slack_ns: -0.011531, recorded as -0.03116 (within 0.0182)
          fail wire_length_um: 6.1193e+05, recorded as 6.3039e+05 (within 1.26e+04)
    SIGNOFF FAIL dms (not signed off): 25 passed; failed: clocks, electrical,
    record; open: slack

The record check compares with ``runs/signoff.csv``, which holds run 12's
figures until a sign-off with ``--record`` writes them again; this run was not
recorded, since it is not the path of ``make signoff``.

Own checks on ``build/flow_hr``: ``make check-clock-final`` fails at FF on
the port register above (32.5 ps against 30 ps) and passes at SS (insertion
323.4 ps against 339.2 ps, skew 54.3 ps, port registers 25.3 ps);
``check-vt`` passes (SLVT 11.1%, no SLVT flop); ``check-scan`` shifts 12 of
12 chains; ``check-fourstate-netlist`` passes on the final netlist.

Against run 15
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15 (no ECO)
     - Run 16 (no ECO)
   * - Setup WNS at SS (ps), endpoints missing
     - -1.9, 5
     - -11.5, 7
   * - Hold WNS at FF (ps), endpoints missing
     - -13.0, 240
     - -4.1, 6
   * - Hold at TT and SS (ps)
     - -6.2, -0.3
     - met
   * - Slew and capacitance misses at SS
     - 35, 0
     - 0, 0
   * - Clock pins over 60 ps at TT
     - 1 (65.6 ps)
     - 0
   * - SS insertion, largest (ps); skew at SS and FF (ps)
     - 323.0; 53.4, 58.0
     - 323.4; 54.3, 50.9
   * - Port registers from the mean at SS and FF (ps)
     - 15.2, 17.4
     - 25.3, 32.5
   * - Static drop, VDD and VSS
     - 1.49%, 1.47%
     - 1.46%, 1.47%
   * - Standard cells routed, area (um2)
     - 93,916, 13,848.9
     - 95,983, 13,998.4

Next
----

* The incremental ECO route on a database written without extraction
  (``d8a29a6``); if it routes clean, both ECO routes go back to routing only
  the open nets. Setup can also be repaired by swapping threshold flavors,
  which changes no footprint and needs no route (9 of the 17 gates on the
  worst path are RVT); the six hold misses need buffers.
* The port-register loop in ``cts.tcl`` runs more rounds and measures after
  the last one.
