Kandy-SSE integration notes
===========================

Kandy-SSE is a flat hard block on ASAP7 with about 57,000 standard cells and six
register-file macros. The FFT's bin stream enters on its west edge, the report stream and
``radar_alert`` leave on its east edge, and APB, clocks, resets and scan use its north edge.
It is supplied through M9 straps, and the chip's front-end buses cross it on every third M7
track.

Every measured figure on this page comes from run r09, the release run of version 1.0,
except in the sections Version 1.1 and Version 1.2.

Placement
---------

The die is 173.184 by 115.456 um, with its origin (0, 0) at the lower left corner in both the
abstract and the GDS. The abstract obstructs M1 to M9 from y = 2.137 um up to the north edge
and leaves the strip below it open.

The tracks reserved for the chip lie at x = 0.016 + 0.192 j um from the block's origin, for
j = 0 to 901. Because the die is exactly 902 periods wide, a mirror about the y axis takes
track j to 173.184 - 0.016 - 0.192 j = 0.176 + 0.192 (901 - j), which is the same pattern
shifted within the period. A mirror about the x axis leaves x unchanged. With the block's
origin placed at X0 and the chip's reserved tracks at X = c + 0.192 k, the tracks meet when
X0 has the residue given below.

.. table:: Block origin for each orientation

   ===========  ==============================  ================================
   orientation  block track j lands at          X0 modulo 0.192 um
   ===========  ==============================  ================================
   R0, MX       X0 + 0.016 + 0.192 j            c - 0.016
   MY, R180     X0 + 0.176 + 0.192 (901 - j)    c - 0.176, the same as c + 0.016
   ===========  ==============================  ================================

For example, suppose the chip reserves tracks 3k of the kit's M7 pattern (first track at
0.016 um), so c = 0.016. In R0 at X0 = 96.000 um, block track 0 lands on
96.016 = 0.016 + 0.192 x 500 and track 901 on 269.008 = 0.016 + 0.192 x 1401. In MY the
origin moves to X0 = 96.032 um, and block track 0 lands on 96.032 + 173.168 = 269.200, which
is 0.016 + 0.192 x 1402. If the chip reserves tracks 3k + 1 instead (c = 0.080), R0 needs
X0 = 0.064 modulo 0.192.

The signal pins sit on the block's own M4, M5 and M6 tracks, which use the kit's offsets. In
R0 with X0 and Y0 at multiples of 0.192 um (c = 0.016), every pin is also on a chip track. The
mirrored orientations cannot give this. In MY and R180, an X0 that aligns M7 leaves each north
pin 0.008 um off the chip's M5 tracks. In MX and R180, no Y0 puts both the M4 pins and the M6
pins on chip tracks. A mirror also turns the bin stream away from the FFT or moves the north
pins to the south, so the block is meant to be placed in R0.

Pins and supplies
-----------------

The abstract of run r09 has the signal pins below. They are listed in order along each edge,
from the south on the west and east edges, and from the west on the north edge.

.. table:: Signal pins

   =====  ======  ========================================================  =====  =====================
   edge   layer   ports                                                     count  span (um)
   =====  ======  ========================================================  =====  =====================
   west   M4, M6  ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tdata``     134    y = 23.100 to 92.368
   east   M6      ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``,   68     y = 40.400 to 75.024
                  ``m_axis_tdata``, ``radar_alert``
   north  M5      ``scan_in``, APB inputs, ``pclk``, ``presetn``, ``clk``,  118    x = 19.260 to 140.460
                  ``rst_n``, APB outputs, ``scan_en``, ``scan_out``
   =====  ======  ========================================================  =====  =====================

The west pins alternate between M4 and M6. Each pin reaches 0.2 um in from the edge and is
0.032 um wide on M4 and M6, or 0.024 um wide on M5. ``clk`` is at x = 86.604 um, the middle
of the north edge. No pin sits on the south edge or uses M7.

The supply pins are the block's M9 straps, 1.6 um wide. One VSS and one VDD strap make a
pair, and the pairs repeat every 10.8 um across the core (k = 0 to 15).

