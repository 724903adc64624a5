r05 and r06: power grid, hold margin, M7 and the first clean ``make signoff``
==========================================================================

Run r05 is ``make signoff`` on a fresh clone of commit d40a68c, on 8 threads, from
synthesis on. That commit changed the power grid and the hold margin after run r04 (see
below). Run r06 continues the same build at commit 5404269, which keeps signals off M7
and adds the coupling step. There ``make signoff -o build/kandy_sse/2_floorplan.odb``
reran routing, the GDS, the views and ``flow/signoff.sh``, because the earlier stages'
inputs were unchanged. The one exception is the floorplan script, which now sets the
frozen outline as a constant. It writes a database byte-identical to r05's (checked with
``cmp`` on the database and on its DEF), so the floorplan stage was held back with
``-o``.

.. image:: r06_layout.png
   :width: 600

Routed layout of r06 (``make pictures``): signal layers in colour, clock nets in yellow,
power hidden.

Power grid
----------

Run r04 dropped 6.72% (VDD) and 7.28% (VSS) against 3%, worst at the east report macros.
The grid's weak link was M7. Its straps can only be one track wide (12.5 ohm/um), and a
pair every 10.752 um between M8 straps 21.6 um apart drops up to 41 mV in the middle of a
strap. The last M9 strap also ended 20 um short of the east edge. The new grid puts a pair
of M7 straps every 1.344 um and spreads the M8 and M9 pairs evenly over the core at
10.8 um. A drop analysis in OpenROAD on r04's placement and sign-off power, with the
kit's layer resistances, read 6.72% for the old grid (as sign-off did), 1.05% for the new
one and 1.50% with M7 pairs every 2.688 um. The top M8 strap now stands 4.5 um below the
M7 straps' ends, which removes the V7.M7.EN.1 markers. The plan's section Power grid and
cells derives the pitches.

Hold repair now keeps 20 ps of margin instead of 10, since r04 kept only 5.2 ps at FF after
extraction.

.. list-table:: Before and after, sign-off figures
   :header-rows: 1

   * - figure
     - r04 (f1cddd2)
     - r05 (d40a68c)
   * - setup WNS, SS (ps)
     - +23.7
     - +20.9
   * - hold WNS, FF (ps)
     - +5.2
     - +12.3
   * - static IR drop, VDD / VSS
     - 6.72% / 7.28%
     - 1.00% / 1.10%
   * - DRC (judged rules)
     - 2 markers of V7.M7.EN.1
     - none
   * - routed standard cells
     - 56,614
     - 60,346
   * - power (mW)
     - 73.3
     - 73.6
   * - signal wire, of it on M7 (um)
     - 310,066, 210
     - 314,027, 106
   * - clk skew at SS (ps, own report)
     - 89.0
     - 88.7
   * - detailed route (s)
     - 2,256
     - 2,606

The extra 3,700 cells are hold buffers from the larger margin. Global routing had no
overflow (M2 41.9%, M3 32.8%, M4 17.4%, M5 5.9%, M6 5.2%, M7 0.08% of capacity), and
detailed routing ended with no violation.

.. image:: r06_congestion.png
   :width: 600

The congestion map of r06 (``make pictures``) shows global routing's GCell usage. Blocked tracks
count as used, so the macros read full and the power straps show as a lattice. The
busiest logic is the estimator's comparator array west of the banks (about 85% over
5.7 um squares) and the register file above the east bank column (75 to 78%).

The sign-off run of r05 ended SIGNOFF FAIL with 26 checks passed. ir and drc failed only
because their pending rows no longer matched a miss ("nothing fails under the pending
row"), and record because the cell area had grown past the recorded figure. Of the own
steps, the floorplan check stopped on a routed database (a wire method that dbWire does
not have); commit 70aecdf fixed it and removed the pending rows. ``signoff run --record``
on that commit and the same build then gave::

   SIGNOFF PASS kandy_sse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Coupling and the ECO stage
--------------------------

The coupling run (``make coupling``) found every filled slack positive but one clock net
on M7::

   clock nets on M7 clknet_5_22__leaf_u_estimator.gated_clk
   fill coupling    2666 of our nets, 244.5 fF in all, largest 4.92 fF (net5424)
   func mode, setup at the slow corner, fill coupling times 2
     WNS                    20.4       21.4       +1.0
   func mode, hold at the fast corner, fill coupling times 0
     WNS                    12.3       12.7       +0.3
   shift mode, setup at the slow corner, fill coupling times 2
     WNS                   699.0      688.1      -10.8
   FAIL
     clock net clknet_5_22__leaf_u_estimator.gated_clk has 3.136 um of M7 wiring

Global routing keeps clocks on M4 to M6, but the detailed router stepped onto M7 for 3 um
(r04 had the same on another leaf net, 2.4 um).

A first fix was an ECO stage on the routed block (commits 70bc100 and e8148a3): destroy
the wiring of each such net, block M7 over its pins' cells and run the detailed router
again. On r05's block its first pass left 57 faults (M1 spacing 19, M2 spacing 36, one V3
cut spacing, one M4 short), with the fill cells in place and with them taken out, and the
second pass did not reduce them, at about 7 minutes a pass. The faults were not written
out before the runs were stopped, so their places are not known. The stage was dropped
(commit 5404269). Signals now route on M2 to M6 with ``detailed_route -top_routing_layer
M6``, so that M7 holds only the power straps; signals had used 106 um of M7 in r05.

