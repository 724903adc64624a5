Run r18: releases 1.0, 1.1 and 1.2 from one ``make release`` on a fresh clone
=============================================================================

Version 1.2 was signed off from its own build in run r16, and releases 1.0 and 1.1 were
rebuilt with version 1.2's shared scripts in run r17. Run r18 is the one command that
does both: a fresh clone of commit 1e41110 with an empty build folder, and ``make
release``, which is ``make signoff`` followed by ``signoff run --release`` on each
version. Nothing was copied into the build folder; the ECO's synthesis, which releases
1.1 and 1.2 read, is the command's first stage. Nothing else ran on the machine.

What ran
--------

``make release`` (threads pinned: 8 for release 1.0, the ECO and their sign-off, 7 for
version 1.2 and its sign-off, side by side), from 13:26 to 16:08 by the machine's clock::

   real    162m22.649s
   make release exit 0

In order: the ECO's synthesis; release 1.0 from synthesis to its views and then the ECO
and its views, beside version 1.2 from its source to its views (``make -j2
released-builds v1_2-views``); ``make released-check``; ``flow/signoff.sh`` on release
1.0 and on version 1.2 side by side, then on version 1.1; and ``signoff run --release``
on the three. Release 1.0 took 10 minutes for placement, 4 for the clock tree and 48 for
routing; version 1.2 took 11, 4, 1 for the spares and 52; the ECO stage took 18.

Results
-------

From the log of ``make release``::

   make released-check
   build/kandy_sse/6_final.odb: OK
   build/kandy_sse_alert_bin/6_final.odb: OK

   flow/signoff.sh, version 1.2
       SIGNOFF PASS kandy_sse_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
       hold buffers: 1291 (aim 1700 or fewer)
   0 of 10 sign-off steps failed
   flow/signoff.sh, release 1.0
       SIGNOFF PASS kandy_sse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
       hold buffers: 3414
   0 of 10 sign-off steps failed
   flow/signoff.sh, version 1.1
       SIGNOFF PASS kandy_sse_alert_bin: 30 passed; not applicable: antenna, rebuilt, levels, faults
       hold buffers: 3414
   0 of 10 sign-off steps failed

   signoff run --release
   SIGNOFF PASS kandy_sse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kandy_sse_alert_bin: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kandy_sse_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's 10 steps on each build are the sign-off run, the scan shift through the
build's chain table, the four-state reset check on the build's source, the reserved M7
tracks, the SLVT share, the floorplan targets, the clock figures and hold buffers, the
coupling run, the clock-path slew guard and the read-back of the views (with the chain
table for version 1.2). On version 1.2 the scan step printed ``SCAN SHIFT PASS: 16
chains, 6516 flops, 926 shift cycles at 10.0 ns``, and the read-back of the chain table
``6516 scan flops in the netlist, 6516 in the table, 88 spare flops outside it``. Its
``goals`` check passed 9 of 9 items, ``[frozen]`` found no change to ports, pins, pin order
or outline against version 1.1's routed database, equivalence compared the final netlist
with version 1.1's synthesis, and ``record`` passed 18 of 18 items against
``runs/signoff.csv``.

Version 1.2's routed database has SHA-256 ``54b83839...cfb7``, equal to run r16's, and so
is its clock-tree database: the build repeats exactly at 7 threads. Its figures are
therefore run r16's:

::

   figure                          release 1.0   version 1.1   version 1.2   version 1.2's goal
   setup slack at SS (ps)                +24.6         +24.3         +37.9   at least +10
   hold slack at FF (ps)                  +9.2          +9.5          +9.8
   power on the workload at TT (mW)      73.47         73.25         70.26   at most 72.0
   cell area (um2)                     7,845.2       7,861.8       7,733.1   at most 7,800

The hold-buffer count of the clock-figures step reads the flow's ``hold`` instances of the
routed DEF. In version 1.1 it leaves out the ECO's 5 hold buffers (``eco_alert_bin.hold_``),
which run r14's breakdown counted among its 3,419; the aim applies to version 1.2 only,
which has no ECO.

After the run, version 1.2's routed database joined releases 1.0 and 1.1 in
``runs/released_databases.sha256``, so that ``make released-check`` holds it too. The
check was seen to fail once on a bad input: with release 1.0's database replaced by
version 1.2's (``make released-check BUILD=/tmp/rc_bad``), it printed
``/tmp/rc_bad/kandy_sse/6_final.odb: FAILED`` and make stopped with an error.

Not run
-------

The layout pictures were not drawn again, since the routed databases equal those of runs
r09 (release 1.0), r13 (version 1.1) and r16 (version 1.2). Version 1.1's deliberate bugs
(``tests/run_eco_mutants.sh``) are not part of ``make release`` and were not run.
