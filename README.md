# Riom-SpGEMM

Riom-SpGEMM is one engine of a sparse-solver accelerator. It multiplies sparse
matrices by the expand-sort-compress method: the top level fetches A elements
and B rows over one HBM3E pseudo-channel, four hardened slice partitions form
FP32 products, radix-sort them by a 24-bit row and column key and sum equal
keys, and the top writes the C entries back. It is built in ASAP7 at 1.0 GHz,
as the slice `spgemm_slice` (four instances) and the top `spgemm`, with 38
SRAM macros.

![Placed top level](doc/images/top_placed.png)

The picture shows the placed top (run 13 of `runs/runs.rst`): four slices in a
row along the north edge, and the band with the staging SRAMs and the top's
logic under them.

## Status

The RTL of both levels is complete at full size and frozen at commit e142fad
(see below). Both testbenches pass against the reference model, except the
slice's `throughput` run. The slice of run 30 is routed to GDS and has had
two whole sign-off runs, the second with `--record` (row in
`runs/signoff.csv`). The slice's second pass (run 36: SRAM gaps, a core for
25% growth, clock gate balancing, a 250 ps reset budget) is routed with no
router violation and streamed to GDS, but has had no sign-off run. The top
has scan chains, a balanced clock tree and a global route without overflow
(run 33, on slice run 30), and was routed with no router violation and
streamed to GDS at the end of this pass, missing setup and hold on the flow's
extraction; a partial sign-off run passed lock, size, placement, macros and
routing and failed structure on 32 unread inputs (listed). It has had no
whole sign-off run, no flat timing and no skew figure. Neither level is signed off. The
table gives each target against its measured figure. Figures rest on a
typical-only SRAM model, so every timing figure is an estimate.

