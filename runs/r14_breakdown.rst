Run r14: version 1.1's routed block taken apart
===============================================

Version 1.2 rebuilds version 1.1's function for less area and power, and the plan sets its
goals from a breakdown of the block that exists. This run takes version 1.1's routed
database (run r13) apart: where the hold buffers sit and what they protect, where the repair
buffers came from, where the workload's power goes, which register groups could be gated,
and the cells by flavour, drive and function. Nothing in the design changed.

How it was run (commits 0306bd0, 947e215)
-----------------------------------------

``flow/breakdown.tcl`` reads a routed build the way the stages do: both corners' Liberty from
``flow/setup.tcl``, the build's ``6_final.spef`` for each corner, the flow's constraints with
``scan_en`` free, and propagated clocks. It stops if the SPEF leaves a driver without
parasitics (the dangling APB inputs excepted), if the database has no register or no hold
buffer, or if a clock pin cannot be traced to its port. It writes three tables to the
build's ``reports/``: every placed cell with its role, clock branch and leaf
(``breakdown_cells.tsv``), every hold buffer (``breakdown_hold.tsv``) and every endpoint
that a hold buffer reaches, with its worst hold path at FF (``breakdown_hold_endpoints.tsv``).

``flow/breakdown.py`` then reads those tables together with sign-off's power run
(``instances.tsv``, the activity annotation and the TT libraries that ``power.tcl`` names,
and ``report.json``), the stage logs and the kit's Liberty, and writes
``breakdown_{hold,repair,power,registers,cells,figures}.txt`` and
``breakdown_registers.tsv``. It stops when a cell has no power figure, when the power groups
miss ``report.json`` by more than 1 uW, or when the cell count or area differs from it.

``make breakdown`` runs both. For version 1.1 the build folder held links to run r13's
``6_final.odb``, ``6_final.spef`` and ``4_scan_chains.tsv``, so that nothing was written
beside the release::

   make breakdown DESIGN_BUILD=<folder> ROUTED=1 \
     BREAKDOWN_POWER=build/signoff/kandy_sse_alert_bin/power \
     BREAKDOWN_LOGS="build/kandy_sse/logs build/kandy_sse_alert_bin/logs"

Release 1.0's logs hold the repair history of placement, clock tree and routing, and the
ECO's log holds its own repair. ``breakdown.tcl`` took 79 to 104 s at 4 threads (75 s of it
reading and timing the block, peak 2.1 GB) and ``breakdown.py`` took 4 s.

Hold buffers
------------

Version 1.1 has 3,419 hold buffers, all ``BUFx2_ASAP7_75t_L`` (249.2 um2). Release 1.0 added
3,323 after the clock tree and 91 after global routing, and the ECO added 5. Each buffer is
followed forward through further buffers to the register, macro or port pins where the
buffering ends. A scan input's launching flop is its net's driver, back through buffers. A
buffer that reaches only logic is followed on through the logic. The difference is the
capture clock arrival less the launch clock arrival at FF, each taken midway between early
and late. "Needed" is the data delay from the launch clock's early arrival that the hold
check at FF asks for::

   class                                          buffers  endpoints  per endpoint  median diff  max diff  median needed  median slack
   scan same branch                                   849        779          1.09          0.3      13.9           18.6          24.3
   scan across branches                              1059        487          2.17          0.6      13.9           36.3          21.9
   scan from port                                      25         11          2.27         11.9      13.4           36.0          14.6
   functional register d                              588        157          3.75         10.4      21.4           34.9          21.3
   functional macro input                             332        429          0.77         -6.0       1.2           63.2          24.8
   functional register d through logic                120        112          1.07          2.2       9.1           25.5          21.8
   functional macro input through logic               429        458          0.94         -7.7       1.0           61.8          23.6
   functional register d and macro through logic       16         68          0.24         -5.2       1.9           58.5          33.3
   scan enable                                          1        560          0.00          9.2      16.6           30.9          95.3
   total                                             3419       2658          1.29          0.6      21.4           32.3          24.8

The endpoint counts of the classes add up to more than 2,658, since an endpoint reached
through logic may also have a buffer of its own. No hold buffer reaches an output port, and
none reaches nothing.

