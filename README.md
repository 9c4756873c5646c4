# Riom-SpGEMM

Riom-SpGEMM is one engine of a sparse-solver accelerator. It multiplies sparse
matrices by the expand-sort-compress method. The top level fetches A elements
and B rows over one HBM3E pseudo-channel and broadcasts them to four hardened
slices. Each slice forms two FP32 products per cycle, radix-sorts them by a
24-bit row and column key and sums equal keys, and the top packs the C
entries onto the write channel. The block is built in ASAP7 at 1.0 GHz as the
slice `spgemm_slice` (four instances) and the top `spgemm`, with 38 SRAM
macros.

![Routed top level by unit](doc/images/top_units_run62.png)

The picture is the routed top of run 62, its cells coloured by unit
(`scripts/unit_picture.py` on the final DEF). Read data enters at the
memory ports along the south edge, fetch and reorder stage it in the six
SRAMs, and the broadcaster's repeaters carry it up to the slice pins. The
slices' C words come down to the gather unit in the east half, which drives
the write channel on the south edge. The AHB-Lite host interface sits at
the west edge. A routed slice is in `doc/images/slice_routed_run57.png`.

## State of the design

Both levels are signed off on the current RTL. Run 62, `make -j2
NUM_CORES=7 CRITICAL_CORES=14 SIGNOFF_ARGS=--record signoff` from a clean
clone of d45770d (fast-forwarded to d0a09e0 during the top's detailed
routing) on a copy of run 61's build, gave SIGNOFF PASS for the slice with
28 checks and for the top with 29, and every project check and the scan
shift of all 20 chains passed (`runs/thirteenth_pass.rst`). On run 62's
build, `signoff run --release` then gave SIGNOFF PASS for the slice with 29
checks and for the top with 30. The slice is run 59's layout, built from an
empty build folder and signed off there too. No item is open in
`signoff/pending`. Release 1.0 is tagged `v1.0` at the commit that carries
this README.

The RTL changed after run 57, the release candidate before it. The AHB-Lite
slave keeps an access that starts in the first `hclk` cycles after
`hresetn` rises and serves it once it has left reset (64faa32). The fetch
unit issues one pointer request after every two B requests into a 12-beat
pointer buffer, so a full panel loads in 349 cycles at a read latency of 30
where it took 528 (3bd4cac, ba9a475, 5e7c345). Shift mode times the paths
from `scan_en` at the tester's 40% share at both levels (a2f0c3f, e0bd1fb).
At the top, the scan enable now reaches the slices through a buffer of its
own and the top's 12,644 scan flops through a five-level tree built by
location after global placement (655d041, d45770d), where repair had made a
chain of more than 100 buffers that missed the share.

Every timing, power and IR-drop figure rests on a typical-only SRAM model
and is an estimate, and the top's own figures read the slices through their
abstract and timing models. The table gives run 62's figures; the slice's
come from run 62's sign-off of run 59's slice layout.

