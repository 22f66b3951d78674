Run 20: clean rebuild with the held ECO route
=============================================

Run 18, the signed-off block, was run 16's flow folder taken on from its
route stage, and its ECO route took 9,282 s for 208 nets, since the router's
first passes swept the whole block. This run rebuilt the block from an empty
``build/`` on a new machine, as ``make signoff`` does, and gave the timing
ECO a route in which the kept nets are held as special nets, so that the
router's passes have only the open nets to route.

It ran in ``build/flow`` with ``make FLOW_THREADS=14 gds``, from commit
``3e28f85`` through the route stage and from ``5efe1c5`` for the ECO and the
stages after it; no file that the stages up to the route read changed
between the two. ``make`` was stopped at the start of the ECO stage and
started again, so that it read the new ``ECO_ROUTE`` default.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cause in run 18
     - Fix
   * - ECO route
     - with every net a signal net, the router's first passes (which skip
       the nets that keep their wires) still build every region of the
       block: 70 and 67 minutes at 7 threads for 208 open nets
     - ``ECO_ROUTE=held`` (the default): ``eco_access.tcl`` runs pin access
       in a session of its own, and ``route_kept.tcl`` turns every kept
       net into a special net, one special box for each shape of its wire,
       for the route, with its wire detached and its global routes set
       aside, and gives them back afterwards; clock nets, nets with a
       spacing rule and nets with a shape within 0.5 um of a changed cell
       stay signal nets, so that the router can still move them
   * - ECO route, report
     - the stage's own timing read the constraints before the SPEF (hold
       -1.5 ps at FF where the swap stage read +4.0 ps)
     - the SPEF is read before and after the constraints

The held route was tried first on the flow scripts' test design ``gcd``
(440 cells, 30 open nets after 10 new buffers and 5 resized cells): the
route step took 8 to 9 s held against 43 to 76 s plain, every kept wire came
back identical (411 of 411 nets, compared code by code), and the router
reported no violation. The router's own pin access stops with DRT-0300 once
the kept nets are special, and with the guides of the held nets in place it
stops with DRT-0218, hence the separate pin-access session and the guides
set aside.

Figures by stage
----------------

Synthesis (216 s) and placement (972 s at 14 threads) gave the same design
as runs 15 and 16: 86,283 cells after synthesis and an HPWL of 482,149.1 um
after detailed placement (482,147.8 um in run 15, 482,148.7 um in the
clean-checkout build of ``e2a618d``).

The tree stage (1,230 s) and the global-route stage (2,185 s) read as run
16 did::

    clk_pix  SS  insertion min 263.7  mean 287.7  max 307.8  skew 44.1 ps
    clk_pix  FF  port registers, worst +20.4 ps u_pix_in.port_beat[12]
    tree stage:  setup WNS at SS +8.1 ps, hold WNS at FF +4.9 ps
    global route: no overflow, hold at FF +3.0 ps (before repair -37.7),
                  1,945 cells added

Detailed routing took 7,088 s at 14 threads (10,208 s at 8 threads in run
16), 21.1 GB, with no router or antenna violation, and read exactly run 16's
figures on the extracted routes::

    setup WNS at SS     -11.5 ps   TNS  -36.4 ps
    hold WNS at FF       -4.1 ps   TNS  -12.9 ps

The ECO stage (347 s) made run 18's edits again: it removed
``clock_delay_157`` ahead of ``clkbuf_leaf_4_clk_pix_regs`` (port registers
32.5 ps from the mean before, 20.5 ps after) and changed 106 cells, which
left 208 nets to route.

Held ECO route: pin access took 281 s. The hold made 84,282 nets special
with 1,309,760 boxes and left 13,027 clock nets and nets near the 647
changed cells as signal nets.

The route (4,356 s at 14 threads, 22.8 GB) ended clean, and the stage's own
timing, now read with the SPEF before the constraints, gives run 18's
figures within 0.1 ps::

    iteration 0: 179 violations, 31.8 min
    iteration 1:   8 violations, 32.1 min
    iteration 2:   8 violations,  1.3 min
    iteration 3:   0 violations,  0.3 min
    84,282 nets released, 0 wired while held
    setup WNS at SS +6.4 ps, hold WNS at FF +4.0 ps, hold WNS at SS +5.0 ps
    nets routed 208, router violations 0, antenna violations 0

The held nets did not shorten the sweeps. The first two passes still built
every region of the block and took 32 minutes each at 14 threads, about what
run 18's 70 and 67 minutes at 7 threads give at twice the threads, so the
run time went down with the thread count and not measurably with the hold.
A plain incremental route at 14 threads was not run beside it, so the hold's
own gain is not known. What the hold does give is a route in which the
84,282 held nets keep their wires exactly.

The swap stage (352 s) found no miss and made no swap. The final stage
(432 s) gives run 18's final figures to the tenth of a picosecond::

    clk_pix  SS  insertion min 269.1  mean 296.0  max 323.4  skew 54.3 ps
    clk_pix  FF  insertion min 173.6  mean 191.9  max 221.5  skew 48.0 ps
    clk_pix  port registers: -14.9 ps at SS, +22.7 ps at FF, +17.4 ps at TT
    setup WNS  SS +6.4   FF +170.6   TT +126.7 ps
    hold WNS   SS +5.0   FF +4.0     TT +7.2 ps
    standard cells 96,058, 14,003.9 um2 without taps and fill

