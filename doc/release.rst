Kandy-SSE releases
==================

Version 1.2
-----------

Version 1.2 implements version 1.1's function again as a new layout, with less area and
power and about 1% of spare cells (the plan, section Version 1.2: area and power
recovery). Its source is version 1.1's patched copy with ``v1_2/gain_clock_gate.patch``,
which puts the gain table behind a clock gate, and its build takes settings of its own
(``flow/settings_1_2.tcl``, and the hold margin and thread count in the Makefile): chains
ordered by clock branch, leaf clusters of up to 20 registers within 30 um, the kit's hold
buffers for hold repair, a hold margin of 14 ps from its own measured drift, and the spare
cells after the clock tree.

.. figure:: ../runs/r16_layout.png
   :width: 500

   Run r16: version 1.2's routed layout, signal layers in colour, clock nets in yellow.

Version 1.2 is signed off from its own build at commit 746e773 by run r16:
``flow/signoff.sh`` gave ``SIGNOFF PASS kandy_sse_1_2: 29 passed`` with all 10 project
steps passing, and ``signoff run signoff/kandy_sse_1_2.toml --release`` gave ``SIGNOFF PASS
kandy_sse_1_2: 30 passed``. Equivalence with version 1.1's synthesis, the bench and gate simulation, timing in both modes, DRC and LVS, the
read-back of the views with the chain table, and sign-off's ``[frozen]`` check (ports, pins,
pin order and outline of version 1.1) all passed, and so did the goals that the plan set
from run r14's breakdown:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - version 1.2, run r16
     - version 1.1, run r13
   * - power on the workload at TT
     - at most 72.0 mW
     - 70.26 mW
     - 73.25 mW
   * - cell area
     - at most 7,800 um2
     - 7,733.1 um2
     - 7,861.8 um2
   * - setup slack at SS
     - at least +10 ps
     - +37.9 ps
     - +24.3 ps
   * - hold buffers
     - at most 1,700
     - 1,291
     - 3,419

Run r15 built the same version with a hold margin of 15 ps and spares by share alone, and
passed sign-off and the release bars as well (70.27 mW, 7,739.4 um2, +37.0 ps, 1,430 hold
buffers). Its drift gave the margin of 14 ps.

Version 1.2 is released by run r18: ``make release`` on a fresh clone of commit 1e41110
with an empty build folder built releases 1.0 and 1.1 and version 1.2, found the routed
databases of 1.0 and 1.1 equal to their recorded SHA-256 (``make released-check``),
passed all 10 project steps on each of the three, and gave ``SIGNOFF PASS kandy_sse_1_2:
30 passed`` with the release bars (and ``SIGNOFF PASS`` for releases 1.0 and 1.1 with
theirs). It took 162 minutes on 15 cores. Version 1.2's routed database equals run r16's
byte for byte, so the figures above stand for the release, and its SHA-256 is now in
``runs/released_databases.sha256`` beside the other two.

Its views are in ``build/kandy_sse_1_2/views``, built by the same rules as before, with
the scan chain table (``kandy_sse_scan_chains.tsv``) among them. What changes for the chip
between versions 1.1 and 1.2 is in the integration notes, section Version 1.2.

Open or estimated
~~~~~~~~~~~~~~~~~

* The registers' clock arrivals spread over 41 ps at SS and 29 ps at FF in run r16, past
  the plan's 30 and 25 ps, since the leaf clusters are wider and the tracker's branch
  comes 10 ps after the free registers. Sign-off's clock, port skew and hold checks pass.
* The spares take 1.13% of the cells, since every unit of 500 cells or more has a group.
* Only the gain table was put behind a new clock gate. The accumulator, censor and power
  pipelines would save about 0.1 mW each but have no enable in the RTL.
* The power figures rest on the macros' typical view, as in the earlier versions.

Version 1.1
-----------

Version 1.1 adds the ``ALERT_BIN`` register (the interface description, section Tracker
pass) to release 1.0 as a functional ECO on its routed database (the plan, section
Version 1.1: ALERT_BIN as an ECO). The RTL, model and testbench changes are a patch set in
``eco/alert_bin``, which make applies to a copy of the source, and ``flow/eco_alert_bin.tcl``
adds the new registers and logic to the routed block without moving a cell. It places each
new cell on a site whose M1 and M2 shapes keep clear of the kept nets' wiring, and
reroutes with every kept net held as fixed wiring.

.. figure:: ../runs/r13_eco_region.png
   :width: 500

   Run r13: the cells that the ECO added and every net they connect to, highlighted.