| Target | Measured | Run, commit | State |
|---|---|---|---|
| Slice sign-off | SIGNOFF PASS, 28 checks inside make; 29 with `--release` | run 62, d0a09e0 (also run 59, 8ea69c7) | met |
| Top sign-off | SIGNOFF PASS, 29 checks inside make; 30 with `--release` | run 62, d0a09e0 | met |
| Setup at SS, hold at SS and FF | slice +21.0 ps, +25.6 ps, +8.0 ps; top +3.3 ps, +8.9 ps, +2.2 ps | `signoff run`, run 62, d0a09e0 | met |
| Memory, AHB-Lite, interrupt and scan port budgets | every port budget met in the top's slack check | `signoff run`, run 62, d0a09e0 | met |
| Throughput, at least 1.3 products per cycle | 1.569 (1.439 over the whole run) | top bench in `signoff run`, run 62, d0a09e0 | met |
| Panel load, about 320 cycles plus the read latency | 349 cycles at latency 30, 419 at 100, in request order (528 and 598 on e462f6c) | top bench `panel` in `signoff run` on the RTL and the final netlist, run 62, d0a09e0 | met |
| An access in the first cycle after each reset ends | reads and writes started in each of the first four `hclk` cycles after `hresetn` rises are done, and IDLE and BUSY get no wait state | top bench `fabric_reset` in `signoff run` on the RTL and the final netlist, run 62, d0a09e0; host interface unit test in the test suite at 655d041 | met |
| Scan enable within 40% of the shift period | shift setup from `scan_en` +1,854.8 ps at SS (into slice 3), shift hold +2.2 ps at FF; flat: +1,626.0 ps at SS, +60.6 ps at FF; slice alone +2,123.9 ps, +26.6 ps | top sign-off and flat timing, run 62, d0a09e0; slice sign-off, run 59, 8ea69c7 | met |
| Slice utilization 54% within one point | 53.77% | `scripts/checks/utilization.tcl`, run 62, d0a09e0 | met |
| Channels between slices at most 12 um | 10.008 um, three channels | `scripts/checks/channels.tcl`, run 62, d0a09e0 | met |
| SLVT at most 28% of cells | slice 0.22%, top 0.49%, both levels 0.27% | `scripts/checks/slvt_share.tcl`, run 62, d0a09e0 | met |
| Skew across both levels within 100 ps | clk 66.9 ps at SS and 74.6 ps at FF over 62,525 register and SRAM clock pins, hclk 4.8 ps | `scripts/checks/skew.sh`, run 62, d0a09e0 | met |
| Static IR drop 3% per rail (slice 1.0%, top 2.0%) | slice 0.58%, top 1.50% with the slices' power counted | `signoff run`, run 62, d0a09e0 | met |
| Flat setup and hold with both levels' parasitics | setup +0.4 ps at SS in func, hold +2.2 ps at FF; every slice port group met | `scripts/checks/flat_timing.sh`, run 62, d0a09e0 | met |
| Scan shift through every chain | all 20 chains pass (the slice's 4 of 3,121 flops; the top's 20 of 62,579 scan flops with one lockup latch) | `scripts/scan_shift/run_levels.sh`, run 62, d0a09e0 | met |
| No control output unknown after reset | 0 of 200 `clk` and 0 of 104 `hclk` samples | `scripts/checks/reset_x.sh`, run 62, d0a09e0 | met |
| Port skew at port registers, 50 ps | slice 12.4 ps, top 43.5 ps | `signoff run`, run 62, d0a09e0 | met |
| Clock slew at register pins, 60 ps at TT | slice 19.2 ps, top 49.4 ps | `signoff run`, run 62, d0a09e0 | met |
| DRC, LVS, equivalence, crossings, routing, power grid | pass at both levels, 0 DRC violations | `signoff run`, run 62, d0a09e0 | met |
| Die area goals, slice 34,300 um2 and top 187,200 um2 | slice 33,839 um2, top 182,638 um2 | `signoff run` goals, run 62, d0a09e0 | met |
| Coverage, 90% of lines and branches | slice 98.6% and 97.9%, top 99.4% and 98.4% | `signoff run`, run 62, d0a09e0 | met |
| Mutants caught | slice 90% (85% of control mutants), top 90% (75%) | `signoff run`, run 62, d0a09e0 | met |
| Slice size, about 26,000 cells | 72,470 at synthesis, 85,260 routed | `signoff run`, run 62, d0a09e0 | 2.8 times the plan at synthesis |
| Top own logic, about 16,000 cells | 47,733 at synthesis, 68,974 routed | `signoff run`, run 62, d0a09e0 | 3.0 times the plan at synthesis |

Open items stand in `signoff/pending` with their figures and causes; none
is open at run 62. `runs/runs.rst` lists the runs, and each has a record in
`runs/` (run 57 in `runs/eleventh_pass.rst`, the RTL changes since with run
59 in `runs/twelfth_pass.rst`, and runs 61 and 62 in
`runs/thirteenth_pass.rst`). The integration notes are in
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
run 59 the slice took 1 hour 14 minutes from synthesis to its views. Run
62 took 2 hours 52 minutes on that machine from the top's chains stage on:
chains and placement 2 minutes, tree stage 9, global routing 30, detailed routing 54 at 7 threads,
ECO stage 30 (one routing round of 23 minutes), final stage 2, the top's
sign-off 33 (DRC 31 of them), and the project checks with the scan shift
simulation 11.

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
