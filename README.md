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

The block is **not signed off**. The RTL is complete at full size, passes its testbench
against the reference model with mutants and coverage, and places at 1.0 GHz with ideal
clocks. The clock tree, routing, GDS and the full sign-off run are open.

| target | specification | measured | source |
|---|---|---|---|
| main clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 ns, 30 ps uncertainty | +42.2 ps after placement, ideal clocks | run r02 |
| hold at FF | 8 ps uncertainty | -13.7 ps before the clock tree (open) | run r02 |
| APB clock | 100 MHz, asynchronous | constrained and placed; routed timing open | run r02 |
| standard cells | about 50,000 | 53,186 placed at REF_BINS 12 | runs r01, r02 |
| outline | 1.5:1 at 46% starting utilization | 173.568 x 115.712 um die, 46.08% | run r02 |
| SLVT share | at most 35% of cells | 7.4% placed (REF_BINS 16) | run r01 |
| latency, bin input to bank write | at most 18 cycles | 13 | bench `test=workload` |
| throughput | at least 3.92 bins a cycle, none dropped | 3.949, 0 dropped | bench `test=workload` |
| reports bit-exact against the model | all runs | 12 of 12 runs pass | sign-off bench |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off mutants |
| coverage | 90% of lines and branches | 100%, 100% | sign-off coverage |
| static IR drop | at most 3% per rail | not run yet | |
| reserved M7 tracks empty | every third track | blocked from the floorplan on (902 tracks); routed check open | run r02 |

Placement figures come from commit f3895e9; bench, mutant and coverage figures from the
sign-off function checks on commit 58cdf42. The one surviving mutant is described in
runs/r03_bench.rst.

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
coverage, mutants), the project's own simulations at REF_BINS 12 and 24 and the four-state reset check,
the flow through global placement with its floorplan checks, and `signoff run --early` on the
globally placed database.

`make place` builds the flow through detailed placement under `build/` (each stage reruns only
when the content of its inputs changes). Only `SIGNOFF PASS` from `signoff run
signoff/kandy_sse.toml` counts as signed off.

## Open items

- Clock tree, hold repair, routing, GDS and the hand-off views (LEF abstract, Liberty, SPEF):
  scripts are in progress and no routed database has been signed off.
- The full `signoff run signoff/kandy_sse.toml` has not been run, so gate-level simulation,
  equivalence, crossings, timing with extracted parasitics, power, IR drop, DRC and LVS are
  unchecked. Its misses will stand in `signoff/pending` with their figures.
- Scan chains are swapped in but not stitched; the scan shift simulation is still to come.
- The project's own scripts for the SLVT share, starting utilization, clock skew and insertion
  delay, and the routed check of the reserved M7 tracks are still to come.
- Coupling from the chip's wires on the reserved M7 tracks (review finding R15) is not in any
  slack yet; the plan gives the check that will cover it on the routed block.
- One mutant survives (runs/r03_bench.rst); it changes nothing that a port or a macro pin shows.