Version 1.1 is signed off and released at commit 846193d (the ECO stage's code is that of
commit 3dae5a7), by run r13. There ``make eco eco-views`` ran the ECO stage on release
1.0's routed database (run r12's build, byte-identical to run r09's), the GDS and the
views; ``flow/signoff.sh`` on the ECO's build gave ``SIGNOFF PASS
kandy_sse_alert_bin: 29 passed`` with all 10 project steps passing, and ``signoff run
signoff/kandy_sse_alert_bin.toml --release`` gave ``SIGNOFF PASS kandy_sse_alert_bin: 30
passed``. Equivalence with the patched RTL's synthesis, the bench and gate simulation with
the new cases, timing in both modes, DRC and LVS, sign-off's ``[frozen]`` check (ports, pins,
pin order, outline and placement unchanged), and the ECO's bounds (0 cells moved, 142 added
against at most 170, 225 nets rerouted against 234) all passed.

Runs r11 and r12 built earlier forms of it that missed the bound on rerouted nets and were
not released. In run r11 the router moved kept nets aside around the new cells (274 nets).
Four attempts to meet the bound then failed: flops placed clear of all kept M2 wiring (no
legal site), a shorter scan-enable net (DRT-1231), the changed nets' global routes kept to
M4 to M6 (266 nets), and kept nets held as fixed wiring with the new cells where detailed
placement put them (shorts under new flops, run r12). Run r13, the fifth attempt, met the
bound with 225 nets. The run records give each attempt.

In the same run, ``make signoff`` as one command from a fresh clone of commit 846193d with
an empty build rebuilt release 1.0's routed database and the ECO's routed database byte for
byte, with every project step passing on both::

   SIGNOFF PASS kandy_sse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kandy_sse_alert_bin: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its views are in ``build/kandy_sse_alert_bin/views``, built by the same rules as release
1.0's, with their own manifest. The read-back of the views (the views step of
``flow/signoff.sh``) passed 8 of 8 in run r13, with ``func`` slacks equal to sign-off's.
The Liberty views of both versions give VDD and VSS as supply pins with the corner's
voltage, and the read-back checks them. Release 1.0's views as handed off in run r09 gave
them as plain inputs.

What changed for the chip, with run r13's figures, is in the integration notes, section
Version 1.1.

Open or estimated
~~~~~~~~~~~~~~~~~

* The ECO holds every kept net for its reroute, but 20 kept nets were still routed in run
  r13. Of these, 15 had wiring too close to a new scan flop at the site chosen for it (two clock
  leaves among them), and the router named 5 at rewired release 1.0 register inputs.
  Release 1.0's clock arrivals moved later by 0.62 ps at FF in the median, and by at most
  5.4 ps at FF and 7.8 ps at SS on the report branch, whose leaf feed also drives the new
  leaf buffer.
* The new scan flops moved up to 18.7 um from their logic to find clear sites, and hold at
  the new register inputs came to +11.2 ps at FF at the least (+14.5 ps in run r11).
* The ECO's site rule, which keeps new cells' M1 and M2 shapes clear of kept wiring, is the
  project's reading of the technology LEF's spacing rules and the deck's corner rule.
  Sign-off's DRC (on its sample) and LVS confirmed version 1.1.

Release 1.0
-----------

Release 1.0 is the signed-off Kandy-SSE block at commit e99eed1, built by run r09 from a
fresh clone with an empty build. ``make release`` ran every stage from synthesis to GDS,
the hand-off views, the sign-off command with the project's own steps, and then
``signoff run signoff/kandy_sse.toml --release``, which holds the release bars and allows
nothing open. It gave ``SIGNOFF PASS kandy_sse: 29 passed`` twice, the second time with
the release bars, and all 10 project steps passed. The run's record (runs/, run r09) gives
its stage times, verdict lines, targets and the views' checksums.

Release 1.0's RTL, scripts and stages have not changed since. Only its Liberty views did,
which now give VDD and VSS as supply pins (section Version 1.1). Runs r11 and r12 rebuilt its
routed database from a fresh clone byte for byte. In run r12 (the project steps of commit
e46ca4a, unchanged to 489c9ab) release 1.0 again gave ``SIGNOFF PASS kandy_sse: 29 passed``
with the release bars, and all 10 project steps passed. Its ``shift`` setup slack on the
same database was +703.2 ps in run r09's sign-off and +834.2 ps in run r12's.

Views
~~~~~

