Run 19: kit-update ECO on run 18's final database
==================================================

The kit update is taken by ECO on the block's signed-off database, run 18's
``build/flow_h2/6_final.odb``. This run is the first on that database and the
first with the ECO's route on the kept wires and its timing-fix pass
(commit ``c8bc870``). It ran as ``make ECO_DIR=build/eco_h2
ECO_FROM=build/flow_h2/6_final.odb ECO_THREADS=8 eco-kit eco-gds``, beside
the block's sign-off at 7 threads.

Start, on the derived extraction rules (``reports/kit_start.txt``, 362 s)
-------------------------------------------------------------------------

The same database that signs off with setup +6.3 ps at SS reads::

    banned cells: 12,674 weak drivers, 1,573 three-deep AND-OR, no SLVT flop,
                  no series stack
    clk_pix SS insertion min 276.0 mean 303.3 max 330.9 ps, skew 54.9 ps
    clk_pix FF skew 52.1 ps
    setup WNS at SS -11.5 ps (TNS -49.1, 13 endpoints), hold WNS at FF +4.0 ps
    no slew or capacitance miss

So the kit update costs this block 17.8 ps of setup at SS and 7.5 ps of SS
insertion, inside the 10.8 ps measured on run 12 by ``make kit-cost``.

Edits and repair (``reports/kit_repair.txt``, 434 s)
----------------------------------------------------

::

    12,674 inverters from x1 to x2 in their own flavour
    1,573 AND-OR cells remapped into two allowed cells each
    no clock sink delayed (SS min 276.0, max 330.9 ps)
                            start    edits   repair
    setup WNS at SS (ps)    -11.5    -15.3      5.2
    hold WNS at FF (ps)       4.0     -3.4      4.0
    cells changed 15,874, nets unrouted 31,333

Route on the kept wires
-----------------------

The route of the 31,333 open nets started at 07:58 at 8 threads. Its first
iteration ended after about 80 minutes with 14,716 violations, against 176
for the block's ECO in run 18, since a sixth of the block's cells moved or
changed. The route had not finished when this record was written, so its
violations, timing and the fix pass are not known yet.
