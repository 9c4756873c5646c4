# Riom-SpGEMM

Riom-SpGEMM is one engine of a sparse-solver accelerator. It multiplies sparse
matrices by the expand-sort-compress method. The top level fetches A elements
and B rows over one HBM3E pseudo-channel and broadcasts them to four hardened
slices. Each slice forms two FP32 products per cycle, radix-sorts them by a
24-bit row and column key and sums equal keys, and the top packs the C
entries onto the write channel. The block is built in ASAP7 at 1.0 GHz as the
slice `spgemm_slice` (four instances) and the top `spgemm`, with 38 SRAM
macros.

![Routed top level by unit](doc/images/top_units_run57.png)

The picture is the routed top of run 57, its cells coloured by unit
(`scripts/unit_picture.py` on the final DEF). Read data enters at the
memory ports along the south edge, fetch and reorder stage it in the six
SRAMs, and the broadcaster's repeaters carry it up to the slice pins. The
slices' C words come down to the gather unit in the east half, which drives
the write channel on the south edge. The AHB-Lite host interface sits at
the west edge. A routed slice is in `doc/images/slice_routed_run57.png`.

## State of the design

The RTL and constraints changed after run 57, the release candidate. The
AHB-Lite slave now keeps an access that starts in the first `hclk` cycles
after `hresetn` rises and serves it once it has left reset (64faa32). The
fetch unit issues one pointer request after every two B requests into a
12-beat pointer buffer, so a full panel loads in 349 cycles at a read
latency of 30 where it took 528 (3bd4cac, ba9a475, 5e7c345). Shift mode
now times the paths from `scan_en` at the tester's 40% share (a2f0c3f,
e0bd1fb). Both benches
and every unit test pass on this RTL (`runs/twelfth_pass.rst`).

Run 59 laid this RTL out with `make -j2 NUM_CORES=7 CRITICAL_CORES=14
SIGNOFF_ARGS=--record signoff` from a clean clone with an empty build
folder. Its slice gave SIGNOFF PASS with 28 checks inside make and 29 with
`--release`, with run 57's figures and the paths from `scan_en` timed in
shift mode (setup +2,123.9 ps at SS, hold +26.6 ps at FF). Its top stopped
in the global routing stage, where the incremental route after the clock
balancing ended congested in the south band, at the clock nets of the
pointer buffer's sixteen gates. Run 60 put the buffer's entries on the
free clock (ba9a475), and its top's first global route overflowed below
slice 1. A trial with twelve entries routed globally without overflow, so
the buffer now holds 12 beats (5e7c345) and still loads a full panel in 349
cycles. That trial's global routing stage then ended with setup -185.8 ps
at SS, on the scan enable's path into slice 3, whose tree and the slice's
own do not fit in the 5,970 ps that the tester's share leaves. No layout of
the current RTL has reached detailed routing at the top, none is signed off
there, and release 1.0 is not tagged.

The last signed-off layout is that of the RTL before these changes
(e462f6c). Run 57 built it from a clean clone of c3659b0, and its slice
gave SIGNOFF PASS with 28 checks inside make and 29 with `--release`. Its
top failed only `macros`, because the top's database held the slice master
of the early abstract, which lacks the SLVT implant obstructions. Run 58,
the same `make signoff` at 01988ae on a copy of run 57's build, ran only
the new `5_4_master` stage and the top's final stage, and its top gave
SIGNOFF PASS with 29 checks. One project check missed there: flat timing
read setup -0.4 ps at SS on three memory read inputs. The top's
`--release` run was not completed.

The table below gives the figures of runs 57 and 58, on the RTL of
e462f6c, except for the rows marked as measured on the current RTL.