.. table:: Supply pins on M9

   =======  ===================  ====================
   net      strap centres (um)   length (um)
   =======  ===================  ====================
   ``VSS``  x = 3.189 + 10.8 k   y = 2.151 to 113.139
   ``VDD``  x = 6.389 + 10.8 k   y = 2.151 to 113.139
   =======  ===================  ====================

The straps stop 2.151 um short of the south edge and 2.317 um short of the north edge. The
abstract obstructs the rest of M9 over the block, so the chip cannot join the straps from the
side. It must feed them from above, through the pad layer with bumps or a redistribution grid.
Sign-off's drop analysis in run r09 took all 16 straps of each rail as ideal sources along
their whole length. At 0.7 V and the workload's 73.5 mW, the block drops 1.00% on VDD (7.02 mV,
at report buffer ``u_report.u_buffer0``) and 1.10% on VSS (7.68 mV, at ``u_report.u_buffer1``),
against 3% (21 mV). The chip's drop to the straps adds to this. If the 3% limits the sum, the
chip may lose at most 2.0% (13.98 mV) on VDD and 1.9% (13.32 mV) on VSS, and it must feed
every strap along its length.

Clocks
------

``clk`` and ``pclk`` each have their own tree inside the block. In the clock report of run r09,
insertion is the derated rise arrival at every register and macro clock pin, counted from the
block's clock pin. Skew is the latest late arrival less the earliest early one. Port spread is
sign-off's figure for how far the farthest port register lies from the mean arrival. The clock
report covers the slow and fast corners only.

.. table:: Clock trees, run r09

   ========  ======  =====  ==============  =========  ================
   clock     corner  sinks  insertion (ps)  skew (ps)  port spread (ps)
   ========  ======  =====  ==============  =========  ================
   ``clk``   SS      6,456  231.2 to 303.4  72.2       7.6
   ``clk``   FF      6,456  141.2 to 192.3  51.0       5.9
   ``pclk``  SS      57     58.1 to 71.0    12.9       1.0
   ``pclk``  FF      57     35.7 to 44.0    8.3        1.0
   ========  ======  =====  ==============  =========  ================

The derates account for about 28 ps of the ``clk`` skew at SS. Taken midway between early
and late, the registers' arrivals lie within 27.7 ps of each other at SS and 21.7 ps at FF,
and the means of the free branch and the three gated branches within 8.5 ps. The six macros
are clocked about 14 ps ahead of the registers on purpose (the plan, section Clocking).

The port delays of the functional constraints count from the mean clock arrival at the block's
registers. Sign-off and the hand-off SDC put them on the register clock pin nearest that mean
at each corner. Arrivals below are midway between early and late.

.. list-table:: Clock arrival that the port budgets count from, run r09
   :header-rows: 1

   * - corner
     - clock
     - reference pin
     - pin (ps)
     - mean (ps)
   * - SS
     - ``clk``
     - ``u_power.gen_lane[2].square_q_q[15]$_DFF_P_/CLK``
     - 268.3
     - 268.3
   * - SS
     - ``pclk``
     - ``u_bridge.read_data_q[6]$_SDFFCE_PN0P_/CLK``
     - 64.3
     - 64.3
   * - FF
     - ``clk``
     - ``u_accumulator.write_data[39]$_DFF_P_/CLK``
     - 166.6
     - 166.6
   * - FF
     - ``pclk``
     - ``u_bridge.request_write_data[1]$_DFFE_PP_/CLK``
     - 39.7
     - 39.7

When the block's clocks are balanced into the chip's tree, every chip register that launches
into a port or captures from one must be balanced to the block's mean register arrival, at
both the slow and the fast corner. The chip's side of each path must then fit the budget
below. Every minimum delay is 0. The block met hold on its inputs with the data changing
exactly at the mean arrival. On its outputs, the chip's capturing register must meet hold with
the wire delay alone. The block's checks already include its 30 ps of setup uncertainty and
8 ps of hold uncertainty.

