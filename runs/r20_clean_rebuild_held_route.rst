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

What is still open
------------------

- The GDS stage was running when this record was written, and
  ``make signoff`` was set to start on this folder once it ends. No
  sign-off of this run is recorded.
- The ECO route still sweeps the whole block twice, about an hour at 14
  threads for 208 nets. The sweeps are the router's own first passes over
  every region, which no setting of ``detailed_route`` in this version
  limits to the open nets.
- The kit-update ECO's new legalization locks (``eco_lock.tcl``) have not
  run on a routed database; ``make check-eco-lock`` shows them on the
  placed one.
