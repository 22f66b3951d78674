Run 21: kit-update ECO on run 20's final database
=================================================

The kit update is taken by ECO on the block that ``make signoff`` signed off,
run 20's ``build/flow/6_final.odb``, built from an empty ``build/``. This is
the first ECO with the legalization locks of ``flow/scripts/eco_lock.tcl``
(commit ``59dddb8``), which keep the cells that the ``[frozen]`` placement of
``signoff/dms_eco.toml`` holds. ``make signoff`` started it as ``make
eco-kit eco-gds ECO_THREADS=8`` in ``build/eco``, beside the block's sign-off.

Start, on the derived extraction rules (``reports/kit_start.txt``)
------------------------------------------------------------------

The same figures as run 19 on run 18's database, since run 20 gives run 18's
layout figures::

    banned cells: 12,674 weak drivers, 1,573 three-deep AND-OR, no SLVT flop,
                  no series stack
    clk_pix SS insertion min 276.0 mean 303.3 max 330.9 ps, skew 54.9 ps
    clk_pix FF skew 52.1 ps
    setup WNS at SS -11.5 ps (TNS -51.5, 13 endpoints), hold WNS at FF +4.0 ps
    no slew or capacitance miss

Edits, repair and legalization (``reports/kit_repair.txt``, 348 s)
-----------------------------------------------------------------

::

    12,674 inverters from x1 to x2 in their own flavour
    1,573 AND-OR cells remapped into two allowed cells each
    no clock sink delayed (SS min 276.0, max 330.9 ps)
                            start    edits   repair
    setup WNS at SS (ps)    -11.5    -17.4      6.1
    hold WNS at FF (ps)       4.0     -3.4      4.0
    cells changed 15,881, nets unrouted 31,347
    cells locked in legalization 81,797, logic cells freed under wider
    cells 1, wider cells displaced 13: clkload19 clkload20 clkload21
    clkload24 clkload26 clkload27 clkload28 clkload30 clkload36 clkload37
    clkload38 clkload39 clkload41

No kept cell outside ``[frozen].except`` moved, so the stage went on to the
route. Run 19's legalization, without the locks, had moved 14 dummy loads and
the hold buffer ``hold9799``.

``[frozen]`` on the legalized database
-------------------------------------

The routes move no cell, so the placement that sign-off freezes is that of
``6_kit_repaired.odb``. ``signoff run signoff/dms_eco.toml -D
eco=build/eco_probe --only frozen --out build/signoff/eco_frozen_probe``, with
``build/eco_probe/6_final.odb`` a link to ``build/eco/6_kit_repaired.odb``
(302 s)::

    FAIL  frozen       6 of 7 items passed, 302 s
            fail pending/placement: nothing fails under the pending row
            dms_eco:frozen:placement: remove the row
            note: placement: frozen.except allows 4496 changes

Placement passes; the one failed item is the pending row that no longer
covers a miss, so the row was taken out of ``signoff/pending``. The run is a
probe on the database before its route, not the ECO's sign-off.

Route on the kept wires: first try stopped on DRT-1231
-------------------------------------------------------

The first try (``logs/eco_kit_route.first.log``, 9,159 s at 8 threads) had
32,951 nets to route. Iteration 0 read 14,751 violations and iteration 1
445. In iteration 2 the router stopped::

    [ERROR DRT-1231] Pin u_cfg_cdc.params\[269\]$_SDFF_PP0_/D does not have access point

The flop and every cell around it stand where they stood in the block, with
their masters; only a new ``OR2x2`` of a remap stands two rows above. The
flop's ``D`` net was untouched and kept its wire. The likeliest cause, not
confirmed, is that the router ripped up that kept net to mend a violation
nearby and then found no access point for the pin; the tool notes of
``signoff help closing`` describe DRT-1231 on untouched nets in ECO routes
on routed blocks. The make rule's retry unrouted the five nets of the named
flop (``route_access.tcl``) and started again at 8 threads.

That retry was stopped by hand after 8 minutes and started again at 14
threads, outside ``make`` (``/usr/bin/time openroad -threads 14`` with the
make rule's environment and ``ROUTE_RETRY_LOG``), so that the route ends
sooner; ``make signoff`` was stopped with it, after the block's part. ``make
eco-kit eco-gds ECO_THREADS=14`` then takes the ECO on from the routed
database.
