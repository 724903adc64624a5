# Kandy-SSE

Kandy-SSE is the CBRS spectrum-sensing engine of a small-cell radio SoC. During the radio's
transmit gaps it takes four FFT bins a cycle from four receive chains, turns each into a log
power code, compares it with an order-statistic noise estimate from its neighbours, censors
radar pulses, and accumulates per-bin power in four SRAM banks. At the end of each gap a tracker
pass updates a Kalman-style noise estimate for all 512 bins and sends a report on a 64-bit
AXI4-Stream, with a radar alert. It is a flat block on ASAP7 at 1.0 GHz with about 57,000
standard cells and six 128x64 register-file macros.

![routed layout, run r09: signal layers in colour, clock nets in yellow, power hidden](runs/r09_layout.png)

## Status

Two versions stand in this checkout.

**Release 1.0 is released and signed off.** Run r09 built it from a fresh clone of commit
e99eed1 with an empty build, and `make release` gave `SIGNOFF PASS kandy_sse: 29 passed`
twice, the second time with the release bars, with all 10 project steps passing. Its
RTL, scripts and stages are unchanged since, and run r11 rebuilt its routed database from
a fresh clone byte for byte, and so did run r12. Only its Liberty views changed: they now
give VDD and VSS as supply pins, and the read-back checks them. In run r12 (fresh clone,
the project steps of commit e46ca4a, unchanged to 489c9ab) release 1.0 gave `SIGNOFF PASS
kandy_sse: 29 passed` with the release bars, and all 10 project steps passed.

**Version 1.1 adds the `ALERT_BIN` register as a functional ECO on release 1.0's routed
database, and is signed off and released** (the plan, section Version 1.1: ALERT_BIN as an
ECO). The RTL, model and testbench changes are a patch set in `eco/alert_bin`, and
`flow/eco_alert_bin.tcl` adds the new registers and logic to the routed block without
moving a cell. It places each new cell on a site whose M1 and M2 shapes keep clear of the
kept nets' wiring, and reroutes with every kept net held as fixed wiring. In run r13
(commits 3dae5a7 and 846193d, on run r12's release 1.0 build) `flow/signoff.sh` gave
`SIGNOFF PASS kandy_sse_alert_bin: 29 passed` with all 10 project steps passing, and
`signoff run signoff/kandy_sse_alert_bin.toml --release` gave `SIGNOFF PASS
kandy_sse_alert_bin: 30 passed`. The ECO's goals passed: 0 cells moved, 142 added (at most
170) and 225 nets rerouted (at most 234). Equivalence with the patched RTL's synthesis,
the bench and gate simulation with the new cases, timing in both modes, DRC, LVS and
sign-off's `[frozen]` check (ports, pins, pin order, outline and placement unchanged) all
passed. Runs r11 and r12 had missed the bound on rerouted nets (274 nets; shorts under new
cells); the records give the five attempts.

![run r13: the cells that the ECO added and every net they connect to, in yellow](runs/r13_eco_region.png)

| target | specification | version 1.1, run r13 | release 1.0, run r09 |
|---|---|---|---|
| main clock, setup at SS 0.63 V 100 C, 5% OCV | 1.0 ns, 30 ps uncertainty | +24.3 ps (shift mode +833.3 ps) | +24.6 ps (shift +703.2 ps; +834.2 ps with run r12's sign-off) |
| hold at FF (and SS) | 8 ps uncertainty | +9.5 ps (+16.7 ps at SS) | +9.2 ps (+16.9 ps at SS) |
| standard cells | about 50,000 | 54,476 synthesized (patched RTL), 57,240 placed: 142 added by the ECO | 57,098 placed |
| ECO bounds (the plan) | no cell moved, at most 170 cells added, 234 nets rerouted | 0 moved, 142 added, 225 nets rerouted | - |
| ports, pins, pin order, outline, placement | unchanged from release 1.0 | unchanged (sign-off's `[frozen]` check) | - |
| SLVT share | at most 35% of cells | 8.13% of 57,240 cells | 8.15% |
| latency, sustained workload | at most 18 cycles, at least 3.92 bins a cycle, none dropped | 13 cycles, 3.949 bins a cycle, 0 dropped, reports bit-exact on RTL and both netlists | same |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20; 13 of 13 deliberate bugs in the new logic (`tests/run_eco_mutants.sh`, commit 130c773) | 30 of 30, 20 of 20 |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 100% |
| static IR drop | at most 3% per rail | VDD 1.00%, VSS 1.10% (7.7 mV) | VDD 1.00%, VSS 1.10% |
| DRC, LVS | kit deck | pass (sample of 44 of 216 windows; metal traced) | pass (sample of 44 of 216 windows; metal traced) |
| reserved M7 tracks empty | every third track | all 902 empty in the database, the GDS and the abstract | all 902 empty |
| scan shift | every chain | 16 chains, 6,516 flops, with the ECO's chain table | 16 chains, 6,501 flops |
| power on the workload at TT | | 73.2 mW | 73.5 mW |

Figures of version 1.1 come from run r13 (commits 3dae5a7 and 846193d; sign-off of
commit 846193d) and those of release 1.0 from run r09 at commit e99eed1 (records in runs/).
The `shift` setup figure differs between the sign-off of run r09 and that of run r12 on
the same database. The macros' timing and power views are typical only, so paths through
them and the power and drop figures are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file; top `kandy_sse` |
| `eco/alert_bin/` | version 1.1: RTL, model and bench patches, the patch logic mapped into the routed block, deliberate bugs for the bench, the design file of the patched copy |
| `model/` | reference model (`kandy_model_pkg`) used by the testbench |
| `tb/` | self-checking testbench, the register-file model, a clock-gate model for own simulations |
| `tests/` | the project's own simulations (REF_BINS 12 and 24, four-state reset check, scan shift, version 1.1's deliberate bugs) and the check of the ECO's site rule |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings, the project's OpenROAD stages, the ECO stage and its reroute steps, the hand-off views and their checks |
| `signoff/` | sign-off configurations of release 1.0 and version 1.1, the specification's locked limits, the pending list |
| `doc/` | the plan (specification), the interface description, the design review, the integration notes, the release notes |
| `runs/` | run table and records, with layout pictures, and sign-off's figure record |

## Building and testing

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
the ASAP7 platform, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, as
installed.

The test command is `bash .ci/run`. It runs sign-off's function checks (lock, design, bench,
coverage, mutants) on release 1.0 and, after `make eco-source`, on version 1.1's patched
copy, the project's own simulations at REF_BINS 12 and 24, the four-state reset check on
both sources, the check of the ECO's site rule on hand-made cases (`tests/eco_site_check.tcl`), the flow
through global placement with its floorplan checks, and `signoff run --early` on the
globally placed database. Version 1.1's own deliberate bugs
(`tests/run_eco_mutants.sh`, about 4 minutes) are not in CI. They were last run by hand
at commit 130c773 (run r13), and the bench caught all 13.

