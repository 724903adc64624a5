Run r12: a reroute with kept nets held, and release 1.0 rebuilt
===============================================================

Run r11 met every sign-off check of version 1.1 but the plan's bound on rerouted nets: the
detailed router moved 69 kept nets aside around the new cells, and 274 nets were rerouted
against 234 (record of run r11). Run r12 tried a fourth way to meet it: hold the nets that
the edit does not touch as fixed wiring while the router runs. It did not give a legal
layout, and the ECO stage on main is run r11's again (commit 489c9ab). What the run did
find is the cause of the shift of release 1.0's clock arrivals (review finding E4).

Run r12 is a fresh clone of commit e46ca4a with an empty build, in which ``make release``
rebuilt release 1.0 from synthesis to its views; its routed database came out
byte-identical to runs r09 and r11. That ``make release`` was stopped in the ECO stage. The
clone was then brought to commit e104375 (held-net reroute, pending list emptied), and
``SIGNOFF_RECORD=1 make release`` found release 1.0's stages up to date by the content of
their inputs, ran the ECO stage and ``flow/signoff.sh`` on both builds, and stopped on the
ECO's failed sign-off. At commit 25a1af1 ``make eco eco-views`` ran the ECO stage again and
failed, and ``signoff run signoff/kandy_sse.toml --release`` ran on release 1.0's build.

Release 1.0
-----------

``flow/signoff.sh`` on release 1.0's build at commit e104375 (the project steps are those of
e46ca4a to 489c9ab; only ECO scripts and records changed)::

   SIGNOFF PASS kandy_sse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   0 of 10 sign-off steps failed

``record`` wrote the figures (``SIGNOFF_RECORD=1``), all equal to run r09's. ``signoff run
signoff/kandy_sse.toml --release`` then gave::

   SIGNOFF PASS kandy_sse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Why the router moved kept nets, and why release 1.0's arrivals moved
----------------------------------------------------------------------

Until run r11 the kept nets were ordinary wiring, which the detailed router may rip up.
Its first violation report in run r11 put the new scan flops, whose D and SE pins have M2
shapes, in many shorts with kept M2 wires, and it cleared them by moving 69 kept nets,
seven clock leaves among them. The clock trees' non-default rule was off the kept nets for
that route (record of run r10). Comparing run r11's wires with the rule's spacing shows new
wires at the layer's own spacing beside the clock roots: a patch net for 7.3 um along
``clk`` on M5, others along its delay nets, and for 12 um along a trunk of ``clk_regs`` on
M4. In the two runs' SPEF the root net's capacitance rose from 7.78 to 8.54 fF, 10%, and
``delaynet_1_clk`` and ``delaynet_2_clk`` gained 0.25 and 0.36 fF. That accounts for every
clock arrival of release 1.0 moving later, by 1.5 ps at FF in the median, which the record
of run r11 left unexplained. Its own extraction of run r09's database, repeated here,
equalled run r09's SPEF line for line, so the change is in the wiring and not in the
extraction.

The held-net reroute
--------------------

On the routed database itself, kept nets made special in the ECO's own session failed
twice while the steps were written: the router's global-route guides of those nets were
connected to nothing (``DRT-0218``), and with the guides dropped the router crashed with
signal 11 in ``updateDbAccessPoints`` when it wrote its result back. Its write-back also
destroys every wire that is not of type FIXED.

Commit 3063f43 therefore wrote the block as a DEF and routed it in a scratch session. There
each kept net became a special net whose special wires had its shapes: segments and vias,
and the router's patches, which OpenROAD's path iterator leaves out and which were decoded
from the wire's own entries. The clock trees' 23 rule nets were held with their segments on
M3 and above wider by the rule's extra spacing. A pass that ended with violations added the
held nets that its report named, and the next pass routed all its nets afresh. The routed
nets' wires were copied back into the ECO's database and compared shape by shape with the
scratch session's. Two guards of these steps were each fed a bad input once and fired: a
copied wire that differs from its source (a source wire with an ITERM entry, which odb's
append between blocks does not copy), and a scratch session whose LEFs give other vias than
the database.

First attempt: every kept net held (commit e104375)
---------------------------------------------------

The stage's log::

   [INFO FLW-0088] route pass 1: 207 nets to route, log in build/kandy_sse_alert_bin/logs/5_eco_route_pass1.log
   [INFO FLW-0085] route pass 1: 18 violations, 13 held nets named
   [INFO FLW-0088] route pass 2: 220 nets to route, log in build/kandy_sse_alert_bin/logs/5_eco_route_pass2.log
   [INFO FLW-0085] route pass 2: 0 violations, 0 held nets named
   [INFO FLW-0330] 219 nets rerouted, 13 of them not touched by the change

