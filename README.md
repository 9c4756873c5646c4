# Riom-SpGEMM

Riom-SpGEMM is one engine of a sparse-solver accelerator. It multiplies sparse
matrices by the expand-sort-compress method: the top level fetches A elements
and B rows over one HBM3E pseudo-channel, four hardened slice partitions form
FP32 products, radix-sort them by a 24-bit row and column key and sum equal
keys, and the top writes the C entries back. It is built in ASAP7 at 1.0 GHz,
as the slice `spgemm_slice` (four instances) and the top `spgemm`, with 38
SRAM macros.

![Routed top level](doc/images/top_routed_run52.png)

The picture shows the routed top of run 52 (`runs/eighth_pass.rst`, made by
`scripts/layout_picture.py` from its final DEF): four
slices in a row along the north edge (their abstracts, with the top's power
straps over them), and the band with the staging SRAMs and the top's logic
under them. A routed slice with its two columns of four SRAMs is in
`doc/images/slice_routed_run57.png` (run 57's final DEF, by the same
script).

## Status

Run 57 is the release candidate: `make -j2 NUM_CORES=7 CRITICAL_CORES=14
SIGNOFF_ARGS=--record signoff` from a clean clone of c3659b0 with an empty
build folder. It is not finished; on this machine a whole run takes longer
than one working session, and since every stage now writes its outputs into
place only when it has finished, the same command on the same build folder
resumes it (`runs/eleventh_pass.rst`). Its slice signed off inside make
(SIGNOFF PASS, 28 checks; setup +21.0 ps at SS, hold +8.0 ps at FF, clock
skew 22.9 ps, port skew 10.5 ps), its ECO stage with no hold cell and no
routing round; a run of the sign-off command with `--release` on the same
build gave SIGNOFF PASS with 29 checks. Its top's global routing stage ended
at -78.0 ps of setup, and the top was in detailed routing when this was
written. Its verdicts will replace the figures below. c3659b0 keeps the ECO
stage's hold margin plus the measured routing loss at SRAM inputs and the
top's memory read port registers from global routing on, and balances the
top's gated branches and slice pins again on global routes; on run 56's
databases these took the slice's SRAM inputs to 34.98 ps of hold at the end
of global routing and the top's setup there from -105.7 to -36.2 ps (trials
t5s and t6c).

The slice is signed off by run 56 (`runs/tenth_pass.rst`): `make -j2
NUM_CORES=7 SIGNOFF_ARGS=--record signoff` from a clean clone of 74c2e94
with an empty build folder gave SIGNOFF PASS with 28 checks on the slice
inside make. Setup +19.3 ps at SS, hold +9.0 ps at FF, clock skew 23.6 ps
and port skew 11.2 ps at SS (run 52: 30.6 ps), since the ECO stage's clock
trim may now take SLVT cells (159 of them), die 113.112 x 299.160 um
(33,839 um2). A run of the sign-off command with `--release` on the same
build then gave SIGNOFF PASS with 29 checks, the record check among them.
Runs 54 (dd2097f) and 52 (e81cda5) signed off the slice before it.

Run 56 did not reach the top's sign-off: on this machine (15 cores at
2.0 GHz) the slice took 2 hours 55 minutes to its views, twice as long as
in run 52, and the run was stopped with the top in its detailed routing
stage, so the top has no sign-off and the project's checks did not run at
74c2e94. Run 54's top sign-off was lost when the machine of the earlier
runs was replaced.

The top is not signed off. Run 52's top, on run 52's slice, routed with no
violation; its ECO stage routed 122 hold cells in one round and left 26
memory read port registers without one, since the shortest hold cell would
have taken their setup (38 to 40 ps) under the stage's 10 ps margin.
Its sign-off inside make gave SIGNOFF OPEN with 27 checks passed (levels,
clocks, DRC, LVS, goals and IR drop among them): hold misses by 2.2 ps at
FF on those 26 registers, and signal slew at SS on 5 pins (worst 392.8 ps
against 320), each under its row in `signoff/pending`; setup +0.3 ps at SS,
clock slew 47.8 ps at TT, port skew 32.7 ps.
Run 52 is no release evidence: the top's detailed routing was killed for
memory while scratch trials ran beside it, and make was started a second
time. Figures rest on a typical-only SRAM model, so every timing and power
figure is an estimate.

