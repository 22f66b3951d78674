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

The run had not ended when this record was written, so it gives no verdict
yet, and release 1.1 is not made.
