Run r13: version 1.1 on sites clear of kept wiring, signed off and released
===========================================================================

Runs r11 and r12 missed one goal of version 1.1, the plan's bound of 234 nets rerouted
(records of runs r11 and r12). In run r11 the detailed router moved 69 kept nets aside
around the new cells (274 nets). In run r12 every kept net was held as fixed wiring during
the reroute, but the new cells stood where detailed placement had put them: kept M2 wires
crossed new flops' pins, which the router does not check between two fixed shapes, and
sign-off found the shorts. Run r13 is the fifth attempt. It keeps run r12's held-net
reroute and changes the placement of the new cells, so that their M1 and M2 shapes keep
clear of kept wiring. Version 1.1 then passed sign-off with the release bars.

What changed (commits 9471cec, 3dae5a7, 846193d)
------------------------------------------------

* ``eco_site`` (``flow/eco_steps.tcl``) places each new cell on a free site near its mean
  place. Among the sites within a radius it takes the one with, in this order, the
  fewest kept nets whose M1 or M2 wiring comes too close to the cell's M1 and M2 shapes,
  the fewest signal pins with no M2 landing clear of kept wires, and the shortest move.
  "Too close" is the layer's spacing across its direction where two shapes run side by
  side, twice that spacing end to end (the end-to-end rule is 31 nm), and the 20 nm
  corner rule. Each row's orientation and its mirror about the y axis are tried. The scan
  flops are the only new cells with M2 shapes, which run along most of their 1.35 um, so
  they go first, within 20 um. The other cells follow within 10 um. Cells that repair adds
  or resizes go to sites by the same rule, and hold is checked again after they move.
* The reroute is run r12's (commit 3063f43): a scratch session read from a DEF, every
  kept net held as special wiring with its own shapes, the clock trees' rule nets
  widened by the rule's extra spacing, and passes that free the held nets that the
  router's report names. The kept nets that ``eco_site`` could not keep clear of a new
  cell are routed from the first pass.
* Before placing fill, the stage runs ``check_placement``, which reads the rows afresh.
  ``filler_placement`` otherwise reused the placer's picture from before repair, and in
  the first stage run of r13 it put fill over 28 new cells.
* ``eco_patch_boxes`` now returns nothing for a net without wiring. It had called the
  wire of such a net, and that was the ``invalid command name "NULL"`` that stopped run
  r12's second attempt after its route. The rehearsal of this run stopped on it as
  well. The old code gave that error on release 1.0's own database, and the new code
  gave 0 nets above M6 there.
* ``tests/eco_site_check.tcl`` checks the spacing test and the site cost on 14
  hand-made cases. It runs in CI. With the spacing set to 9 nm it failed 4 cases and
  exited 1. The test was later removed from the repository and from CI, because tests
  of the build scripts are outside the project's scope.

Before committing, the placement was tried in a scratch session on run r12's placed
database (``5_eco_repaired.odb``). There the new cells had 46 kept nets too close by that rule
and 44 signal pins with no clear landing. After ``eco_site`` the flops had 11 kept nets too
close (radius 20 um) or 18 (radius 12 um), and every other cell had none.

Run
---

The ECO stage ran three times:

* in scratch build ``b1`` at the code of commit 9471cec without its fill fix, where it
  stopped at the fill;
* in the clone of run r12, brought to commit 9471cec and stopped by hand when the
  rehearsal showed the NULL error;
* in that clone at commit 3dae5a7, which is the recorded run.