The changes after run 52 have reached a routed top only in scratch
trials on run 52's databases (`runs/ninth_pass.rst`, run 55): the SRAMs'
clock leaves fed from higher tree levels (4d75974), the ECO stage's clock
trim by Vt flavours with 12 ps of hold kept at SRAM inputs (9445534), its
slew repair on the routed extraction and 6 ps of hold at port registers
(3f766f6), and SLVT for the trim (0728f90). Trial e5, the ECO stage of
0728f90 on run 52's routed top, read setup +0.8 ps and hold +5.2 ps in a
sign-off run of some checks, no pin over the slew limit, and 92.5 ps of
skew at SS and 85.5 ps at FF over both levels (run 52's slice); DRC and the
other checks were not run on it. In run 51 the skew of 141.3 ps ran from slice 2's earliest
registers (503.7 ps) to the top's staging SRAMs (645.1 ps), with a reorder
register next (638.2 ps); the latest SRAMs of both levels were clocked 72 to
96 ps after their level's median.

| Target | Measured | Run, commit | State |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS, 28 checks; setup +21.0 ps, hold +8.0 ps, die 33,839 um2 | `make signoff` (`signoff run --record`), run 57, c3659b0 | met |
| Slice sign-off, release | `--release` on run 57's build: SIGNOFF PASS, 29 checks (run 56 at 74c2e94: the same) | `signoff run --release`, run 57, c3659b0 | met |
| Top sign-off | SIGNOFF OPEN, 27 checks passed (DRC, LVS, equivalence, clocks, levels and goals among them); slack and electrical open | `make signoff` (`signoff run --record`), run 52, e81cda5 | missed, listed |
| Top setup and hold | setup +0.3 ps at SS; hold -2.2 ps at FF (26 memory read port registers, TNS -28.5 ps) | `make signoff`, run 52, e81cda5 | setup met, hold missed |
| Top signal slew, 320 ps | 5 pins over at SS, worst 392.8 ps; 1 at TT | `make signoff`, run 52, e81cda5 | missed, listed |
| Throughput, at least 1.3 products per cycle | 1.569 (1.353 with both write channels ready half the time) | `signoff run` bench, run 47 (ef42903); top bench, 04419cb | met |
| Slice size, about 26,000 cells | 72,470 cells at synthesis, 85,038 routed | `signoff run`, run 52, e81cda5 | 2.8 times the plan |
| Top own logic, about 16,000 cells | 44,053 cells at synthesis, 65,629 routed | `signoff run`, run 52, e81cda5 | 2.8 times the plan |
| Slice utilization 54% (within one point) | 53.72% | `scripts/checks/utilization.tcl`, run 52 through make at e81cda5 | met |
| Die area goals, slice 34,300 um2 and top 187,200 um2 | slice 33,839 um2; top 182,638 um2 | `signoff run` goals, run 52, e81cda5 | met |
| Channels between slices at most 12 um | 10.008 um, three channels | `scripts/checks/channels.tcl`, run 52 through make, e81cda5 | met |
| Skew over both levels within 100 ps | clk 177.5 ps at SS, 109.3 ps at FF over 62,144 register and SRAM pins (run 51: 141.3 and 107.9 ps); hclk 3.8 ps; slice means 499.1 to 561.5 ps at SS, the top's 555.5 ps | `scripts/checks/skew.sh`, run 52 through make, e81cda5 | missed, listed |
| SLVT at most 28% of cells | 0% in run 52, when SLVT was not among the flow's Vt; since 0728f90 the clock trim takes SLVT: 159 of the slice's 84,945 cells in run 56 (0.19%, from the ECO stage's swap list; the check did not run) | `scripts/checks/slvt_share.tcl`, run 52 through make, e81cda5; run 56 | met in run 52 |
| Static IR drop 1.0% slice, 2.0% top | slice 0.58% (run 56); top 1.54% with the slices' power counted (run 52) | `signoff run`, run 56, 74c2e94; run 52, e81cda5 | met |
| Flat setup and hold with extracted parasitics | setup met in both modes at SS and FF (+0.3 ps at SS), every slice port group met; hold -4.7 ps at FF in both modes on 73 memory read port registers (TNS -146.2 ps) | `scripts/checks/flat_timing.sh`, run 52 through make, e81cda5 | setup met, hold missed, listed |
| Scan shift through every chain | all 20 chains pass (slice 4 of 3,121 flops; top 20 chains of 62,195 scan flops with one lockup latch) | `scripts/scan_shift/run_levels.sh`, run 52 through make, e81cda5 | met |
| No control output unknown after reset (four-state) | 0 unknowns after each reset | `scripts/checks/reset_x.sh`, run 52 through make, e81cda5 | met |
| Equivalence, crossings, constraints, power grid, DRC, LVS, routing | pass at both levels | `signoff run`, run 52, e81cda5 | met |
| Port skew at port registers, 50 ps | slice 11.2 ps (run 56), top 32.7 ps (run 52) at SS | `signoff run`, run 56, 74c2e94; run 52, e81cda5 | met |
| Clock slew at register pins, 60 ps at TT | slice 19.2 ps (run 56), top 47.8 ps (run 52) | `signoff run`, run 56, 74c2e94; run 52, e81cda5 | met |
| Benches pass against the model | all runs of both benches pass | `signoff run` bench, run 52, e81cda5 | met |
| Coverage, 90% of lines and branches | slice 98.6% and 97.9%; top 99.4% and 98.6% | `signoff run`, run 52, e81cda5; CI | met |
| Mutants caught | both levels pass the check | `signoff run`, run 52, e81cda5 | met |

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
figures above come from run 52, where `make signoff` ran them on the
outputs of both levels' sign-off runs.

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
| `bash scripts/run_tests.sh` | The test suite that CI runs: model, unit tests, the project checks' tests, both benches through `signoff run --only lock,design,bench`, top mutants, coverage of both benches, the slice flow through global placement with its checks, the slice's floorplan and slow timing view killed and run again, and the early sign-off of both levels |
| `make place` | Synthesis, floorplan, pins, power grid, scan and placement of both levels |
| `make final` | Both levels to GDS: clock tree, global and detailed routing, ECO, extraction and streaming; the top is placed on early slice views and takes the routed slice's views from its clock tree on |
| `make slice-views` | The slice's LEF abstract and Liberty models for the top, from the routed slice |
| `make -j2 signoff` | `make final`, then `signoff run` on the slice (while the top is built) and on the top, the project's checks and the scan shift check of both levels; in run 51 at `NUM_CORES=7` the slice reached its views in 2 hours 17 minutes and the top its final stage in 4 hours 50 minutes (51 minutes of it the ECO stage's routing), in run 52 in 1 hour 25 minutes and about 4 hours 45 minutes of running (its top's routing ran twice); the top's sign-off (about 70 minutes) and the project's checks come after that, so a run took about six hours there; on the machine of run 56 (15 cores at 2.0 GHz) the slice took 2 hours 55 minutes to its views and its sign-off 37 minutes, and `CRITICAL_CORES` (73fd7e6) gives more threads to the stages that run while the other level waits (`make -j2 NUM_CORES=7 CRITICAL_CORES=14`; its gain is not measured), and the project's checks run up to that many flat sessions at once (about 5 GB each; four for flat timing); its detailed routing stages take up to 28 GB (run 52's slice), and run 52's top routing was killed for memory with trials beside it; it runs outside CI |
| `make handoff` | After `make final`, the hand-off views of both levels in `build/handoff` (merged GDS, abstracts, timing models at SS, TT and FF, netlists, SPEF, the SDC of each mode as signed off) and their read-back; `make handoff-views` runs the same scripts on a build whose stages were made at another commit (`doc/integration.rst`) |
| `python3 tests/gen_cases.py` | Regenerates the test cases from the reference model |

CI runs this suite through `.ci/run`, at the default of `JOBS=8` threads. From a clean clone of c3659b0 with an empty `HOME`, at `JOBS=4` and the lowest CPU priority beside run 57's slice stages, it passed all 21 steps in 2,486 s (41 minutes); the step that kills two stages was added at 27ef763. Measured at `JOBS=8` from a clean clone of commit 73fd7e6 with an empty `HOME`, on a 15-core machine at 2.0 GHz beside the slice's detailed routing of run 56 (7 threads), it passed all 20 steps in 1,599 s (26.7 minutes); at `JOBS=4` and the lowest CPU priority, beside run 56's slice stages (commit 550c090), in 2,030 s. On the machine of the earlier runs it took 1,330 s at `JOBS=6` (commit 9445534). The top's mutants set that time.

A stage runs again when the hash of its inputs is newer than its target. Each stage writes its database, views, reports and log into a staging folder beside its target (`build/spgemm_slice/6_final.staging`, for instance) and moves them into place once they are complete, the target last; synthesis stages its netlist, database and statistics the same way. A make command that is stopped at any point, even by SIGKILL, therefore resumes when it is run again: the stopped stage runs from the start, and its staging folder is emptied first. While a stage runs, its log in the level's `logs` folder is a link to the staged one.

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