So a rebuild from an empty folder repeats the signed-off layout's timing and
clock, with a placement that differs from run 16's by about 1 um of HPWL.

Sign-off
--------

``make signoff`` (``scripts/run_checks.sh signoff``) ran on this folder from
a clean checkout of commit ``2cdd283``. Its first check, ``make gds
pictures``, found every stage current by its content stamps and rebuilt
nothing, so the sign-off judges the layout built above from an empty
``build/``. The first ``make signoff`` on it, started at the end of the
rebuild, was stopped before its verdict; the one recorded here ran later
on the same machine and folder.

``signoff run signoff/dms.toml -j 6 --record --out build/signoff/dms``
(4,152 s)::

    SIGNOFF PASS dms: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

    setup slack  func SS +6.4   TT +126.7   FF +170.6 ps
    hold slack   func SS +5.0   TT +7.2     FF +4.0 ps (shift the same)
    port registers in func at most 22.3 ps from the mean (FF, limit 45.5)
    clock-pin slew at TT at most 47.1 ps (limit 60), 0 of 15,839 pins over
    IR drop 1.47% (10.3 mV), power 192.4 mW on the workload at TT
    router violations 0, DRC violations 0, 96,058 cells, 14,003.9 um2

``signoff run signoff/dms.toml --release -j 5 --out build/signoff/dms_release``
on the same folder, after ``runs/signoff.csv`` took the figures above
(commit ``abdc845``), passed the release bars as well (5,299 s)::

    SIGNOFF PASS dms: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults
    record 21 of 21 items passed

The own checks of ``make signoff`` passed on the same layout:

- ``make flow-check``: the floorplan check (25 s);
- ``make check-clock-final`` with the final SPEF, limits less the kit
  update's cost: SS insertion 269.1 / 296.0 / 323.4 ps (limit 339.2), skew
  54.3 ps at SS and 48.0 ps at FF (limit 77.7), port registers 14.9 ps at SS
  and 22.7 ps at FF from the register mean (limit 30; the 15 ps target is
  missed at FF by ``u_pix_in.port_beat``);
- ``make check-vt`` on the final netlist and database: SLVT 11.1%, no SLVT
  sequential cell among 17,877;
- ``make check-scan``: 12 of 12 chains shift; ``make check-scan-faults``:
  every damaged chain fails as it should;
- ``make check-fourstate`` and ``check-fourstate-netlist`` on the final
  netlist, ``make check-faults-own``;
- ``make views check-views`` (1,532 s): every view read back, ``0
  failure(s)``. The models' session, which drops ``set_driving_cell``, reads
  the block's own hold slack at ``s_axis_tvalid`` as -7.6 ps at SS with an
  ideal input edge; with the SDC's BUFx4 driver sign-off reads +5.0 ps.

``make signoff`` was then stopped by hand, before its kit-update ECO part:
the ECO's route had stopped on DRT-1231 and was retried at 14 threads outside
``make`` (run 21).

Second ``make signoff`` and the release runs
--------------------------------------------

``make signoff`` on a clean checkout of ``7a52070`` (10,136 s, ``18 passed, 0
failed``) found every stage of run 20 and of run 21 current and rebuilt
nothing. It ran both sign-offs and every own check of both levels:

- ``signoff run signoff/dms.toml -j 6 --record`` (4,178 s): ``SIGNOFF PASS
  dms: 28 passed``, with the same figures as above (it wrote the same rows
  to ``runs/signoff.csv``);
- ``signoff run signoff/dms_eco.toml -D eco=build/eco -j 8`` (3,594 s):
  ``SIGNOFF PASS dms_eco: 30 passed``, its record comparing 21 of 21
  figures with run 21's first sign-off;
- the block's own checks with the same figures as above (``check-clock-final``
  323.4 ps, 54.3 and 48.0 ps, port registers 14.9 ps at SS and 22.7 ps at
  FF; SLVT 11.1%; scan 12 of 12; four-state on RTL and netlist; views read
  back with ``0 failure(s)``), and the ECO's (run 21's record).

On the same folder at ``4eadc73``, which adds only a run record, ``signoff
run signoff/dms.toml --release -j 6
--out build/signoff/dms_release`` (4,515 s) gave ``SIGNOFF PASS dms: 29
passed``, the record comparing 21 of 21 figures, and the ECO's release run
gave ``SIGNOFF PASS dms_eco: 30 passed`` (run 21's record).

What is still open
------------------

- ``make signoff`` did not run from an empty folder to its end without a
  break: the block alone takes about 5 h 20 min at 14 threads to the end of
  the ECO route, and the sign-off 70 minutes more.
- The ECO route still sweeps the whole block twice, about an hour at 14
  threads for 208 nets. The sweeps are the router's own first passes over
  every region, which no setting of ``detailed_route`` in this version
  limits to the open nets.
- The port registers stand 22.7 ps from the register mean at FF, over the
  15 ps target of the plan.
