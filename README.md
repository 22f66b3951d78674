# DMS: demosaic and joint denoise partition

DMS is the adaptive demosaic and joint denoise partition of a stereo 4K
endoscope image processor. It takes a stripe of 12-bit raw Bayer pixels on an
AXI4-Stream input and returns denoised 10-bit YCbCr on an AXI4-Stream output at
one pixel per cycle of `clk_pix` (1.1 GHz). Green is interpolated along the
smoother direction by the variance of color differences, red and blue follow by
color differences against the final green, and a programmable matrix converts
to YCbCr ahead of an edge-aware luma filter and a 3x3 chroma filter with
false-color suppression. Parameters arrive over a register port on `clk_cfg`.
The block is closed flat in ASAP7 with 24 `fakeram_256x64` line memories.

![Routed layout](doc/layout_routed.png)

The design is **not signed off**. The full sign-off run on the routed design of
the frozen RTL (run 12) passes 24 checks and fails four: slack, electrical,
clock-pin slew and IR drop, each listed with its figure in `signoff/pending`.
The timing ECO, which repaired setup and hold on that database, crashed in its
detailed routing, so the views that sign-off judged come from the routed
database without it. The kit update ECO has not started.

## RTL freeze

The RTL is frozen at commit `dd478a1`. The last changes before the freeze were
the `COMMIT_DROPPED` error flag (a review case in `doc/design_review.rst`, V3)
and packed register arrays in `csc`, `var_blend` and `data_delay`, which sign-off's
RTL comparison called for. A later RTL change needs a reason from a report, a
review finding or a failing test. The outline measured on the frozen design is a
die of 340.2 x 170.1 um (core 331.56 x 165.78 um) at 53.81% starting utilization,
given in `doc/specification.rst`.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 1 pixel a cycle inside a line | 0 stall cycles in two 1,280 x 8 stripes | bench `workload` in sign-off at `dd478a1` |
| Latency | 8 lines + 96 cycles (10,336 at a width of 1,280) | 7,735 cycles | bench `workload` in sign-off at `dd478a1` |
| Standard cells | about 50,000 (estimate), `LUMA_TAPS` 13 to 25 | 90,322 at 25 taps; 86,259 at 13 taps after synthesis | [run 1](runs/r01_synthesis_luma_taps.rst), [run 9](runs/r09_placement_rtl_freeze.rst) |
| Starting utilization | 54% in a 2:1 rectangle | 53.81%, die 340.2 x 170.1 um | [run 9](runs/r09_placement_rtl_freeze.rst), `dd478a1` |
| Line and branch coverage | 90% | 100% and 100% | sign-off at `dd478a1` |
| Mutants | 85% of 30, and 70% of 20 in control | 96.7% and 95% | sign-off's bench, coverage and mutant checks at `05e05b9` |
| SLVT share | at most 25% of cells, no SLVT flop | 11.1%, no SLVT flop | `check_vt.py` on the final netlist of [run 12](runs/r12_routed_frozen_rtl.rst) |
| clk_pix insertion delay at SS | target 300 ps, limit 350 ps | 331.0 ps (mean 294.8 ps) | `check_clock.sh` with the final parasitics, [run 12](runs/r12_routed_frozen_rtl.rst) |
| clk_pix skew at SS and FF | target 60 ps, limit 80 ps | 79.9 ps at SS, 43.3 ps at FF | same |
| Port registers against the mean | target 15 ps at SS and FF | 29.2 ps at SS, 16.5 ps at FF | same |
| Routing | no overflow, no DRC, signals on M2 to M7 | 0 overflow, 0 router violations, sign-off's routing and drc pass | [run 12](runs/r12_routed_frozen_rtl.rst) |
| Setup and hold, both modes, SS, TT and FF | no negative slack | setup -31.2 ps at SS; hold -31.2 ps at SS, -23.0 ps at FF | sign-off of [run 12](runs/r12_routed_frozen_rtl.rst), open |
| Slew and capacitance | Liberty's and the SDC's limits | 2,671 slew and 16 capacitance misses at SS | same, open |
| Clock-pin slew at TT | 60 ps | 138.7 ps | same, open |
| Static IR drop | 3% a rail | 5.40% VDD, 4.36% VSS | same, open |
| Power on the workload at TT | | 193.8 mW | same |
| Scan shift through all 12 chains | every chain shifts | 12 of 12 | `scan_shift.sh` on the final database of run 12 |
| Four-state reset | no control output unknown after reset | pass on RTL and final netlist | `four_state.sh`, run 12 |
| Kit update ECO | no banned cell, every target met | not started | |

The cell count stays about 70% above the estimate at the smallest tap count.
Nothing was added or cut to move it. Sign-off's own figures for run 12 are in
`runs/signoff.csv`, written by `signoff run --record`.

Sign-off does not trace scan chains or judge the clock-tree targets, so the
project's own scripts cover them: `scripts/scan_shift.sh` (every chain shifts a
pattern in the final netlist), `scripts/check_clock.sh` (insertion delay, skew,
port registers and the mean arrival that the port budgets assume),
`scripts/check_vt.py` (SLVT share), `scripts/four_state.sh` (no unknown control
output after reset) and `scripts/check_floorplan.py` (utilization and the 2:1
outline). Each has bad-input cases that it must fail (`make check-faults-own`,
`make check-scan-faults`, `make flow-check-faults`).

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
| `make stitch cts groute route eco final gds` | scan chains, clock trees, global and detailed routing, the timing ECO on the routed database, the final views and the GDS |
| `make signoff` | the whole rebuild to the GDS, then `signoff run signoff/dms.toml` in full and the own checks on the final layout (`scripts/run_checks.sh signoff`); it runs outside CI and takes several hours |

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
| `doc/` | the specification, the interface and the design review |
| `runs/` | the table of flow runs and a record of each run that decided something |
