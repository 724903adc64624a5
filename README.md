# Kandy-SSE

Kandy-SSE is the CBRS spectrum-sensing engine of a small-cell radio SoC. During the radio's
transmit gaps it takes four FFT bins a cycle from four receive chains, turns each into a log
power code, compares it with an order-statistic noise estimate from its neighbours, censors
radar pulses, and accumulates per-bin power in four SRAM banks. At the end of each gap a tracker
pass updates a Kalman-style noise estimate for all 512 bins and sends a report on a 64-bit
AXI4-Stream, with a radar alert. It is a flat block on ASAP7 at 1.0 GHz with about 53,000
standard cells and six 128x64 register-file macros.

![placed layout, run r02](runs/r02_place.png)

## Status

The block is **not signed off**. The RTL is complete at full size and places at 1.0 GHz with
ideal clocks; the clock tree, routing, GDS and the full sign-off run are open.

| target | specification | measured | run |
|---|---|---|---|
| main clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 ns, 30 ps uncertainty | +42.2 ps after placement, ideal clocks | r02 |
| hold at FF | 8 ps uncertainty | -13.7 ps before the clock tree (open) | r02 |
| APB clock | 100 MHz, asynchronous | constrained; not yet timed after routing | r02 |
| standard cells | about 50,000 | 53,186 placed at REF_BINS 12 | r01, r02 |
| outline | 1.5:1 at 46% starting utilization | set by the floorplan stage (46.1% in r02) | r02 |
| SLVT share | at most 35% of cells | 7.4% placed (REF_BINS 16, r01) | r01 |
| latency, bin input to bank write | at most 18 cycles | 13 by design (11 + A, A = 2) | testbench (open) |
| throughput | 3.92 bins a cycle, none dropped | testbench workload (open) | |
| static IR drop | at most 3% per rail | not run yet | |
| reserved M7 tracks empty | every third track | blocked from the floorplan on; routed check open | r02 |

Figures come from commit f3895e9 unless the run record says otherwise.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `kandy_sse` |
| `model/` | reference model (`kandy_model_pkg`) used by the testbench |
| `tb/` | self-checking testbench, the register-file model, a clock-gate model for own simulations |
| `tests/` | the project's own simulations (REF_BINS 12 and 24, four-state reset check) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | the plan (specification), the interface description, the design review |
| `runs/` | run table and records, with layout pictures |

## Building and testing

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout, as installed.

The test command is `bash .ci/run`. It runs sign-off's function checks (lock, design, bench,
mutants), the project's own simulations at REF_BINS 12 and 24 and the four-state reset check,
the flow through global placement with its floorplan checks, and `signoff run --early` on the
globally placed database.

`make place` builds the flow through detailed placement under `build/` (each stage reruns only
when the content of its inputs changes). Only `SIGNOFF PASS` from `signoff run
signoff/kandy_sse.toml` counts as signed off.

## Open items

Listed in `signoff/pending` and `tb/pending` with their figures once the full sign-off run has
been made.