That clone's release 1.0 build is run r12's, whose routed database is byte-identical to run
r09's. ``make eco eco-views`` ran the ECO stage, the GDS and version 1.1's views; the
other stages were up to date by the content of their inputs. At commit 846193d, with
the pending list empty, ``flow/signoff.sh`` ran on the ECO's build with
``SIGNOFF_RECORD=1``, and ``signoff run --release`` ran beside it in a folder of its own.
The stage's log::

   [INFO FLW-0070] 57098 placed cells locked
   [INFO FLW-0310] 98 patch cells, 15 flops, 30 register inputs rewired
   [INFO FLW-0340] 130.6 x 124.5 um window: 643253 M1 and M2 shapes of 37371 kept nets
   [INFO FLW-0342] 15 of 15 cells sited: 15 kept nets too close, 0 pins without a clear landing, moves 1.10 to 18.74 um (median 9.86)
   [INFO FLW-0342] 102 of 102 cells sited: 0 kept nets too close, 0 pins without a clear landing, moves 0.02 to 5.51 um (median 0.54)
   [INFO FLW-0316] 181 nets are new or touched
   [INFO FLW-0342] 26 of 142 cells sited: 0 kept nets too close, 0 pins without a clear landing, moves 0.02 to 5.25 um (median 0.85)
   [INFO FLW-0342] 142 cells already on free sites
   [INFO FLW-0321] repair added 25 cells, 5 of them hold buffers
   [INFO FLW-0094] 15 kept nets have wiring too close to the new cells' shapes and are routed too: ...
   [INFO FLW-0088] route pass 1: 221 nets to route, log in build/kandy_sse_alert_bin/logs/5_eco_route_pass1.log
   [INFO FLW-0085] route pass 1: 5 violations, 5 held nets named
   [INFO FLW-0088] route pass 2: 226 nets to route, log in build/kandy_sse_alert_bin/logs/5_eco_route_pass2.log
   [INFO FLW-0085] route pass 2: 0 violations, 0 held nets named
   [INFO FLW-0086] 5 kept nets let go for the route: _00305_ _03651_ _42702_ net5748 {report_write_data\[43\]}
   [INFO FLW-0330] 225 nets rerouted, 20 of them not touched by the change

Two clock leaves, ``clknet_leaf_44_u_tracker.gated_clk`` and ``clknet_leaf_98_clk_regs``,
are among the 15 kept nets routed for being too close to a new flop. The five nets that
the router named are kept nets at release 1.0 register inputs that the patch rewires,
where the new net must reach a fixed pin under kept M2 wiring, up to 60 um from any new
cell.

The detailed router's violations by iteration, at 8 threads::

   pass 1 (221 nets, stops at iteration 8)   410  50  46  13   8   8   5   5   5
   pass 2 (226 nets)                         403  42  38   4   3   3   0

Pass 1 took 9 min 45 s (peak 13.7 GB) and pass 2 took 6 min (peak 9.0 GB). The whole stage
took 1,901 s. The first stage run in ``b1`` gave the same lines up to the fill.

Timing from the stage's own extraction with the flow's constraints (``scan_en`` free), by
``flow/eco_compare.py``, in ps:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - version 1.1, run r13
     - version 1.1, run r11
   * - setup WNS at SS, whole block
     - +23.4
     - +20.9
     - +20.8
   * - hold WNS at FF, whole block
     - +9.2
     - +9.5
     - +9.5
   * - hold at FF, worst new or rewired register input
     -
     - +11.2 (``u_report.alert_bin[8]/D``)
     - +14.5
   * - setup at SS, worst new or rewired register input
     -
     - +182.3 (``u_regs.response_read_data[9]/D``, +230.3 before)
     - +184.8

The worst setup loss on a release 1.0 endpoint, 64.2 ps, is again on the scan-input and
scan-enable paths (``u_regs.gain_table[283]/SI``). The flow times those paths with
``scan_en`` free, and sign-off holds ``scan_en`` by case analysis. The worst hold loss on
a release 1.0 endpoint is 5.4 ps. Hold at the new register inputs sits closer to the
margin than in run r11, since the flops moved up to 18.7 um from their logic. Every one
kept at least +11.2 ps, above the block's +9.5 ps.

Release 1.0's 6,513 register clock pins moved later by 0.62 ps at FF and 0.99 ps at SS in
the median (1.5 and 2.4 ps in run r11). The largest moves were 5.4 ps at FF and 7.8 ps at
SS, on the report branch at ``u_report.radar_alert``, whose leaf feed now also drives the
new leaf buffer (4.2 and 6.2 ps in run r11). With the trunks held at their rule's spacing,
the median shift fell by more than half. The tree at SS: insertion 232.3 to 321.4 ps, the
latest being the new report flops behind their own leaf buffer. The mean ``clk`` arrival
that the port budgets count from is 269.4 ps at SS and 167.3 ps at FF (268.3 and 166.6 in
release 1.0, run r12).

.. figure:: r13_eco_region.png

   Run r13: the region of the ECO, the new cells and every net they connect to highlighted
   (``flow/eco_picture.tcl``, scaled to 1,000 pixels).

Sign-off
--------

