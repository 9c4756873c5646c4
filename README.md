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

The RTL of both levels is complete at full size, and both testbenches pass
against the reference model. Both levels place at 1 GHz at SS. Clock trees,
routing, GDS and a whole sign-off run have not been made, so the design is
not signed off. The table gives each target against its measured figure.
Figures rest on a typical-only SRAM model and on placement parasitics with
ideal clocks, so every timing figure is an estimate.

| Target | Measured | Run, commit | State |
|---|---|---|---|
| Placed setup at SS, WNS no worse than -50 ps, slice | +11.1 ps | run 10, 22c8633 | met at placement |
| Placed setup at SS, WNS no worse than -50 ps, top | +12.5 ps | run 13, 22c8633 and 14df4aa | met at placement |
| Setup and hold at SS and FF after routing | not measured | | open |
| Throughput, at least 1.3 products per cycle | 1.018 | bench `workload`, e142fad | missed, `LANES` is 1 |
| Slice size, about 26,000 cells | 68,627 cells | `runs/slice_lanes.rst`, 57946c7 | 2.6 times the plan |
| Top own logic, about 16,000 cells | 43,743 cells | flow report of run 9, 255a841 | 2.7 times the plan |
| Slice utilization 54% | 52.1% (placed, before the tree) | run 10, 22c8633 | open until routed |
| Channels between slices at most 12 um | 10.0 um | run 13, 22c8633 | met |
| Skew over both levels within 100 ps | not measured | | open, no tree |
| SLVT at most 28% of cells | 0%, SLVT is not among the flow's Vt | run 10, 22c8633 | met at placement |
| Static IR drop 1.0% slice, 2.0% top | not measured | | open |
| Flat setup and hold with extracted parasitics | not measured | | open |
| Benches pass against the model | all runs pass but the slice `throughput` run | bfa8b3d | slice throughput listed |
| Mutants caught, top | 25 of 30 over all modules (26 needed), control passes | `signoff run --only mutants`, bfa8b3d | listed |

`LANES` sets the products formed per cycle in a slice. It is 1, the value
whose first synthesis came nearest 26,000 cells (68,627 cells against 71,890
with two lanes). With two lanes the workload run reaches 1.569 products per
cycle. The record `runs/slice_lanes.rst` gives both counts and both figures.

Open items stand in `signoff/pending`.

## Tools

The project needs the following tools, as installed on the build machine.

| Tool | Use |
|---|---|
| `signoff` | The project's sign-off command. Only its SIGNOFF PASS signs a level off. |
| OpenROAD-flow-scripts, OpenROAD, Yosys | Synthesis and the project's own Tcl stages |
| Verilator, Icarus Verilog | Testbenches and unit tests |
| Python 3 with pytest | Reference model and case generator |
| KLayout | Layout pictures |

## Use

| Command | What it does |
|---|---|
| `bash scripts/run_tests.sh` | The test suite that CI runs: model, unit tests, both benches through `signoff run --only lock,design,bench`, the slice flow through global placement with its checks, and the early sign-off of both levels |
| `make place` | Synthesis, floorplan, pins, power grid, scan and placement of both levels |
| `make slice-views` | The slice's LEF abstract and Liberty models for the top |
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
