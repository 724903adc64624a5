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

The block is **not signed off**. The last full `signoff run` (run r04, commit 639be1b) gave
SIGNOFF FAIL with 25 checks passed and three failed: static IR drop, one DRC rule, and
gate-level simulation. Gate-level simulation stopped on a testbench check of bank writes made
before reset from a random start state; with the bench of commit 8693714 it passes 24 of 24
runs (`signoff run --only gatesim`). IR drop and DRC stand in `signoff/pending` with their
figures, so the next full run is expected to end SIGNOFF OPEN, not PASS.

| target | specification | measured | source |
|---|---|---|---|
| main clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 ns, 30 ps uncertainty | +23.7 ps, routed, extracted | sign-off, run r04 |
| hold at FF (and SS) | 8 ps uncertainty | +5.2 ps (+14.8 ps at SS) | sign-off, run r04 |
| APB clock | 100 MHz, asynchronous | met; crossings listed and checked | sign-off, run r04 |
| scan shift mode | 100 MHz | slack met in both modes | sign-off, run r04 |
| standard cells | about 50,000 | 53,186 placed at REF_BINS 12 | runs r01, r02 |
| outline | 1.5:1 at 46% starting utilization | 173.568 x 115.712 um die, 46.08% | run r02 |
| SLVT share | at most 35% of cells | 8.66% of 56,614 routed cells | `flow/check_vt.tcl`, run r04 |
| latency, bin input to bank write | at most 18 cycles | 13 | bench `test=workload` |
| throughput | at least 3.92 bins a cycle, none dropped | 3.949, 0 dropped | bench `test=workload` |
| reports bit-exact against the model | all runs | 12 of 12 runs pass on RTL | sign-off bench |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off mutants |
| coverage | 90% of lines and branches | 100%, 100% | sign-off coverage |
| static IR drop | at most 3% per rail, 3 mW a macro | VDD 6.72%, VSS 7.28% (open) | sign-off, run r04 |
| DRC, LVS | kit deck, no class beyond a stock block's | LVS pass; DRC 2 markers of V7.M7.EN.1 (open) | sign-off, run r04 |
| reserved M7 tracks empty | every third track | 902 tracks empty in database, GDS and abstract | `make check-m7`, run r04 |
| scan, 16 chains | shift through every chain | 16 chains, 6,501 flops, every bit right on the routed netlist | `tests/run_scan_shift.sh`, run r04 |
| clock skew, insertion | | clk 89 ps skew, 229 to 318 ps at SS | `flow/clock_report.tcl`, run r04 |

Figures come from the runs named; their records are in runs/. Power on the workload is
73.3 mW (sign-off power check, run r04).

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

`make place` builds the flow through detailed placement under `build/`, and `make route gds
views check-m7` continues to the routed database, the GDS, the hand-off views and the
reserved-track check (each stage reruns only
when the content of its inputs changes). Only `SIGNOFF PASS` from `signoff run
signoff/kandy_sse.toml` counts as signed off.

## Open items

- Static IR drop: VDD 6.72% and VSS 7.28% against 3%, worst at the east report macros
  (`signoff/pending`). The grid needs more metal east of the last M9 strap.
- DRC: two markers of V7.M7.EN.1 where the top M8 strap ends at the end of the M7 straps
  (`signoff/pending`).
- Hold at FF has only 5.2 ps of slack, and the tracker's gated branch arrives about 18 ps
  early at SS.
- `make signoff` (clean rebuild, full sign-off and every own script in one target) is not
  written yet; the stages and scripts exist (`make route gds views check-m7`,
  `tests/run_scan_shift.sh`, `flow/check_vt.tcl`, `flow/clock_report.tcl`).
- Coupling from the chip's wires on the reserved M7 tracks (review finding R15) is not in any
  slack yet; the plan gives the check that will cover it.
- The RTL is not frozen yet.
- One mutant survives (runs/r03_bench.rst); it changes nothing that a port or a macro pin shows.