.. table:: Port budgets, the chip's side of each path

   ======================================================  ======  ======================================
   ports                                                   budget  covers
   ======================================================  ======  ======================================
   bin stream (``s_axis_*``)                               400 ps  clock-to-output and wire
   ``m_axis_tready``                                       500 ps  clock-to-output and wire
   ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``   500 ps  wire and setup
   ``radar_alert``                                         550 ps  wire and setup
   APB, on ``pclk``                                        4 ns    either direction
   ``scan_en`` and scan ports in ``func``                  500 ps  either direction, chain 15 on ``pclk``
   every port in ``shift``                                 4 ns    either direction
   ======================================================  ======  ======================================

Resets
------

``rst_n`` and ``presetn`` are active low. Each is asserted asynchronously and released through
a reset synchronizer, so the chip may drive them from any clock or from none. Each must stay
low for at least 60 ns, alone or together, in any order and with any overlap. Inside the block
the path from each reset pin is bounded to 1 ns and has no hold check.

A reset by ``rst_n`` shows at the core's outputs from the fifth ``clk`` edge after the fall
at the latest (edge 1 being the first that sees ``rst_n`` low), and the core works normally
again from the fifth edge after the rise (edge 1 being the first that sees ``rst_n`` high).
Beats are ignored, ``m_axis_tvalid`` and ``radar_alert`` are low, and a report in flight is
lost. The APB side refuses, with ``pslverr`` high and ``prdata`` 0, every transfer that it
takes before the fifth ``pclk`` edge after the rise, and a refused write changes nothing. A
beat at ``clk`` edges 1 to 4 is ignored without a trace. An initialisation pass then writes
every bank word, so a gap that starts from edge 5 to edge 139 is dropped whole and counted.

A reset by ``presetn`` holds only the APB side: ``pready``, ``pslverr`` and ``prdata`` are
low from the fifth ``pclk`` edge after the fall at the latest, and the APB side works
normally again from the fifth edge after the rise. A transfer in flight is abandoned and a
held write is discarded, though a write in flight that is not held may still take effect.
A transfer put on the bus while ``presetn`` is low waits with ``pready`` low and is taken
at the fifth edge. The core, both streams and the alert keep running.

Released together, the two resets may still be seen one edge apart by their synchronizers,
and the first transfer is then refused. Software should check ``pslverr`` and repeat a
refused transfer. The interface description, section Resets, gives each case edge by edge.

Reserved M7 tracks
------------------

The block leaves all 902 reserved tracks empty. The reserved-track check of run r09 found them
empty in the database, the GDS and the abstract (``check_m7: pass``). The block's own M7 holds
only power straps, one track wide, and no signal or clock wire.

Sign-off extracts the block with these tracks empty. To cover the chip's wires, the coupling run
of run r09 put a signal wire 0.032 um wide on every reserved track over the full height,
extracted again with every coupling capacitance kept, and timed both modes. Coupling to these
wires was counted twice for setup at SS, as for a chip wire switching against ours, and left
out for hold at FF, as for one switching with ours. In all, 2,730 of our nets coupled to them,
231.8 fF in total and at most 1.93 fF on one net (``scan_out[14]``), 37.0 fF of it on 176
clock nets. No signal of ours uses M7, so the coupling comes from our M5 and M6 wires where
they cross the tracks.

.. table:: Coupling run, run r09 (slack in ps)

   ================================  ============  =============
   check                             tracks empty  tracks filled
   ================================  ============  =============
   ``func`` setup, SS, coupling x2   +24.2         +24.7
   ``func`` hold, FF, coupling x0    +8.7          +8.5
   ``shift`` setup, SS, coupling x2  +702.5        +691.9
   ``shift`` hold, FF, coupling x0   +10.3         +10.4
   ================================  ============  =============

The factors 2 and 0 bound data nets only. On a clock net the coupling delays launch and
capture alike, so the clock's share is an estimate. No noise or glitch analysis was run. To
stay within what the run assumed, the chip must keep to these rules:

* At most one wire on each reserved track, centred on it and no wider than 0.032 um. The
  abstract leaves 0.096 um open around each track, and a wider wire would break the M7 spacing
  to our power straps on the neighbouring tracks.
* No via from these wires inside the block outline, and no wire on the block's own M7 tracks.
  The abstract obstructs M6, M8 and our M7 tracks over the block.
* The chip's flat extraction must include the block's layout, because the block's SPEF has no
  coupling to the chip's wires.

Scan
----

