Run r17: releases 1.0 and 1.1 rebuilt with the shared scripts of version 1.2
=============================================================================

Version 1.2 changed stage scripts that releases 1.0 and 1.1 use too (the design review,
finding P3). Its choices are settings of its own build, and release 1.0's settings give the
old commands, but only a rebuild shows that nothing else moved. Run r17 rebuilt release 1.0
and the ECO from a fresh clone of commit 6a3deaa with an empty build folder
(``make route gds eco``, 8 threads), while run r16's sign-off and a CI run shared the
machine, and then ran ``make released-check``, which compares both routed databases with
their SHA-256 in ``runs/released_databases.sha256``.

Results
-------

::

   make released-check
   sed 's|  build/|  build/|' runs/released_databases.sha256 | sha256sum --strict -c
   build/kandy_sse/6_final.odb: OK
   build/kandy_sse_alert_bin/6_final.odb: OK

Release 1.0's intermediate databases (``2_floorplan.odb`` to ``5_2_route.odb``), its chain
table and its routed DEF equal run r13's byte for byte, and its SPEF differs in the date
line only. The synthesized netlist differs only in the source-location attributes, which
name the checkout's path and do not reach the database. The ECO stage ran as in run r13
(``FLW-0094`` 15 kept nets routed too, route pass 1 with 5 violations, pass 2 with 0, and
``FLW-0330`` 225 nets rerouted), and its routed database equals version 1.1's.

The stages took 4 minutes for synthesis, 11 for placement, 4 for the clock tree and 50 for
routing, and 25 for the ECO stage.

Not run
-------

Sign-off was not run on the rebuilt databases, which equal the signed-off ones bit for
bit, and their views were not built. ``make signoff`` as one command, with version 1.2
beside them, has not been run from a fresh clone.
