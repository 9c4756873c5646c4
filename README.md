# Riom-SpGEMM

Riom-SpGEMM is one engine of a sparse-solver accelerator. It multiplies sparse
matrices by the expand-sort-compress method: the top level fetches A elements
and B rows over one HBM3E pseudo-channel, four hardened slice partitions form
FP32 products, radix-sort them by a 24-bit row and column key and sum equal
keys, and the top writes the C entries back. It is built in ASAP7 at 1.0 GHz,
as the slice `spgemm_slice` (four instances) and the top `spgemm`, with 38
SRAM macros.

![Routed top level](doc/images/top_routed_run47.png)

The picture shows the routed top of run 47 (`runs/fifth_pass.rst`): four
slices in a row along the north edge (their abstracts, with the top's power
straps over them), and the band with the staging SRAMs and the top's logic
under them. The routed slice of the same make run (run 46), with its two
columns of four SRAMs, is in `doc/images/slice_routed_run46.png`.

## Status

`make -j2 NUM_CORES=7 signoff` ran from a clean clone with an empty build
folder (runs 46 and 47, flow of ef42903, `runs/fifth_pass.rst`). It was not
one uninterrupted call: make was started three times to take new commits;
the top's ECO stage was stopped by hand in its third incremental routing
round, its fallback session (the routed input with its Vt swaps) was run by
hand, and make was started once more; the project's checks at its end were
ended by hand and run again by hand after the slice's sign-off was repeated.
The record says where and why.

The slice is signed off: run 46 gave SIGNOFF PASS (28 checks; setup
+12.0 ps, hold +9.7 ps at the worst corner), and again on the same build
with `--record`. Die 113.688 x 299.160 um, core 111.510 x 297.000 um,
utilization 53.37%.

The top is not signed off. Run 47 is routed with no violation and streamed;
its sign-off run in `make signoff` gave SIGNOFF FAIL with 25 checks passed,
and the same run repeated alone with `--record` gave SIGNOFF OPEN with 26
passed and slack, clocks and electrical open, each under its row in
`signoff/pending`.
Setup is met at every corner (+2.5 ps at SS); hold misses by 24.4 ps at FF
(268 endpoints, worst on memory read data port inputs), clock slew at TT by
81 ps (40 pins), signal slew at SS on 44 pins. In the run inside make two
more checks failed for reasons outside the design: levels, because the
slice's run in the same make had lost a tile of its routing rule check to
the out-of-memory killer (the two runs overlapped; they no longer do), and
record, because the top's recorded figures were those of run 33. Die 496.776 x 369.360 um, channels
10.008 um. Figures rest on a typical-only SRAM model, so every timing and
power figure is an estimate.

