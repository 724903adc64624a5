Runs
====

One row a run that decided something. Slacks are at SS 0.63 V 100 C (setup) and FF (hold),
with 5% OCV, 30 ps setup and 8 ps hold uncertainty, and ideal clocks before the clock tree.
Cells are placed standard cells without taps, fill and macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - REF_BINS
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - r01 (sizing)
     - f3895e9 RTL
     - 16
     - placement
     - +7.9
     - 0
     - -13.6
     - not routed
     - not routed
     - 10,105
     - 60,151
   * - r01 (sizing)
     - f3895e9 RTL
     - 12, 14
     - synthesis
     -
     -
     -
     -
     -
     -
     - see record
   * - r02
     - f3895e9
     - 12
     - placement
     - +42.2
     - 0
     - -13.7
     - not routed
     - not routed
     - 9,197
     - 53,186
   * - r04
     - f1cddd2
     - 12
     - routing, GDS, full sign-off
     - +23.7
     - 0
     - +5.2
     - 0
     - 0 (router), 2 (KLayout deck)
     - 9,560
     - 56,938 at global route
   * - r05
     - d40a68c
     - 12
     - ``make signoff`` from a clean clone; SIGNOFF PASS at 70aecdf on the same build
     - +20.9
     - 0
     - +12.3
     - 0
     - 0
     - 9,831
     - 60,346 routed
   * - r06
     - 186b096
     - 12
     - routing (signals off M7), GDS, views, ``make signoff``
     - +24.6
     - 0
     - +13.5
     - 0
     - 0
     - 9,832
     - 60,351 routed
   * - r07
     - b5b5083, then 9142879
     - 12
     - fully clean ``make signoff``; routed database byte-identical to r06's
     - +24.6
     - 0
     - +13.5
     - 0
     - 0
     - 9,832
     - 60,351 routed
   * - r08
     - fea3934, 390e031
     - 12
     - clock-tree and global-route trials; build r08-B routed, ``make signoff`` PASS, figures recorded
     - +24.6
     - 0
     - +9.2
     - 0
     - 0
     - 9,615
     - 57,098 routed
   * - r09
     - e99eed1
     - 12
     - release 1.0: fresh clone, ``make release``
     - +24.6
     - 0
     - +9.2
     - 0
     - 0
     - 9,615
     - 57,098 routed
   * - r10
     - 302d266 on r09's routed block
     - 12
     - ECO reroute rehearsal, ``make eco-rehearsal`` (flow's extraction, no sign-off)
     - +23.4
     - 0
     - +9.2
     - 0
     - 0
     - 9,615
     - 57,098 routed
   * - r11
     - bef5155, 213c0a6, a616ec7; fresh clone
     - 12
     - version 1.1: ECO on r09's routed block, ``make eco``, sign-off of both builds
     - +20.8
     - 0
     - +9.5
     - 0
     - 0
     - 9,632
     - 57,241 routed
   * - r12
     - e46ca4a, e104375, 25a1af1; fresh clone
     - 12
     - release 1.0 rebuilt and signed off; version 1.1 with kept nets held in the reroute,
       which sign-off failed (shorts the router did not report), withdrawn
     - +20.6
     - 0
     - +9.4
     - 0
     - 25 shorts (sign-off)
     - 9,632
     - 57,241 routed
   * - r13
     - 9471cec, 3dae5a7, 846193d on r12's release 1.0 build
     - 12
     - version 1.1: new cells on sites clear of kept wiring, kept nets held in the reroute;
       ``make eco eco-views``, sign-off and ``--release`` PASS
     - +20.9
     - 0
     - +9.5
     - 0
     - 0
     - 9,632
     - 57,240 routed
   * - r15
     - 16bf15b
     - 12
     - version 1.2's first build: chains by branch, wider leaf clusters, the kit's hold
       buffers, gain table gated, spares; sign-off PASS (setup +37.0 ps, hold +10.5 ps,
       70.27 mW, 7,739.4 um2 of cells)
     - -0.5 (``scan_en``, free in the flow)
     - -1.5
     - +11.2
     - 0
     - 0
     - 9,509
     - 55,548 routed
   * - r16
     - 746e773; fresh clone
     - 12
     - version 1.2 with its own hold margin (14 ps) and a spare group beside every unit;
       sign-off PASS (setup +37.9 ps, hold +9.8 ps, 70.26 mW, 7,733.1 um2 of cells,
       1,291 hold buffers)
     - -12.2 (``scan_en``, free in the flow)
     - -12.2
     - +10.7
     - 0
     - 0
     - 9,503
     - 55,467 routed
   * - r17
     - 6a3deaa; fresh clone
     - 12
     - releases 1.0 and 1.1 rebuilt with version 1.2's shared scripts (``make route gds
       eco``); ``make released-check``: both routed databases equal their SHA-256
     - as r09
     - as r09
     - as r09
     - 0
     - 0
     - 9,632
     - 57,240 routed
   * - r18
     - 1e41110; fresh clone
     - 12
     - ``make release``: releases 1.0 and 1.1 equal to their SHA-256, version 1.2's
       routed database equal to run r16's; all three SIGNOFF PASS with every project
       step and the release bars; version 1.2 released
     - as r16 (1.2)
     - as r16 (1.2)
     - as r16 (1.2)
     - 0
     - 0
     - 9,503 (1.2)
     - 55,467 routed (1.2)

Records: ``r01_sizing.rst`` (choice of REF_BINS), ``r02_place.rst`` (first placed run at the
chosen size), ``r03_bench.rst`` (testbench, mutants and coverage), ``r04_route.rst`` (first routed
block and full sign-off run), ``r05_signoff.rst`` (power grid, hold margin, M7, the first clean
``make signoff``, runs r05 and r06), ``r07_signoff.rst`` (the fully clean ``make signoff``,
the last mutant, sign-off's DRC on more windows), ``r08_closure.rst`` (clock tree, hold margin
and routing-layer ranges), ``r09_release.rst`` (release 1.0), ``r10_rehearsal.rst`` (the ECO's reroute, rehearsed on release 1.0), ``r11_eco.rst`` (version 1.1 as an ECO), ``r12_eco.rst`` (a reroute with kept nets held, withdrawn; the cause of the ECO's clock arrival shift; release 1.0 rebuilt), ``r13_eco.rst`` (version 1.1 signed off and released), ``r14_breakdown.rst`` (version 1.1's routed block taken apart before version 1.2, and the trials of each method at the clock-tree stage), ``r15_v1_2.rst`` (version 1.2's first build, signed off), ``r16_v1_2.rst`` (version 1.2 with its own hold margin, its build of record), ``r17_released.rst`` (releases 1.0 and 1.1 rebuilt with version 1.2's scripts), ``r18_release.rst`` (one ``make release`` for the three versions; version 1.2 released). From r05 on the area is the flow's design area (standard
cells, taps and macros, without fill) after repair.