The scan links need 1,933 of the buffers (57%). The skew between launch and capture is small
on every kind of link (median under 1 ps). What decides is whether the two flops share their
clock path. Within a branch the check asks for 13 to 20 ps, against an SDFHx1 clock-to-QN
delay of 30.6 ps at FF, so only the 15 ps hold margin pushes a link over. Across branches the
common clock path ends at the root, the derates apply to the whole tree, and the check asks
for 36 ps. Every link of the block, with those that carry buffers (a buffer that serves two
links counts in each)::

   link                         links  with buffers  buffers  % with buffers
   same branch, same leaf        3626             2        2             0.1
   same branch, sibling leaves   1264           273      306            21.6
   same branch, further          1095           504      541            46.0
   across branches, further       515           487     1059            94.6
   from a scan input port          16            11       25            68.8
   total                         6516          1277     1933            19.6

Sibling leaves hang on one feeding net. The 515 links across branches are 8% of the links
and carry 55% of the scan buffers.

Of the functional buffers, 586 sit on paths from input ports (the 128 ``s_axis_tdata`` bits,
``s_axis_tuser`` and some APB inputs), whose minimum input delay is 0 at the registers' mean
clock arrival. They make up almost all of the register D class, at 3.75 buffers an endpoint.
The macro inputs need about 62 ps, mostly the register files' own hold time, although their
clocks come 6 to 8 ps before the launching flops'. A single buffer on ``scan_en`` sits ahead
of 560 scan-enable pins. In all, 612 hold buffers are fed from an input port through buffers
alone, and 612 have a worst hold path at their endpoint that starts at an input port.

Two findings do not fit the classes. 423 buffers (389 of them on scan links) sit on a flop's
QN net before the branch to its own logic, so they delay functional paths as well. And 824
endpoints have more than twice the margin (30 ps) of hold slack at FF. 560 of them are the
scan-enable pins, and 148 buffers reach only such endpoints. Those buffers may be surplus on
the routed block, but removing them was not tried.

Repair buffers
--------------

From the cell names in the database and the RSZ lines of the stage logs::

   cause                                  cells  area um2  power uW
   repair_design at placement (place*)     2333     205.0    2062.1
   repair_design, long wires (wire*)         18       1.4       0.1
   repair_design, load slew (load_slew*)      2       0.2       0.0
   setup repair, rebuffering (rebuffer*)     14       1.6       0.3
   setup repair, cloned gates (clone*)        8       1.9       0.3
   input port buffers (input*)              167      12.4      48.2
   output port buffers (output*)             93       6.8       7.1
   scan port buffers                         32       3.3       6.5
   tie cells, TIEHI                         281      12.3       0.0
   tie cells, TIELO                           8       0.3       0.0

   3_place  RSZ-0034        Found 494 slew violations
   3_place  RSZ-0036        Found 66 capacitance violations
   3_place  RSZ-0037        Found 2 long wires
   3_place  RSZ-0039        Resized 212 instances
   3_place  RSZ-0038        Inserted 1809 buffers in 494 nets
   3_place  buffering pass  removed 1809, inserted 2012 buffers
   3_place  buffering pass  removed 2012, inserted 2336 buffers
   4_cts    RSZ-0040        Inserted 13 buffers
   4_cts    RSZ-0051        Resized 43 instances: 23 up, 0 up match, 0 down, 20 VT
   4_cts    RSZ-0049        Cloned 6 instances
   5_route  RSZ-0040        Inserted 1 buffers
   5_route  RSZ-0051        Resized 19 instances: 9 up, 0 up match, 0 down, 10 VT
   5_route  RSZ-0049        Cloned 2 instances
   5_eco    RSZ-0034        Found 12 slew violations
   5_eco    RSZ-0038        Inserted 20 buffers in 10 nets

The 2,333 ``place`` buffers cannot be split by cause. During timing-driven placement
repair_design found 494 slew violations, 66 capacitance violations and 2 long wires, and
inserted 1,809 buffers in 494 nets. Its buffering pass then removed every one of them and
inserted 2,012, and in the second iteration replaced those with 2,336. The tool names all of
these alike, and the logs report no fanout violation (RSZ-0035), so no buffer can be counted
for fanout. repair_design after the clock tree and after global routing found nothing. The
ECO's own repair_design gave the ``wire`` and ``load_slew`` buffers. Setup repair left 14
buffers and 8 clones, and resized 62 cells (30 of them by a Vt swap), which keep their names
and are counted from the logs only. The power of a
repair buffer is mostly the switching of the net that it drives, which its driver would carry
without it, so it is not what removing the buffer would save.

Power
-----

