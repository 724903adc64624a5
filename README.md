# Kandy-SSE

Kandy-SSE is the CBRS spectrum-sensing engine of a small-cell radio SoC. During the radio's
transmit gaps it takes four FFT bins a cycle from four receive chains, turns each into a log
power code, compares it with an order-statistic noise estimate from its neighbours, censors
radar pulses, and accumulates per-bin power in four SRAM banks. At the end of each gap a tracker
pass updates a Kalman-style noise estimate for all 512 bins and sends a report on a 64-bit
AXI4-Stream, with a radar alert. It is a flat block on ASAP7 at 1.0 GHz with about 55,000 to
57,000 standard cells, by version, and six 128x64 register-file macros.

<img src="runs/r16_layout.png" width="450" alt="Routed layout of version 1.2, run r16">

Routed layout of version 1.2 (run r16), signal layers in colour, clock nets in yellow, power hidden.

## Status

- **Release 1.0** is released and signed off. Run r09 built it from a fresh clone of commit
  e99eed1, and `make release` gave `SIGNOFF PASS kandy_sse: 29 passed` with the release bars.
  Runs r17 and r18 rebuilt it with version 1.2's scripts, equal to its recorded SHA-256.
- **Version 1.1** adds the `ALERT_BIN` register as a functional ECO on release 1.0's routed
  database, and is signed off and released. In run r13 (commits 3dae5a7 and 846193d) it gave
  `SIGNOFF PASS kandy_sse_alert_bin: 30 passed` with the release bars, and so did its
  rebuild in run r18, equal to its recorded SHA-256.
- **Version 1.2** implements version 1.1's function again as a new layout with less area
  and power and 1% of spare cells, in the same outline with the same pins. It is signed
  off and released. In run r18, one `make release` on a fresh clone of commit 1e41110
  built all three versions, found releases 1.0 and 1.1 equal to their recorded SHA-256,
  passed every project step on each, and gave `SIGNOFF PASS kandy_sse_1_2: 30 passed`
  with the release bars. Its routed database equals run r16's (commit 746e773) byte for
  byte, and its SHA-256 is now recorded beside the other two.

