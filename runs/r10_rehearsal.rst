Run r10: ECO reroute rehearsal on release 1.0
=============================================

Version 1.1 is an ECO on the routed database of release 1.0, and its last steps reroute
the new and touched nets on a block that is otherwise kept as it is. Before any cell is
added, we rehearsed those steps on an unchanged copy of run r09's routed database with
``make eco-rehearsal``. It unroutes one clock leaf and four signal nets and routes them
again with exactly the procedures that the ECO will source from ``flow/eco_route.tcl``:

#. ``eco_open``: snapshot of every net's wiring, fill and decap cells removed, every
   placed cell locked, the release's layer ranges (signals M2 to M6, clocks M4 to M6)
   and global-routing adjustment, ``global_route -start_incremental``.
#. The edit. In the rehearsal, each chosen net's first load pin is disconnected and
   connected again, so that global routing takes the net as changed.
#. ``eco_place``: ``detailed_placement`` (nothing moved here), ``check_placement``, the
   cells unlocked.
#. ``eco_reroute``: wires of the given nets removed, ``global_route -end_incremental``,
   ``detailed_route`` with the release's settings (``-droute_end_iter 64``) and a
   violation report after each iteration, fill and decap cells placed again,
   ``global_connect``.

The rehearsal then compares every net's wiring with the snapshot and fails on any routing
violation, open net, wire on M7 or antenna violation, and on any net that changed
although no edit touched it.

The figures below come from three runs on 8 threads: the plain sequence (the code of
commit 3182f29 before its untouched-net check and its present connectivity check), the
fixed sequence (commit b4834f7), and ``make eco-rehearsal`` at commit 302d266, which
repeated the fixed run's router lines, nets and slacks exactly.

.. list-table:: Nets unrouted in the rehearsal
   :header-rows: 1

   * - chosen as
     - net
     - pins
     - span (um)
   * - clock leaf of the ``radar_alert`` register (report branch)
     - ``clknet_leaf_21_u_report.gated_clk``
     - 5
     - 31.4
   * - data net of the ``radar_alert`` register
     - ``_09326_``
     - 2
     - 0.4
   * - most pins inside the densest 10 um square (estimator)
     - ``_06323_``
     - 4
     - 2.8
   * - most pins on a pin of the bank 1 macro
     - ``net5452``
     - 28
     - 7.1
   * - largest span
     - ``scan_in_buffered_14``
     - 2
     - 131.4

First attempt: the trunks' non-default rule
-------------------------------------------

With the plain sequence the router met 77 violations in its first iteration, all over
the die, although only five nets had been unrouted::

   [INFO DRT-0199]   Number of violations = 77.
   Viol/Layer          M1     M2     M3     M4     V4
   CutSpcTbl            0      0      0      0      1
   Metal Spacing       25     48      0      0      0
   Recheck              0      0      1      0      0
   Short                0      1      0      1      0

The first two iterations route only nets without wiring, and they left 74 and 73. The
router writes its first report after the second iteration (``-drc_report_iter_step 1``
names it ``eco_rehearsal_drc.rpt-1.rpt``), and that report places them. Every one of the
73 spacing faults lies on one of the 23 nets that carry the clock tree's non-default rule
(``CTS_NDR_*``, double spacing: 36 nm on M1 and M2), which are the root, trunk and delay
nets of ``clk`` and ``pclk`` and of the three gated branches. 67 of them face a rail, 5 a
signal net and one the ``u_report`` clock gate's own pin. The remaining fault, a V4 cut spacing on ``net5452``
beside bank 1, belonged to a rerouted net and was gone after the second iteration.

A typical case is the input of ``clkbuf_3_0_0_clk_regs``. The V1 via of
``clknet_1_0_0_clk_regs`` lands on the lowest finger of the buffer's A pin, whose edge is
18 nm above the VSS rail::

   violation type: Metal Spacing
           srcs: net:clknet_1_0_0_clk_regs net:VSS
           bbox = (31.8780, 32.4090) - (31.9140, 32.4270) on Layer M1

18 nm is the M1 spacing rule, so the layout is legal, but it is half the non-default
rule's spacing. The M2 marker beside it is the via's M2 cover, 22 nm from the M2 rail.
The routing stage evidently did not hold these pin vias to the rule, since it ended with
no violation. Read back from the database, they are ordinary route shapes of a rule net
and are checked like any other. The faults of the earlier ECO attempt in run r05 (M1
spacing 19, M2 spacing 36, one V3 cut spacing, one M4 short) fit the same pattern, though
their places were never written.

From the third iteration on the router cleared the faults by rerouting the nets around
them. It ended clean after six iterations (1, 1 and 0 violations in iterations 3 to 5),
but 55 nets had new wiring: every one of the 23 rule nets, 29 signal nets next to them and
three of the chosen nets. The clock trunks of release 1.0 must stay as they are, so this
sequence is not usable for the ECO. The rehearsal has since been given a check that fails
on any net whose wiring changed without an edit.

Fix
---