On the workload at TT, from sign-off's instance table::

   group                  cells  internal  switching  leakage   total
   clock network            797     3.545      2.127    0.004   5.676
   registers               6522     6.103      0.844    0.018   6.965
   combinational logic    43546     3.876      2.964    0.091   6.931
   hold buffers            3419     0.302      0.156    0.003   0.460
   repair_design buffers   2353     0.286      1.772    0.004   2.062
   setup repair cells        22     0.000      0.000    0.001   0.001
   port buffers             292     0.031      0.030    0.000   0.062
   tie cells                289     0.000      0.000    0.000   0.000
   macros                     6    32.279      0.039    0.773  33.092
   total                  57246    46.422      7.932    0.894  55.248

The clock, sequential and combinational sums equal ``report.json``'s figures to 1 nW.
``report.json`` adds the 3 mW a macro of the limits' ``macro_mw`` to the macro figure (51.09
mW) and the total (73.25 mW), but not to the internal, switching and leakage figures, and
with that allowance the breakdown reproduces every figure to within 1 nW.

By unit, with the cells that carry no unit in their name (logic, hold and repair buffers)
given the most common unit of the cells they drive, or of those that drive them where the
loads have none::

   unit            cells  registers  internal  switching  leakage   total
   u_estimator     24111      3.696     5.734      3.438    0.045   9.217
   u_power          8631      0.937     2.202      1.605    0.017   3.823
   u_accumulator    1978      0.578     0.664      0.160    0.003   0.827
   u_stream_in      1164      0.491     0.487      0.246    0.002   0.735
   u_regs           3056      0.638     0.639      0.001    0.010   0.650
   u_tracker       13688      0.333     0.440      0.132    0.034   0.606
   u_censor         1422      0.169     0.286      0.125    0.003   0.414
   u_report         1517      0.054     0.070      0.031    0.002   0.102
   u_scheduler       337      0.054     0.061      0.027    0.001   0.088
   eco_alert_bin     105      0.000     0.000      0.000    0.000   0.000
   clock network     797      0.000     3.545      2.127    0.004   5.676
   macros              6      0.000    32.279      0.039    0.773  33.092

