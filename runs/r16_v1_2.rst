Run r16: version 1.2 with its own hold margin, signed off
=========================================================

Run r15 built version 1.2 with release 1.0's hold margin of 15 ps, and its drift gave a
margin of 14 ps for version 1.2's flow (record of run r15). It also left the censor and the
stream input without a spare group. Run r16 is the same build with both changes (commit
746e773), and it is version 1.2's build of record.

What was built (commit 746e773)
-------------------------------

A fresh clone of commit 746e773 with an empty build folder: ``make v1_2-views`` (which
makes the GDS too), ``flow/signoff.sh`` with ``signoff/kandy_sse_1_2.toml`` and
``SIGNOFF_RECORD=1``, and ``signoff run signoff/kandy_sse_1_2.toml --release``, with 7
threads. Version 1.1's synthesis and routed database, which sign-off reads for equivalence
and ``[frozen]``, were copied into the clone's build folder from run r12's build (the routed
database equal to its recorded SHA-256). The stages took 3 minutes for synthesis, 10 for
placement, 4 for the clock tree, 1 for the spares and 53 for routing.

From the logs::

   4_cts     [INFO RSZ-0046] Found 1328 endpoints with hold violations.
   4_cts     [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   4_cts     [INFO RSZ-0032] Inserted 16 hold buffers.
   4_2       [INFO FLW-0168] 616 spares and 22 ties in 22 groups, 86.0 um2, for 54741 cells (1.13%), of which 8 joined no unit
   5_route   [INFO RSZ-0032] Inserted 71 hold buffers.
   5_route   [INFO DRT-0199]   Number of violations = 18320 ... 2532 ... 1817, 27, 2, 2, 0
   5_route   [INFO FLW-0050] 0 routing violations
   signoff   SIGNOFF PASS kandy_sse_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   project   0 of 10 sign-off steps failed
   release   SIGNOFF PASS kandy_sse_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The clock-tree stage's ``RSZ-0032`` line counts only the last pass of the repair: its own
iteration table ends with 13.0 ps of hold at FF and 1.3% more area, and the database holds
1,220 hold buffers after it (156 fewer than run r15's 1,376). The warning means that one
scan-enable endpoint stayed at 13.0 ps, 1 ps short of the margin; hold at FF after
extraction came out at +10.7 ps in the flow and +9.8 ps in sign-off. The flow's own final
timing shows -12.2 ps of setup from ``scan_en`` to the estimator's clock gate, a path that
sign-off's ``func`` mode does not have (``scan_en`` is 0) and that ``shift`` mode meets
with +723.9 ps.

Results
-------

Sign-off's ``report.json`` and ``flow/breakdown.tcl`` with ``flow/breakdown.py`` on the
routed build::

   figure                                  version 1.1   estimate   run r15   run r16   goal
   power on the workload at TT (mW)              73.25       70.5     70.27     70.26   at most 72.0
     clock network (mW)                           5.68       3.68      3.41      3.41
     registers (mW)                               6.97       6.45      6.55      6.55
     hold buffers (mW)                            0.46       0.21      0.13      0.12
   cell area (um2)                             7,861.8      7,750   7,739.4   7,733.1   at most 7,800
   setup slack at SS (ps)                        +24.3          -     +37.0     +37.9   at least +10
   hold slack at FF (ps)                          +9.5          -     +10.5      +9.8
   hold buffers                                  3,419      1,650     1,430     1,291   at most 1,700
     on scan links within a branch                 849          -       825       695
     on scan links across branches               1,059          -        24        23
   spare cells (and ties)                            0        570   560 (20)  616 (22)

The lower margin took 139 hold buffers off, most of them on scan links within a branch,
and left hold at FF 0.7 ps lower in sign-off. Power and area moved by the hold buffers'
share alone. Every goal holds, and the figures of the methods are those of run r15, whose
record compares them with the estimates.

Other sign-off figures: static drop 1.10% on VSS, DRC clean on sign-off's sample (26,967
markers in the stock rules), LVS passed, clock latency at SS 247.3 ps, skew 40.8 ps, port
skew 14.3 ps, and ``[frozen]`` found no change to ports, pins, pin order or outline against
version 1.1's routed database.

.. image:: r16_layout.png
   :alt: version 1.2's routed layout, run r16: signal layers in colour, clock nets in yellow

Seen and left alone
-------------------

* The registers' clock arrivals spread over 41 ps at SS and 29 ps at FF, as in run r15,
  against the plan's 30 and 25 ps. Sign-off's clock, port skew and hold checks passed.
* The spare groups take 1.13% of the cells now, against about 1% in the plan, since two
  small units each got a group of their own.
* This run's views were read back by the ``views`` step of ``flow/signoff.sh``, with the
  chain table among them. ``make signoff`` from a fresh clone with all three versions has
  not been run with version 1.2 yet.