| Target | Measured | Run, commit | State |
|---|---|---|---|
| Slice setup and hold at SS and FF, extracted, flow's own extraction | run 30: +3.5 ps setup at SS, +1.7 ps hold at FF; run 36: +2.9 ps setup, -3.0 ps hold at FF | run 30 (flow dd0e1ca); run 36 (flow 7ef9686, final stage 085bc5c) | run 30 met, run 36 hold missed |
| Slice setup and hold, sign-off | met in both modes at every corner with the 250 ps reset budget (run 30 had missed by 3.8 ps at 400 ps) | `signoff run --record`, run 30, 2d3d81e | met |
| Top setup and hold after routing | flow's extraction: -93.6 ps setup at SS (memory port inputs), -21.3 ps hold at FF; no sign-off timing | run 33 (slice run 30 views; tree 9bb176f, final 085bc5c) | missed, top not signed off |
| Throughput, at least 1.3 products per cycle | 1.018 | bench `workload`, e142fad | missed, `LANES` is 1 |
| Slice size, about 26,000 cells | 68,627 cells at synthesis, 75,854 routed | `runs/slice_lanes.rst`, run 30 | 2.6 times the plan |
| Top own logic, about 16,000 cells | 43,743 cells | flow report of run 9, 255a841 | 2.7 times the plan |
| Slice utilization 54% | run 30: 54.6%; run 36: 53.2% | run 30; run 36 (flow 7ef9686); `scripts/checks/utilization.tcl` | run 36 met |
| Channels between slices at most 12 um | 10.0 um | run 13, `scripts/checks/channels.tcl` | met |
| Skew over both levels within 100 ps | not measured in flat timing; slice alone 348 to 436 ps at SS | run 30 | open, top not routed |
| SLVT at most 28% of cells | 0%, SLVT is not among the flow's Vt | run 30 | met |
| Static IR drop 1.0% slice, 2.0% top | slice within its limit (`signoff run` check `ir` passes) | `signoff run`, run 30 | slice met, top open |
| Flat setup and hold with extracted parasitics | not run | | open, top not routed |
| Scan shift through every chain | slice: 4 chains of 3,046 and 3,047 flops pass on the final netlist | run 28, `scripts/scan_shift/scan_shift.py` | slice met, top open |
| Slice equivalence, clocks, constraints, crossings, power grid, DRC, LVS | pass; LVS failed only on a pending row that no longer applied, removed after the run | `signoff run`, run 30 | met |
| Slice routing rules | run 30: 6 M4 spacing markers at the SRAM column joints; run 36: no router violation, not signed off | `signoff run`, run 30; run 36 router (flow 7ef9686) | run 30 listed, run 36 open |
| Slice sign-off verdict | SIGNOFF FAIL: slack (a pending row no longer needed, since removed), sdc (the configuration's reset budget, since corrected); open: bench, coverage, mutants, gatesim, routing (listed) | `signoff run --record`, run 30, 2d3d81e | not signed off |
| No control output unknown after reset (four-state) | 0 unknowns | `scripts/checks/reset_x.sh`, e142fad | met |
| Benches pass against the model | all runs pass but the slice `throughput` run | bfa8b3d | slice throughput listed |
| Coverage, 90% of lines and branches | top passes (`signoff run --only coverage`); slice blocked by its throughput run | CI | top met, slice listed |
| Mutants caught, top | 25 of 30 over all modules (26 needed), control passes | `signoff run --only mutants`, bfa8b3d | listed |

`LANES` sets the products formed per cycle in a slice. It is 1, the value
whose first synthesis came nearest 26,000 cells (68,627 cells against 71,890
with two lanes). With two lanes the workload run reaches 1.569 products per
cycle. The record `runs/slice_lanes.rst` gives both counts and both figures.

Open items stand in `signoff/pending`.

### RTL freeze

The RTL under `rtl/` and the SRAM models under `sim/` are frozen at commit
e142fad, the last change to either. Every run from run 10 on read that RTL. A
later RTL change needs a reason from a report, a review or a failing test,
and is recorded in `runs/`.

### Own checks

The sign-off command leaves some targets to the project. Their scripts stand
in `scripts/checks/` (utilization, channels, SLVT share, flat timing, skew
across both levels, four-state reset) and `scripts/scan_shift/` (scan shift
through every chain). Each has been seen to fail on a bad input, by the tests
in `tests/checks/` and `tests/scan_shift/`. Flat timing and skew need both
levels' sign-off outputs and have only been run on placed netlists with
estimated parasitics, where they fail as expected, so they have not judged
the design.

## Tools

The project needs the following tools, as installed on the build machine.

| Tool | Use |
|---|---|
| `signoff` | The project's sign-off command. Only its SIGNOFF PASS signs a level off. |
| OpenROAD-flow-scripts, OpenROAD, Yosys | Synthesis and the project's own Tcl stages |
| Verilator, Icarus Verilog | Testbenches and unit tests |
| Python 3 with pytest | Reference model and case generator |
| KLayout | GDS streaming and layout pictures |

## Use

| Command | What it does |
|---|---|
| `bash scripts/run_tests.sh` | The test suite that CI runs: model, unit tests, the project checks' tests, both benches through `signoff run --only lock,design,bench`, top mutants, coverage of both benches, the slice flow through global placement with its checks, and the early sign-off of both levels |
| `make place` | Synthesis, floorplan, pins, power grid, scan and placement of both levels |
| `make final` | Both levels to GDS: clock tree, global and detailed routing, ECO, extraction and streaming; the top routes on early slice views and takes the routed slice's views from its ECO on |
| `make slice-views` | The slice's LEF abstract and Liberty models for the top, from the routed slice |
| `make signoff` | `make final`, then `signoff run` on the slice and the top, the project's checks and the scan shift check of both levels; it takes hours and runs outside CI |
| `python3 tests/gen_cases.py` | Regenerates the test cases from the reference model |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the slice, the top and the common wrappers |
| `sim/` | Behavioural SRAM models |
| `tb/` | The top and slice testbenches |
| `model/` | Bit-exact reference model |
| `tests/` | Case generator, generated cases and unit tests |
| `constraints/` | SDC by level and mode |
| `flow/`, `Makefile` | Synthesis settings and the implementation stages |
| `signoff/`, `designs/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface and design review |
| `runs/` | Table of runs and their records |