| Target | Measured | Run, commit | State |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS, 28 checks inside make; 29 with `--release` | run 57, c3659b0 | met |
| Top sign-off | SIGNOFF PASS, 29 checks inside make (run 57 at c3659b0: SIGNOFF FAIL on `macros` alone); `--release` not completed | run 58, 01988ae | met inside make |
| Setup at SS, hold at SS and FF | slice +21.0 ps, +25.6 ps, +8.0 ps; top +0.1 ps, +20.6 ps, +7.6 ps | `signoff run`, run 57, c3659b0 | met |
| Memory, AHB-Lite, interrupt and scan port budgets | every port budget met in the top's slack check | `signoff run`, run 57, c3659b0 | met |
| Throughput, at least 1.3 products per cycle | 1.569 (1.439 over the whole run) | top bench in `signoff run`, run 57, c3659b0; the same on the current RTL | met |
| Panel load, about 320 cycles plus the read latency | 349 cycles at latency 30, 419 at 100, in request order (528 and 598 on e462f6c) | top bench `panel`, current RTL | met on the RTL |
| An access in the first cycle after each reset ends | reads and writes started in each of the first four `hclk` cycles after `hresetn` rises are done, and IDLE and BUSY get no wait state | top bench `fabric_reset`, host interface unit test, current RTL | met on the RTL |
| Scan enable within 40% of the shift period | slice: setup +2,123.9 ps at SS, hold +26.6 ps at FF over its 12,484 registers; top: -185.8 ps into slice 3 at the global routes of a trial on 5e7c345 | slice sign-off of run 59, 8ea69c7, and an own session on its databases; trial e1 in `runs/twelfth_pass.rst` | met at the slice, missed at the top's global routes |
| Slice utilization 54% within one point | 53.77% | `scripts/checks/utilization.tcl`, run 57, c3659b0 | met |
| Channels between slices at most 12 um | 10.008 um, three channels | `scripts/checks/channels.tcl`, run 57, c3659b0 | met |
| SLVT at most 28% of cells | slice 0.22%, top 0.54%, both levels 0.27% | `scripts/checks/slvt_share.tcl`, run 57, c3659b0 | met |
| Skew across both levels within 100 ps | clk 84.6 ps at SS and 91.9 ps at FF over 62,144 register and SRAM clock pins, hclk 3.3 ps | `scripts/checks/skew.sh`, run 57, c3659b0 | met |
| Static IR drop 3% per rail (slice 1.0%, top 2.0%) | slice 0.58%, top 1.60% with the slices' power counted | `signoff run`, run 57, c3659b0 | met |
| Flat setup and hold with both levels' parasitics | setup -0.4 ps at SS in func on three memory read inputs (TNS -2.1 ps); hold +7.6 ps at FF in both modes; every slice port group met | `scripts/checks/flat_timing.sh`, run 57, c3659b0 | setup missed, listed |
| Scan shift through every chain | all 20 chains pass (the slice's 4 of 3,121 flops; the top's 20 of 62,195 scan flops with one lockup latch) | `scripts/scan_shift/run_levels.sh`, run 57, c3659b0 | met |
| No control output unknown after reset | 0 of 200 `clk` and 0 of 104 `hclk` samples | `scripts/checks/reset_x.sh`, run 57, c3659b0 | met |
| Port skew at port registers, 50 ps | slice 10.5 ps, top 19.2 ps | `signoff run`, run 57, c3659b0 | met |
| Clock slew at register pins, 60 ps at TT | slice 19.2 ps, top 48.5 ps | `signoff run`, run 57, c3659b0 | met |
| DRC, LVS, equivalence, crossings, routing, power grid | pass at both levels, 0 DRC violations | `signoff run`, run 57, c3659b0 | met |
| Die area goals, slice 34,300 um2 and top 187,200 um2 | slice 33,839 um2, top 182,638 um2 | `signoff run` goals, run 57, c3659b0 | met |
| Coverage, 90% of lines and branches | slice 98.6% and 97.9%, top 99.4% and 98.6% | `signoff run`, run 57, c3659b0 | met |
| Mutants caught | slice 90% (85% of control mutants), top 86.7% (80%); top on the current RTL 90% (75%) | `signoff run`, run 57, c3659b0; the test suite's `--only mutants` at d1f054e | met |
| Slice size, about 26,000 cells | 72,470 at synthesis, 85,260 routed | `signoff run`, run 57, c3659b0 | 2.8 times the plan at synthesis |
| Top own logic, about 16,000 cells | 44,053 at synthesis, 66,812 routed | `signoff run`, run 57, c3659b0 | 2.8 times the plan at synthesis |

