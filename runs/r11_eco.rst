Run r11: version 1.1, ALERT_BIN as an ECO on release 1.0
=========================================================

Version 1.1 adds the ``ALERT_BIN`` register as a functional ECO on run r09's routed
database (the plan, section Version 1.1: ALERT_BIN as an ECO). Run r11 is a fresh clone of
commit bef5155 with an empty build. ``make route gds views`` rebuilt release 1.0, whose
routed database came out byte-identical to run r09's. The clone was then brought to commit
213c0a6 (ECO scripts, the views rule and records only), and ``make eco eco-views`` ran ``flow/eco_alert_bin.tcl`` on that
database and wrote version 1.1's views. ``flow/signoff.sh`` then ran on both builds, the
ECO's with ``signoff/kandy_sse_alert_bin.toml`` and ``SIGNOFF_RECORD=1``, after the clone was
brought to commit a616ec7 (the signoff script and the pending list). The ECO stage ran
three times on build r08-B (whose routed database equals run r09's) before this run; what
each one showed is below.

Patch and edit
--------------

The patched RTL's synthesis has 54,482 cells, 157 more than release 1.0's. The ECO does
not copy its cones. It adds the 15 new registers under that synthesis's names and 98
cells that yosys maps from ``eco/alert_bin/patch.v``, which reads only release 1.0's
register outputs. The stage's log in run r11::

   [INFO FLW-0070] 57098 placed cells locked
   [INFO FLW-0310] 98 patch cells, 15 flops, 30 register inputs rewired
   [INFO FLW-0311] tracker: 2 flops on eco_alert_bin.clkbuf_tracker, fed from clknet_4_3_0_u_tracker.gated_clk_copy1 beside clkbuf_leaf_13_u_tracker.gated_clk
   [INFO FLW-0311] report: 13 flops on eco_alert_bin.clkbuf_report, fed from clknet_1_1__leaf_u_report.gated_clk beside clkbuf_leaf_21_u_report.gated_clk
   [INFO FLW-0314] chain 6: 2 flops after u_tracker.alert_set$_SDFF_PP0_, ahead of u_tracker.g_lane\[3\].code_alert$_DFF_P_
   [INFO FLW-0314] chain 5: 13 flops after u_report.radar_alert$_SDFFE_PP0P_, ahead of u_accumulator.data_add\[73\]$_DFF_P_
   [INFO FLW-0316] 181 nets are new or touched
   [INFO FLW-0321] repair added 26 cells, 4 of them hold buffers
   [INFO FLW-0320] 143 cells legalised
   [INFO FLW-0076] non-default rule taken off 23 kept nets for the route
   [INFO FLW-0078] wiring of 23 of 23 kept rule nets copied back from the start database
   [INFO FLW-0071] 0 routing violations after the reroute
   [INFO FLW-0330] 274 nets rerouted, 69 of them not touched by the change

``repair_design`` with its margins found 13 slew violations on new nets and mended them
with 22 buffers and three resized cells. Hold repair added four buffers.

First run
---------

The first run (commit 5936dfe) routed clean, but it missed three things:

* Sign-off's electrical check found one pin over the 320 ps slew limit
  (``eco_alert_bin.109/B2``, 349.6 ps at SS). A NAND2x1 of the patch drove it from the
  tracker's result flops across to the report flops, and its placement estimate had been
  under the limit. ``repair_design`` now runs with 30% margins on slew and load.
* Sign-off counted 265 nets rerouted against the plan's bound of 234, and our own wire
  comparison 242. The 23 nets of difference are the clock trees' rule nets. Their shapes
  did not move, but the router wrote them back without the records that name their
  non-default rule, since the rule was off for the route (run r10). ``eco_reroute`` now
  copies their wiring back from the start database whenever their shapes are unchanged;
  on the first run's database that gave 242 in sign-off's count too, with the routing
  check passing. The other 61 nets that changed without being touched all lie around new
  cells: the router moved them aside, seven clock leaves among them
  (``clknet_leaf_16``, ``42``, ``44``, ``94`` of the tracker's branch and ``60``, ``98``,
  ``99`` of ``clk_regs``). Its first violation report put the new scan flops, whose D and
  SE pins have M2 shapes, in many of the shorts with kept M2 wires.
* The arrivals before the change were read before any timing had been updated, so the
  file was empty. The snapshot now writes the endpoint reports first.

A placement of the new flops clear of kept M2 wiring was tried and dropped: 107 of the 119
new cells lay under kept M2 wires, and placement blockages over them left no legal site.

Second run
----------

The second run took the scan-enable net with the fewest pins near each branch, to shorten
the net that must be rerouted. The router stopped in its third iteration with DRT-1231 (no
access point for ``u_accumulator.data_add[78]/SE``, a pin on that net beside the new
cells), the case that sign-off's closing notes describe. The third run went back to the
scan-enable net of the flop that follows the new ones in the chain, with a buffer of its
own for the new flops, since repair with margins could not mend release 1.0's net with 13
new loads (its load pins are don't-touch, RSZ-3006).

Recorded run
------------

The detailed router's violations by iteration, all at 8 threads::

   iteration   0    1    2    3   4   5   6
   violations  740  112  111  29  1   1   0

Iteration 0 found 142 shorts on M2 and 123 on M3, 84 and 68 end-of-line keep-outs and the
rest spread over M2 to M6. The detailed route took 13 min 36 s and its peak memory was
22.1 GB; the whole stage took 1,296 s. The rehearsal's router (run r10) had four
violations in its first iteration. Here the 205 new and touched nets run through full
wiring, and the router cleared the faults by moving 69 kept nets aside. That puts the
count of nets rerouted at 274, over the plan's bound of 234, which stands in
``signoff/pending``.

Timing from the stage's own extraction with the flow's constraints (``scan_en`` free), by
``flow/eco_compare.py``, in ps:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - version 1.1
   * - setup WNS at SS, whole block
     - +23.4
     - +20.8
   * - hold WNS at FF, whole block
     - +9.2
     - +9.5
   * - hold at FF, worst new or rewired register input
     - 
     - +14.5 (``u_report.alert_bin[4]/D``)
   * - setup at SS, worst new or rewired register input
     - 
     - +184.8 (``u_regs.response_read_data[9]/D``, +230.3 before)

The worst setup loss on a release 1.0 endpoint, 60.6 ps, is on scan-enable paths
(``u_regs.gain_table[283]/SI`` and the SE pins on the rerouted scan-enable net), which the
flow times with ``scan_en`` free and sign-off holds by case analysis. Hold at FF on the new
register inputs came out 5 to 10 ps below its placement estimate, and every one of them
kept at least 14.5 ps.

The clock arrivals of release 1.0's 6,513 register clock pins all moved later: by 1.5 ps
at FF and 2.4 ps at SS in the median, and by at most 4.2 ps at FF and 6.2 ps at SS, on the
report branch (``u_report.radar_alert``), where a clock net feeds the new leaf buffer.
``pclk`` did not move. The tree's figures at SS: insertion 233.3 to 305.9 ps, skew with
derates 72.6 ps (72.2 in run r09).

.. figure:: r11_eco_region.png

   Run r11: the region of the ECO, the new cells and every net they connect to highlighted.

Sign-off
--------

``flow/signoff.sh`` on the ECO's build, with ``signoff/kandy_sse_alert_bin.toml``::

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   OPEN  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 274 (at most 234) [open: ...]
   figures: cells_added=143 cells_moved=0 cells_removed=0 cells_resized=0 nets_rerouted=274
   SIGNOFF OPEN kandy_sse_alert_bin (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check but the goals passed; ``record`` wrote the run's figures to
``runs/signoff.csv``. The project steps, on the ECO's database and its own chain table,
sources and views::

   scan_shift     pass   SCAN SHIFT PASS: 16 chains, 6516 flops, 950 shift cycles at 10.0 ns
   xprop          pass   XPROP CHECK PASS (patched sources, with the ALERT_BIN registers)
   reserved_m7    pass   check_m7: pass, every reserved M7 track is empty
   slvt           pass   SLVT CHECK PASS: SLVT 8.13% of 57241 standard cells, limit 35.0%
   floorplan      pass   (release 1.0's floorplan database for the starting utilisation)
   clock_tree     pass   clk slow: 6471 sinks, insertion 233.3 to 305.9, skew 72.6
   coupling       pass   func setup +24.5, hold +10.4; shift setup +690.1, hold +10.6 (filled)
   clock_slew     pass
   views          pass   8 of 8 read-back steps passed; func slacks equal sign-off's

The signoff step reports FAIL since the verdict is OPEN. ``signoff run --release`` on the
ECO's configuration, which allows nothing open, gave::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL kandy_sse_alert_bin (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

so version 1.1 is not released.

.. list-table:: Release 1.0 (run r09) against version 1.1 (run r11), sign-off figures
   :header-rows: 1

   * - figure
     - release 1.0
     - version 1.1
   * - setup WNS, ``func`` at SS (ps)
     - +24.6
     - +24.3
   * - setup WNS, ``shift`` at SS (ps)
     - +703.2
     - +699.1
   * - hold WNS at FF (ps)
     - +9.2
     - +9.5
   * - hold WNS at SS (ps)
     - +16.9
     - +16.1
   * - placed cells
     - 57,098
     - 57,241
   * - cell area (um2)
     - 7,845.2
     - 7,861.9
   * - wire length (um)
     - 310,380
     - 314,365
   * - power on the workload at TT (mW)
     - 73.5
     - 73.2
   * - worst static drop
     - 1.10%
     - 1.10%
   * - mean ``clk`` arrival at SS / FF (ps)
     - 
     - 270.6 / 168.0

The function checks of the patched copy (bench 12 runs with the new cases, coverage 100%
of lines and branches, 30 of 30 and 20 of 20 mutants) passed in the same sign-off run, and
``tests/run_eco_mutants.sh`` caught all 13 deliberate bugs in the new logic on the bench
(run by hand on the patched copy, not in CI).

Release 1.0 in the same clone
-----------------------------

The same clone's release 1.0 build gave ``SIGNOFF PASS kandy_sse: 29 passed`` in
``flow/signoff.sh`` with all 10 project steps passing, its views (now with supply pins in
the Liberty) read back 8 of 8. ``signoff run signoff/kandy_sse.toml --release`` gave
``SIGNOFF PASS kandy_sse: 29 passed`` as in run r09.

Not run or not checked
----------------------

* ``make eco-rehearsal`` was run again at commit acc7613 on build r08-B, with the step that
  copies the kept rule nets' wiring back (a first rerun had been killed for memory beside
  the sign-off runs). It ended as in run r10: ``ECO REHEARSAL PASS: 5 nets rerouted, no
  other net changed, no violation, no open net, nothing on M7``, with the router's
  violations 4, 1, 0 and ``wiring of 23 of 23 kept rule nets copied back``.
* The wiring copy-back relies on the start database and the ECO's having the same
  technology, rules and vias; sign-off's routing check and our own wire comparison passed
  on the result, but nothing else confirms that assumption.
* ``make signoff`` was not run as one command in this clone: its stages were run in the
  order that it runs them, across three commits that changed only the ECO's scripts, the
  sign-off script and the records.
