# Riom-SpGEMM

Riom-SpGEMM is one engine of a sparse-solver accelerator. It multiplies sparse
matrices by the expand-sort-compress method: the top level fetches A elements
and B rows over one HBM3E pseudo-channel, four hardened slice partitions form
FP32 products, radix-sort them by a 24-bit row and column key and sum equal
keys, and the top writes the C entries back. It is built in ASAP7 at 1.0 GHz,
as the slice `spgemm_slice` (four instances) and the top `spgemm`, with 38
SRAM macros.

![Routed top level](doc/images/top_routed_run51.png)

The picture shows the routed top of run 51 (`runs/seventh_pass.rst`, made by
`scripts/layout_picture.py` from its final DEF): four
slices in a row along the north edge (their abstracts, with the top's power
straps over them), and the band with the staging SRAMs and the top's logic
under them. The routed slice of run 46, the signed-off one, with its two columns of four
SRAMs, is in `doc/images/slice_routed_run46.png`; run 51 instances its own
rebuild of the slice.

## Status

The slice is signed off: run 46 (`make -j2 NUM_CORES=7 signoff` from a clean
clone, flow of ef42903, `runs/fifth_pass.rst`) gave SIGNOFF PASS, and its
sign-off was repeated twice on the same GDS at fce29c6 with the locked die
area goal in (SIGNOFF PASS, 29 checks). Setup +12.0 ps, hold +9.7 ps, die
113.688 x 299.160 um (34,011 um2, goal 34,300), utilization 53.37%.

The top is not signed off. Run 49 (`runs/sixth_pass.rst`) rebuilt the top's
clock tree on the placement of run 47: the slices' clock pins are fed by a
spine of their own from the port, and the band's tree is delayed at its
root to the slices' registers, which cut the mean clock arrival from 701 to
562 ps at SS at the tree stage. Routed with no violation, it signs off at
SIGNOFF OPEN with 26 checks passed and slack, clocks and electrical open. Hold misses by 2.2 ps at FF on two endpoints (run 47: 24.4 ps
on 268), the clock slew by 56 ps at TT on 3 pins behind one leaf (run 47: 81
ps on 40) and the signal slew at SS on 7 pins (run 47: 44). Each stands in
`signoff/pending` with its cause. Run 49 was not one make call: make was
stopped and started again with `-o` on the slice's files, and the ECO stage
was stopped in its first routing pass and its fallback run by hand, as the
record lists, so it is no release evidence. Figures rest on a typical-only
SRAM model, so every timing and power figure is an estimate.

Run 51 (`runs/seventh_pass.rst`) is `make -j2 NUM_CORES=7 signoff` from a
clean clone of 4498ade with an empty build folder, with the top's leaves
split where their flops lie far apart, 16 ps of hold margin at the top's
global routing and the slice's floorplan sized from run 46's content. It
gave no sign-off verdict: the make call passed `--release` and `--record`
together, which the sign-off command refuses, so both sign-off runs ended at
once. The slice of run 51, whose sign-off was run by hand with `--record`, reads SIGNOFF
FAIL on port skew (63.0 ps at SS against 50), since one tree buffer stood
27 to 72 um from its loads; the slice's tree stage now moves such buffers.
Run 46 therefore stays the signed-off slice, and no release has been made.
The top of run 51 routed with no violation, and its ECO stage routed 95
hold cells in one round (51.5 minutes), which took hold at FF from -28.9 to
-2.1 ps. Its sign-off by hand with `--record` reads SIGNOFF FAIL with 25
checks passed: clock slew now passes (59.5 ps at TT, from 115.9), setup is
+5.3 ps, and hold (-2.1 ps at FF on three staging SRAM inputs) and signal
slew (one pin at 341.8 ps) stay open; the failed checks are the levels
check, which needs a slice that signs off, and the clocks check's note that
the clock slew row of run 49 no longer applies (the row is removed).

