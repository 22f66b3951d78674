Run 24: make signoff from an empty folder, stopped and restarted
================================================================

This run is ``make signoff`` from an empty ``build/`` at commit
``1549b0b``, in a clone of its own, to make release 1.1 from one run. It was
stopped once mid-way, on purpose, to show that a restart takes the run on
from the last saved stage.

It started at 18:04 UTC. The first stages took, at 14 threads::

    flow: synth took 140.26 s
    flow: floorplan took 9.91 s
    flow: scan took 2.82 s
    flow: pdn took 127.92 s
    flow: place took 656.10 s
    flow: stitch took 34.50 s

Placement ended at an HPWL of 482,148.7 um after detailed placement, against
482,147.9 um in run 22 on the same machine, commit contents and thread
count, so this run will not repeat run 22's layout to the picosecond.

At 18:21, 21 s into the tree stage, the run was stopped with SIGTERM to its
process group; make reported ``build/flow/6_cts.odb Terminated`` and left no
tree database. ``make signoff`` was started again at 18:22. It printed no
``inputs of ... changed`` line for synthesis, floorplan, scan, grid,
placement or scan stitching, ran none of them, and began with ``flow: cts
started``. The placed and stitched databases kept their SHA-256 across the
stop and the restart (``sha256sum -c`` on ``5_place.odb`` and
``6_stitch.odb``: OK).

The run was then started again from the tree stage at the same commit, on
the same machine, and reported at 14 threads::

    flow: cts took 409.54 s
    flow: groute took 1057.64 s

The tree stage held hold at FF at +5.0 ps (-51.1 ps before its repair).
Global route ended with no overflow, setup at SS -35.1 ps (TNS -1,650.1 ps)
and hold at FF -8.9 ps (TNS -54.6 ps, -44.7 ps before repair) with 2,035
cells added: the same figures as run 22's global route.

The run was then stopped a second time, 16 s into the detailed route, with
SIGTERM to its process group; make reported ``6_route.odb Terminated``.
The clone was moved to ``49d6dd7``, whose change from ``1549b0b`` is the
timing ECO's route and report steps (``flow/scripts/eco_route.tcl``,
``flow/scripts/eco_report.tcl``, ``mk/backend.mk``) and documents; none of
them is an input of a stage up to the detailed route. ``make signoff`` was
started again at about 19:15 and printed no ``inputs of ... changed`` line,
and began with ``flow: route started``.

The machine was shut down while that run was still going. Its build folder
and its logs went with the machine, so run 24 ended with no verdict, and no
figure after global route is known from it. Run 25 is the same ``make
signoff`` at ``49d6dd7`` from an empty ``build/`` on a new machine.