The router's violations were 334, 76, 47, 22, 22, 18, 18, 18 in pass 1 and 282, 46, 39, 3,
3, 0 in pass 2. Sign-off counted 219 nets rerouted, within the bound, and the flow's own
timing improved on run r11's: release 1.0's clock arrivals moved later by 0.6 ps at FF in
the median (1.5 in run r11) and at most 3.1 ps, and the root net gained 0.31 fF (0.76 in
run r11). But sign-off failed the layout::

   FAIL  routing      4 of 9 items passed, 700 s
           fail rules/Short/M2: 49 in .../routing/violations.txt: _03673_ and eco_alert_bin.scan_enable_report at 131.130 63.135 um, ...
           fail shorts: 25 shorts: eco_alert_bin.alert_bin_next_1_ to u_bank3.read_data[15] on M2 at 124.992 69.003 um, ...
   FAIL  drc          3 of 4 items passed, 793 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (125.38, 68.91) in kandy_sse; stock blocks have none
   FAIL  lvs          6 of 7 items passed, 330 s
           fail shorts: 16 shorts: _03673_ to _03675_ to _03849_ to _03853_, ..., _03834_ to the inside of u_report.alert_bin[10]$_SDFFE_PP0P_, ...
   SIGNOFF FAIL kandy_sse_alert_bin (not signed off): 26 passed; failed: routing, drc, lvs

Every short lies on a new flop or on a net of one: kept M2 wires over the new cells' pins.
The router takes both a held wire and an instance's pin shapes as fixed, and checks nothing
between two fixed shapes, so it reported none of them. Counted afterwards on the placed
database, 36 kept nets have M1 or M2 wiring on a new cell's signal pin or obstruction, and
74 within twice the layer's spacing of one. Held, none of them could move, so the 219 is no
figure of a legal layout.

Second attempt: the kept nets over new cells routed (commit 25a1af1)
--------------------------------------------------------------------

Commit 25a1af1 routed the 74 kept nets whose M1 or M2 wiring came within twice the layer's
spacing of a new cell's signal pin or obstruction, and held the rest::

   [INFO FLW-0094] 74 kept nets have wiring over the new cells' shapes and are routed too: ...
   [INFO FLW-0088] route pass 1: 281 nets to route, ...
   [INFO FLW-0085] route pass 1: 10 violations, 7 held nets named
   [INFO FLW-0088] route pass 2: 288 nets to route, ...
   [INFO FLW-0085] route pass 2: 1 violations, 1 held nets named
   [INFO FLW-0088] route pass 3: 289 nets to route, ...
   [INFO FLW-0085] route pass 3: 0 violations, 0 held nets named
   [INFO FLW-0086] 8 kept nets let go for the route: _00304_ _00310_ _03238_ _03241_ _20349_ _42667_ _42702_ {report_write_data\[43\]}
   Error: eco_alert_bin.tcl, 536 invalid command name "NULL"

With 289 nets to route the bound of 234 was out of reach before the route ended. The stage
then stopped in its check for wires above M6, where a layer looked up by the name that a
copied wire gave came back empty. ``make`` deleted the database on the error, so the cause
was not found; a block via that the copy between the two databases brought along is
suspected, not shown. Run r13 found the cause: the check decoded the router's patches of
every net, and called the wire of a net that has none (record of run r13).

Result
------

The held-net reroute is the fourth attempt to meet the bound that failed, after those of
run r11 (the new flops placed clear of kept M2 wiring, a shorter scan-enable net, the
changed nets' global routes kept to M4 to M6). Its legal form must route about 290 nets,
more than run r11's 274, because 74 kept nets lie over the new cells' pins. The bound stays
as the plan set it and stays open in ``signoff/pending`` with run r11's figure, and version
1.1 stays as built in run r11. Commit 489c9ab took the reroute back to run r11's steps.

Rehearsal with the held-net steps
---------------------------------

``flow/eco_rehearsal.tcl`` was run once with the steps of commit 3063f43 on run r11's
release 1.0 database, in a scratch build folder. It unrouted the same five nets as in run
r10 and routed them with every other net held: ``ECO REHEARSAL PASS: 5 nets rerouted, no
other net changed, no violation, no open net, nothing on M7``, with violations 3, 1 and 0.
A rehearsal has no new cell under a kept wire, so it could not show the first attempt's
shorts, and no sign-off was run on it.

Not run or not checked
----------------------

* The second attempt's database was lost, so its sign-off and timing were not run.
* The layout picture of run r11 stands for version 1.1; none was made for run r12.
