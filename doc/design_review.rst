Design review
=============

The plan of the block was reviewed against its requirements before design work
started, in three passes that each worked concrete cases through one kind of
failure: ordinary operation, limits and mode changes, and the timing, area and
clock budgets. The passes read the plan and recomputed its budgets from the kit
files. Nothing was simulated. Every finding below changed the plan as stated,
and each stays open until the named test or run has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A registered copy of ``m_axis_tready`` lags the port by a cycle, so a
       beat is shown again after it has transferred, and a beat is popped and
       lost when ready falls.
     - ``m_axis_tready`` drives the output register's load and the FIFO pop
       directly. It is the one port with logic behind its pin, with about
       430 ps after its 410 ps input delay.
     - Bench runs ``backpressure`` and ``toggle`` on RTL and netlists.
   * - R2
     - high
     - At a blue site ``rb_refine`` needs the final green of the diagonal red
       sites in the rows above and below. No store holds green, and their own
       blend weights need difference rows that are no longer held.
     - ``var_blend`` passes a 3x3 of blended differences weighted by the
       center's blend weight, and a neighbour's green is its raw value plus
       that difference. The reference model defines it.
     - Bit-exact comparison with the model on the ``edges`` case (edges in both
       directions, saturated areas) and every other case.
   * - R3
     - high
     - A logic budget of 760 ps a stage misses by about 60 ps once the scan
       flop's clock-to-output (78 to 94 ps at SS) and setup (24 ps) are
       counted.
     - Logic budget of about 690 ps a stage, with 30 ps of setup margin kept
       for the kit update.
     - Placed timing at SS with scan flops, clock gates, 5% derates and
       uncertainty (``runs/``).
   * - R4
     - high
     - The kit's model of ``fakeram_256x64`` ORs each write into the old word
       and starts at X, so every in-place rewrite of a line reads back wrong.
     - The project's own model with plain writes and X read data after an idle
       cycle, named under ``[[macro]]`` and used by every simulation.
     - The unit test in ``tests/unit/store`` (zeros over ones, idle-cycle X in
       a four-state run).
   * - R5
     - high
     - A ``clk_cfg`` reset during a commit clears the committed bank while the
       pixel side still sees the request, so a stripe gets a mix of two sets.
       A ``clk_pix`` reset after the copy gives a second, false acknowledge.
     - The committed bank has no reset. The pixel side copies only while its
       synchronized request is high. A commit is accepted only with request
       and synchronized acknowledge both low. Each half is cleared by the other
       domain's synchronized reset.
     - Bench run ``commit_reset``: each domain reset in each of the four
       phases, every later stripe checked against one whole set.
   * - R6
     - high
     - A commit made during the bottom drain would be copied at once, because
       the input is idle, and the last rows of the stripe would be computed
       with the new set. A TUSER inside a stripe was also a copy point.
     - A stripe is open from its opening TUSER until its last pixel has left
       ``m_axis``. The copy happens only while no stripe is open.
     - Bench runs ``commit_reset`` (commit during the drain) and ``malformed``
       (TUSER inside a stripe).
   * - R7
     - medium
     - With ``s_axis_tready`` registered, repeated one-cycle output stalls fill
       the input FIFO, so ready cannot stay high whenever ``m_axis_tready`` is
       high.
     - The rule holds with ``m_axis_tready`` held high. After ready has been
       low, ``s_axis_tready`` may stay low for up to 3 cycles after it rises.
     - The ``line_stall_cycles`` goal of the workload run; an assertion of the
       3-cycle bound in the backpressure runs.
   * - R8
     - medium
     - A reset asserted just after an edge leaves ``s_axis_tready`` or
       ``cfg_ack`` high for up to three edges, so a transfer completes into
       logic that the reset then clears. An asynchronous reset would need a
       flop without a scan twin.
     - Resets are synchronized for assertion and release by scan flops. The
       handshake outputs are reset one stage earlier, so they are low in every
       cycle of the reset and in the cycle before it.
     - Bench runs ``reset_pix`` and ``reset_cfg``: resets in mid-traffic and
       mid-transfer, an access in the first cycle after each reset ends.
   * - R9
     - medium
     - Below a width of about 25 the lagging raw read finds its rows already
       overwritten. A width of 1,281 wraps the store addresses past word 255.
     - Width 64 to 1,280 and height 8 to 4,095. A commit outside these ranges
       is refused and flagged.
     - Bench cases of width 64 and 1,280; refused commits at 63 and 1,281 in
       run ``geometry``.
   * - R10
     - medium
     - Every size of the three-stack AO and OA cells is banned by the kit
       update, so the ECO cannot resize them away, and a remap adds a gate of
       20 to 30 ps.
     - The ECO remaps them into allowed cells, its frozen set holds ports,
       pins, pin order, outline and macro placement, equivalence proves the
       function, and 30 ps of setup margin is kept.
     - The kit-update ECO run: no banned cell, every target met at the raised
       capacitance.
   * - R11
     - medium
     - sign-off holds the registers on port paths within 30 ps of the mean
       arrival, and the pixel-port registers sit at the west and east ends, the
       likeliest late sinks.
     - The clock-tree script balances the port registers to within 15 ps of
       the mean at SS and FF.
     - The clock-tree stage's port-register report and sign-off's ``clocks``
       check.
   * - L1
     - low
     - A held ``cfg_req`` is still high in its registered copy after the
       acknowledge, so a clear-on-read register could be served twice.
     - Four-phase register handshake.
     - Bench run ``registers``: back-to-back accesses and clear-on-read
       ``ERROR``.
   * - L2
     - low
     - A clock gate is transparent while the clock is low, exactly when the
       falling-edge chip-enable register changes, so a capture enable taken
       from it lands one read early.
     - The capture enable comes from a rising-edge copy of the read request.
     - Backpressure runs, with stalls in the cycle after reads, on RTL and
       netlists.
   * - L3
     - low
     - The north-west macro's clock pin at the outer end of its column is about
       287 um of route from the clock pin, near the insertion budget.
     - Bands flipped so that clock, address and enable pins face the center
       band, and read data sits at the outer end.
     - The clock-tree stage's insertion-delay report.
   * - L4
     - low
     - A2O1A1I and O2A1O1I have three transistors in series but do not start
       with AO or OA.
     - They are banned by the same stack rule.
     - The ECO's banned-cell count.
   * - L5
     - low
     - At a line change a sliding column-sum window has no earlier columns to
       slide from.
     - The first window of each line is loaded from its mirrored columns.
     - Model comparison at every line change of every bench stripe.

