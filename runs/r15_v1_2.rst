Run r15: version 1.2's first build, signed off
==============================================

Run r15 is the first full build of version 1.2 (the plan, section Version 1.2: area and
power recovery), made after run r14's breakdown and with the goals that the plan derived
from it. It reached every goal and passed sign-off with every project step.

What was built (commit 16bf15b)
-------------------------------

``make v1_2-route``, ``make v1_2-gds v1_2-views`` and ``flow/signoff.sh`` with
``signoff/kandy_sse_1_2.toml`` and ``SIGNOFF_RECORD=1``, with 7 threads, in an empty
build folder, then ``signoff run signoff/kandy_sse_1_2.toml --release``. The source is version 1.1's patched copy with ``v1_2/gain_clock_gate.patch``,
synthesised on its own (8,640.8 um2 against 8,650.9 for version 1.1's synthesis). The
settings are those of ``flow/settings_1_2.tcl``: chains ordered by clock branch, leaf
clusters of up to 20 registers within 30 um, the kit's hold buffers for hold repair,
spares at 1% of the cells, and a hold margin of 15 ps. The stages took 3 minutes for
synthesis, 11 for placement, 4 for the clock tree, 1 for the spares and 47 for routing.

From the logs::

   4_cts     [INFO FLW-0045] mean clock arrival at SS by branch: free 261.6 u_estimator.u_clock_gate.u_icg 259.3
             u_regs.u_gain_clock_gate.u_icg 255.0 u_report.u_clock_gate.u_icg 262.5 u_tracker.u_clock_gate.u_icg 271.1
   4_cts     [INFO RSZ-0046] Found 1508 endpoints with hold violations.
   4_cts     [INFO RSZ-0032] Inserted 1376 hold buffers.
   4_2       [INFO FLW-0168] 560 spares and 20 ties in 20 groups, 78.1 um2, for 54897 cells (1.02%), of which 8 joined no unit
   5_route   [INFO RSZ-0032] Inserted 54 hold buffers.
   5_route   [INFO DRT-0199]   Number of violations = 13764 ... 2402 ... 1691, 17, 5, 5, 0
   5_route   [INFO FLW-0050] 0 routing violations
   signoff   SIGNOFF PASS kandy_sse_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   project   0 of 10 sign-off steps failed
   release   SIGNOFF PASS kandy_sse_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every hold buffer is an ``HB4xp67``, the kit's slowest: hold repair took the cell with the
most delay for its area. The clock tree holds 403 buffers (377 ``BUFx12``, 26 ``BUFx24``)
against 721 in release 1.0. The flow's own final timing shows -0.5 ps of setup on
``scan_en`` into the estimator's window registers. The flow leaves ``scan_en`` free so
that repair sees the shift paths, and those paths do not exist in sign-off's ``func`` mode,
where ``scan_en`` is 0 (``shift``: +722.1 ps at 100 MHz).

Results against the estimates
-----------------------------

Version 1.1's figures are run r13's sign-off and run r14's breakdown. Version 1.2's are this
run's sign-off (``report.json``) and ``flow/breakdown.tcl`` with ``flow/breakdown.py`` on
this build::

   figure                                  version 1.1   estimate   version 1.2, r15   goal
   power on the workload at TT (mW)              73.25       70.5              70.27   at most 72.0
     clock network (mW)                           5.68       3.68               3.41
     registers (mW)                               6.97       6.45               6.55
     hold buffers (mW)                            0.46       0.21               0.13
   cell area (um2)                             7,861.8      7,750            7,739.4   at most 7,800
   setup slack at SS (ps)                        +24.3          -              +37.0   at least +10
   hold slack at FF (ps)                          +9.5          -              +10.5
   hold buffers                                  3,419      1,650              1,430   at most 1,700
     on scan links across branches               1,059          -                 24
     on scan links within a branch                 849          -                825
     on functional register inputs                 588          -                150
   placed cells                                 57,240          -             55,548   (580 of them spares)

Each method came near its estimate. The leaf clusters took the clock network from 5.68 to
3.41 mW, 0.27 mW more than the trial's scaled figure. The gain table's 352 flops now draw 0.012 mW, 0.51 mW
less than before and close to the estimate of 0.52 mW, but the other registers of the free
clock drew 0.09 mW more (2.433 against 2.34 mW), so the registers saved 0.42 mW in all. The
wider leaf clusters give the flops slower clock edges (worst clock-pin slew after the
clock tree 31 ps against 18 ps), which is the likely cause; it was not measured apart. Ordering by branch left 24 hold buffers on links across branches, and the kit's
hold buffers did the rest of the repair with one cell an endpoint (0.84 a buffered
endpoint, against 1.29). The combinational logic and the repair buffers did not change
(6.93 and 2.11 mW).

Other sign-off figures: static drop 1.10% on VSS, DRC clean on sign-off's sample (26,954
markers in the stock rules), LVS passed, SLVT 7.99% of the cells, clock latency at SS 246.9
ps (269.4 ps in version 1.1), skew 39.2 ps, port skew 13.8 ps, and ``[frozen]`` found no
change to ports, pins, pin order or outline against version 1.1's routed database.
Equivalence proved every one of the 6,522 registers' next states and clocks equal to
version 1.1's synthesis.

.. image:: r15_layout.png
   :alt: version 1.2's routed layout, run r15: signal layers in colour, clock nets in yellow

Hold margin for the next build
------------------------------

``make v1_2-hold-drift`` on this build::

   cts   20205 endpoints,  2422 within 5 ps of the margin: worst  -5.69, 1%  -2.81, median  -0.24; worst extracted slack 11.22
   grt   20205 endpoints,  2189 within 5 ps of the margin: worst  -5.74, 1%  -3.21, median  -0.59; worst extracted slack 11.22

Release 1.0 drifted by up to 7 ps (run r07; 8.2 ps in run r09). With 6 ps for the drift and
the same 8 ps for flat timing and port paths, the margin comes to 14 ps, which the next
build uses (commit 746e773).

Seen and left alone
-------------------

* The registers' clock arrivals spread over 39 ps at SS and 28 ps at FF after routing,
  against the plan's 30 and 25 ps. The tracker's branch got one buffer ahead of its gate,
  as in release 1.0, and came out 10.7 ps after the free registers, and the wider leaf
  clusters add a few ps inside each branch. Sign-off's clock, port skew and hold checks
  passed, and the scan links within a branch took no more buffers than in version 1.1.
* By their share of the cells, the censor (1,288 cells) and the stream input (766) got no
  spare group. The next build gives every unit of 500 cells or more one at least.
* ``flow/breakdown.tcl`` first stopped on this build with ``[ERROR FLW-0171] 560 drivers
  have no parasitics``, on the spares' open outputs, and ``flow/breakdown.py`` on the hold
  margin, which had moved to the Makefile. Both were mended (spares have roles of their
  own, and the margin comes from ``HOLD_MARGIN``) before the tables above were made.
* The register power scales with the workload's activity, and the macros' view is typical
  only, so the power figures are estimates as before.