| target | specification | release 1.0, run r09 (commit e99eed1) | version 1.1, run r13 (commits 3dae5a7, 846193d) | version 1.2, runs r16 and r18 (commits 746e773, 1e41110) |
|---|---|---|---|---|
| main clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 ns, 30 ps uncertainty | +24.6 ps (shift +703.2 ps; +834.2 ps with run r12's sign-off) | +24.3 ps (shift mode +833.3 ps) | +37.9 ps (shift +723.9 ps); goal at least +10 ps |
| hold at FF (and SS) | 8 ps uncertainty | +9.2 ps (+16.9 ps at SS) | +9.5 ps (+16.7 ps at SS) | +9.8 ps (+20.5 ps at SS) |
| standard cells | about 50,000 | 57,098 placed | 54,476 synthesized (patched RTL), 57,240 placed, 142 of them added by the ECO | 54,476 synthesized, 55,467 placed, 638 of them spares and their ties |
| cell area (version 1.2's goal) | at most 7,800 um2 | - | 7,861.8 um2 | 7,733.1 um2 |
| hold buffers (version 1.2's aim) | at most 1,700 | - | 3,419 | 1,291 |
| ECO bounds (the plan) | no cell moved, at most 170 cells added, 234 nets rerouted | - | 0 moved, 142 added, 225 nets rerouted | - |
| ports, pins, pin order, outline | unchanged from the version before | - | unchanged, and no cell moved (sign-off's `[frozen]` check) | unchanged from version 1.1 (`[frozen]`) |
| SLVT share | at most 35% of cells | 8.15% | 8.13% of 57,240 cells | 8.00% of 55,467 cells |
| latency, sustained workload | at most 18 cycles, at least 3.92 bins a cycle, none dropped | 13 cycles, 3.949 bins a cycle, 0 dropped, reports bit-exact on RTL and both netlists | 13 cycles, 3.949 bins a cycle, 0 dropped, reports bit-exact on RTL and both netlists | 13 cycles, 3.949 bins a cycle, 0 dropped |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20, and 13 of 13 deliberate bugs in the new logic (`tests/run_eco_mutants.sh`, commit 130c773) | 30 of 30, 20 of 20 |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% |
| static IR drop (estimate) | at most 3% per rail | VDD 1.00%, VSS 1.10% | VDD 1.00%, VSS 1.10% (7.7 mV) | VSS 1.10% (7.7 mV) |
| DRC, LVS | kit deck | pass (sample of 44 of 216 windows, metal traced) | pass (sample of 44 of 216 windows, metal traced) | pass (sample of 44 of 216 windows, metal traced) |
| reserved M7 tracks empty | every third track | all 902 empty | all 902 empty in the database, the GDS and the abstract | all 902 empty |
| scan shift | every chain | 16 chains, 6,501 flops | 16 chains, 6,516 flops, with the ECO's chain table | 16 chains, 6,516 flops, chains ordered by clock branch |
| power on the workload at TT (estimate; version 1.2's goal at most 72.0 mW) | | 73.5 mW | 73.2 mW | 70.3 mW |

Version 1.2's figures are those of run r16, whose routed database run r18 rebuilt byte for
byte (run r15, with a hold margin of 15 ps, gave 70.27 mW, 7,739.4 um2 and +37.0 ps). Version 1.1 was signed off at commit
846193d, with the ECO stage of commit 3dae5a7. Release
1.0's `shift` setup figure differs between run r09's and run r12's sign-off of the same
database. The macros' timing and power views are typical only, so paths through them and
the power and drop figures are estimates. The records of the runs are in `runs/`.

## Building and testing

The test command is `bash .ci/run`. It runs sign-off's function checks (lock, design,
bench, coverage, mutants) on release 1.0, on version 1.1's patched copy (`make eco-source`)
and on version 1.2's source (`make v1_2-source`), the project's simulations at REF_BINS 12
and 24, the four-state reset check on all three sources, and for release 1.0 and version
1.2 side by side the flow through global placement with its floorplan checks and
`signoff run --early` on the globally placed database.

`make signoff` builds release 1.0 under `build/` from synthesis to the GDS and the hand-off
views, then version 1.1 (`make eco`: the patched copy, its synthesis, the ECO stage on that
routed database and the GDS) and its views, and beside them version 1.2 (`make v1_2-views`,
with its own settings and 7 threads). It compares the routed databases of all three with
their recorded SHA-256 (`runs/released_databases.sha256`), since the stage scripts are
shared. On each build it runs `flow/signoff.sh`, which is `signoff run` with every
check of `signoff/kandy_sse.toml`, `signoff/kandy_sse_alert_bin.toml` or
`signoff/kandy_sse_1_2.toml`, followed by the project's own steps (scan shift with the
build's chain table, four-state reset on the build's sources, reserved M7 tracks, SLVT
share, floorplan targets, clock figures and map, the clock-path slew guard, the coupling run
and the read-back of the views, with the chain table from version 1.2 on; version 1.2's step
also holds its hold buffers to 1,700). These steps, placement after the global stage,
routing and the ECO run only in `make signoff`. `make release` adds `signoff run
--release` for all three versions; from a fresh clone it took 162 minutes on 15 cores (run
r18). Version 1.1's deliberate bugs (`tests/run_eco_mutants.sh`, about 4 minutes) are run by hand.

Summaries go to `reports/signoff_summary.txt` and views to `views/` in `build/kandy_sse`,
`build/kandy_sse_alert_bin` and `build/kandy_sse_1_2`. Each stage reruns only when the
content of its inputs changes. `make route`, `make views`, `make check-views`, `make
clock-map`, `make hold-drift`, `make breakdown` and `make pictures` stop earlier, and
`make v1_2-TARGET` makes any of them for version 1.2. `make eco-rehearsal` reroutes a few nets of release 1.0's
routed block with the ECO's own steps and fails on any fault (run r10).

## Tools

The project's sign-off is the machine's `signoff` command, and only `SIGNOFF PASS` from
`signoff run` counts as signed off. The flow also needs the installed
OpenROAD-flow-scripts with the ASAP7 platform, Yosys, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 and Make.

## Open items

The pending list (`tb/pending`) is empty. `make release` from a fresh clone of commit
1e41110 passed for all three versions in 162 minutes (run r18). These limits remain, and
the release notes give their figures:

- The register-file macros have a typical view only, and their GDS cells are empty.
- Sign-off's DRC covers a sample of 44 of the die's 216 windows, and its LVS traces metal
  only, since ASAP7 has no LVS deck.
- Equivalence was compared with `scan_en` = 0 only.
- The coupling run's share on clock nets is an estimate.
- In version 1.1, 20 kept nets were still rerouted, release 1.0's clock arrivals moved by up
  to 7.8 ps at SS, and the ECO's site rule is the project's reading of the spacing rules.
- The hand-off SDC counts port delays from a register clock pin of the block's netlist.
- In `shift` mode the read-back of the views leaves the registers behind clock gates unclocked.
- The free branch of `clk` spreads 26 ps at SS in release 1.0, within its 30 ps bound. In
  version 1.2, with wider leaf clusters, the registers spread over 41 ps at SS and 29 ps
  at FF, past the plan's 30 and 25 ps; sign-off's clock, skew and hold checks pass.