Review of the specification
---------------------------

The specification departs from the plan in three places: each store finds the
row roles from the positions that travel with the beats instead of pointers
from ``pipe_ctrl``, stripes are counted at the input port, and the reset and
commit outcomes are stated edge by edge. It was reviewed in the same way,
against the requirements alone, before the RTL was written. Each finding
changed the specification or the RTL as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - The input port kept accepting beats of the next stripe after the last
       pixel. They waited through the drain, so the first pixels of a
       back-to-back stripe took about 12 line periods.
     - ``pix_in`` counts the stripe at the port, and ``s_axis_tready`` is low
       from its last beat until the stripe closes.
     - Bench ``workload`` (back-to-back stripes, latency figure) and the
       drain assertion in every run.
   * - S2
     - high
     - A ``clk_cfg`` reset at the edge of the pixel-side copy could reset the
       committed bank under the copy and leave a mixed set.
     - The committed bank has no reset. An open commit is either applied whole
       or dropped.
     - Bench ``commit_cfg``: 17 resets around the copy, every stripe equal to
       one whole set.
   * - S3
     - high
     - The outcome of a ``clk_pix`` reset during a commit depended on
       sub-cycle timing, and the register side could not learn of it.
     - The pixel-side reset reaches ``clk_cfg`` through a synchronizer, the
       open commit is closed and never applied, and ``COMMIT_BUSY`` reads 1
       while the pixel domain is in reset.
     - Bench ``commit_pix`` and ``reset_pix``.
   * - S4
     - medium
     - A toggle crossing would lose two error events in consecutive pixel
       cycles, and no delay was stated.
     - A flag and acknowledge per error bit; no event is lost; each reaches
       ``ERROR`` within 12 ``clk_cfg`` cycles.
     - Bench ``malformed``; ``tests/unit/ctrl`` register bench.
   * - S5
     - medium
     - Two reads of one macro in consecutive cycles followed by a stall could
       overwrite the first read's data before a beat loaded it.
     - Read data is taken into a register per macro in the cycle that it
       arrives, and the schedule is stated.
     - ``tests/unit/store`` with five advance patterns at ten widths.
   * - S6
     - medium
     - ``m_axis_tuser`` and ``m_axis_tlast`` came from an output register
       without reset, so they were unknown until the first beat.
     - The two flags have their own register with a reset.
     - The four-state reset check (``make check-fourstate``).
   * - S7
     - medium
     - A register request in flight at a ``clk_cfg`` reset could be performed
       twice.
     - An access happens only at the edge at which ``cfg_ack`` rises, never in
       reset.
     - Bench ``reset_cfg`` (request held across a reset, served once).
   * - S8
     - medium
     - Unbounded unit latencies could push the lagging raw read past the rows
       that the ring of six holds.
     - The lag is bounded at 60 beats and is 23 in the design.
     - Specification, memory access schedule.
   * - S9
     - low
     - "Output row r leaves while input row r + 6 arrives" was false for the
       last columns of each row.
     - The latency is stated per pixel.
     - Bench ``workload`` latency figure.
   * - S10
     - low
     - The refinement uses the center's blend weight for its neighbours, not
       their own.
     - Stated, with the reason: the neighbours' weights need rows that no
       store holds.
     - Model comparison in every bench run.

Second review of the plan
-------------------------