The 16 chains are made of SDFH flops, each passing its QN to the next, so a chain inverts once
for every flop. Chains 0 to 14 hold the ``clk`` flops and chain 15 the ``pclk`` flops, so no
chain changes clock or needs a lock-up latch. The six flops with an asynchronous clear (two in
each reset synchronizer) are not in any chain.

.. table:: Chains, run r09

   ========  ========  ==========  ===========================
   chains    clock     flops each  ``scan_out`` after n shifts
   ========  ========  ==========  ===========================
   0 to 12   ``clk``   430         ``scan_in``
   13, 14    ``clk``   429         ``scan_in`` inverted
   15        ``pclk``  53          ``scan_in`` inverted
   ========  ========  ==========  ===========================

Shift runs at 100 MHz in the ``shift`` mode, with both clocks at 10 ns. ``scan_en`` also drives
the test enable of the three clock gates, so the gated branches shift too. In run r09 a pattern
went through all 6,501 flops of the routed netlist in 924 shift cycles at 10 ns, with ``clk``
and ``pclk`` in phase and both resets and ``scan_en`` held high, and every bit came out right.

``scan_en`` is held by case analysis in both modes (0 in ``func``, 1 in ``shift``), so sign-off
times no path from it. We timed those paths on the routed database of run r09 in OpenSTA,
with the functional constraints and the case analysis lifted. Within its 500 ps budget,
``scan_en`` met setup with +31.3 ps at SS (+26.8 ps to the ``pclk`` flops, under the 1 ns
bound between the clocks) and hold with +22.9 ps at FF, so it may change at full ``clk``
speed.

Timing margins and power
------------------------

Sign-off timed the routed block with extracted parasitics in both modes at SS, TT and FF, with
5% derates (10% on the macros) and the uncertainties above. The chip's flat timing starts from
these slacks.

.. table:: Worst slack, run r09 (ps)

   ===============  ======  ======  ======
   check            SS      TT      FF
   ===============  ======  ======  ======
   ``func`` setup   +24.6   +191.9  +231.9
   ``func`` hold    +16.9   +12.2   +9.2
   ``shift`` setup  +703.2  +775.5  +817.0
   ``shift`` hold   +16.9   +12.2   +9.2
   ===============  ======  ======  ======

The worst setup path runs from a bank's read data to the accumulator. The worst hold path
at FF ends on a scan-in pin in the estimator, and at SS it starts at a ``scan_in`` port. We
also timed the port paths of the same database in OpenSTA, with the functional constraints
and the SPEF of the views. Beyond their budgets, setup at SS kept +375.1 ps on the bin
stream, +99.6 ps on ``m_axis_tready``, +280.2 ps on the report stream outputs and +203.0 ps
on ``radar_alert``. At FF the smallest hold slack was +11.8 ps on the bin stream and
+12.5 ps on the APB inputs.

The flow repairs hold to a 15 ps margin, after the clock tree and again after global
routing (the plan, section Timing sign-off). Extraction took up to 8.2 ps of it at the
endpoints repaired near the margin, and the block reached sign-off with +9.2 ps at FF. That
is the hold margin kept for the chip's flat timing, on top of the 8 ps of hold uncertainty.
OpenSTA's flat timing of a chip can read a block's hold a few ps worse than the block
alone, and 9.2 ps covers that. Setup keeps +24.6 ps at SS beyond its 30 ps of uncertainty.

