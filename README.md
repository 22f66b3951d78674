# DMS: demosaic and joint denoise partition

DMS is the adaptive demosaic and joint denoise partition of a stereo 4K
endoscope image processor. It takes a stripe of 12-bit raw Bayer pixels on an
AXI4-Stream input and returns denoised 10-bit YCbCr on an AXI4-Stream output at
one pixel per cycle of `clk_pix` (1.1 GHz). Green is interpolated along the
smoother direction by the variance of color differences, red and blue follow by
color differences against the final green, and a programmable matrix converts
to YCbCr ahead of an edge-aware luma filter and a 3x3 chroma filter with
false-color suppression. Parameters arrive over a register port on `clk_cfg`.
The block is closed flat in ASAP7 with 24 `fakeram_256x64` line memories, and
a late kit update is taken by an ECO on its final database.

<img src="doc/layout_routed.png" alt="Routed layout of run 27" width="640">

The picture is run 27's final database (`scripts/layout_picture.py`, written
by `make signoff`): the 24 macros by store, logic, flops, clock cells and the
clock routes.

**Both levels of the head of `main` are signed off.** The block is run
27's ([record](runs/r27_port_open_derate_signoff.rst)), one `make signoff`
at `bf3f8bc` of the RTL frozen at `c3dc159`, with the fakeram's setup and
hold checks scaled by 1.10 (`c8479be`) and the tree stage that hangs each
macro on a leaf of its own clock (`8ebd5ee`). Its kit-update ECO is run
28's ([record](runs/r28_kit_eco_boundary_pins.rst)), `make eco-kit
eco-gds` at `7c0b1f5` on run 27's final database.

- The block: `signoff run signoff/dms.toml -j 5 --record` gave `SIGNOFF
  PASS dms: 28 passed` (not applicable: frozen, antenna, rebuilt, levels,
  faults, record: this run writes the record), and `--release -j 5` on the
  same layout `SIGNOFF PASS dms: 29 passed` (run 27).
- The kit-update ECO: `make eco-kit-signoff ECO_THREADS=10
  ECO_SIGNOFF_ARGS=--record` gave `SIGNOFF PASS dms_eco: 29 passed` (not
  applicable: antenna, rebuilt, levels, faults, record) in run 28.
- Every own check of both levels passed: on the block `make flow-check`,
  `check-clock-final`, `check-vt`, `check-scan` (12 of 12 chains),
  `check-scan-faults`, `check-fourstate`, `check-fourstate-netlist`,
  `check-faults-own`, `views check-views` and `check-views-faults` (run
  27); on the ECO `make eco-kit` (0 banned cells), `eco-kit-clock`,
  `check-vt`, `check-scan`, `check-fourstate-netlist` and `eco-views`
  (run 28).

These layouts make release 1.2 (release notes below). Release 1.1 (commit
`49d6dd7`, run 25) holds the RTL before `c3dc159`.

## Targets and results

The table gives the block's figures from run 27 (`make signoff` at
`bf3f8bc`) and the kit-update ECO's from run 28 (`make eco-kit eco-gds`
at `7c0b1f5` on run 27's final database), each from its `signoff run ...
--record`, which wrote them to `runs/signoff.csv`, and from the own checks on
its final database. The ECO's timing is on the derived extraction rules,
with the raised wire capacitance.

| Target | Limit | Block, run 27 | Kit-update ECO, run 28 | Source |
|---|---|---|---|---|
| Throughput | 1 pixel a cycle inside a line | 0 stall cycles in two 1,280 x 8 stripes | same | sign-off's bench |
| Latency | 8 lines + 96 cycles (10,336 at a width of 1,280) | 7,735 cycles | same | sign-off's bench |
| Standard cells | about 50,000 (estimate), `LUMA_TAPS` 13 to 25 | 85,429 standard cells after synthesis at 13 taps; 94,972 placed and routed, without taps and fill | 96,615 placed and routed | [run 1](runs/r01_synthesis_luma_taps.rst), sign-off's `synth_cells`, `reports/final.txt`, `reports/eco_kit.txt` |
| Outline and starting utilization | die 340.2 x 170.1 um, 54% in a 2:1 rectangle | 53.81% | outline held (`[frozen]`) | `check_floorplan.py`, sign-off's frozen check |
| Line and branch coverage | 90% | 100% and 100% (1,025 lines, 236 branches) | same | sign-off's coverage check |
| Mutants | 85% of 30, and 70% of 20 in control | 96.7% and 95% (two survivors, listed below) | same | sign-off's mutant check |
| SLVT share | at most 25% of cells, no SLVT flop | 12.4%, no SLVT flop | 12.7%, no SLVT flop | `check_vt.py` on the final netlist |
| clk_pix insertion delay at SS | target 300 ps, limit 350 ps | **323.1 ps (target missed)**, mean 293.0 ps, inside 339.2 ps, the limit less the kit update's 10.8 ps | **331.7 ps (target missed)**, mean 300.4 ps | `check_clock.sh` with the final parasitics |
| clk_pix skew at SS and FF | target 60 ps, limit 80 ps | 53.1 ps at SS, 42.9 ps at FF | 54.8 ps at SS, 46.2 ps at FF | same |
| Port registers against the mean | limit 30 ps at every corner, target 15 ps at SS and FF | **21.7 ps at SS, 18.6 ps at FF (target missed)**, 19.0 ps at TT | **22.1 ps at SS, 19.6 ps at FF (target missed)**, 19.6 ps at TT | same |
| Clock-pin slew at TT, every register, clock gate and macro | 60 ps | at most 58.3 ps over 15,863 pins; macro clock pins at most 27.1 ps | at most 51.0 ps; macro clock pins at most 27.2 ps | same, at TT; sign-off's clocks check judges the register pins alone |
| Routing | no overflow, no DRC, signals on M2 to M7 | 0 overflow, 0 router and 0 antenna violations, 0 DRC | 0 router and 0 antenna violations, 0 DRC | sign-off's routing and drc checks |
| Setup and hold, both modes, SS, TT and FF | no negative slack | setup +0.6 ps at SS; hold +3.7 ps at FF, +10.9 ps at SS, +7.5 ps at TT | setup +0.2 ps at SS; hold +0.5 ps at FF, +4.4 ps at SS, +3.5 ps at TT | sign-off's slack check (36 of 36) |
| Slew and capacitance | Liberty's and the SDC's limits | no miss | no miss | sign-off's electrical check |
| Static IR drop | 3% a rail | 1.48% (10.3 mV, `VSS`), with the bump rule of `doc/integration.rst` | 1.48% (10.3 mV, `VSS`) | sign-off's ir check |
| Power on the workload at TT | | 192.3 mW (sign-off's `power_mw`) | 193.7 mW | sign-off's power check |
| Scan shift through all 12 chains | every chain shifts | 12 of 12 | 12 of 12 | `scan_shift.sh` on the final database |
| Four-state reset | no control output unknown after reset | pass on the RTL and on the final netlist | pass on the final netlist | `four_state.sh` |
| Timing models against the level's own timing | no figure optimistic by more than 0.5 ps | 0.00 ps at SS, FF and TT (852 figures each) | 0.00 ps at SS, FF and TT (852 figures each) | `make check-views`, `make eco-views` |
| Kit update: banned cells | 0 banned cells | | 0 of 228 banned masters in 96,624 netlist cells | `make eco-kit` (`check_banned.py`) |

The worst setup path of the block is `u_var_blend.edge_flags[0][17]` to
`u_var_blend.window_sum_u_5[14]` at SS (+0.6 ps), the blend's window sum,
whose launch clock arrives 56.7 ps after its capture clock. That of the
kit-update ECO is `u_luma_nr.work[3][20]` to `u_luma_nr.work[4][20]` at SS
(+0.2 ps), and its worst hold `u_raw_store.green_current[95]` to
`u_raw_store.address[10]` at FF (+0.5 ps). Each
run record lists the worst setup and hold path of every mode and corner,
from `scripts/worst_paths.py` on the sign-off run's reports.

Timing figures on paths into and out of the `fakeram_256x64` macros are
estimates. The kit has a typical Liberty view of the macro only, which serves
every corner. Its delay arcs (clock to `rd_out`) are derated by 10% on both
sides (`-cell_delay` 0.90 early and 1.10 late), and its setup and hold checks
on `we_in`, `ce_in`, `addr_in` and `wd_in` are scaled by 1.10 on both sides
(`-cell_check`), so each asks 55 ps in place of the view's 50 ps
(`constraints/func.sdc` and `constraints/shift.sdc`). On the block of run
27, the worst setup into a macro at SS is +9.1 ps (the falling-edge
`wdata_launch[35]` register of `u_diff_store.ring.macros[3].planes[1]` into
`wd_in[35]`), and the worst hold into a macro at SS +490.3 ps. On its
kit-update ECO (run 28) they are +7.2 ps (`wdata_launch[20]` of
`u_diff_store.ring.macros[3].planes[0]` into `wd_in[20]`) and +487.3 ps.
Both are OpenSTA runs on each sign-off's SS libraries, layout, parasitics
and `constraints/func.sdc`, with `report_checks` to every macro input.

The cell count stays about 70% above the estimate at the smallest tap count.
Nothing was added or cut to move it.

Sign-off does not trace scan chains or judge the clock-tree targets, so the
project's own scripts cover them: `scripts/scan_shift.sh` (every chain shifts a
pattern in the final netlist), `scripts/check_clock.sh` (insertion delay, skew,
port registers and the mean arrival that the port budgets assume),
`scripts/check_vt.py` (SLVT share), `scripts/four_state.sh` (no unknown control
output after reset) and `scripts/check_floorplan.py` (utilization and the 2:1
outline). Each has bad-input cases that it must fail (`make check-faults-own`,
`make check-scan-faults`, `make flow-check-faults`).

## Known misses and weaknesses

Layout items still open, with their records. The first three stand in
`signoff/pending` under keys of the project's own.

- The port registers stand up to 21.7 ps from the register mean at SS and
  18.6 ps at FF on the block (run 27), and 22.1 and 19.6 ps on its
  kit-update ECO (run 28), over the plan's 15 ps target and inside the
  30 ps limit: `u_pix_out.m_axis_tlast` and `m_axis_tuser` late on the
  leaf `clkbuf_leaf_12_clk_pix_regs`, and `u_pix_reset.rst` early at FF.
  The timing ECO did not take out the delay buffer `clock_delay_95` ahead
  of that leaf, since that would have left the leaf's registers 33.7 ps
  off and put its earliest sink ahead of the clock's earliest sink. Run 26,
  the first layout of this RTL, left the same registers 21.1 ps off;
  releases 1.0 and 1.1 met the target with the same ECO on the RTL before
  `c3dc159`, whose placement and tree differ.
- The clock tree's SS insertion is at most 323.1 ps on the block (run 27)
  and 331.7 ps on its kit-update ECO (run 28), inside the 350 ps limit and
  over the plan's 300 ps target.
- The plan kept 30 ps of setup for the kit update (design review R3). The
  block keeps +0.6 ps at SS (run 27); on the derived extraction rules it
  reads -15.3 ps at the kit update's start, and its kit-update ECO keeps
  +0.2 ps after 12 flavour swaps (run 28).
- The kit-update ECO's hold at FF is thin: +0.5 ps on the derived
  rules (run 28), where the block keeps +3.7 ps for the top's flat timing.
- An incremental detailed route on kept wires stops with DRT-1231 where a
  kept wire ends on a gcell line over a pin whose access points lie across
  that line (run 28's record). The kit-update route unroutes those nets
  first (`flow/scripts/route_boundary.tcl`); the block's timing-ECO route
  does not, since that would change the signed-off block's stage inputs.
  It keeps the make rule's retry, which routed after its DRT-1231 stop in
  run 25; in run 27 it routed on its first try.
- `make signoff` from an empty `build/` took 4 h 27 min of wall time in
  run 25 (15,996 s, a stop and restart included) on a 15-core machine,
  inside the 7 hours aimed at. Run 27's block took 8,269 s from the tree
  stage to the GDS and pictures, of which the detailed route 3,577 s and
  the timing ECO's route 1,827 s, and its sign-off 3,214 s. Run 28's
  kit-update ECO took 4,025 s from its kit stage to the GDS at 10 threads, of which its route
  3,259 s, and its sign-off 1,716 s at 10 threads.
- The detailed router sweeps the whole block in each of its first
  iterations on an incremental route. `ECO_ROUTE=window`
  (`flow/scripts/route_window.tcl`) limits the route to the box of the open
  nets, and cut the first iterations 3 to 8 times on test designs. On run
  27's timing ECO the box of the 571 open nets covered 84.1% of the die,
  and its first pass took 40 min 40 s at 4 threads, so `held` stays the
  default (run 27's record).
- The global-route stage left hold at -11.8 ps at FF after its repair in
  run 27 (5 endpoints), and the detailed route -18.0 ps, which the timing
  ECO closed with 175 hold buffers.
- Global placement does not repeat exactly across machines or thread
  counts: run 20 ended at an HPWL of 482,149.1 um and run 22 at 482,147.9 um,
  with different figures after it. Runs 24 and 25 printed 482,148.7 um and
  482,147.5 um on other machines, yet repeated run 22's global route
  (both) and every later figure (run 25) to the printed digit; whether
  their placements differ cell by cell was not checked.
- The timing models are exact at the SDC's boundary (a `BUFx4_ASAP7_75t_L`
  on every input, 10 fF on every output). Other loads and input slews, and a
  slower edge at `clk_pix` or `clk_cfg`, are not checked against the block
  (see `doc/integration.rst`). The model writer and `make check-views` take
  the block's port figures with the same script (`views_ports.tcl`); three
  SS figures were compared with `report_checks` on the block and the model
  and agreed to 0.001 ps.

The sign-off mutant draw of the bench leaves two survivors, and the bench has
one window that it cannot judge. Each is listed here with the work done on it.

- Mutant 98 (`!advance` stuck at 1 in the `drop` term of `pipe_ctrl`) cannot
  be killed from the ports. Outside a stripe, `advance` is high only in the
  cycle that takes an armed TUSER beat, and that beat is still at the FIFO
  head, so the term is false either way.
  `tests/cases/mutants/pipe_ctrl_drop.sby` proves this on `pix_in` and
  `pipe_ctrl` by k-induction with `scan_en` low (24 steps, about 2 s).
- Mutant 26 (`blocked[3]` stuck at 0 in `rb_issue` of `raw_store`) survives
  because its only effect is an extra load of macro 3's next-word register,
  which the deferred read overwrites at least a beat before that word is used.
  `tests/cases/mutants/raw_store_taint.sby` follows that load to the window
  and proves by k-induction that it never reaches a live center in the stripe
  (task `induction`, about 3 s, with asserted lemmas). The proof includes a
  `clk_pix` reset that cuts a deferred read. On the mutant whose macro 3 never
  issues its deferred read, the same proof fails (task `induction_lost`).
- With both clocks running, `COMMIT_DROPPED` for a commit open at the fall of
  `rst_pix_n` follows whether the acknowledge or the reset reached `clk_cfg`
  first. No other port shows that order, so the bench accepts either outcome in
  that window. Run `commit_pix` fixes the order by holding one clock: with
  `clk_pix` held after the copy the commit must stay unflagged, and with
  `clk_cfg` held from before the copy it must be flagged. The specification
  says nothing about stopping a clock.

## Release notes

### Release 1.2

Release 1.2 is made at commit `72edc40` by runs 27 and 28, on the RTL
frozen at `c3dc159`: the block of `make signoff` at `bf3f8bc`
([record](runs/r27_port_open_derate_signoff.rst)) and its kit-update ECO
at `7c0b1f5` ([record](runs/r28_kit_eco_boundary_pins.rst)).

- `SIGNOFF PASS dms: 28 passed` (`--record`) and `SIGNOFF PASS dms: 29
  passed` (`--release`, 2,971 s at 5 threads);
- `SIGNOFF PASS dms_eco: 29 passed` (`--record`, 1,716 s at 10 threads)
  and `SIGNOFF PASS dms_eco: 30 passed` (`--release`, 1,684 s at 10
  threads);
- its figures: setup +0.6 ps and hold +3.7 ps on the block, setup +0.2 ps
  and hold +0.5 ps on the ECO; SS insertion 323.1 ps and 331.7 ps, skew at
  most 54.8 ps, port registers at most 21.7 ps and 22.1 ps, clock-pin slew
  at TT at most 58.3 ps and 51.0 ps, 0 banned cells.

What stays open at release 1.2, each in `signoff/pending`:

- the plan's 300 ps insertion target at SS (323.1 ps on the block, 331.7 ps
  on the ECO, inside the 350 ps limit);
- the plan's 15 ps port-register target at SS and FF (21.7 and 18.6 ps on
  the block, 22.1 and 19.6 ps on the ECO, inside the 30 ps limit);
- the plan's 30 ps of setup kept for the kit update (design review R3):
  the ECO keeps +0.2 ps at SS.

The changes since release 1.1:

- The parameter copy waits while the input port holds a stripe open
  (`c3dc159`). A stripe runs whole on the set that was active when the port
  took its TUSER beat, and `s_axis_tready` stays high inside it. The bench
  run `commit_stripe` sweeps a commit across that beat and fails on the RTL
  before the change. `doc/interface.rst` and `doc/specification.rst` name
  the port's TUSER beat as the moment that decides a stripe's set.
- The fakeram's setup and hold checks are scaled by 1.10 in both modes
  (`c8479be`), so each asks 55 ps.
- The tree stage hangs each macro on a leaf of its own clock, and stops if
  a macro's clock pin does not trace to the clock port it had (`8ebd5ee`).
- The synthesis stamp no longer hashes `design.json`, so a change of the
  bench runs does not start the flow again.
- The kit-update route unroutes, before it starts, the kept nets whose
  wires end on a gcell line over one of their pins (`7b548f1`, `ebeee27`,
  `0e3668a`): such a wire made run 27's route stop twice with DRT-1231.
  `make check-route-boundary`, in CI, runs the finder on a small routed
  case and on a database without a gcell grid, which must stop it.
- The kit-update ECO splits each clock leaf with a register clock pin over
  60 ps of slew at SS, moving the far half of its sinks to a copy of the
  leaf's driver (`7c0b1f5`): with the raised capacitance four registers of
  one leaf reached 65.0 ps at TT, and 51.0 ps after the split (run 28).
- A failed retry of the timing-ECO or kit-update route prints its own error
  lines (`89de5d0`).
- CI: 18 of 18 checks passed in 1,002 s (`.ci/run` on a clean clone of
  `7c0b1f5` with an empty HOME, at nice 19 beside run 28's kit-update
  route at 10 threads) and in 1,172 s on a clean clone of `72edc40`
  beside the ECO's `--release` sign-off.

### Release 1.1

Release 1.1 is made at commit `49d6dd7` by run 25: one `make signoff` from
an empty `build/` on a new machine, stopped once 20 s into the tree stage
and started again, which took the run on from the tree stage with the five
saved databases unchanged (SHA-256). It ran every stage of both levels,
the timing ECO route's DRT-1231 retry included, both sign-offs and every
own check, in 4 h 27 min of wall time ([record](runs/r25_make_signoff_release.rst)):

- `SIGNOFF PASS dms: 28 passed` (`--record`) and `SIGNOFF PASS dms: 29
  passed` (`--release`, 2,513 s at 5 threads);
- `SIGNOFF PASS dms_eco: 29 passed` (`--record`) and `SIGNOFF PASS
  dms_eco: 30 passed` (`--release`, 1,514 s at 10 threads);
- its figures: setup +1.4 ps and hold +4.0 ps on the
  block, setup +0.1 ps and hold +2.8 ps on the ECO; SS insertion 323.3 ps
  and 331.3 ps, skew at most 55.2 ps, port registers at most 14.9 ps, the
  slowest macro clock pin 28.0 ps at TT, 0 banned cells.

What stayed open at release 1.1:

- the plan's 300 ps insertion target at SS: 323.3 ps on the block and
  331.3 ps on the ECO, inside the 350 ps limit;
- the plan's 30 ps of setup kept for the kit update (design review R3):
  the ECO keeps +0.1 ps at SS.

The plan's 15 ps port-register target at SS and FF is met on both levels
(13.1 and 13.7 ps on the block, 14.7 and 14.9 ps on the ECO).

The changes since release 1.0, with the runs that show them:

- Each macro's clock pin is driven by a BUFx6f just outside its halo, fed
  from the macro's buffer by its leaf, so the 24 macro clock pins reach at
  most 27.9 ps of slew at TT (run 22; 127.6 ps in run 21, 8 pins over
  60 ps). `scripts/check_clock.sh` now judges the TT slew of every clock
  pin, the macros included, and fails on a planted slow macro clock pin.
- The port registers meet the plan's 15 ps target at SS and FF on both
  levels: 13.1 and 13.7 ps on the block (run 22; 22.7 ps at FF in run 20)
  and 14.7 and 14.9 ps on the kit-update ECO (run 23; 27.5 ps in run 21).
- The Liberty models equal each level's own signed-off timing at every port
  and corner, with the derates, both clock-to-output arcs (a second, early
  model per corner) and the data ports' driver in. `make check-views`
  compares every port with the block and fails on an optimistic model.
- `make signoff` runs the block's sign-off beside the kit-update ECO and the
  ECO's sign-off beside the own checks, and the ECO's sign-off records its
  figures.
- CI runs sign-off's source checks, the unit benches and the flow through
  placement side by side: 17 of 17 checks passed in 633 s (wall time of
  `.ci/run` on a clean clone of `7ed54d8` with an empty HOME, at nice 19
  beside run 25's tree and global-route stages at 14 threads), inside the
  20 minutes that CI aims at; the flow through placement (543 s) is its
  longest part. On a clean clone of `94e889f` on the same machine with
  nothing else running it took 708 s, the flow through placement 614 s;
  the cause of the 75 s between the two was not traced. Earlier measures: 718 s and 778 s on a machine loaded by a
  layout run, 1,388 s on a clean clone of `ba138f6` beside the ECO's
  sign-off at 11 threads, and 1,013 s and 1,063 s before the parts ran side
  by side.
- `make signoff` times the timing ECO's routed database in a session of
  its own (`eco_report`), so that a failed report leaves the routed
  database in place; in run 25 it took 176 s.
- A failed stage leaves no output, so that a restarted make runs it again,
  and each OpenROAD session's own output is kept in a `.out` log.
- `ECO_ROUTE=window` can route an ECO inside the box of its open nets.

### Release 1.0

Release 1.0 is made at commit `7a52070`, whose `make signoff` signed off
both levels on runs 20 and 21; `signoff run --release` passed on both
configurations on the same layouts (`SIGNOFF PASS dms: 29 passed`,
`SIGNOFF PASS dms_eco: 30 passed`). Its figures are in the runs table and in
the records of runs 20 and 21. Two of its figures need a correction:

- The standard-cell count after synthesis was given as 86,283. That count
  takes in the 24 macros; sign-off's `synth_cells` is 86,259 standard cells.
  The 96,058 (run 20) and 97,662 (run 21) routed cells are standard cells
  without taps and fill; `check_banned.py` counted 97,686 netlist instances
  in run 21, the macros included.
- The clock-pin slew row (at most 47.1 ps and 50.1 ps at TT) and the note
  that no clock pin was over 60 ps at TT covered the register clock pins
  only, which sign-off's clocks check judges. The 24 macro clock pins
  reached 127.6 ps at TT and 131.9 ps at SS in run 21 (8 and 43 pins over
  60 ps), which release 1.1 fixes.

Release 1.0 differs from the last release candidate (run 12, `dd478a1` RTL)
as follows.

- The timing ECO routes only the nets it opens, on the kept wires of the
  others, and times on the route stage's SPEF instead of extracting in the
  session that writes its database: 208 nets routed with no violation, and
  the slack it repaired held after the route (setup +6.3 ps, hold +4.0 ps).
- The ECO takes a delay buffer out ahead of a leaf whose port registers land
  late on the routed clock wires: `u_pix_in.port_beat` went from 32.5 ps to
  22.7 ps from the mean at FF.
- A swap stage after the ECO's route (`eco_swap.tcl`) mends the last setup
  and hold misses by threshold-flavour swaps, which change no wire. It made
  no swap in run 18; on run 16's routed database it closed setup from
  -11.5 ps to +2.1 ps with 8 swaps.
- The kit-update ECO routes on the kept wires too and has a timing-fix pass
  on its own routed extraction, which run 19 is the first to run.
- The timing ECO's route holds the kept nets as special nets, and its own
  report reads the SPEF before the constraints (run 20, signed off).
- The kit-update ECO locks the cells that the `[frozen]` placement keeps,
  and its sign-off finds 0 changes of the frozen placement (run 21).
- The IR drop closes: bumps on 16 um pads as feeds and M8/M9 straps at half
  the pitch took the worst drop from 5.40% to 1.49% (`VDD`) and from 4.36%
  to 1.47% (`VSS`) in run 15.
- The clock tree is built against clock-wire values fitted to routed trees:
  SS insertion at most 323.4 ps (331.0 ps) and skew 54.3 ps (79.9 ps), with
  room for the kit update's measured 10.8 ps. Split clock nets are halved
  across their box, and no register clock pin is over 60 ps at TT (45 in run 12).
- Slew and capacitance are repaired with 10% in hand in the tree stage and
  again on global-route parasitics, with hold: no slew or capacitance miss is
  left (2,671 and 16 in run 12), and hold misses at FF fell from 240 endpoints
  at -13.0 ps (run 15) to 6 at -4.1 ps (run 16), which the ECO closed.
- The timing ECO repairs only where setup or hold misses, or where a port
  register is more than 15 ps from the mean.
- The outline is fixed in the floorplan script and in the locked limits.
- The kit update is derived by script (`make kit`), and its ECO
  (`make eco-kit`, `signoff/dms_eco.toml`) on the signed-off block leaves 0
  banned cells and meets every target at the raised capacitance (run 21).
- Both mutant survivors are shown unkillable from the ports by k-induction
  proofs (mutant 26 had only a bounded check before), and the bench judges a
  commit at a pixel reset with one clock held.

## RTL freeze

The RTL is frozen at commit `c3dc159`. Its last change makes the parameter
copy wait while the input port holds a stripe open (`port_open` from
`pix_in` into `pipe_ctrl`); the `commit_stripe` bench run fails on the RTL
before it. The changes before it were the `COMMIT_DROPPED` error flag (a review case in
`doc/design_review.rst`, V3) and packed register arrays in `csc`,
`var_blend` and `data_delay`, which sign-off's RTL comparison called for. A
later RTL change needs a reason from a report, a review finding or a
failing test. The outline measured on the frozen design is a
die of 340.2 x 170.1 um (core 331.56 x 165.78 um) at 53.81% starting utilization,
given in `doc/specification.rst`.

## Using the repository

The project needs the tools of an ASAP7 digital flow on the path: `signoff` (the
project's sign-off command), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3.

| Command | What it does |
|---|---|
| `make test` | the project's checks, as CI runs them: model and unit benches, lint, sign-off's lock, design, bench and mutant checks, the flow through placement with sign-off's early checks and the floorplan check, and the own checks |
| `make sim` | the testbench on the RTL, all 12 runs (`make sim RUN=workload` for one) |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/flow/` |
| `make stitch cts groute route eco eco_swap final gds` | scan chains, clock trees, global and detailed routing, the timing ECO on the routed database and its route on the kept wires, threshold-flavour swaps for the last misses, the final views and the GDS |
| `make views` | the block's hand-off views into `build/views/` (GDS, LEF abstract, Liberty at SS, FF and TT, late and early, netlist, SPEF, SDC of each mode, pin table); `make check-views` reads them back as a top would and compares every port of the models with the block's own timing |
| `make kit` | the updated kit derived from the installed one into `build/kit/` (layer RC, extraction rules, banned cells) |
| `make eco-kit` | the kit-update ECO on the block's final database into `build/eco/`, then the banned-cell count on its netlist; `make eco-kit-signoff` and `make eco-views` follow it |
| `make signoff` | the whole rebuild to the GDS at 14 threads, then `signoff run signoff/dms.toml` in full beside the kit-update ECO on the final database, then `signoff/dms_eco.toml` beside the own checks and the views of both (`scripts/run_checks.sh signoff`); it runs outside CI, and a restart takes it on from the last stage whose inputs are unchanged |

Build outputs go to `build/`, which is never committed. A stage reruns only when
the content of its inputs changes.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `dms` |
| `tb/`, `tests/` | the testbench, the project's own macro model, unit benches and test cases |
| `model/` | the bit-exact reference model in Python |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `mk/` | synthesis settings, flow scripts and make rules |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `eco/` | the kit derivation and the kit-cost measurement |
| `runs/` | the table of flow runs and a record of each run that decided something |