``flow/signoff.sh`` on the ECO's build, with ``signoff/kandy_sse_alert_bin.toml``::

   SIGNOFF PASS kandy_sse_alert_bin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff        pass   1144 s
   scan_shift     pass   SCAN SHIFT PASS: 16 chains, 6516 flops, 950 shift cycles at 10.0 ns
   xprop          pass   XPROP CHECK PASS
   reserved_m7    pass   check_m7: pass, every reserved M7 track is empty
   slvt           pass   SLVT CHECK PASS: SLVT 8.13% of 57240 standard cells, limit 35.0%
   floorplan      pass
   clock_tree     pass   clk slow: 6471 sinks, insertion 232.3 to 321.4, skew 89.2
   coupling       pass   func setup +24.2, hold +10.4; shift setup +691.5, hold +10.5 (filled)
   clock_slew     pass
   views          pass   8 of 8 read-back steps passed; func slacks equal sign-off's
   0 of 10 sign-off steps failed

``record`` wrote the run's figures to ``runs/signoff.csv``. ``signoff run
signoff/kandy_sse_alert_bin.toml --release`` gave::

   PASS  frozen       5 of 5 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS kandy_sse_alert_bin: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals: cells moved 0 (at most 0), cells added 142 (at most 170), nets rerouted 225 (at
most 234). Sign-off's count of rerouted nets equals the stage's own. Routing has 0 shorts
and 0 rule violations in 57,827 signal nets. DRC ran 258 rules on sign-off's sample of 44
of the die's 216 windows, with 0 judged violations. LVS traced the metal. Both found none
of the shorts under new cells that run r12 left.

.. list-table:: Version 1.1 (run r13) against release 1.0, sign-off figures
   :header-rows: 1

   * - figure
     - release 1.0, run r12
     - version 1.1, run r13
   * - setup WNS, ``func`` at SS (ps)
     - +24.6
     - +24.3
   * - setup WNS, ``shift`` at SS (ps)
     - +834.2
     - +833.3
   * - hold WNS at FF (ps)
     - +9.2
     - +9.5
   * - hold WNS at SS (ps)
     - +16.9
     - +16.7
   * - placed standard cells
     - 57,098
     - 57,240
   * - cell area (um2)
     - 7,845.2
     - 7,861.8
   * - wire length (um)
     - 310,380
     - 314,667
   * - power on the workload at TT (mW)
     - 73.5
     - 73.2
   * - worst static drop
     - 1.10% (VSS)
     - 1.10% (VSS, 7.68 mV)

The ``shift`` setup figure of release 1.0 is that of run r12, whose sign-off is the one
used here. Run r09's sign-off gave +703.2 ps on the same database.

``tests/run_eco_mutants.sh``, run by hand at commit 130c773 on the patched copy of a clean
clone: ``ECO MUTANTS PASS: 13 of 13 caught``.

Rehearsal
---------

``flow/eco_rehearsal.tcl`` ran at commit 3dae5a7 on run r12's release 1.0 database, in a
scratch build folder, with the held-net steps::

   ECO REHEARSAL PASS: 5 nets rerouted, no other net changed, no violation, no open net, nothing on M7

Its five nets were one clock leaf, an alert data net, a net in a dense region, a macro net
and a 131 um scan net. The router's violations were 3, 1 and 0. Four of the five nets came
out with different wiring, and no other net changed. Setup at SS and hold at FF were
unchanged (+23.4 and +9.2 ps). The same script at commit 9471cec stopped after its route
with the NULL error above.

``make signoff`` from a fresh clone
-----------------------------------

A fresh clone of commit 846193d with an empty build ran ``make signoff`` as one command:
release 1.0 from synthesis to its views, the patched copy and its synthesis, the ECO stage,
version 1.1's GDS and views, and ``flow/signoff.sh`` on both builds. Release 1.0's routed
database came out byte-identical to run r12's (and so run r09's), and the ECO's routed
database byte-identical to the one recorded above (the GDS files differ in their date
only). The two sign-offs gave::

   SIGNOFF PASS kandy_sse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   0 of 10 sign-off steps failed
   SIGNOFF PASS kandy_sse_alert_bin: 30 passed; not applicable: antenna, rebuilt, levels, faults
   0 of 10 sign-off steps failed

The sign-off command ran without ``--record`` there.

Not run or not checked
----------------------

* Release 1.0's sign-off was not run again in this clone. Its database, scripts and
  checks are those of run r12, which passed with the release bars.
* The spacing rule of ``eco_site`` is the project's reading of the technology LEF's M1 and
  M2 rules and the deck's corner rule. Sign-off's DRC and LVS on the routed result are
  what confirm it, on the sampled windows for DRC.