On the sustained workload (the bench's ``test=workload`` in ``func`` mode), sign-off's power
check gave 73.5 mW at the typical corner. The six macros take 51.1 mW of it. Their typical
Liberty view accounts for 33.1 mW, and the 3 mW per macro that the specification assumes for
the drop analysis adds 18.0 mW. The activity comes from a simulation without cell delays, so
glitch power is left out.

Views
-----

``make views`` writes the hand-off views to ``build/kandy_sse/views``, with
``MANIFEST.sha256``, which lists each file's SHA-256 and the commit it was built from.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - files
     - corners and modes
   * - layout
     - ``kandy_sse.gds``
     -
   * - abstract
     - ``kandy_sse.lef``
     -
   * - netlist
     - ``kandy_sse.v``
     - with scan, without fill or taps
   * - timing
     - ``kandy_sse_slow.lib``, ``kandy_sse_fast.lib``
     - SS 0.63 V 100 C and FF 0.77 V 0 C, ``func`` only
   * - parasitics
     - ``kandy_sse_slow.spef``, ``kandy_sse_fast.spef``
     - SS, FF
   * - constraints
     - ``kandy_sse_func_slow.sdc``, ``kandy_sse_func_fast.sdc``, ``kandy_sse_shift_slow.sdc``,
       ``kandy_sse_shift_fast.sdc``
     - each mode at SS and FF
   * - clock arrival
     - ``kandy_sse_clock_arrival.txt``
     - the reference pins above and their arrival, SS and FF

The SDC of each mode and corner is plain SDC that reads on its own: clocks, uncertainty,
derates, case analysis, drivers and loads, port delays and exceptions, each with the
numbers the block was signed off with. Its port delays name the reference pin of that
corner, so it serves timing of the block's netlist with its SPEF. ``make check-views``
reads the views back as the chip would, with the kit's files alone. In run r09 OpenROAD
linked the netlist against the abstract, KLayout read the GDS, and OpenSTA timed each
mode and corner from the Liberty, netlist, SPEF and hand-off SDC with no error, no
unmatched object and no unannotated net. In ``func`` mode its slacks equal sign-off's. In
``shift`` mode OpenSTA passes no clock through a clock gate whose SE is held at 1, so the
4,776 registers behind the three gates stay unclocked there, and the read-back's
``shift`` figures cover the other registers only. Sign-off times them all.

The GDS holds the macros as empty cells, because the kit has no layout for
``fakeregfile_128x64``. The Liberty views have no typical corner and no driving cell on the
inputs. ``VDD`` and ``VSS`` are power and ground pins (``pg_pin``) there, with the voltage map
and operating conditions of the kit's Liberty at that corner, so chip-level timing does not
take them for unconstrained inputs. The views of run r09 still list them as plain inputs.
``make check-views`` fails if either Liberty gives a supply as a signal pin, lacks its
``pg_pin`` or voltage map, or gives a voltage or operating condition other than the kit's.
One extraction rule set serves both corners, so the two SPEF files differ only in their date.

The register-file macros have a typical view only, which their timing at SS and FF uses with a
10% derate. Paths through the macros, the power and the IR drop are therefore estimates.
Neither a chip-level route on the abstract nor the chip's flat timing has been run.

Version 1.1
-----------

Version 1.1 adds the read-only ``ALERT_BIN`` register at 0x02C and reads version 2 in
``ID`` bits 15:8 (the interface description, section Registers). It was made as an ECO on
release 1.0's routed database, so the block is the same to the chip in everything but its
netlist, its parasitics and its timing. Ports, pins and their order, the outline, the M9
straps, the obstructions of the abstract and the place of every release 1.0 cell are
unchanged, as sign-off's ``[frozen]`` check confirms, and the reserved M7 tracks stay
empty. The figures below come from run r13 (commit 3dae5a7, signed off at commit 846193d).

* 142 cells were added (the 15 registers, 98 patch cells, two clock and two scan-enable
  buffers, and 25 repair and hold buffers); no cell moved.
* Chain 5 now holds 443 flops and chain 6 432, with the new flops right after
  ``u_report.radar_alert`` and ``u_tracker.alert_set``. All 16 chains shift 6,516 flops, and
  the chain table of version 1.1 lists them. With an odd number of flops, chain 5 now
  delivers ``scan_in`` inverted; chain 6 still delivers it as it is.
* Worst slack in sign-off: setup +24.3 ps at SS in ``func`` (+833.3 ps in ``shift``), against
  +24.6 ps (+834.2 ps) for release 1.0 under the same sign-off; hold +9.5 ps at FF (+16.7 ps
  at SS), against +9.2 ps (+16.9 ps). At FF the new register inputs kept at least +11.2 ps
  of hold in the flow's own timing, and the worst setup among them was +182.3 ps, on read
  data bit 9 of the register file.
* The clock arrivals of release 1.0's registers moved later by 0.62 ps at FF and 0.99 ps at
  SS in the median, and by at most 5.4 and 7.8 ps on the report branch; ``pclk`` did not
  move. The mean ``clk`` arrival that the port budgets count from is 167.3 ps at FF and
  269.4 ps at SS (166.6 and 268.3 ps in release 1.0's views). The new flops sit on new leaf
  buffers of their branches. The release 1.0 clock nets that feed those buffers were
  rerouted, and so were two clock leaves whose wiring lay too close to a new flop.
* Power on the workload at TT: 73.2 mW (73.5 mW in release 1.0). Worst static drop 1.10% on
  VSS, as in release 1.0.

Sign-off of run r13 passed every check, the ECO's own bounds among them (0 cells moved,
142 added, 225 nets rerouted against the 234 that the plan allows, section Bounds), and
passed again with the release bars. A chip built around release 1.0's views can take
version 1.1's in their place. Its timing must be run again with the new Liberty, netlist
and SPEF, and its scan patterns regenerated for the longer chains.

Version 1.2
-----------

Version 1.2 implements version 1.1's function again as a new layout, for less area and
power, with spare cells for later metal-only fixes (the plan, section Version 1.2: area and
power recovery). The register map is version 1.1's, and ``ID`` still reads version 2. The
outline, the pins and their order are version 1.1's, as sign-off's ``[frozen]`` check
confirms against version 1.1's routed database. The supply pins and the obstructions of
run r16's abstract equal version 1.1's line for line, and the reserved M7 tracks stay
empty. Everything inside is new, so the chip must
take the full set of version 1.2's views (GDS, abstract, netlist, Liberty, SPEF and SDC for
each corner and mode, the clock arrival file and the chain table) and time the block again.
The figures below come from run r16 (commit 746e773). The release, run r18 (commit 1e41110),
rebuilt the same routed database byte for byte.