Every timing, power and IR-drop figure rests on a typical-only SRAM model
and is an estimate, and the top's own figures read the slices through their
abstract and timing models. Open items stand in `signoff/pending` with their
figures and causes. `runs/runs.rst` lists the runs, and each has a record in
`runs/` (run 57 in `runs/eleventh_pass.rst`, its flat timing in
`runs/flat_timing_run57.rst`, and the changes since with run 59 in
`runs/twelfth_pass.rst`). The integration notes are in
`doc/integration.rst`.

## Build

| Command | What it does |
|---|---|
| `bash scripts/run_tests.sh` | The suite that CI runs: reference model, unit tests, the project checks' tests, both benches through `signoff run --only lock,design,bench`, top mutants, coverage, the slice flow through global placement with its checks, the stage kill test and the early sign-off of both levels |
| `make place` | Synthesis, floorplan, pins, power grid, scan and placement of both levels |
| `make final` | Both levels to GDS through clock tree, global and detailed routing, ECO, extraction and streaming |
| `make -j2 NUM_CORES=7 CRITICAL_CORES=14 SIGNOFF_ARGS=--record signoff` | `make final`, `signoff run` on each level, the project checks and the scan shift simulation |
| `make handoff` | The hand-off views of both levels in `build/handoff`, each read back by the tool that consumes it |
| `python3 tests/gen_cases.py` | Regenerates the test cases from the reference model |

Run 57's `make signoff` ran 4 hours on its first start and 6 hours 37
minutes on its second, on 15 cores at 2.0 GHz: the slice took 2 hours 35
minutes to its views, the top's detailed routing 2 hours 34 minutes at 7
threads, its ECO stage 1 hour 37 minutes (83 minutes of it one routing
round), and its sign-off 1 hour 44 minutes, most of it DRC. The project
checks took about 25 minutes. `make handoff` then took 27 minutes. The
detailed routing stages peak at 29 GB (the slice's at 14 threads). CI's run
of the test suite took 1,614 s at the last landing. At `JOBS=4` and the
lowest CPU priority beside run 59 it passed all 21 steps in 1,398 s at
eca5524, with the slice flow's stages already built. On the new machine of
run 59 the slice took 1 hour 14 minutes from synthesis to its views.

Each stage writes its outputs into a staging folder and moves them into
place when it has finished, its target last, and runs again when the hash
of its inputs changes. A make command that is stopped at any point, even by
SIGKILL, resumes when it is started again on the same build folder.

## Tools

The project needs the following tools, as installed on the build machine.

| Tool | Use |
|---|---|
| `signoff` | The project's sign-off command. Only its SIGNOFF PASS signs a level off. |
| OpenROAD-flow-scripts, OpenROAD, Yosys | Synthesis and the project's own Tcl stages |
| Verilator, Icarus Verilog | Testbenches, unit tests, the scan shift and four-state reset simulations |
| Python 3 with pytest | Reference model and case generator |
| KLayout | GDS streaming, GDS read-back and layout pictures |

## Own checks

The sign-off command leaves some targets to the project. Their scripts stand
in `scripts/checks/` (utilization, channels, SLVT share, flat timing and skew
across both levels, four-state reset) and `scripts/scan_shift/` (scan shift
through every chain), and `make signoff` runs them after both levels' sign-off.
Each has been seen to fail on a bad input, by the tests in `tests/checks/`
and `tests/scan_shift/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the slice, the top and the common wrappers |
| `sim/` | Behavioural SRAM models |
| `tb/` | The top and slice testbenches |
| `model/` | Bit-exact reference model |
| `tests/` | Case generator, generated cases and unit tests |
| `constraints/` | SDC by level and mode |
| `flow/`, `Makefile` | Synthesis settings, the implementation stages and the hand-off scripts |
| `signoff/`, `designs/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs and their records |