| Target | Measured | Run, commit | State |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS, 29 checks; setup +12.0 ps, hold +9.7 ps | `signoff run`, run 46, fce29c6 | met |
| Slice sign-off, rebuilt on the 54% floorplan | SIGNOFF FAIL, 27 checks passed; port skew 63.0 ps at SS against 50 (9 of 2,271 port registers); setup +3.7 ps, hold +5.1 ps, die 33,839 um2 | `signoff run --record` by hand, run 51, 4498ade | missed, listed |
| Top sign-off | SIGNOFF OPEN, 26 checks passed (DRC, LVS, equivalence, levels and goals among them); slack, clocks and electrical open | `signoff run --record`, run 49, fce29c6 | missed, listed |
| Top setup and hold | setup +0.6 ps at SS; hold -2.2 ps at FF (2 endpoints) | `signoff run`, run 49, fce29c6 | setup met, hold missed |
| Top sign-off, run 51 | SIGNOFF FAIL, 25 checks passed; setup +5.3 ps at SS, hold -2.1 ps at FF (3 endpoints), clock slew 59.5 ps at TT, one signal slew pin at 341.8 ps; levels failed on the slice of run 51 | `signoff run --record` by hand, run 51, 4498ade | missed, listed |
| Throughput, at least 1.3 products per cycle | 1.569 (1.353 with both write channels ready half the time) | `signoff run` bench, run 47 (ef42903); top bench, 04419cb | met |
| Slice size, about 26,000 cells | 72,470 cells at synthesis, 84,721 routed | `signoff run`, run 46, ef42903 | 2.8 times the plan |
| Top own logic, about 16,000 cells | 44,053 cells at synthesis, 60,389 routed | `signoff run`, run 49, fce29c6 | 2.7 times the plan |
| Slice utilization 54% (within one point) | 53.37% (run 46); 53.79% (run 51) | `scripts/checks/utilization.tcl`, run 46 at fce29c6, run 51 by hand at 501d115 | met |
| Die area goals, slice 34,300 um2 and top 187,200 um2 | slice 34,011 um2; top 183,489 um2 | `signoff run` goals, runs 46 and 49, fce29c6 | met |
| Channels between slices at most 12 um | 10.008 um, three channels | `scripts/checks/channels.tcl`, run 49, fce29c6 | met |
| Skew over both levels within 100 ps | run 51: clk 141.3 ps at SS, 107.9 ps at FF; run 49: clk 148.0 ps at SS, 110.6 ps at FF over 62,144 register pins; hclk 2.8 ps; slice means 8.6 to 28.6 ps before the top's at SS | `scripts/checks/skew.sh`, runs 49 and 46 at fce29c6; run 51 through make at 4498ade | missed |
| SLVT at most 28% of cells | 0%, SLVT is not among the flow's Vt | `scripts/checks/slvt_share.tcl`, runs 49 and 46, fce29c6 | met |
| Static IR drop 1.0% slice, 2.0% top | slice 0.74%, top 1.45% with the slices' power counted | `signoff run`, runs 46 and 49, fce29c6 | met |
| Flat setup and hold with extracted parasitics | runs 49 and 46: setup met in both modes at SS and FF (+0.6 ps at SS), every slice port group met; hold -2.2 ps at FF (TNS -3.6 ps) in both modes. Run 51: setup -9.9 ps at SS in func mode (one slice scan_out path), hold -2.1 ps at FF in both modes | `scripts/checks/flat_timing.sh`, runs 49 and 46 at fce29c6; run 51 through make at 4498ade | missed |
| Scan shift through every chain | all 20 chains pass (slice 4 of 3,121 flops; top 20 chains of 62,195 scan flops with one lockup latch) | `scripts/scan_shift/run_levels.sh`, runs 46 and 49, fce29c6 | met |
| No control output unknown after reset (four-state) | 0 unknowns after each reset | `scripts/checks/reset_x.sh`, fce29c6 | met |
| Equivalence, crossings, constraints, power grid, DRC, LVS, routing | pass at both levels | `signoff run`, runs 46 and 49, fce29c6 | met |
| Port skew at port registers, 50 ps | slice 38.4 ps (run 46), 63.0 ps (run 51); top 42.4 ps (run 49), 34.0 ps (run 51) | `signoff run`, runs 46 and 49 at fce29c6; run 51 by hand at 4498ade | met by runs 46, 49 and the top of 51; missed by the slice of run 51, listed |
| Clock slew at register pins, 60 ps at TT | slice 22.1 ps (run 46); top 115.9 ps (run 49, 3 of 12,278 pins), 59.5 ps (run 51) | `signoff run`, runs 46 and 49 at fce29c6; run 51 by hand at 4498ade | slice met; top missed in run 49, met in run 51 |
| Benches pass against the model | all runs of both benches pass | `signoff run` bench, runs 46 and 49, fce29c6 | met |
| Coverage, 90% of lines and branches | slice 98.6% and 97.9%; top passes | `signoff run`, runs 46 and 49; CI | met |
| Mutants caught | both levels pass the check | `signoff run`, runs 46 and 49, fce29c6 | met |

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
figures above come from runs 49 and 46, run by hand on the outputs of both
levels' sign-off runs at fce29c6, and from run 51, where `make signoff` ran
them on the parasitics of the sign-off runs by hand.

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
| `make -j2 signoff` | `make final`, then `signoff run` on the slice (while the top is built) and on the top, the project's checks and the scan shift check of both levels; in run 51 at `NUM_CORES=7` the slice reached its views in 2 hours 17 minutes and the top its final stage in 4 hours 50 minutes (51 minutes of it the ECO stage's routing); the top's sign-off (about 70 minutes) and the project's checks come after that, so a run takes over six hours; it runs outside CI |
| `make handoff` | After `make final`, the hand-off views of both levels in `build/handoff` (merged GDS, abstracts, timing models at SS, TT and FF, netlists, SPEF, the SDC of each mode as signed off) and their read-back; `make handoff-views` runs the same scripts on a build whose stages were made at another commit (`doc/integration.rst`) |
| `python3 tests/gen_cases.py` | Regenerates the test cases from the reference model |

CI runs this suite through `.ci/run`, at the default of `JOBS=8` threads. Measured at `JOBS=6` from a clean clone of commit 4037474, it passed all 20 steps in 1,343 s (22.4 minutes), beside the first minutes of a make run; at `JOBS=4` (commit 84325b2) it took 1,536 s. The top's mutants set that time.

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