* The chains were stitched again, by clock branch and placement. There are still 16 chains,
  15 on ``clk`` of 431 or 430 flops and one on ``pclk`` of 53, 6,516 flops in all, each
  ending on a flop of the free clock. Every chain's order is new, so the chip regenerates
  its scan patterns from version 1.2's chain table (``kandy_sse_scan_chains.tsv``, now one
  of the views, with the same columns as before).
* The gain table's 352 registers sit behind a fourth clock gate in the register file,
  forced open by ``scan_en`` like the other three. Nothing changes at the ports.
* Clock insertion is lower: the mean ``clk`` arrival that the port budgets count from is
  247.3 ps at SS and 153.6 ps at FF (269.4 and 167.3 ps in version 1.1). A chip
  balanced to version 1.1's arrival must move its launch and capture clocks for the block's
  ports by the difference. ``pclk`` is unchanged within 0.3 ps.
* Worst slack in sign-off: setup +37.9 ps at SS in ``func`` (+723.9 ps in ``shift``),
  hold +9.8 ps at FF (+20.5 ps at SS). The flow repaired hold to 14 ps on its
  own estimates (the plan, section Version 1.2: area and power recovery).
* Power on the workload at TT: 70.3 mW (73.2 mW in version 1.1). Worst static drop
  1.10% on VSS.

The spare cells are 616 gates and flops in 22 groups of 28, with one
``TIELOx1`` each, spread over the units in proportion to their cells, and one group at
least beside every unit of 500 cells or more: 9 groups in the estimator, 5 in the tracker,
3 in the power lanes, and one each beside the accumulator, the censor, the register file,
the report path and the stream input. A group holds 4 ``SDFHx1``, 7 inverters, 4
NAND2, 4 NOR2, 3 AOI21, 3 OAI21, 2 AOI22 and 1 AO22 (the kit has no mux cell). Every input,
the flops' clock and scan enable included, is tied low by the group's tie cell, and the
outputs are open. Their names start with ``spare_`` and name the unit and group
(``spare_u_tracker_2_nand2_1``, ``spare_u_tracker_2_tielo``). A metal-only fix disconnects
a spare's inputs from the tie net, connects them and its output, and routes the changed
nets. A spare flop used as a register must also be put on a leaf of its branch's clock
tree and into a chain, and the chain table changes with it. The gates carry don't-touch in
the database and the flops do not.
