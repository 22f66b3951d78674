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

![Placed layout](doc/layout_placed.png)

The design is **not signed off**. The RTL passes its testbench, coverage and
mutant checks, and the flow places the whole design on its floorplan with setup
timing met at the slow corner. The scan chains and clock trees have scripts
but no accepted run yet, and routing, the full sign-off run and the kit update
ECO are still open.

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
| Throughput | 1 pixel a cycle inside a line | 0 stall cycles in two 1,280 x 8 stripes | bench `workload`, `eec627d` |
| Latency | 8 lines + 96 cycles (10,336 at a width of 1,280) | 7,735 cycles | bench `workload`, `eec627d` |
| Standard cells | about 50,000 (estimate), `LUMA_TAPS` 13 to 25 | 90,322 at 25 taps; 85,165 at 13 taps | [run 1](runs/r01_synthesis_luma_taps.rst), [run 7](runs/r07_placement_area_script.rst) |
| Starting utilization | 54% in a 2:1 rectangle | 53.65%, die 340.2 x 170.1 um | [run 7](runs/r07_placement_area_script.rst), `b93aba0` |
| Placed setup slack at SS, ideal clocks | trial: no worse than -45 ps | +12.0 ps, TNS 0 | [run 7](runs/r07_placement_area_script.rst), `b93aba0` |
| SLVT share | at most 25% of cells, no SLVT flop | 11.8%, no SLVT flop | `make check-vt` on run 7 |
| Line and branch coverage | 90% | 100% and 100% | `signoff --only coverage`, `102302a` |
| Mutants | 26 of 30, and 14 of 20 in control | passed | `signoff --only mutants`, `102302a` |
| clk_pix insertion and skew at SS | 350 ps and 80 ps | not measured on an accepted tree yet | |
| Setup and hold at SS and FF, routed | no negative slack | not measured yet | |
| Static IR drop | 3% a rail | not measured yet | |
| Kit update ECO | no banned cell, every target met | not started | |

The cell count stays about 70% above the estimate at the smallest tap count.
Nothing was added or cut to move it.

## Using the repository

The project needs the tools of an ASAP7 digital flow on the path: `signoff` (the
project's sign-off command), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3.

| Command | What it does |
|---|---|
| `make test` | the project's checks, as CI runs them: model and unit benches, lint, sign-off's lock, design, bench and mutant checks, the flow through placement with sign-off's early checks and the floorplan check, and the own checks |
| `make sim` | the testbench on the RTL, all 11 runs (`make sim RUN=workload` for one) |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/flow/` |
| `make stitch cts route final gds` | scan chains, clock trees, routing and the GDS (in progress) |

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