The units not shown (bridge, synchronizers, reset synchronizers, the macros' tie cells) take
0.017 mW together. The ECO's patch cells count as their own unit, and the logic that they
drive into counts with the unit behind them. The clock network by the branch that each cell
feeds: estimator 2.793 mW (372 cells), free ``clk`` 2.151 mW (204), tracker 0.237 mW,
macro clock buffers 0.194 mW, trunk 0.188 mW, report 0.099 mW, ``pclk`` 0.014 mW.

Register groups
---------------

A register group is a flop name without its bit indexes (``u_power.gen_lane.power_q``). We
assume that a group loads on a fraction of cycles equal to its most active bit's toggle rate
or twice its mean toggle rate, whichever is higher, since a loaded bit changes about half the
time. A clock gate enabled only then saves, on every other cycle, each flop's clock-pin
internal energy with D held and its clock pin's C*V^2. For SDFHx1 that is 1.252 fJ (both
supply pins' Liberty tables at TT, as the power report adds them) and 0.492 fF at 0.7 V, so
1.493 fJ a cycle. The 542 free SDFHx1 flops that never toggle on the workload draw 1.257 uW
each in the power report, which agrees. The net figure takes off 0.80 uW, the mean internal
power of the block's three clock gates::

   clock and branch                    groups  flops  power mW  gating gross mW
   clk free                                70   1674     2.874            1.603
   clk u_estimator.u_clock_gate.u_icg      28   3194     3.696            2.454
   clk u_report.u_clock_gate.u_icg         21    234     0.054            0.049
   clk u_tracker.u_clock_gate.u_icg        43   1363     0.333            0.291
   pclk free                               13     57     0.007            0.008

   group                        flops  kinds                  mean toggle  max toggle  loads   gross     net
   u_regs.gain_table              352  SDFFE_PP0P,SDFFE_PP1P        0.000       0.000  0.000  0.5252  0.5244
   u_accumulator.write_data       144  DFF_P                        0.189       0.413  0.413  0.1262  0.1254
   u_regs.counter                  64  SDFFE_PP0P                   0.000       0.001  0.001  0.0954  0.0946
   u_accumulator.data_add          96  DFF_P                        0.198       0.341  0.397  0.0864  0.0856
   u_accumulator.request_add       96  DFF_P                        0.198       0.341  0.397  0.0864  0.0856
   u_censor.group_add              96  DFF_P                        0.198       0.341  0.397  0.0864  0.0856
   u_power.gen_lane.square_q_q    116  DFF_P                        0.303       0.443  0.606  0.0682  0.0674
   u_power.gen_lane.square_i_q    116  DFF_P                        0.305       0.449  0.610  0.0676  0.0668
   u_power.gen_lane.power_q       128  DFF_P                        0.326       0.445  0.652  0.0665  0.0657
   u_regs.response_read_data       17  SDFFCE_PP0P                  0.000       0.001  0.001  0.0254  0.0246
   u_stream_in.beat_data          128  DFF_P                        0.434       0.448  0.867  0.0253  0.0245
   u_regs.offset_setting           16  SDFFE_PP0P,SDFFE_PP1P        0.000       0.000  0.000  0.0239  0.0231
   u_stream_in.gap_offset          16  SDFFE_PP0P                   0.000       0.000  0.000  0.0239  0.0231
   u_regs.access_data              16  DFFE_PP                      0.000       0.000  0.000  0.0239  0.0231
   u_stream_in.frames_q            16  SDFF_PP0                     0.001       0.002  0.002  0.0238  0.0230

The kinds are the synthesis cell types (``E`` marks an enable that synthesis made a
recirculating mux). The gain table alone holds 352 flops that never change on the workload
and are clocked on every cycle. The accumulator, censor and power registers have no enable
in the RTL, so a gate for them needs an enable derived from the pipeline's valid bits. For
the groups on the gated branches the figure is what a finer gate would save on top of the
branch's own, since their clock already stops on the branch's idle cycles (the estimator's
on 29% of them). Every group is in ``breakdown_registers.tsv``.

Cells
-----

57,240 standard cells of 7,861.8 um2, as ``report.json`` counts them (without fill, taps and
macros):

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - LVT
     - 52,587 (91.9%)
     - 7,350.8
   * - SLVT
     - 4,653 (8.1%)
     - 511.0
   * - logic
     - 39,128
     - 4,579.2
   * - flops
     - 6,522
     - 2,382.1
   * - buffers (hold, repair, port, clock)
     - 6,882
     - 693.2
   * - inverters
     - 4,416
     - 193.8
   * - tie cells
     - 289
     - 12.6
   * - clock gates
     - 3
     - 0.8

By drive, the logic is 17,813 x1 and 21,312 x2 cells (3 x4), the flops 6,335 x1, 91 x2, 85 x3
and 11 x4, and the inverters almost all x1. The buffers are 5,193 x2 (3,419 hold, 1,507
repair_design and 259 port buffers), 660 x12 and 126 x24 in the clock trees, and 903 others,
mostly repair_design buffers of x3 to x10. Every SLVT cell is logic, inverter or buffer.

Figures per cell
----------------

Mean power of one cell on the workload at TT: a hold buffer 0.135 uW (0.088 internal, 0.046
switching), a repair_design buffer 0.876 uW (0.753 of it switching), a clock leaf buffer 6.1
uW, a register 1.07 uW. From the kit's Liberty at FF, with the hold buffers' median input
slew of 8.8 ps and a load of one SDFHx1 scan input (0.678 fF):

.. list-table::
   :header-rows: 1

   * - cell
     - delay (ps, mean of rise and fall)
     - area (um2)
   * - BUFx2_ASAP7_75t_L
     - 11.1
     - 0.0729
   * - HB1xp67_ASAP7_75t_L
     - 12.2
     - 0.0583
   * - HB2xp67_ASAP7_75t_L
     - 18.6
     - 0.0729
   * - HB3xp67_ASAP7_75t_L
     - 25.7
     - 0.0875
   * - HB4xp67_ASAP7_75t_L
     - 33.8
     - 0.1021
   * - SDFHx1_ASAP7_75t_L, clock to QN (20 ps clock slew)
     - 30.6
     - 0.3645

One HB4xp67 gives the delay of three BUFx2 in 47% of their area.

Figures for the comparison with version 1.2
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - version 1.1 (run r13, broken down in r14)
   * - hold buffers
     - 3,419 (249.2 um2, 0.460 mW)
   * - hold buffers on scan links
     - 1,933, of which 1,059 on the 515 links across branches
   * - repair_design buffers
     - 2,353 (206.6 um2)
   * - cell area
     - 7,861.8 um2
   * - workload power at TT
     - 73.25 mW (logic 22.16 mW, macros 51.09 mW)
   * - clock network, registers
     - 5.676 mW, 6.965 mW
   * - SLVT share
     - 8.1% of cells

Trials at the clock-tree stage
------------------------------

Each method that the breakdown points at was tried on release 1.0's placed database
(``3_place.odb`` of run r13's fresh build, whose cells are version 1.1's but for the ECO's
142), through the stitch and clock-tree stages with 4 threads, with the settings that
version 1.2's build now names (``flow/settings_1_2.tcl``). The figures are the clock-tree
stage's own, on placement parasitics: the hold repair's ``RSZ-0046`` and ``RSZ-0032`` lines,
the design area, the worst slacks, the spread of the free registers' clock arrivals at SS
(``reports/4_cts_clock.txt``), and the clock group of ``report_power`` at FF with the tool's
default activity, which for a clock network is exact. The same stages with release 1.0's
settings rebuilt its ``4_1_stitch.odb``, ``4_cts.odb`` and chain table byte for byte, so the
shared scripts still give release 1.0's stages::

   trial  scan order  hold cells  leaf clusters      hold endpoints  hold buffers  area um2  setup WNS  free spread SS  clock mW FF
   1.0    location    BUFx2       builder's default            1943          3323      9608      -16.2            22.2        11.5
   a      location    HB          builder's default            1943          1795      9549      -16.2            22.2           -
   c      branch      BUFx2       builder's default            1549          2538      9552      -16.2            22.2           -
   b      branch      HB          builder's default            1549          1467      9517      -16.2            22.2        11.5
   f      branch      HB          20 sinks, 30 um              1592          1563      9425        0.0            27.0        7.47
   h      branch      HB          30 sinks, 40 um              1530          1508      9391       -1.6            35.2        6.28
   d      branch      HB          24 sinks, 60 um              1522          1458      9399        0.0            44.2        6.84
   e      branch      HB          as d, BUFx6f leaves          1555          1488      9378        0.0            43.7        5.81

Ordering the chains by branch (a to b) took the hold endpoints from 1,943 to 1,549 and the
links across branches from 516 to 51. The kit's hold buffers (1.0 to a) did the same repair
with 1,795 buffers in place of 3,323. The builder's default leaf clusters hold about 10
registers each (599 leaf buffers); clusters of up to 20 within 30 um (trial f) gave 327 and
cut the clock network's power by 35%, while the free registers' spread at SS stayed at
27 ps and all registers' at 30.5 ps. Wider clusters cut more but spread the arrivals by 35 to
44 ps, past the plan's bound of about 30 ps, so trial f's clusters were chosen.

``repair_timing -recover_power 100`` with a 10 ps setup margin was tried on trial b's
clock-tree database. In 615 s it resized 2,296 cells for 23 um2 (0.2%), left the clock
group and the switching power at FF unchanged and the leakage 8 uW lower, and took the
total negative slack at SS from -0.3 ns to -6.4 ns. It is not used.

The gain table's clock gate (the patch now in ``v1_2/``) was synthesised on version 1.1's
patched copy, linked into a database without layout, and compared by sign-off's
equivalence check with version 1.1's own synthesis (``signoff run --only equiv`` on a
scratch configuration): ``PASS equiv 6 of 6 items passed``, with "6522 of 6522 registers'
next states proved equal" and "6522 of 6522 registers' clocks and edges proved equal".