| Target | Measured | Run, commit | State |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS, 28 checks; setup +12.0 ps, hold +9.7 ps | `make signoff` and `signoff run --record`, run 46, ef42903 | met |
| Top sign-off | SIGNOFF OPEN, 26 checks passed; slack, clocks, electrical open (in `make signoff`: FAIL, 25 passed, with levels and record failed as described above) | `signoff run --record`, run 47, ef42903 | missed, listed |
| Top setup and hold | setup +2.5 ps at SS; hold -24.4 ps at FF (268 endpoints), -11.5 ps at TT (161) | `signoff run`, run 47, ef42903 | setup met, hold missed |
| Throughput, at least 1.3 products per cycle | 1.569 (1.353 with both write channels ready half the time) | `signoff run` bench, run 47 (ef42903); top bench, 04419cb | met |
| Slice size, about 26,000 cells | 72,470 cells at synthesis, 84,721 routed | `signoff run`, run 46, ef42903 | 2.8 times the plan |
| Top own logic, about 16,000 cells | 44,053 cells at synthesis, 64,309 routed | `signoff run`, run 47, ef42903 | 2.8 times the plan |
| Slice utilization 54% | 53.37% | `scripts/checks/utilization.tcl`, run 46, ef42903 | met |
| Channels between slices at most 12 um | 10.008 um, three channels | `scripts/checks/channels.tcl`, run 47, ef42903 | met |
| Skew over both levels within 100 ps | clk 138.7 ps at SS, 112.9 ps at FF over 62,144 register pins; hclk 3.2 ps; slices within 17 ps of the top's mean | `scripts/checks/skew.sh`, runs 47 and 46, ef42903 | missed |
| SLVT at most 28% of cells | 0%, SLVT is not among the flow's Vt | `scripts/checks/slvt_share.tcl`, runs 47 and 46, ef42903 | met |
| Static IR drop 1.0% slice, 2.0% top | slice 0.74%, top 1.45% with the slices' power counted | `signoff run`, runs 46 and 47 (`--record`), ef42903 | met |
| Flat setup and hold with extracted parasitics | setup met in both modes at SS and FF (+2.5 ps at SS), every slice port group met; hold -15.6 ps at FF (TNS -1,732 ps) in both modes | `scripts/checks/flat_timing.sh`, runs 47 and 46, ef42903 | setup met, hold missed |
| Scan shift through every chain | all 20 chains pass (slice 4 of 3,121 flops; top 4 of 3,064 to 3,065 and the slices' 16) | `scripts/scan_shift/run_levels.sh`, runs 46 and 47, ef42903 | met |
| No control output unknown after reset (four-state) | 0 unknowns after each reset | `scripts/checks/reset_x.sh`, ef42903 | met |
| Equivalence, crossings, constraints, power grid, DRC, LVS, routing | pass at both levels | `signoff run`, runs 46 and 47, ef42903 | met |
| Port skew at port registers, 50 ps | slice 38.4 ps, top 26.1 ps | `signoff run`, runs 46 and 47, ef42903 | met |
| Clock slew at register pins, 60 ps at TT | slice 22.1 ps; top 141.1 ps (40 of 12,278 pins) | `signoff run`, runs 46 and 47, ef42903 | slice met, top missed |
| Benches pass against the model | all runs of both benches pass | `signoff run` bench, runs 46 and 47, ef42903 | met |
| Coverage, 90% of lines and branches | slice 98.6% and 97.9%; top passes | `signoff run`, runs 46 and 47, ef42903; CI | met |
| Mutants caught | both levels pass the check | `signoff run`, runs 46 and 47, ef42903 | met |

`LANES` sets the products formed per cycle in a slice. It is 2, as the
specification's slice forms two FP32 products per cycle; with one lane the
workload run reached only 1.018 products per cycle. The record
`runs/slice_lanes.rst` gives both counts and both figures. The top bench's
`flow` run also holds the workload to 1.3 products per cycle with the request
and write channels each ready in half of the cycles at random; that stall
level is the bench's own choice, since the specification gives none.

Open items stand in `signoff/pending`.

### RTL freeze

The RTL under `rtl/` and the SRAM models under `sim/` were frozen at commit
e142fad. One change followed: commit e462f6c sets the slice's `LANES`
default to 2, for the failing slice throughput run and the missed throughput
goal (`runs/slice_lanes.rst`). Runs 10 to 40 read the RTL of e142fad, and
runs from 41 on that of e462f6c. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded in `runs/`.

### Own checks

The sign-off command leaves some targets to the project. Their scripts stand
in `scripts/checks/` (utilization, channels, SLVT share, flat timing, skew
across both levels, four-state reset) and `scripts/scan_shift/` (scan shift
through every chain). Each has been seen to fail on a bad input, by the tests
in `tests/checks/` and `tests/scan_shift/`. Flat timing and skew read both
levels' final netlists with the parasitics of their sign-off runs; their
figures above come from runs 47 and 46, on the outputs of the top's sign-off
run within `make signoff` and the slice's run after it.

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
| `make final` | Both levels to GDS: clock tree, global and detailed routing, ECO, extraction and streaming; the top is placed on early slice views and takes the routed slice's views from its clock tree on |
| `make slice-views` | The slice's LEF abstract and Liberty models for the top, from the routed slice |
| `make -j2 signoff` | `make final`, then `signoff run` on the slice (while the top is built) and on the top, the project's checks and the scan shift check of both levels; it takes about five hours at `NUM_CORES=7` and runs outside CI |
| `make handoff` | After `make final`, the hand-off views of both levels in `build/handoff` (merged GDS, abstracts, timing models at SS, TT and FF, netlists, SPEF, the SDC of each mode as signed off) and their read-back; `make handoff-views` runs the same scripts on a build whose stages were made at another commit (`doc/integration.rst`) |
| `python3 tests/gen_cases.py` | Regenerates the test cases from the reference model |

CI runs this suite through `.ci/run` with `JOBS=4`. From a clean clone of commit 84325b2 it passed all 20 steps in 1,536 s (25.6 minutes), on a machine that other runs shared. The top's mutants set that time, on three of the four threads, while the other steps ran in turn on the fourth.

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
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and their records |
