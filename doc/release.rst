Kandy-SSE releases
==================

Version 1.1
-----------

Version 1.1 adds the ``ALERT_BIN`` register (the interface description, section Tracker
pass) to release 1.0 as a functional ECO on its routed database (the plan, section
Version 1.1: ALERT_BIN as an ECO). Run r11 built it from a fresh clone (commits
bef5155 to a616ec7): release 1.0 from synthesis to GDS as before, then ``make eco
eco-views``, and ``flow/signoff.sh`` on both builds. Sign-off of version 1.1 gave
``SIGNOFF OPEN kandy_sse_alert_bin: 28 passed; open: goals``. Everything the chip relies on
passed: equivalence with the patched RTL's synthesis, the bench and gate simulation with
the new cases, timing in both modes, DRC and LVS, the frozen ports, pins, outline and
placement, and all ten project steps but the sign-off step itself. The open goal is the
plan's bound on rerouted nets (274 against 234). Only SIGNOFF PASS is signed off, so
version 1.1 is not signed off and not released: ``signoff run --release`` on its configuration in run r11 gave ``SIGNOFF FAIL
kandy_sse_alert_bin: 29 passed; failed: goals``, since the release bars allow nothing open.

Its views are in ``build/kandy_sse_alert_bin/views``, built by the same rules as release
1.0's, with their own manifest. The read-back of the views (the views step of
``flow/signoff.sh``) passed 8 of 8 in run r11, with ``func`` slacks equal to sign-off's. The Liberty views of both versions now give VDD
and VSS as supply pins with the corner's voltage; release 1.0's views as handed off in run
r09 gave them as plain inputs.

What changed for the chip, with run r11's figures, is in the integration notes, section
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