Checks of the scripts
---------------------

Each script was run on bad input and failed with exit status 1, leaving no table behind:

* ``breakdown.tcl`` on a build folder without ``6_final.spef``:
  ``[ERROR FLW-0170] .../6_final.spef is missing``.
* ``breakdown.tcl`` with release 1.0's SPEF beside version 1.1's database:
  ``[ERROR FLW-0171] 287 drivers have no parasitics in the SPEF, such as eco_alert_bin.068/Y``.
* ``breakdown.py`` with release 1.0's sign-off power folder:
  ``breakdown: 142 cells have no power figure, such as eco_alert_bin.hold_4``.
* ``breakdown.py`` with no stage logs: ``breakdown: no 3_place.log in /tmp``.

Not run or not checked
----------------------

* Sign-off was not run again. The power figures are those of run r13's sign-off, and the
  breakdown only adds them up.
* The hold tables use the flow's view (``scan_en`` free, FF corner, functional constraints).
  The shift mode's constraints were not read.
* A database without hold buffers was not tried, so the check that stops on one ran only in
  its code path. The unit attribution is by connectivity, and was checked only by the sum
  of the units against the total.
* The clock-gate savings are estimates under the assumption above. No gated netlist was
  simulated, the enable logic is not counted beyond a gate's internal power, and neither is
  the leaf wire that a gate would stop.
* The 148 buffers on endpoints with more than 30 ps of hold slack were not removed to see
  whether their endpoints keep the margin.
