Run 17: kit-update ECO on run 15's routed database
==================================================

The kit-update ECO (``make eco-kit``) has to run on the block's signed-off
database, which does not exist yet. This run took the best routed database
there is, run 15's without its timing ECO (``build/flow_r/6_final.odb``), to
find out whether the ECO's stages finish and what they leave. It ran with
``make ECO_DIR=build/eco_r ECO_FROM=build/flow_r/6_final.odb ECO_THREADS=4``
up to ``6_kit_repaired.odb``, then with ``ECO_THREADS=7`` for the route, the
final stage and the GDS, at commit ``6a432a7``. It is a trial: its figures
are not the ECO's sign-off.

Edits and repair
----------------

``eco_kit_start.tcl`` timed the database with the derived extraction rules
(M1 to M7 capacitance 12% up). ``eco_kit.tcl`` then took 457 s and changed
17,729 cells, leaving 33,672 nets without wires
(``reports/kit_repair.txt``)::

    11602 x INVx1_ASAP7_75t_R  -> INVx2_ASAP7_75t_R
      942 x INVx1_ASAP7_75t_SL -> INVx2_ASAP7_75t_SL
      130 x INVx1_ASAP7_75t_L  -> INVx2_ASAP7_75t_L
      517 x AO32x1_ASAP7_75t_R -> AND3x1_ASAP7_75t_R + AO21x1_ASAP7_75t_R
      401 x AO221x1_ASAP7_75t_SL -> AO22x1_ASAP7_75t_SL + OR2x2_ASAP7_75t_SL
      ... 14 more remaps, 1,573 and-or cells in all
    clk_pix sinks delayed 0
                            start    edits   repair
    setup WNS at SS (ps)    -24.7    -24.7      5.1
    hold WNS at FF (ps)     -14.0    -14.0      4.0

The repair added 11 slew buffers, resized 40 cells (36 of them to another
threshold flavor) and added 958 hold buffers. No clock sink needed a delay.

Routing
-------

``eco_kit_route.tcl``, with every signal wire destroyed first (``6a432a7``),
routed 97,631 nets on the kept global routes in 10,780 s at 7 threads:
0 violations, 0 antenna violations, 0 nets left open
(``reports/kit_route.txt``). The stage routes the whole block because the
block's timing ECO route had failed on its incremental route (run 16's
record). That failure most likely came from extraction in the timing ECO's
own session, which ``eco_kit.tcl`` does not do (it reads the start stage's
SPEF), so the kit ECO's incremental route was never tried and may work.

Before and after
----------------

``eco_kit_final.tcl`` (481 s) extracted the routes with the derived rules
(``reports/eco_kit.txt``). The start column is run 15's database timed with
the derived rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start
     - After the ECO
   * - Banned and-or cells (3 deep)
     - 1,573
     - 0
   * - Banned weak drivers (x1 and smaller)
     - 12,674
     - 0
   * - Banned SLVT sequential cells, series stacks
     - 0, 0
     - 0, 0
   * - Cells, cell area (um2)
     - 93,916, 13,848.9
     - 96,460, 14,204.8
   * - ``clk_pix`` insertion at SS, min/mean/max (ps)
     - 276.3 / 299.4 / 329.9
     - 276.8 / 299.6 / 336.3
   * - Skew at SS and FF (ps)
     - 53.6, 61.4
     - 59.4, 59.1
   * - Register clock pins over 60 ps at TT, largest (macro clock pins
       included)
     - 10, 131.6 ps
     - 9, 129.8 ps
   * - Setup WNS and TNS at SS (ps)
     - -24.7, -132.7
     - -16.2, -68.5
   * - Hold WNS and TNS at FF (ps)
     - -14.0, -744.4
     - -7.4, -38.9
   * - Endpoints missing setup, hold
     - 13, 256
     - 15, 18
   * - Slew and capacitance misses
     - 60, 0
     - 0, 0

``check_banned.py`` on the final netlist: 96,484 cells, 0 banned
(``PASS no banned cell``). ``make eco-kit-clock`` with the ECO's
parasitics passes: SS insertion at most 336.3 ps (limit 350), skew 59.4 ps
at SS and 59.1 ps at FF (limit 80), port registers within 16.5 ps at SS and
17.1 ps at FF (limit 30, target 15). ``make check-vt`` on the ECO's netlist
passes: SLVT share 11.6%, no SLVT sequential cell. The GDS was written
(``make eco-gds``).

What it shows
-------------

The ECO's edits, its banned-cell count and its clock tree work, and the
full route is clean. Timing is not met: the route moved setup from +5.1 ps
to -16.2 ps and hold from +4.0 ps to -7.4 ps, because every net was routed
again. A repair before a full route cannot hold its margins through it; the
repair has to come after it, with a route that leaves the untouched nets in
place.

Not run
-------

The ECO's sign-off (``make eco-kit-signoff``), its scan and four-state
checks and its views did not run on this trial.