A second reading of the plan against the requirements raised five cases. Each
was turned into a directed test or a timing constraint and run on the design.
Four held already, and one changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - high
     - A source with no gap between stripes offers the next stripe's TUSER
       beat in the cycle after the last pixel. Taken before the previous
       stripe closes, it would raise ``TUSER_IN_STRIPE`` and the rest of the
       stripe would be dropped.
     - Held already: ``pix_in`` counts the stripe at the port and masks
       ``s_axis_tready`` in the cycle after the last pixel, so no beat of the
       next stripe is taken before the close.
     - Bench ``directed`` (nine back-to-back stripes on changing sets), and
       the port beat count in every run.
   * - V2
     - high
     - With a width that is not a multiple of the packing, the lagging
       ``rb_refine`` read of the raw store shifts against the write and the
       green reads, and two accesses would meet on one macro.
     - Held already: the lagging read waits one beat for a free port and
       lands in a next-word register.
     - Bench ``directed``: widths 65 to 70 cover every remainder modulo 5
       and 6, bit-exact under backpressure. A port checker bound into the
       stores, run once beside the bench and not kept, found no double
       access.
   * - V3
     - high
     - A commit written while the pixel domain is in reset, or just after,
       would be accepted and lost.
     - Held in and after the reset: ``COMMIT_BUSY`` includes the pixel reset
       as seen on ``clk_cfg``, so such a commit is refused and flagged. The
       sweep across the fall of ``rst_pix_n`` found commits accepted in the
       synchronizer's window and dropped without a flag. ``COMMIT_DROPPED``
       (``ERROR`` bit 5) now reports every open commit that a pixel reset
       closes.
     - Bench ``directed`` (sweeps across the fall and the release of
       ``rst_pix_n``) and ``commit_pix``.
   * - V4
     - medium
     - The neighbours' trees arrive near 340 ps, later than this block's, so
       ``m_axis_tready`` has about 40 to 60 ps less setup time and the pixel
       outputs less hold time than a budget against the block's own mean
       shows.
     - ``constraints/func.sdc`` adds 60 ps at SS (46 at TT, 40 at FF) to the
       pixel input setup budgets and the pixel output hold budgets. The
       clock check holds the tree's SS mean at 280 ps or more.
     - Sign-off's timing at every corner; ``make check-clock``.
   * - V5
     - medium
     - A clk_pix reset of three cycles can miss every ``clk_cfg`` edge, so a
       waiting commit would be copied after the reset.
     - Held already: the restart flag stays set until the request has
       fallen, so no request older than the reset is copied.
     - Bench ``directed``: three-cycle pulses at six phases of ``clk_cfg``.

State
-----

The bench runs named above pass on the RTL, and sign-off's ``gatesim`` ran all
12 of them on the synthesized and the final netlist of run 27 and passed
(``make signoff`` at commit ``bf3f8bc``, ``SIGNOFF PASS``). The figures below
name their runs.

.. list-table::
   :header-rows: 1

   * - Id
     - State
   * - R1, R2, R5 to R9, L1, L2, L5, S1 to S10, V1 to V5
     - pass on the RTL and on both netlists
   * - R4
     - closed: ``tests/unit/store`` writes zeros over ones, and its four-state
       run shows unknown read data after an idle cycle
   * - R3
     - open against the kit-update margin: placed setup slack at SS was
       +11.7 ps (run 9); the routed block after its timing ECO meets setup
       at SS with +0.6 ps in run 27, but not with the 30 ps kept for the
       kit update: on the derived extraction rules the block reads
       -15.3 ps (run 27's kit-update start). Its kit-update ECO keeps
       +0.2 ps at SS after 12 flavour swaps (run 28)
   * - L4
     - closed by run 19: the ECO's netlist holds 0 of the 228 banned cells
       (``check_banned.py``), the stack rule's cells among them
   * - R10
     - closed by run 21: the kit-update ECO on run 20's database passes
       ``signoff/dms_eco.toml`` with 0 changes of the frozen ports, pins,
       outline and placement, 0 banned cells, and setup +0.4 ps at SS and
       hold +1.5 ps at FF on the derived extraction rules, after 16 flavour
       swaps mended the -15.6 ps that its route left
   * - L3
     - closed by run 15 and held in runs 27 and 28: SS insertion delay is
       at most 323.1 ps on the routed tree (limit 350 ps, 339.2 ps less the
       kit update's cost) and 331.7 ps on the kit-update ECO, skew 53.1 ps
       at SS and 42.9 ps at FF on the block, 54.8 and 46.2 ps on the ECO;
       the 300 ps target stays missed
   * - R11
     - open against the target since run 26: the port registers stand
       21.7 ps from the mean at SS, 18.6 ps at FF and 19.0 ps at TT on the
       block of run 27 and 22.1, 19.6 and 19.6 ps on its kit-update ECO
       (run 28), with ``u_pix_out.m_axis_tlast`` and ``m_axis_tuser`` late
       on one leaf and ``u_pix_reset.rst`` early at FF, inside the 30 ps
       limit; runs 22, 23 and 25 met the target on the RTL before
       ``c3dc159``
