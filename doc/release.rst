Kandy-SSE releases
==================

Version 1.1
-----------

Version 1.1 adds the ``ALERT_BIN`` register (the interface description, section Tracker
pass) to release 1.0 as a functional ECO on its routed database (the plan, section
Version 1.1: ALERT_BIN as an ECO). It is signed off and released at commit 846193d (the
ECO stage's code is that of commit 3dae5a7), by run r13. There ``make eco eco-views`` ran
the ECO stage on release 1.0's routed database (run r12's build, byte-identical to run
r09's), the GDS and the views; ``flow/signoff.sh`` on the ECO's build gave ``SIGNOFF PASS
kandy_sse_alert_bin: 29 passed`` with all 10 project steps passing, and ``signoff run
signoff/kandy_sse_alert_bin.toml --release`` gave ``SIGNOFF PASS kandy_sse_alert_bin: 30
passed``. Equivalence with the patched RTL's synthesis, the bench and gate simulation with
the new cases, timing in both modes, DRC and LVS, the frozen ports, pins, outline and
placement, and the ECO's bounds (0 cells moved, 142 added, 225 nets rerouted against 234)
all passed. Runs r11 and r12 built earlier forms of it that missed the bound on rerouted
nets and were not released. In the same run, ``make signoff`` from a fresh clone of commit 846193d
with an empty build rebuilt both versions byte for byte and gave SIGNOFF PASS for both,
every project step passing.

Its views are in ``build/kandy_sse_alert_bin/views``, built by the same rules as release
1.0's, with their own manifest. The read-back of the views (the views step of
``flow/signoff.sh``) passed 8 of 8 in run r13, with ``func`` slacks equal to sign-off's. The Liberty
views of both versions give VDD and VSS as supply pins with the corner's voltage; release
1.0's views as handed off in run r09 gave them as plain inputs.

What changed for the chip, with run r13's figures, is in the integration notes, section
Version 1.1.

Release 1.0
-----------

Release 1.0 is the signed-off Kandy-SSE block at commit e99eed1, built by run r09 from a
fresh clone with an empty build. ``make release`` ran every stage from synthesis to GDS,
the hand-off views, the sign-off command with the project's own steps, and then
``signoff run signoff/kandy_sse.toml --release``, which holds the release bars and allows
nothing open. The run's record (runs/, run r09) gives its stage times, verdict lines,
targets and the views' checksums.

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
``shift`` figures cover the other registers only.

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
  estimates, and the macros' GDS cells are empty.
* The coupling run bounds the chip's M7 wires on data nets with factors 2 and 0. On clock
  nets the figure is an estimate.
* There was no working ECO stage at release 1.0; version 1.1 added one.
* The ECO's site rule, which keeps new cells' M1 and M2 shapes clear of kept wiring, is the
  project's reading of the technology's spacing rules; sign-off's DRC (on its sample) and
  LVS confirmed version 1.1.
* The hand-off SDC names a register clock pin of the netlist, so it serves the block's own
  netlist with its SPEF. At chip level the port budgets count from the mean arrival given
  in the integration notes.

Not checked
~~~~~~~~~~~

* DRC outside sign-off's sample (44 of the die's 216 windows).
* LVS at device level, since ASAP7 has no LVS deck. Sign-off traced the GDS's metal and
  vias to the cells' pins.
* Equivalence with ``scan_en`` = 1.
* A chip-level route on the abstract, the chip's flat timing, noise and glitch analysis,
  and a typical-corner view.
