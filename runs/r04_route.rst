r04: first routed block and the first full sign-off run
========================================================

Commit f1cddd2 RTL and scripts, run from synthesis on with ``make route gds views
check-m7`` on 8 threads, then ``signoff run signoff/kandy_sse.toml -j 8``.

.. image:: r04_route.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS SS (ps)
     - hold WNS SS / FF (ps)
     - TNS
     - notes
   * - placement
     - 470 s
     - +42.2
     - -13.7 (FF, ideal clocks)
     - 0
     - 53,186 cells
   * - stitch
     - 17 s
     -
     -
     -
     - 15 clk chains of 429 or 430 flops, one pclk chain of 53
   * - clock tree and repair
     - 164 s
     - +10.9 (func)
     - +19.3 / +8.8
     - 0
     - estimated wires
   * - routing
     - 2,256 s
     - +23.7 (func)
     - +14.8 / +5.2
     - 0
     - RCX parasitics; 0 overflow, 0 DRC violations, 0 antenna faults

Clock tree, after routing (latest late arrival less earliest early arrival at the sinks):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion (ps)
     - skew (ps)
   * - clk, SS
     - 228.6 to 317.6
     - 89.0
   * - clk, FF
     - 139.6 to 198.2
     - 58.6
   * - pclk, SS
     - 57.5 to 70.6
     - 13.1
   * - pclk, FF
     - 35.7 to 44.7
     - 8.9

At SS the tracker's gated branch arrives about 18 ps before the others (branch means: free
272, estimator 276, report 272, tracker 255, macros 259 ps), which is most of the skew. The
worst clock-pin slew is 43.9 ps, at a macro. Global routing had no overflow. M7 lost 33.8% of
its capacity to the reserved tracks and carries 210 um of the 310,065 um of signal wire.
``make check-m7`` passes on the database, the GDS and the abstract (902 reserved tracks, each
blocked, none with a shape), and failed with five faults on planted copies with an M7 wire
and a V6 via on a reserved track.

The first full sign-off run failed 6 of 29 checks:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause and next step
   * - ir
     - VDD 6.72%, VSS 7.28% against 3%
     - the drop rises from about 1.2% in the west to 6.7% at the report macros on the east
       edge, where the last M9 strap ends near x = 154 um and the M7 straps are narrow; the
       macros draw 51 of the 73.3 mW. The grid needs more metal on the east side.
   * - drc
     - V7.M7.EN.1, 2 markers at y = 112.94 um
     - the top M8 strap ends exactly where the M7 straps end; 44 of 216 windows were checked
   * - gatesim
     - 0 of 24 runs
     - the bench judged bank writes made from a random start state before the reset had
       acted; it now judges them only after rst_n has been low for eight edges, and
       ``signoff run --only gatesim`` on commit 8693714 passed 24 of 24
   * - crossings
     - 53 unlisted
     - the configuration had no crossing entries; with them listed, a second full run on
       commit 639be1b passed 7 of 7
   * - structure
     - 8 constant outputs, 18 unread inputs
     - the unused ``prdata``, ``paddr`` and ``pwdata`` bits, now allowed with their reason
       (7 of 7 in the second run)
   * - record
     - no row
     - ``runs/signoff.csv`` did not exist yet; the second run wrote it with ``--record``

Hold at FF (+5.2 ps) is thin, and the single RC rule set of the kit gives the slow and fast
corners the same extraction.

The second full run (commit 639be1b, with crossings and allowances listed) ended SIGNOFF
FAIL with 25 passed and gatesim, ir and drc failed; ir and drc kept the figures above.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 509 s
           fail drop/VDD: 6.7167 % (at most 3), 47 mV at u_report.u_buffer1.u_regfile (167.26, 75.264)
           fail drop/VSS: 7.284 % (at most 3), 51 mV at u_report.u_buffer1.u_regfile (167.26, 74.88)
   FAIL  drc          3 of 4 items passed, 528 s
           fail rule/V7.M7.EN.1: 2 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   figures: ... power_mw=73.271 period_ns=1 setup_slack_ns=0.023699 hold_slack_ns=0.005157

Not rerun since: the grid, so the IR and DRC figures stand.