``make views`` writes the views to ``build/kandy_sse/views``, and ``MANIFEST.sha256`` lists
each file with its SHA-256 and the commit it was built from.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``kandy_sse.gds``
     - layout, the register-file macros as empty cells
   * - ``kandy_sse.lef``
     - abstract with the pins, the M9 supply straps and obstructions, the reserved M7
       tracks left open
   * - ``kandy_sse.v``
     - routed netlist with the scan chains, without fill and taps
   * - ``kandy_sse_slow.lib``, ``kandy_sse_fast.lib``
     - timing models at SS 0.63 V 100 C and FF 0.77 V 0 C, functional mode, without a driving cell
       on the inputs
   * - ``kandy_sse_slow.spef``, ``kandy_sse_fast.spef``
     - parasitics (one extraction rule set, so the two differ only in their date line)
   * - ``kandy_sse_func_slow.sdc``, ``kandy_sse_func_fast.sdc``,
       ``kandy_sse_shift_slow.sdc``, ``kandy_sse_shift_fast.sdc``
     - constraints for each mode and corner in plain SDC, port delays against the
       register clock pin that sign-off used at that corner
   * - ``kandy_sse_clock_arrival.txt``
     - those pins' clock arrival and the registers' mean arrival at each corner

``make check-views`` reads them back with the kit's files alone, as chip integration does:
OpenROAD links the netlist against the abstract, KLayout reads the GDS, and OpenSTA times
each mode and corner from the Liberty, netlist, SPEF and hand-off SDC. In run r09 all seven
steps passed, with no error, no unmatched object and no unannotated net, and in ``func``
mode with the slacks equal to sign-off's. In ``shift`` mode OpenSTA leaves the 4,776
registers behind the clock gates unclocked (their SE is held at 1), so the read-back's
``shift`` figures cover the other registers only. Sign-off times them all.

Closed
~~~~~~

Every target of the specification is met and signed off in run r09: setup at SS and hold
at FF in both modes, the port budgets, the outline, the Vt mix, the static IR drop, the
latency and throughput of the sustained workload with every report bit-exact against the
model, scan in 16 chains, and the reserved M7 tracks empty in the database, the GDS and the
abstract. The README's table gives each figure.

Open or estimated
~~~~~~~~~~~~~~~~~

* The register-file macros have a typical view only. Paths through them, the power
  (73.5 mW on the workload at TT, 51.1 mW of it in the macros) and the IR drop are
  estimates, and the macros' GDS cells are empty. Sign-off notes this too.
* The coupling run bounds the chip's M7 wires on data nets with factors 2 (setup) and 0
  (hold). On clock nets they move launch and capture alike, so the clock's share of the
  figure is an estimate.
* There was no working ECO stage at release 1.0; version 1.1 added one.
* The hand-off SDC names a register clock pin of the netlist, so it serves the block's own
  netlist with its SPEF. At chip level the port budgets count from the mean arrival given
  in the integration notes.
* The free branch of ``clk`` still spreads 26 ps at SS, with the registers of the gain
  table latest. The tree meets its 30 ps bound, and sign-off's clock and port-skew checks
  pass.

Not checked
~~~~~~~~~~~

* DRC outside sign-off's sample. Each sign-off runs the kit flow's deck on a sample of the
  die's 10 um windows (44 of 216 for this outline), as the command documents. About 26,000
  markers a run lie in 15 or 16 rules that stock blocks also break, and are not judged.
* LVS at device level, since ASAP7 has no LVS deck. Sign-off traced the GDS's metal and
  vias to the cells' pins and extracted no device.
* Equivalence with ``scan_en`` = 1.
* A chip-level route on the abstract, the chip's flat timing, noise and glitch analysis,
  and a typical-corner view.

Checkout
--------

One checkout holds the three versions.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - folder
     - contents
   * - ``rtl/``
     - SystemVerilog of release 1.0, one module per file, top ``kandy_sse``
   * - ``eco/alert_bin/``
     - version 1.1's RTL, model and bench patches, the patch logic mapped into the routed
       block, deliberate bugs for the bench, and the design file of the patched copy
   * - ``v1_2/``
     - version 1.2's RTL patch on version 1.1's copy (the gain table's clock gate) and
       the design file of its source
   * - ``model/``
     - reference model (``kandy_model_pkg``) used by the testbench
   * - ``tb/``
     - self-checking testbench, the register-file model, a clock-gate model for the
       project's own simulations, and the pending list
   * - ``tests/``
     - the project's own simulations (REF_BINS 12 and 24, four-state reset check, scan
       shift, version 1.1's deliberate bugs)
   * - ``constraints/``
     - SDC for the ``func`` and ``shift`` modes
   * - ``flow/``
     - ORFS synthesis settings, the project's OpenROAD stages shared by all versions,
       version 1.2's build settings, the spare cells, the ECO stage and its reroute steps,
       the breakdown of a routed build, the hand-off views and their checks
   * - ``signoff/``
     - sign-off configurations of release 1.0, version 1.1 and version 1.2, and the
       specification's locked limits
   * - ``doc/``
     - the plan (specification), the interface description, the design review, the
       integration notes, the release notes
   * - ``runs/``
     - run table and records, with layout pictures, sign-off's figure record, and the
       recorded SHA-256 of the three versions' routed databases
