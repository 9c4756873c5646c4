# Scan Shift Simulation

## 1 Design

The scan shift simulation loads a gate-level netlist of the slice or the top with models of its cells, holds it in shift mode and sends a pseudo-random stream through every chain at once. Each scan output is compared with its scan input delayed by the length of the chain. The SDFH scan flop has only an inverted output, so a chain of N flops returns its input N cycles later, inverted when N is odd. A lockup latch adds no cycle.

The measured length of a chain is the smallest delay at which the rest of the output stream equals the delayed input, over at least 32 cycles. The run lasts for the longest expected chain plus a margin of 128 cycles. Without expected lengths, it lasts for the number of scan flops in the design plus the margin.

## 2 Cell Models

Every cell type in the netlist takes its model from one of the sources in the following table.

| Cells                              | Model                                                          |
|------------------------------------|----------------------------------------------------------------|
| `SDFH*`, `ICG*`, `DLL*`            | hand-written models in `models/`, under the kit names          |
| `fakeram*`                         | SRAM models in `sim/`                                          |
| other standard cells               | Liberty functions at the typical corner, through Yosys         |
| cells without pins (tap cells)     | empty modules                                                  |
| `spgemm_slice` in the top          | the slice's own gate netlist, given with `--block`             |

Liberty gives the clock gate as a state table, which `read_liberty` leaves out. The hand-written scan flop and lockup latch are proven equal to their Liberty functions for every drive strength and threshold voltage by `tests/scan_shift/test_models.py`, which also checks the clock gate's table against the function of the hand-written model.

## 3 Shift Conditions

The inputs of the design are held as the following table shows. Both clocks are one 10 ns clock in phase, as the tester drives them in shift mode.

| Input                                      | Value                                    |
|--------------------------------------------|------------------------------------------|
| `clk`, `hclk`                              | 10 ns clock, rising at 5 ns              |
| `scan_en`, `test_mode`, `rst_n`, `hresetn` | 1                                        |
| `scan_in`                                  | new random word 1 ns after each fall     |
| every other input                          | 0                                        |

Each scan output is strobed with its scan input, 1 ns before the rising edge.

## 4 Checks

A run fails on any of the following:

- a chain with no delay that matches its stream,
- a chain whose measured length differs from the length given with `--lengths`,
- an x or z on a scan output after the chain has filled (Icarus only),
- a net in the netlist with two drivers (Verilator, which has two states, reports it as `MULTIDRIVEN` and would otherwise pick one driver).

## 5 Use

The slice is checked against the lengths that stitching records in its log line `flow: scan_chains`.

```
scripts/scan_shift/scan_shift.py build/signoff/spgemm_slice/layout/final.v \
    --lengths 3046,3046,3046,3047
```

The top runs flat, with the slice's gate netlist for all four slice instances. Its lengths list the top's own chains first, then the four chains of each slice.

```
scripts/scan_shift/scan_shift.py build/signoff/spgemm/layout/final.v \
    --block build/signoff/spgemm_slice/layout/final.v \
    --lengths 3063,3064,3064,3064,3046,3046,3046,3047,3046,3046,3046,3047,3046,3046,3046,3047,3046,3046,3046,3047
```

Work files and the trace go to `build/scan_shift/<design>` unless `--work` is given. `--recheck` checks the trace of the last run again, for example with other lengths, without simulating. `--chains` limits the check to some chains. Verilator is the default simulator. `--simulator icarus` gives a four-state run of the slice.

The following table gives the times measured with four threads on netlists written from the slice and top databases after global placement and chain stitching, and from the slice database after global routing.

| Design                          | Cells   | Simulator | Build   | Shift   |
|---------------------------------|---------|-----------|---------|---------|
| slice, placed                   | 72,000  | Verilator | 76 s    | 0 s     |
| slice, placed                   | 72,000  | Icarus    | 29 s    | 245 s   |
| slice, globally routed          | 79,500  | Verilator | 74 s    | 0 s     |
| top, placed, flat, four slices  | 330,000 | Verilator | 265 s   | 1 s     |

## 6 Tests

`tests/scan_shift/run.sh NETLIST LENGTHS [options]` runs the check on the netlist, which must pass, then checks the same trace with the first length one higher, which must fail on chain 0 alone. It then moves the scan input of one scan flop onto that flop's data net in a copy of the netlist, and the run on the copy must fail on exactly one chain. Further options go to every run, for example `--block` for the top. Without arguments it takes the slice's sign-off netlist, and it fails when that netlist is missing.