`make signoff` builds everything under `build/` from synthesis through placement, clock tree
and routing to the GDS and the hand-off views, then the ECO (`make eco`: the patched copy,
its synthesis, the ECO stage on release 1.0's routed database, and the GDS) and its views.
It then runs `flow/signoff.sh` on each build: `signoff run` with every check of
`signoff/kandy_sse.toml` or `signoff/kandy_sse_alert_bin.toml`, and the project's own steps
(scan shift with the build's chain table, four-state reset on its sources, reserved M7
tracks, SLVT share, floorplan targets, clock figures and map, the clock-path slew guard,
the coupling run and the read-back of the views). `make release` adds `signoff run
--release` for both. The summaries go to `reports/signoff_summary.txt` in
`build/kandy_sse` and `build/kandy_sse_alert_bin`. `make eco-rehearsal` reroutes a few nets of
release 1.0's routed block with the ECO's own steps and fails on any fault (run r10). Each stage reruns only when the content of
its inputs changes; `make route`, `make views`, `make check-views`, `make clock-map`,
`make hold-drift` and `make pictures` stop earlier. The views (GDS, LEF abstract, netlist,
Liberty and SPEF for each corner, SDC for each mode and corner with the clock arrival they
count from, and `MANIFEST.sha256`) are in `build/kandy_sse/views`. Only `SIGNOFF PASS` from
`signoff run` counts as signed off.

## Open items

`signoff/pending` is empty. `make signoff` as one command from a fresh clone of commit
846193d with an empty build (run r13) rebuilt release 1.0 byte for byte and the ECO's
routed database byte for byte, and gave `SIGNOFF PASS kandy_sse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` and `SIGNOFF PASS kandy_sse_alert_bin: 30 passed; not applicable: antenna, rebuilt, levels, faults`, every project step passing on
both.

Version 1.1's bound on rerouted nets was missed four times before run r13 met it: the
router moving kept nets aside (274 nets, run r11), flops placed clear of all kept M2 wiring
(no legal site), a shorter scan-enable net (DRT-1231), global routes kept to M4-M6 (266
nets), and kept nets held as fixed wiring with the new cells where detailed placement put
them (shorts under new flops, run r12). Run r13 met it with 225 nets.

These limits remain, each seen in run r09, r11, r12, r13 or earlier:

- The register-file macros have a typical view only, so paths through them, power and IR
  drop are estimates (sign-off notes this too). Their GDS cells are empty.
- Sign-off's DRC runs the kit flow's deck on a sample of the die's 10 um windows each run
  (44 of 216 for this outline), as the command documents. The rest of the die is not checked
  by the project. About 26,000 markers a run lie in 15 or 16 rules that stock blocks also
  break, and are not judged.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and
  extracted no device.
- Equivalence was compared with `scan_en` = 0 only.
- The coupling run's factors (2 for setup, 0 for hold) are a static bound for data nets.
  On clock nets they move launch and capture alike, so the clock's share is an estimate.
- The ECO holds every kept net for its reroute, but 20 kept nets were still routed in
  run r13: 15 whose wiring lay too close to a new scan flop at the site chosen for it
  (two clock leaves among them), and 5 that the router named at rewired release 1.0
  register inputs. Release 1.0's clock arrivals moved later by 0.62 ps at FF in the median,
  and by at most 5.4 ps at FF and 7.8 ps at SS on the report branch, whose leaf feed
  also drives the new leaf buffer.
- The new scan flops moved up to 18.7 um from their logic to find clear sites, and hold at
  the new register inputs came to +11.2 ps at FF at the least (+14.5 ps in run r11). The
  spacing rule that chooses the sites is the project's reading of the LEF and deck rules.
  Sign-off's DRC on its sample and LVS confirmed the result.
- The hand-off SDC names a register clock pin as the reference of the port delays, one for
  each corner, as sign-off does. It serves timing of the block's netlist with its SPEF. At
  chip level the port budgets count from the mean clock arrival that the integration notes
  give instead.
- In `shift` mode OpenSTA passes no clock through a clock gate whose SE is held at 1, so the
  read-back of the views leaves the registers behind the gates unclocked there and its
  `shift` slacks cover the other registers only. Sign-off times them all.
- The free branch of `clk` still spreads 26 ps at SS, the registers of the gain table
  latest. The tree meets its 30 ps bound, and sign-off's clock and port-skew checks pass.