Run r06
-------

Routing was redone from r05's clock tree with signals on M2 to M6 (commits 5404269 and
186b096; the first attempt stopped at once on DRT-0510, since this OpenROAD no longer takes
``-top_routing_layer``). Global routing had no overflow (M2 42.3%, M3 32.6%, M4 17.0%,
M5 6.1%, M6 5.1%), detailed routing ended with no violation (the routing stage took 2,824 s),
and no signal wire lies on M7. ``make signoff`` then passed every step::

   SIGNOFF PASS kandy_sse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff        pass    707 s
   scan_shift     pass    111 s   SCAN SHIFT PASS: 16 chains, 6501 flops, 924 shift cycles at 10.0 ns
   xprop          pass      7 s
   reserved_m7    pass     20 s   check_m7: pass, every reserved M7 track is empty
   slvt           pass      3 s   SLVT 8.09% of 60351 standard cells, limit 35.0%
   floorplan      pass     11 s   utilisation 46.10% of the core at the floorplan, aspect 1.5000
   clock_tree     pass      0 s
   coupling       pass    420 s
   clock_slew     pass      0 s   no set_max_transition -clock_path in constraints/*.sdc
   0 of 9 sign-off steps failed

.. list-table:: r05 and r06, sign-off figures
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - setup WNS, SS, func / shift (ps)
     - +20.9 / +698.5
     - +24.6 / +700.9
   * - hold WNS, FF (ps)
     - +12.3
     - +13.5
   * - static IR drop, VDD / VSS
     - 1.00% / 1.10%
     - 1.00% / 1.10%
   * - signal wire, of it on M7 (um)
     - 314,027, 106
     - 313,961, 0
   * - power (mW)
     - 73.6
     - 73.6
   * - clk skew, insertion at SS (ps, own report)
     - 88.7, 228 to 317
     - 93.3, 225 to 319
   * - clk skew, insertion at FF (ps, own report)
     - 57.3, 142 to 199
     - 60.9, 140 to 201

The worst setup path (func, SS) runs from a bank's read data through the accumulator's
adder to its write register, the read-modify-write path the plan names as the tightest::

   Startpoint: u_bank3.u_regfile (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_accumulator.write_data[137]$_DFF_P_
                       0.0071    0.2807 ^ u_bank3.u_regfile/rclk (fakeregfile_128x64)
        4.7357  0.0089 0.2398    0.5205 v u_bank3.u_regfile/rdata_out[2] (fakeregfile_128x64)
                                 1.2049   data arrival time
                                 0.0246   slack (MET)

The worst hold path (func, FF) is a scan input into the stream input's first flop::

   Startpoint: scan_in[12] (input port clocked by clk)
   Endpoint: u_stream_in.beat_data[33]$_DFF_P_
                                 0.0135   slack (MET)

The coupling run on r06 found no clock net on M7 and 2,735 of our nets coupled to the fill
wires, 232.8 fF in all and at most 1.28 fF on one net (the ``clk`` trunk), all of it through
M5 and M6 crossings:

.. list-table:: Coupling run on r06 (ps)
   :header-rows: 1

   * - check
     - empty tracks
     - filled tracks
   * - func setup, SS, coupling x2
     - +24.3
     - +24.7
   * - func hold, FF, coupling x0
     - +12.8
     - +13.5
   * - shift setup, SS, coupling x2
     - +696.9
     - +687.0
   * - shift hold, FF, coupling x0
     - +15.6
     - +14.8

Setup in func mode gains slightly with the fill, because doubling the coupling on clock
nets delays the capture clock as much as the launch clock. For clock nets the factors are
therefore no bound, as the plan says. The coupling run's own baseline differs from
sign-off's slack by up to 0.7 ps, since it times each mode with both corners in one session.

Not checked, or estimates, in these runs:

* The macros' timing and power views are typical only.
* Sign-off's DRC ran the deck on 44 of the die's 216 windows, and did not judge 26,198
  markers in 15 rules that stock blocks also break.
* LVS traced metal to the cells' pins, with no device deck.
* Equivalence was compared with ``scan_en`` = 0 only.
* The crossings check did not search the shift mode.