``eco_reroute`` takes the non-default rule off every net that it does not reroute, runs
the detailed route and puts the rules back. A net that the edit reroutes keeps its rule.
The rule binds only the router, so the kept wiring, already clean against the kit's own
spacing, is then judged by the kit's rules alone::

   [INFO FLW-0076] non-default rule taken off 23 kept nets for the route
   [INFO DRT-0199]   Number of violations = 4.
   Viol/Layer          M2     M3     M4     V4
   CutSpcTbl            0      0      0      1
   Recheck              0      1      0      0
   Short                1      0      1      0
   [INFO DRT-0199]   Number of violations = 1.
   Viol/Layer          V4
   CutSpcTbl            1
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0073] 3 nets rerouted: _06323_ clknet_leaf_21_u_report.gated_clk scan_in_buffered_14

The four faults of the first iteration have the types and layers of the four in the first
attempt that involved no rule net. Their places were not written, since the first report
comes after the second iteration. The one left then is again the V4 cut spacing on
``net5452`` at (106.560, 88.344), 80 nm east of bank 1's east edge, where its pins are, and
the third iteration fixed it without touching another net. ``_09326_`` and ``net5452``
came back with exactly their old wiring.

.. list-table:: Rehearsal before and after the fix (flow's own extraction, ps)
   :header-rows: 1

   * - figure
     - release 1.0
     - plain sequence
     - with the fix
   * - router iterations, violations after the first
     -
     - 6, 77
     - 3, 4
   * - nets with new wiring
     -
     - 55 (23 clock trunk and delay nets)
     - 3 (of the 5 unrouted)
   * - violations at the end, open nets, nets on M7, antenna nets
     - 0, 0, 0, 0
     - 0, not known, 0, 0
     - 0, 0, 0, 0
   * - setup WNS, SS
     - +23.4
     - +23.4
     - +23.4
   * - hold WNS, FF
     - +9.2
     - +8.9
     - +9.2
   * - detailed route, whole rehearsal (s)
     -
     - 1,174, 1,506
     - 692, 1,041 (866, 1,310 in the ``make`` run)

The slack rows come from the rehearsal's own session, with the flow's constraints
(``scan_en`` left free), the release's SPEF for the first column and the rehearsal's
extraction with the kit's rule file, as in the routing stage, for the others. Sign-off read
+24.6 ps setup and +9.2 ps hold on release 1.0 (run r09). The open-net count of the plain
sequence is not known: its run used a first version of the connectivity check that never
joined a via's two layers, so it called every net open, and the run was not repeated.
``check_placement`` passed after the fill went back (80,306 fill and decap cells, as in the
release), and ``check_antennas`` found no violation.

The check was run once on a bad block. A scratch copy of the rehearsal stopped the router
after its first iteration (``-droute_end_iter 0``, leaving 4 violations) and then replaced
the new wiring of ``scan_in_buffered_14`` with a single M7 segment. It failed with exit
status 1::

   nets unrouted  5
   nets changed   4, of them untouched 0
   violations     4
   open nets      1
   nets on M7     1
   antenna nets   0
   ECO REHEARSAL FAIL: 4 routing violations, 1 open nets: scan_in_buffered_14, 1 nets with wiring on M7: scan_in_buffered_14

An earlier planted run, with the full route, stopped in ``read_spef`` (STA-1670) on the
open net before the rehearsal gave its verdict. The verdict now comes before extraction.
The untouched-net check has not been seen to fail on its own, but on the plain sequence's
wiring it would have counted 52 nets.

Run times
---------

The detailed route is most of the time. Its first two iterations visit the whole die even
when only a few nets are unrouted (5 and 6 minutes in the fixed run), and pin access takes
2 minutes. The ``make`` run shared the machine with another large job and took 27% longer.
The ECO's own route should take about the same, plus the time of its edits.

.. list-table:: Detailed route of the fixed sequence, elapsed time on 8 threads
   :header-rows: 1

   * - step
     - fixed run
     - ``make`` run
   * - pin access
     - 2 min 6 s
     - 2 min 41 s
   * - iteration 0 (4 violations left)
     - 5 min 15 s
     - 7 min 26 s
   * - iteration 1 (1 left)
     - 6 min 14 s
     - 6 min 56 s
   * - iteration 2 (none left)
     - 2 s
     - 2 s
   * - whole detailed route
     - 11 min 32 s
     - 14 min 26 s

Not checked
-----------

* The rehearsal moved no pin, so global routing kept the release's guides for the five
  nets. The ECO's new nets get fresh guides from incremental global routing, which this
  run did not exercise.
* If the ECO hangs a new leaf buffer on a trunk net, that net is rerouted whole, with its
  rule, and the arrivals at its other sinks will move slightly. The rehearsal unrouted a
  leaf only.
* The wiring comparison leaves out the router's small patch rectangles.
* The router's DRT-1231 stop (a pin without access point), which ECOs on routed blocks
  can meet, did not occur here. The fallback on the globally routed database was not
  needed and was not tried.
* Sign-off was not run on the rerouted block. Clock arrivals were not compared sink by
  sink, but no trunk's wiring changed.

Later the reroute steps gained the copy of the kept rule nets' wiring from the start
database (run r11). ``make eco-rehearsal`` at commit acc7613 passed with it, with the same
router lines, nets and slacks as above.

Run r12 tried a reroute that holds every kept net as fixed wiring in a scratch session. Its
rehearsal passed with the same five nets, but on the ECO it left shorts under new cells
that the router did not report, and it was withdrawn; the steps above are the ECO's again
(record of run r12).
