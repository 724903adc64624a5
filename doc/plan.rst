Kandy-SSE plan
==============

Kandy-SSE keeps a tracked noise estimate for each of the 512 bins of the radio's
sensing FFT. While the radio is in a transmit gap, the FFT streams four consecutive
bins a beat from four receive chains. Every bin is turned into a 16-bit log power code,
compared with an order-statistic noise estimate from its neighbours, censored if it
looks like a radar pulse, and added into its word in one of four bank macros. When the
gap ends, a tracker pass turns the sums into new estimates, writes a report for the
64-bit report stream and raises ``radar_alert`` where a bin had enough hits.

The block is flat (one level, ``kandy_sse``). It runs ``clk`` at 1.0 GHz on ASAP7 and
holds about 50,000 standard cells (an estimate) and six two-port 128x64 SRAM macros.
The ports, the registers and every rule that can be seen at them, with its exact cycle,
are in the interface description. This page derives the sizes and margins behind those
rules, and the floorplan and clocking. Edges are counted as in the interface
description: edge t is the rising edge of ``clk`` that samples the event named.
Figures marked *planned* are not measured yet.

Data path
---------

A beat carries bins ``4k`` to ``4k+3`` of one chain. The stream input registers it and
checks frames and gaps. Four power lanes square and add I and Q and form the log code
(the position of the highest one bit in bits 15:10 and the ten bits below it,
truncated). The estimator works on a group of four bins a cycle. It keeps the codes
of recent beats in a window buffer, compares every pair of codes in the group's span,
counts for every reference how many of its window are smaller, and selects the
reference whose count equals ``RANK``. The
censor then compares each bin with its noise code plus ``OFFSET``. A hit replaces the
bin's power by the linear value of the noise code, so that a pulse does not bias the
estimate. The accumulator adds the upper 24 bits of the power to the bin's sum with a
masked read-modify-write. Bin ``b`` lives in bank ``b mod 4`` at address ``b div 4``, so a
group touches one address in all four banks.

At gap end the tracker pass reads address 0 to 127 of all four banks, one address a
cycle, updates estimate and variance for four bins a cycle, writes them back with a
zero sum and count, and writes one report word a cycle into a free report buffer. The
gap scheduler owns the bank ports and keeps the accumulator, the pass and the
initialisation pass apart.

.. list-table:: Units and clock branches
   :header-rows: 1
   :widths: 28 36 36

   * - unit
     - modules
     - clock
   * - stream input, power
     - ``kandy_stream_in``, ``kandy_power``
     - ``clk``
   * - estimator
     - ``kandy_os_estimator``
     - gated ``clk``
   * - censor, accumulator, gap scheduler
     - ``kandy_censor``, ``kandy_accumulator``, ``kandy_gap_scheduler``
     - ``clk``
   * - tracker
     - ``kandy_tracker``
     - gated ``clk``
   * - report path
     - ``kandy_report``
     - gated ``clk``, macros on ``clk``
   * - registers
     - ``kandy_regs`` on ``clk``, ``kandy_apb_bridge`` on ``pclk``
     - ``clk``, ``pclk``
   * - banks
     - four ``kandy_sram_2p`` (``u_bank0`` to ``u_bank3``)
     - ``clk``

Sizes set by REF_BINS
---------------------

``REF_BINS`` is the number of reference bins of one window, even, from 12 to 24. It was
planned at 16 and is set to 12, the value whose placed cell count comes nearest the planned
50,000 (run r01 in runs/: 53,186 placed cells at 12, 60,151 at 16). With ``H = REF_BINS/2 + 2`` the references of bin ``b`` sit at distances 3 to
``H`` on both sides. Group ``g`` holds bins ``4g`` to ``4g+3``, so its four windows reach
from bin ``4g - H`` to bin ``4g + 3 + H``. That span has ``REF_BINS + 8`` codes and covers
the beats from ``g - B`` to ``g + A``, where

* ``A = floor((H + 3) / 4)`` beats ahead, the beats the group must wait for,
* ``B = ceil(H / 4)`` beats behind.

Cells 0 to ``H - 1`` and ``512 - H`` to 511 have references outside the frame, which
fold to the other side of the cell. They fill ``ceil(H/4)`` edge groups at each end of
the frame, and these groups take their rank inputs through a mux.

The network compares every pair of the span, ``(REF_BINS + 8)(REF_BINS + 7)/2``
comparators. Only the pairs that share a window feed a rank count, and synthesis drops
the others. Each of the four windows needs a rank count for each of its references,
``4 * REF_BINS`` counts of ``REF_BINS - 1`` comparison results each.

.. list-table:: Estimator size and latency by REF_BINS
   :header-rows: 1

   * - ``REF_BINS``
     - H
     - A
     - B
     - edge groups
     - span codes
     - comparators
     - pairs in a window
     - rank counts (inputs)
     - latency
     - reserve to 18
   * - 12
     - 8
     - 2
     - 2
     - 2
     - 20
     - 190
     - 129
     - 48 (11)
     - 13
     - 5
   * - 14
     - 9
     - 3
     - 3
     - 3
     - 22
     - 231
     - 166
     - 56 (13)
     - 14
     - 4
   * - 16
     - 10
     - 3
     - 3
     - 3
     - 24
     - 276
     - 207
     - 64 (15)
     - 14
     - 4
   * - 18
     - 11
     - 3
     - 3
     - 3
     - 26
     - 325
     - 252
     - 72 (17)
     - 14
     - 4
   * - 20
     - 12
     - 3
     - 3
     - 3
     - 28
     - 378
     - 301
     - 80 (19)
     - 14
     - 4
   * - 22
     - 13
     - 4
     - 4
     - 4
     - 30
     - 435
     - 354
     - 88 (21)
     - 15
     - 3
   * - 24
     - 14
     - 4
     - 4
     - 4
     - 32
     - 496
     - 411
     - 96 (23)
     - 15
     - 3

For example, at ``REF_BINS`` 16 group 10 (bins 40 to 43) needs bins 30 to 53, which are
beats 7 to 13. It waits for beat 13, three beats after its own.

The first synthesis sets ``REF_BINS`` within 12 to 24 to come nearest 50,000 placed
cells (planned: 16). The ID register reports the value built.

Pipeline and latency
--------------------

Take beat ``g`` sampled at the port at edge 0, with the beats of the frame back to
back. Group ``g`` can be formed once beat ``g + A`` is in, so its stages count from edge
``A``.

.. list-table:: Stages of group g
   :header-rows: 1
   :widths: 20 50 30

   * - edge
     - stage
     - module
   * - 0
     - beat ``g`` in the input register
     - ``kandy_stream_in``
   * - A
     - beat ``g + A`` in the input register
     - ``kandy_stream_in``
   * - A + 1, A + 2
     - squares, then their sum (32 bits)
     - ``kandy_power``
   * - A + 3
     - log code, written into the window buffer
     - ``kandy_os_estimator``
   * - A + 4
     - comparators
     - ``kandy_os_estimator``
   * - A + 5
     - rank counts, match against ``RANK``
     - ``kandy_os_estimator``
   * - A + 6
     - selected noise codes
     - ``kandy_os_estimator``
   * - A + 7
     - hit test and substitution, group record
     - ``kandy_censor``
   * - A + 8
     - request stage toward the banks
     - ``kandy_accumulator``
   * - A + 9
     - bank read address sampled
     - ``kandy_accumulator``
   * - A + 10
     - sum and count added and registered
     - ``kandy_accumulator``
   * - A + 11
     - bank samples the masked write
     - ``kandy_accumulator``

The latency from the beat's port edge to its bank write is therefore ``11 + A`` cycles:
13 at ``REF_BINS`` 12, 14 from 14 to 20 and 15 at 22 and 24. The requirements allow 18,
and the three to five spare cycles are kept for timing fixes. The workload has no idle
cycle inside a frame, so its ``latency_cycles`` figure should read exactly ``11 + A``
(13 at the chosen ``REF_BINS`` 12, as the workload measures). An idle cycle inside a frame adds one cycle to the groups that wait
across it, as the interface description states.

The last ``A`` groups of a frame have no beat ``g + A``. They run one a cycle right after
beat 127, at the edges that beat 128 onwards would have had, so a frame's tail drains
without further input.

An address comes back only once a frame, 128 groups later, and a read-modify-write
spans three edges (read at ``A + 9``, write at ``A + 11``). The accumulator therefore needs
no forwarding, and it never reads an address in the cycle it writes that address.

The tightest stage of the accumulator starts at the macro's read data, 218 ps after
the clock in the kit's typical view. With the 10% derate that sign-off puts on a macro
that has only a typical view, 240 ps go to the read, and 30 ps to setup uncertainty, so
about 730 ps remain for the wire across the channel, the 30-bit add, clock skew and the
flop's setup (an estimate from the typical view). This is why both bank columns face
the channel (section Floorplan).

Window buffer
-------------

The window buffer holds the codes of 16 beats (16 slots of four 16-bit codes, 1024
flops). Beat ``n`` of a frame is written into slot ``n mod 16``. Because 16 divides 128,
beat ``n`` of every frame uses the same slot, and the fold at a frame edge needs no
frame offset. A group counter, separate from the input, reads one group a cycle. It
reads group ``g`` in the cycle after beat ``g + A`` of its frame has been written, or
after beat 127 for the last ``A`` groups.

**Why no needed beat is overwritten.** Number beats and groups across frames (128 a
frame). Let ``N`` be the newest beat written and ``G`` the oldest group not yet read.

1. At most one beat is written a cycle, so at most one group becomes ready a cycle,
   except at beat 127, where ``A + 1`` groups become ready together (``127 - A`` by the
   normal rule, the last ``A`` by the tail rule).
2. The counter reads a ready group in every cycle. In the ``A`` cycles after beat 127,
   the next frame's beats 0 to ``A - 1`` make no group ready (its group 0 waits for
   beat ``A``), so the tail has drained before the next frame's first group is ready.
3. Hence ``N - G <= A`` at every write. Idle cycles, inside or between frames, only delay
   writes and can only make the difference smaller.
4. Writing beat ``N`` destroys beat ``N - 16``. The oldest beat that an unread group needs
   is ``G - B >= N - A - B``. Nothing needed is lost while ``A + B <= 15``.

.. list-table:: Window buffer margin
   :header-rows: 1

   * - ``REF_BINS``
     - A
     - B
     - beats a group needs (A + B + 1)
     - largest N - G
     - spare slots (15 - A - B)
   * - 12
     - 2
     - 2
     - 5
     - 2
     - 11
   * - 14 to 20
     - 3
     - 3
     - 7
     - 3
     - 9
   * - 22, 24
     - 4
     - 4
     - 9
     - 4
     - 7

An eight-slot buffer would serve up to ``REF_BINS`` 20 (``A + B = 6``) but fails at 22 and
24, where a group spans nine beats. A slot count that does not divide 128 fails at the
first frame boundary. Sixteen is the smallest count that meets both.

The frame boundary at ``REF_BINS`` 16 (A = B = 3) with no idle cycle, counting from the
cycle W in which beat 127 is written:

.. list-table:: Frame tail, no idle cycle
   :header-rows: 1

   * - cycle
     - beat written (slot)
     - group read
     - beats it needs
   * - W
     - 127 (15)
     - 123
     - 120 to 126
   * - W + 1
     - next 0 (0)
     - 124
     - 121 to 127
   * - W + 2
     - next 1 (1)
     - 125
     - 122 to 127
   * - W + 3
     - next 2 (2)
     - 126
     - 123 to 127
   * - W + 4
     - next 3 (3)
     - 127
     - 124 to 127
   * - W + 5
     - next 4 (4)
     - next 0
     - next 0 to 3

The next frame's first beats overwrite slots 0 to 3, which hold beats 112 to 115, while
the tail needs nothing below beat 120. With two idle cycles between the frames, as in
the workload, the next frame's beats 0 to 3 are written in cycles W + 3 to W + 6, the
tail drains in the same cycles as above, and the counter waits two cycles before it
reads the next group 0 in cycle W + 7.

The argument assumes complete frames. In a malformed gap a group can read a stale
code, which is harmless because the gap is flagged and its pass discards the sums. An
assertion in the estimator checks, in every simulation, that no beat is overwritten
while a group of a complete frame still needs it. Simulation at
``REF_BINS`` 12 and 24 against the model covers the two ends of the range.

Gap timing and the tracker pass
-------------------------------

Let ``t_e`` be the edge that samples the gap-end beat (beat 127 of the gap's last frame)
and ``t_s`` the edge that samples the next gap-start beat.

.. list-table:: One gap end to the next gap's first bank access
   :header-rows: 1
   :widths: 55 45

   * - event
     - edge
   * - gap-end beat sampled
     - ``t_e``
   * - last accumulator write (group 127 of the last frame)
     - ``t_e + 11 + A``, at most ``t_e + 15``
   * - report decision, pass start, read of address 0
     - ``t_e + 16``
   * - read of address 127
     - ``t_e + 143``
   * - write-back of address 127, last bank access of the pass
     - at most ``t_e + 150``
   * - earliest accepted next gap start
     - ``t_s = t_e + 160``
   * - next gap's first bank read
     - ``t_s + 9 + A``, at least ``t_e + 171``
   * - next gap's first bank write
     - ``t_s + 11 + A``, at least ``t_e + 173``

**Drain.** The tail rule puts the last group's write at ``t_e + 11 + A``, whatever idle
cycles came before, because every earlier group was read one cycle after it became
ready. At ``REF_BINS`` 22 and 24 that is ``t_e + 15``, so ``t_e + 16`` is the first edge
at which every accumulator write of the gap has completed at every ``REF_BINS``. We
start the pass at that fixed edge so that the model needs one rule for all sizes.

**Pass.** The pass reads one address of all four banks a cycle, 128 reads from
``t_e + 16`` to ``t_e + 143``. The address interlock lets it read address ``a`` only after
the last accumulator write to ``a``, which has already happened by ``t_e + 16`` in every
gap that the interface allows, so the interlock never delays a pass. The pass pipeline
from the read of an address to its write-back and its report word is at most 7 cycles
(the write-back comes six edges after the read), which puts the last bank access at ``t_e + 150`` at the latest. A
write-back falls in the cycle of a later read, which is allowed because the two
addresses differ.

**Next gap.** A gap start is accepted only when ``t_s - t_e >= 160``. Its first group
reads the banks at ``t_s + 9 + A`` and writes at ``t_s + 11 + A``, at least
``t_e + 171`` and ``t_e + 173``. That leaves at least 20 free cycles after the pass, so
accumulator and pass never meet on a bank port. A gap start with ``t_s - t_e < 160`` is
dropped whole even where the pass has already ended (from ``t_e + 151`` on), which keeps
one fixed rule for the model and the testbench.

**Configuration.** The stream input copies ``RANK``, ``OFFSET``, ``FRAMES`` and
``ALERT_LEVEL`` at an accepted gap start, and the gap and its pass use only that copy.
Because the next accepted start comes after the pass has ended, the copy never changes
under a running pass. ``GAIN`` and ``PROCESS_NOISE`` are read by the pass itself, so a
write to either that reaches the core at edges ``t_e + 15`` to ``t_e + 148`` is held and
performed at edge ``t_e + 150``, as the interface description gives in section Registers.
The gap scheduler raises ``pass_busy`` at ``t_e + 15``, when it launches the pass, and
lowers it at ``t_e + 149`` with the write-back of address 127. A write performed by
``t_e + 15`` is in place before the first gain lookup, and one performed at ``t_e + 150``
comes after the last use of the gain and the noise.

**Flagged gap.** The pass runs for a flagged gap too. It writes back the old estimate
and variance with a zero sum and count, sends no report and leaves the alert alone, so
the sums of a bad gap never reach the next one.

**Reports.** The report decision at ``t_e + 16`` allocates a buffer or drops the report.
A report starts to stream once its pass has written word 127. A gap at F = 1 is at
least 512 beats, so report decisions are at least 671 cycles apart, and a report streams
in 128 cycles while ``m_axis_tready`` is high. The second buffer is therefore needed
only under backpressure.

**Initialisation.** The banks are not reset. After a core reset the gap scheduler
writes every word of the four banks (``x`` 0, ``P`` 0xFFF, sum and count 0), one address
of all four banks a cycle, starting when the core leaves reset at edge 5 after
``rst_n`` rises. Its last write comes at edge 133. The stream input accepts a
gap start from edge 140 on, whose first bank read comes at ``140 + 9 + A``, at least edge
151.

Bank and report words
---------------------

.. list-table:: Bank word (bank ``j``, address ``a``, bin ``4a + j``)
   :header-rows: 1
   :widths: 15 25 10 50

   * - bits
     - field
     - width
     - written by
   * - 29:0
     - sum ``S``
     - 30
     - accumulator (masked), pass and initialisation (zero)
   * - 35:30
     - hit count ``C``
     - 6
     - accumulator (masked), pass and initialisation (zero)
   * - 51:36
     - estimate ``x``
     - 16
     - pass, initialisation (0)
   * - 63:52
     - variance ``P``
     - 12
     - pass, initialisation (0xFFF)

The accumulator writes with the mask on bits 35:0, and the pass and the
initialisation write the whole word. A well-formed gap adds at most 4 chains times 8
frames, 32 terms of at most ``2^24 - 1`` each, so ``S`` stays below ``2^29`` and ``C`` at
most 32. Neither can overflow, and the average ``S >> (2 + log2 F)`` fits 24 bits. In a
malformed gap both may wrap, which is harmless because the flagged pass discards them.

.. list-table:: Report word ``a`` (bins ``4a`` to ``4a + 3``)
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - bin
     - contents
   * - 15:0
     - ``4a``
     - ``x'[15:4]`` in bits 15:4, ``min(C, 15)`` in bits 3:0
   * - 31:16
     - ``4a + 1``
     - as above, 16 bits higher
   * - 47:32
     - ``4a + 2``
     - as above, 32 bits higher
   * - 63:48
     - ``4a + 3``
     - as above, 48 bits higher

Each report buffer holds one report, word ``a`` at address ``a``. The stream sends words
0 to 127 in order with ``m_axis_tlast`` on word 127.

Clocking
--------

``clk`` (1.0 ns) and ``pclk`` (10 ns) enter on the north edge and are asynchronous to each
other. Everything except the APB bridge and its synchronizers runs on ``clk``, the
register file and the gain table included, so the data path has no static crossing.

Three branches of ``clk`` are gated, each by its own ``kandy_clock_gate`` (an
``ICGx2_ASAP7_75t_L`` with SE on ``scan_en``):

.. list-table:: Gated branches
   :header-rows: 1
   :widths: 35 65

   * - gate instance
     - branch
   * - ``u_estimator.u_clock_gate``
     - window buffer, comparators, rank counts, selection
   * - ``u_tracker.u_clock_gate``
     - tracker pass lanes
   * - ``u_report.u_clock_gate``
     - report control and stream registers

Each enable is forced on while its unit is in reset, so that the synchronous resets
behind the gate take effect. The stream input, power lanes, censor, accumulator, gap
scheduler and registers are on the free-running clock, and so are the clock pins of all
six macros. The tree is built without the macros, and each macro then gets a clock buffer
of its own, fed two levels above the nearest leaf of the free clock. That clocks the
macros about 15 ps ahead of the flops at SS. The banks need it, since a bank's read data
into the accumulator's write data is the block's worst setup path. The report buffers
would not, but clocked with the flops they took more hold buffers on their inputs, so
they keep the same feed.

The ``clk`` tree is built to keep the registers' clock arrivals within about 30 ps of
each other at SS and 25 ps at FF (midway between early and late arrival), with each gated
branch's mean within 10 ps of the free registers'. The bound comes from hold. The
shortest paths, a scan flop's QN into the next flop's SI, take about 30 ps at FF. Once
the hold time, the 8 ps of uncertainty and the repair margin are taken from that, little
is left, and any further skew between the two flops costs hold buffers. Setup gains nothing from a
tighter tree: the derates add 5% of the insertion delay (about 15 ps at SS) to every
late arrival and take 5% off every early one, and the worst setup path starts at a bank.
The tree builder's H-tree alone missed this on two counts. Where registers are dense its
lower levels carry unequal loads, and its latency balancing takes a clock gate for a
buffer level, which left the tracker's branch a level short. ``flow/cts.tcl`` therefore
copies every tree buffer that drives more than six buffers and shares its loads out by
place, with the copies at the original's tap, makes the drivers of the macros' clock
buffers ``BUFx24``, and puts buffers in front of a gate whose branch arrives early.
``flow/clock_map.tcl`` reports the spread inside and between branches on the routed
block and where the early and late sinks sit.

The APB side crosses to ``clk`` by a four-phase handshake. The request goes to ``clk``
through a two-flop ``kandy_sync`` and the acknowledge back to ``pclk`` through another.
Address, write data and direction are held stable while the request is high, and the
read data and error while the acknowledge is high, so they cross without
synchronizers. Each crossing path is bounded to one ``clk`` period with a maximum delay
that ignores clock latency, and has no hold check, because the receiving side samples
the data at least one edge after the synchronized level arrives. ``rst_n`` and
``presetn`` reach only the asynchronous clear pins of the reset synchronizers.

Clock nets stay off M7 (section M7 reservation).

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 12 20 44

   * - mode
     - ``clk``
     - ``pclk``
     - case analysis
     - use
   * - ``func``
     - 1.0 ns
     - 10 ns
     - ``scan_en`` = 0
     - mission mode
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1
     - scan shift at 100 MHz

Scan uses 16 chains. Chains 0 to 14 hold the ``clk`` flops, balanced in length and
stitched by placement, and chain 15 holds the ``pclk`` flops, so no chain changes clock
and none needs a lock-up latch. With ``scan_en`` high every gate passes the clock
through SE. The six flops with an asynchronous clear (two in each reset synchronizer)
stay out of the chains, because no ASAP7 scan flop has one. No chain ends on the first
stage of a synchronizer. The kit's scan flop has only QN, so each chain inverts. The
chain lengths follow from the flop count: each of chains 0 to 14 holds a fifteenth of
the ``clk`` flops (429 or 430 in run r04), and chain 15 the 53 ``pclk`` flops.

.. list-table:: Port budgets (``func``)
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - input delay
     - output delay
   * - bin stream (west)
     - 400 ps
     -
   * - report stream (east)
     - 500 ps (``m_axis_tready``)
     - 500 ps
   * - ``radar_alert`` (east)
     -
     - 550 ps
   * - APB (north)
     - 4 ns
     - 4 ns

The budgets count from the mean clock arrival at the port registers. The bin stream
inputs go straight into flops, the report stream outputs and ``radar_alert`` come
straight from flops, and ``m_axis_tready`` passes only a few gates before a flop.

Resets
------

Each reset is asserted asynchronously and released through a ``kandy_reset_sync``: two
flops with an asynchronous clear, then two flops without reset. Only the output of the
last flop drives synchronous resets. Every other flop in the block has a synchronous
reset or none.

.. list-table:: Reset synchronizers
   :header-rows: 1
   :widths: 25 12 12 51

   * - instance
     - clock
     - input
     - drives
   * - ``u_core_reset``
     - ``clk``
     - ``rst_n``
     - every synchronous reset of the core
   * - ``u_apb_reset``
     - ``pclk``
     - ``presetn``
     - the APB bridge
   * - ``u_core_reset_apb``
     - ``pclk``
     - ``rst_n``
     - the bridge's view of a core reset

The two flops without reset are what make assertion safe. An asynchronous reset that
drove synchronous resets directly could reach some flops before an edge and others
after it (for example ``presetn`` falling just before the ``pclk`` edge that launches an
APB write), and so reset only part of a transfer. Behind the two retiming flops the
reset is an ordinary timed signal, and every flop of the domain enters and leaves reset
on the same edge.

Assertion and release in edges of the synchronizer's own clock:

* Assertion: the clear resets the first two flops at once. The first retiming flop
  sees it at the next edge or, if the clear comes close to that edge, one edge later,
  so the output rises after edge 2 or 3 after the fall. The synchronous resets act at
  edge 3 or 4, so the domain's outputs show the reset from edge 5 at the latest.
* Release: edge 1 is the first edge at which the first flop captures the high input.
  The high level moves through the other three flops at edges 2 to 4, and the domain
  works normally from edge 5.

**Minimum length.** Take ``rst_n`` falling while an APB transfer is in flight, and let
L be the time that it stays low. The bridge must drop its request before the core
leaves reset, or the core could perform an access that the bridge has already
completed with ``pslverr``.

.. list-table:: ``rst_n`` during an APB transfer
   :header-rows: 1
   :widths: 65 35

   * - step
     - time after ``rst_n`` falls
   * - ``u_core_reset_apb`` output high (three ``pclk`` edges)
     - at most 30 ns
   * - bridge drops the request (next ``pclk`` edge)
     - at most 40 ns
   * - low request through ``kandy_sync`` on ``clk`` (three edges)
     - at most 43 ns
   * - core leaves reset (edge 5 after the rise)
     - at least L + 4 ns

So L must be at least 39 ns. For ``presetn`` the bridge must itself enter reset, which
it does by the fourth ``pclk`` edge (40 ns). The ``clk`` side enters reset by the fourth
edge, 4 ns in ``func`` and 40 ns in ``shift``. We set 60 ns for each reset, two ``pclk``
periods above the longest need, and the testbench applies the resets at that length.

The core side of ``presetn`` works as follows. When the synchronized request falls
before a held write has been performed, the core discards the write. After release the
bridge starts no request until it has seen the acknowledge low, so a new access never
completes on the acknowledge of an old one.

After a core reset the initialisation pass runs as described in section Gap timing and
the tracker pass. What each reset alone and both together do at the ports is in the
interface description, section Resets.

Floorplan
---------

Data enter on the west and leave on the east. The estimator's all-to-all network sits
in the middle, between the input edge and the banks, because the latency limit leaves
it only three stages and every code fans out to up to 31 comparators. The four banks
stand in two columns facing a channel that holds the accumulator and tracker lanes, so
that every read-modify-write stays inside the channel.

.. list-table:: Regions, first guess of 150 by 100 um, from the west
   :header-rows: 1
   :widths: 22 78

   * - x (um)
     - contents
   * - 0 to 35
     - input registers, power lanes, log codes
   * - 35 to 85
     - estimator, with the window buffer on its centre line and the comparator array
       around it, censor on its east side
   * - 85 to 94
     - bank column A: banks 0 and 1 stacked, mirrored about the y axis so that their
       pins face east
   * - 94 to 118
     - channel: four accumulator lanes, tracker lanes, gap scheduler
   * - 118 to 127
     - bank column B: banks 2 and 3 stacked, unmirrored, pins facing west
   * - 127 to 150
     - report logic, the two report macros stacked on the east edge with their pins
       facing west
   * - north band
     - APB bridge, register file and gain table, reset synchronizers, clock entry

The floorplan script finds the macros by query and scales these positions with the die
width. Each macro is the kit's ``fakeregfile_128x64``, 8.36 by 33.6 um, with all pins on
its west edge on M4 in the unmirrored orientation, so a stacked column is 67.2 um tall.
The macro's inputs need 50 ps of hold and 50 ps of setup in its only view, the
typical one, so the channel in front of each pin edge keeps room for hold buffers.

**Die size and utilisation.** The die is a rectangle of 1.5:1 width to height at 46%
starting utilisation, counting the synthesized standard cells and the six macros
(1,685 um² together) over the core. The width is rounded up to a multiple of 0.192 um
and the height to whole rows of 0.27 um. For a first estimate we take the core as the
whole die. For example, 5,200 um² of standard cells
(about 0.10 um² a cell at 50,000 cells, an estimate) give

* core area (5,200 + 1,685) / 0.46 = 14,970 um²,
* width sqrt(1.5 x 14,970) = 149.84 um, rounded up to 781 x 0.192 = 149.952 um,
* height 149.952 / 1.5 = 99.97 um, rounded to 370 rows = 99.9 um,

which is 1.501:1 and 45.96%. The first synthesized netlist at ``REF_BINS`` 12 gave 7,034.6 um²
of standard cells and a die of 173.568 x 115.712 um (run r02). With the scan-ready flop
choice the frozen netlist has 6,983.0 um², which gives the outline below (runs r04 and r05).
It was fixed at RTL freeze, and the floorplan script now sets it as a constant.

.. list-table:: Outline, fixed at RTL freeze
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die
     - 173.184 x 115.456 um (1.5:1), 19,995.1 um²
   * - core
     - 169.722 x 110.970 um from (1.728, 2.160), 411 rows of 3,143 sites, 18,834.1 um²
   * - starting utilisation
     - 46.03% (6,983.0 um² of cells and 1,685.4 um² of macros)
   * - reserved M7 tracks
     - 902

The die's origin is at (0, 0), and the chip must place the block at an x that is a
multiple of 0.192 um.

.. list-table:: Pins
   :header-rows: 1
   :widths: 12 16 54 18

   * - edge
     - layer
     - ports
     - count
   * - west
     - M4, M6
     - bin stream
     - 134
   * - east
     - M4, M6
     - report stream, ``radar_alert``
     - 68
   * - north
     - M5
     - APB, clocks, resets, scan
     - 118

The bin stream pins are placed in bit order along the west edge, next to the power
lanes that take them.

M7 reservation
~~~~~~~~~~~~~~

The chip routes its front-end buses north to south across the block on M7. M7 is
vertical, with a pitch of 0.064 um and its first track at x = 0.016 um from the die's
origin. The chip takes every third track, and the block keeps the other two.

.. list-table:: M7 tracks, j = 0, 1, 2 and so on
   :header-rows: 1
   :widths: 25 35 40

   * - track
     - x (um)
     - use
   * - 3j
     - 0.016 + 0.192 j
     - reserved for the chip, over the full die height
   * - 3j + 1
     - 0.080 + 0.192 j
     - block
   * - 3j + 2
     - 0.144 + 0.192 j
     - block

At the frozen width of 173.184 um there are 902 reserved tracks and 1,804 of the block's own.
The rules:

* From the floorplan on, the flow places an M7 routing blockage on each reserved
  track, 0.032 um wide and centred on it (x = 0.192 j to 0.192 j + 0.032), over the full
  height. A wire on a neighbouring own track then keeps the layer's minimum spacing of
  0.032 um to it.
* The power grid puts M7 shapes only on own tracks, one track wide (0.032 um). The
  next width the layer allows, 0.160 um, would cover a reserved track.
* No pin uses M7, and clock nets stay below it. Signals route on M2 to M6 and clocks on
  M4 to M6, so that M7 carries only the power straps. The stage setup sets both ranges
  once, every stage from the floorplan on uses them, so that placement and the clock
  tree estimate wires on the layers that routing uses, and ``flow/check_floorplan.tcl``
  fails if the database holds other ranges or a net is routed above its range. Runs r04
  to r07 still placed with signals allowed on M7, and runs r04 and r05 routed with them. They used about 0.1% of it, and each had one clock net
  with a few um of M7, because the clock's layer range binds only global routing and the
  detailed router stepped onto M7 to clear a local conflict. ``make coupling`` fails on
  any clock wiring on M7.
* The routed block must leave every reserved track empty, and the abstract shows the
  reserved tracks free of obstruction.
* Because the die's width and origin are multiples of 0.192 um, the die holds whole
  periods of the pattern and lines up with the chip's tracks.

Every own track has a reserved neighbour 0.064 um away, which will carry a chip wire.
Section Timing sign-off gives the rule that covers that coupling.

Power grid and cells
~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7 and power on M8 and M9. The block's supply pins are its M9
straps, over their full length, and the chip feeds them from above. The static drop may be
at most 3% of the 0.7 V supply (21 mV) on each rail, with 3 mW added to each macro.

.. list-table:: Grid
   :header-rows: 1
   :widths: 12 14 14 60

   * - layer
     - width (um)
     - pair pitch (um)
     - placement
   * - M1, M2
     - 0.018
     - 0.27
     - rails on every row
   * - M5
     - 0.12
     - 5.4
     - vertical, over the core; 1.8 um over each macro, reaching its M4 supply stripes
   * - M6
     - 0.288
     - 5.4
     - horizontal
   * - M7
     - 0.032
     - 1.344
     - on own tracks only, VDD on track 3j + 1 and VSS on 3j + 2
   * - M8
     - 1.6
     - 10.8
     - horizontal, pairs centred on the core's height
   * - M9
     - 1.6
     - 10.8
     - vertical, pairs centred on the core's width; these are the supply pins

M7 sets the pitches. Its straps can only be one track wide (0.032 um, 12.5 ohm/um), because
the next width the layer allows would cover a reserved track. The block draws about 105 mA
over its 18,800 um² core, or 5.2 uA/um². An M7 strap that serves a column of width p between
M8 straps a distance L apart drops at most 5.2 uA/um² x p x L² / 8 x 12.5 ohm/um in its
middle. With the first grid (p = 10.752 um, L = 21.6 um) that is 41 mV, and the routed block
read 6.7% (VDD) and 7.3% (VSS) in sign-off, worst at the east report macros, which also lay
20 um beyond the last M9 strap (run r04). With p = 1.344 um and L = 10.8 um the M7 term falls
to 1.3 mV. A drop analysis of the new grid on the same placement and power read 1.05% on each
rail; with a pair every 2.688 um it read 1.5%. The denser pitch leaves 12 of every 14 own
M7 tracks free. Signals used 210 um of M7 in run r04 and route below it from run r06 on.
The M8 and M9 pairs are spread evenly so that no edge is far from a strap, and the top M8 strap stays 4.5 um clear of the M7
straps' ends, where a via at the line end broke V7.M7.EN.1 in run r04.

LVT is the main flavour and gives the flops and clock buffers. SLVT cells are at most
35% of all cells.

Timing sign-off
---------------

The block is flat, so there is no hierarchy to time flat. Sign-off times the whole
routed layout with extracted parasitics in both modes, setup and hold at the slow and
the fast corner, with 30 ps of setup and 8 ps of hold uncertainty, 5% derates early and
late on cells and nets, and 10% on the macros, whose kit view is typical only. Every
timing exception has a written reason in the constraints.

Hold is repaired after the clock tree and again after global routing, each time to a
15 ps margin set in the stage setup. ``make hold-drift`` measured on run r07 how far the
extracted slack at FF falls below the stage's estimate at the endpoints that repair left
within 5 ps of its margin: at most 7 ps from either stage. Of the margin, 7 ps cover that
difference, 2 ps cover port paths, whose reference arrival sign-off measures itself, and
6 ps are left for the chip's flat timing, which reads a block's hold a few ps worse than
the block alone. The block should therefore reach sign-off with about 6 ps of hold slack
at FF or more, on top of the 8 ps of hold uncertainty.

Sign-off extracts the block alone, with the reserved M7 tracks empty, although in the
chip every one of them carries a wire 0.064 um from one of ours. ``make coupling``
(``flow/coupling.tcl``) covers that case on the routed block. It

* fails if any clock net has M7 wiring,
* extracts the block as it is, then adds a signal wire 0.032 um wide over the full
  height on each of the 902 reserved tracks and extracts again, keeping every coupling
  capacitance (threshold 0),
* times both modes, setup at the slow corner with the coupling to the fill wires counted
  twice (a chip wire switching against ours) and hold at the fast corner with it left
  out (a chip wire switching with ours),
* fails if any of those slacks is negative.

The factors 2 and 0 are a static bound for data nets only. They take no account of
switching windows, glitches or slew, and on a clock net the factor delays launch and
capture alike, so a clock's share is an estimate, not a bound. The extra capacitance to
ground that the fill brings counts once in both checks, which makes hold slightly
optimistic. The fill wires couple to our M5 and M6 wires, since no signal uses M7 and M8 carries only
power.

The SDC sets no transition limit on clock paths, so no clock-path slew is measured
beyond sign-off's own clock-pin slew check. ``make signoff`` fails if such a limit is
added before a measurement of it exists.

Sign-off runs
-------------

``make signoff`` builds the block from synthesis through routing to GDS and the hand-off
views, then runs ``flow/signoff.sh``, which runs every check of
``signoff run signoff/kandy_sse.toml`` and the project's own scripts:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - step
     - what it checks
   * - ``signoff``
     - the whole sign-off configuration, in both modes; passes only on SIGNOFF PASS
   * - ``scan_shift``
     - a pattern flushed through all 16 chains of the routed netlist
   * - ``xprop``
     - no control output unknown after both resets, in a four-state simulation
   * - ``reserved_m7``
     - every reserved M7 track empty in the database, the GDS and the abstract
   * - ``slvt``
     - SLVT cells at most 35% of the standard cells
   * - ``floorplan``
     - starting utilisation, aspect, macro places, pin edges, layers, reserved tracks
       and scan flops, on the routed database
   * - ``clock_tree``
     - insertion delay and skew of each clock at each corner, from the routing stage's
       report on extracted parasitics, and the map of early and late ``clk`` sinks by
       branch (``flow/clock_map.tcl``)
   * - ``coupling``
     - no clock net on M7, and setup and hold met in both modes with every reserved
       track filled (see above)
   * - ``clock_slew``
     - fails if the SDC limits clock-path slew (see above)
   * - ``views``
     - the hand-off views read back with the kit's files alone (``flow/check_views.sh``):
       the manifest's checksums, the abstract against the netlist, the GDS, the Liberty
       supply pins and voltages against the abstract and the kit's Liberty of each corner,
       and each mode and corner timed from the Liberty, netlist, SPEF and hand-off SDC

``make signoff`` then builds version 1.1 (section Version 1.1: ALERT_BIN as an ECO) and
runs the same steps on it with ``signoff/kandy_sse_alert_bin.toml``: the scan shift with
the ECO's chain table, the four-state check on the patched sources and the read-back of
version 1.1's views. Each step writes a log under ``logs`` and a line of
``reports/signoff_summary.txt`` in the build's folder. A miss stands in ``signoff/pending`` with
its figure until it is fixed. ``make release`` runs ``make signoff`` and then
``signoff run --release`` on both configurations, which allows nothing open. Sign-off's record check holds each
run's main figures within 2% of ``runs/signoff.csv``, so a change that moves them is
recorded with ``SIGNOFF_RECORD=1 make signoff`` and committed.

Sign-off's DRC runs the kit flow's deck on a sample of the die's 10 um windows in each
run, 44 of 216 for this outline, as the command documents. The project runs no DRC of its
own, so the windows outside the sample are not checked.

RTL freeze
----------

The RTL is frozen. It last changed before the first routed run, and the routed runs
since (r04, r05) called for no RTL change: their misses lay in the power grid, the
testbench and the sign-off configuration. Coverage (90% of lines and branches at least,
100% measured) runs in CI with the bench and the mutants. The outline is fixed with
the freeze (section Floorplan). A later RTL change needs a reason from a report, a
review finding or a failing test, and the floorplan check in CI fails if the change
moves the starting utilisation more than half a point from 46%.

Version 1.1: ALERT_BIN as an ECO
--------------------------------

Version 1.1 adds the read-only ``ALERT_BIN`` register (the interface description, section
Tracker pass), which names the bin of the first alert since the last clear. Release 1.0
is signed off and in the chip's hands, so the change is made as a functional ECO on its
routed database. Ports, pins, outline and the place of every release 1.0 cell stay as
they are, and release 1.0 itself stays buildable and signed off from the same checkout.

Sources
~~~~~~~

The RTL, model and testbench of release 1.0 do not change. The change is a patch set in
``eco/alert_bin`` (``rtl.patch``, ``model.patch``, ``bench.patch``). ``make eco-source``
applies it to a copy of ``rtl/``, ``model/`` and ``tb/`` in
``build/kandy_sse_alert_bin/source``, and ``eco/alert_bin/design.json`` describes that copy
to sign-off. ``make eco-synth`` synthesises the copy with release 1.0's settings. That
netlist is the reference for equivalence, and it gives the names of the 15 new
registers: ``u_tracker.result_lane[1:0]`` on the tracker's gated clock, which carries the
lowest alerting lane from the product stage to the result stage with ``alert_set``, and
``u_report.alert_bin[12:0]`` beside ``radar_alert`` on the report branch's gated clock.

In the routed block, only the next-state logic of the new registers and of 15 flops of
the register file's response (read data bits 12 to 0 and 15, and the error flag) changes. ``eco/alert_bin/patch.v`` describes
that logic in terms of release 1.0's register outputs (every flop drives only QN):

* the lowest alerting lane, from the four ``product_alert`` flops,
* the capture of bin and count into ``alert_bin`` when ``alert_set`` meets a low
  ``radar_alert`` or a clear, its clear and its reset,
* the read of word 0x00B and the version bits of ``ID``. Every read data flop takes its
  own value back through one hold net in cycles without an access, so the new terms are
  gated by that net. Word 0x00B no longer answers with an error.

Yosys maps it to 98 LVT cells (``flow/eco_patch.tcl``). Nothing of release 1.0 is
removed, since the old read logic still computes every other word.

ECO stage
~~~~~~~~~

``make eco`` runs ``flow/eco_alert_bin.tcl`` on release 1.0's routed database and writes
``build/kandy_sse_alert_bin``. In order, it

* records the clock arrival of every register and the slack of every endpoint at both
  corners, on release 1.0's extracted parasitics,
* opens the block with the reroute steps of ``flow/eco_route.tcl``: the wiring of every
  net is recorded, the fill comes out and every placed cell is locked,
* adds the 15 registers as SDFHx1 scan flops under the names of the patched RTL's
  synthesis, and the 98 patch cells, and connects them to release 1.0's nets by query
  (register outputs by register name, the reset net that ``radar_alert``'s own logic
  reads, and the one hold net that all response flops share),
* hangs the flops of each branch on a new BUFx4 leaf buffer, fed from the net that feeds
  the leaf buffer of ``u_tracker.alert_set`` or ``u_report.radar_alert``, so that the
  only change to release 1.0's tree is one buffer input on each of those nets,
* puts the new flops of each branch into the scan chain right after that flop, with a
  scan-enable buffer of their own fed from the scan-enable net of the flop that follows
  them, and writes the new chain table,
* places each new cell at the mean place of the release 1.0 pins on its nets, and then
  moves it to a free site nearby whose M1 and M2 shapes keep clear of every kept net's
  wiring by the layers' side, end-to-end and corner spacing, and whose signal pins have
  an M2 landing clear of kept wires (``eco_site`` in ``flow/eco_steps.tcl``): the scan
  flops, the only new cells with M2 shapes, within 20 um, the other cells within 10 um,
  the site with the fewest kept nets too close first, then the fewest pins without a
  landing, then the shortest move. Sites in each row's orientation and in its mirror
  about the y axis are tried,
* runs ``repair_design`` with 30% margins on slew and load and every release 1.0
  instance and net set don't-touch, and mends hold at the new and rewired register
  inputs with buffers ahead of the pin until the placement estimate at FF clears 20 ps;
  the cells that repair adds or resizes go to sites by the same rule, and hold is
  checked again after they move,
* reroutes the new and touched nets in a scratch session read from a DEF of the block
  (``flow/eco_route_scratch.tcl``), in which every kept net is held as fixed special
  wiring with its own shapes, the clock trees' rule nets widened by the rule's extra
  spacing. The kept nets that ``eco_site`` could not keep clear of a new cell are routed
  too, since the router checks nothing between a held wire and a cell's pin. A pass that
  ends with violations frees the held nets that the router's report names, and the next
  pass routes them all again. The routed wires are copied back and compared shape by
  shape; the fill goes back and the supplies are reconnected. The stage fails on any
  router violation, open net or wire above M6,
* extracts, times, and records arrivals and slacks again for ``flow/eco_compare.py``.

The margins on slew and load come from the first ECO run (run r11), in which a new
NAND2 net between the tracker and the report flops passed repair on estimates and then
broke the 320 ps slew limit by 30 ps once routed. The scan-enable buffers come from the
same run: with 13 more loads on it, release 1.0's scan-enable net was the one that
repair with margins could not mend, since its loads are don't-touch. Repair targets
20 ps of hold, 5 ps above the flow's hold margin, because the placement estimate
of hold at FF came out up to 10.8 ps above the extracted slack in run r09 (``make
hold-drift``), against the 7 ps that the flow's margin allows after global routing.
``repair_timing`` is not used. It works on every endpoint of the block, and on the first
trial its setup moves tried to rewire release 1.0's scan-enable nets.

Bounds
~~~~~~

The ECO's sign-off configuration (``signoff/kandy_sse_alert_bin.toml``) includes the same
locked limits, takes the patched RTL's synthesis as the reference for equivalence, and
holds ports, pins, pin order, outline and placement to release 1.0's routed database in
its ``[frozen]`` table. Its goals bound what the change may cost, from the change itself:

* cells moved: 0, since only new cells are placed.
* cells added: at most 170. The change itself was 115 cells when this bound was set
  (98 patch cells, 15 flops, 2 clock buffers); the scan-enable buffers added after the
  first run make it 117, and the bound was left as it was. It has 47 new or rewired register inputs (the D and scan inputs of
  the 15 new flops, the D pins of the 14 read data flops and the error flop whose next
  state changes, and the scan inputs of the two flops that now follow the new ones).
  One hold buffer each is allowed for, and 8 cells for slew repair. Release 1.0 needed
  0.53 hold buffers a flop.
* nets rerouted: at most 234. The edit makes or touches 179 nets (the new cells' nets
  and the response flops' old next-state nets), and each of the 55 repair cells allowed
  above brings one more. The rehearsal rerouted five nets and changed no other, so no
  allowance is made for neighbours moved by the router.

  That allowance was missing in the first ECO runs: with kept nets as ordinary wiring
  the router moved 69 of them aside around the new cells (274 nets, run r11), and with
  every kept net held but the new cells where detailed placement put them, kept M2 wires
  crossed new flops' pins (run r12). The bound stayed as set. Run r13 met it with the
  placement on sites clear of kept wiring and the held-net reroute above.

Version 1.2: area and power recovery
------------------------------------

Version 1.2 implements version 1.1's function again, with fewer cells, less power and a set
of spare cells for later metal-only fixes. The register map is unchanged (``ID`` still reads
version 2), and so are the outline, the pins and their order, so the chip's floorplan and
its routes over the block stay. It is a new layout, though, so the chip takes its full set
of views and regenerates its scan patterns (the integration notes, section Version 1.2).

Source and build
~~~~~~~~~~~~~~~~

The source is version 1.1's patched copy with the patches in ``v1_2/`` on top, applied by
``make v1_2-source`` in ``build/kandy_sse_1_2/source``. The only patch gates the clock of
the gain table (below). The testbench and the model are version 1.1's.

Release 1.0, the ECO and version 1.2 share the stage scripts. Version 1.2's choices are
settings of its own build: ``flow/settings_1_2.tcl``, which ``flow/setup.tcl`` sources on
top of release 1.0's values, and the hold margin, the stage that routing starts from and
the thread count, which the Makefile passes (``make v1_2-route`` runs ``make route`` with
them, in ``build/kandy_sse_1_2``). Release 1.0's settings give its stages exactly as
before: with them the stitch and clock-tree stages rebuilt run r13's databases byte for
byte (run r14), and ``make signoff`` compares the routed databases of releases 1.0 and 1.1
with their recorded SHA-256 (``runs/released_databases.sha256``) and fails on any
difference. Version 1.2 runs with 7 threads, so that it can build beside release 1.0's
8, and always with 7, so that its runs repeat.

Breakdown of version 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Run r14 took version 1.1's routed block apart (``make breakdown``). Of the workload's
73.25 mW at TT, the six macros take a fixed 51.09 mW (33.09 mW from their typical view and
the 3 mW each that the drop budget assumes), so the logic takes 22.16 mW: 5.68 mW in the
clock network, 6.97 mW in the registers, 6.93 mW in combinational logic, 2.06 mW in the
nets of repair_design's buffers and 0.46 mW in the hold buffers. The figures that decide
the methods:

* The 3,419 hold buffers (all ``BUFx2``, 249 um2) are cheap in power, 0.135 uW each. 1,933
  of them sit on scan links, and the 515 links that cross between clock branches (8% of the
  links) carry 1,059. Within one branch a link needs 13 to 20 ps, less than a flop's 30.6 ps
  clock-to-QN at FF, so only the 15 ps margin pushes it over. Across branches the common
  clock path ends at the root and the check asks for 36 ps. 586 more protect input-port
  paths, whose minimum input delay is 0.
* The 2,333 buffers of repair_design came from slew and capacitance repair in placement.
  Their power is the switching of the nets they drive, which the drivers would carry
  without them, so removing them would save little.
* The clock network's 5.68 mW is mostly its 599 leaf buffers (6.1 uW each), which drive
  about 10 registers each.
* The gain table's 352 flops never change on the workload and are clocked on every cycle:
  0.52 mW. No other register group on the free clock would save more than 0.13 mW with a
  gate, and the larger ones (accumulator, censor and power pipelines) have no enable in the
  RTL.
* Leakage is 0.89 mW in all, 0.77 mW of it in the macros, and 8.1% of the cells are SLVT.

Methods and estimates
~~~~~~~~~~~~~~~~~~~~~

Each method was tried at the clock-tree stage on release 1.0's placement before it was
kept (run r14, section Trials at the clock-tree stage). The estimates for version 1.2
against version 1.1's routed figures:

.. list-table::
   :header-rows: 1
   :widths: 22 40 19 19

   * - method
     - what the trial or the breakdown shows
     - cells and area
     - power at TT
   * - scan chains by clock branch
     - links across branches 516 to 51, hold endpoints 1,943 to 1,549
     - -330 hold buffers, -32 um2
     - -0.04 mW
   * - the kit's hold buffers (``HB1xp67`` to ``HB4xp67``) for hold repair alone
     - 1,795 hold buffers against 3,323 ``BUFx2``; one ``HB4xp67`` gives three ``BUFx2``'s
       delay in 47% of their area
     - -1,530 hold buffers, -59 um2
     - -0.2 mW
   * - leaf clusters of up to 20 registers within 30 um
     - 327 leaf buffers against 599, clock network -35% at FF, spread at SS 30.5 ps
     - -270 clock buffers, +100 hold buffers, -92 um2
     - -2.0 mW
   * - gain table behind a clock gate
     - 352 flops that hold on every workload cycle
     - +1 clock gate
     - -0.52 mW
   * - spare cells, 1% of the cells
     - placed after the clock tree, inputs tied
     - +570 cells, about +70 um2
     - under +0.01 mW
   * - downsizing and Vt swap (``repair_timing -recover_power``)
     - -23 um2, no power change at FF, total negative slack -0.3 to -6.4 ns at SS
     - not used
     - not used

The gain table is written only by GAIN writes and resets synchronously, so its 352 flops
now take their clock from a fourth ``kandy_clock_gate``, in the register file, enabled by
reset or by a write to the GAIN words. Each word's own enable stays in its D logic, and
``scan_en`` forces the gate open as it does the other three. Sign-off's equivalence
compares version 1.2's netlist with version 1.1's synthesis, and on a trial with the gated
synthesis it proved every register's next state and clock equal (run r14).

The hold margin stayed at 15 ps for the first build (run r15). Version 1.2's own drift from
the clock-tree and global-route estimates to the extracted slack was measured on it
(``make v1_2-hold-drift``): at the endpoints that repair left within 5 ps of the margin,
the extracted slack at FF came out at most 5.7 ps below the global-route estimate, against
7 ps in release 1.0 (run r07), since one ``HB4xp67`` loads a net less than a chain of
``BUFx2``. With 6 ps for that drift, 6 ps for the chip's flat timing and 2 ps for port paths,
as in release 1.0, the margin is 14 ps from the second build on.

Together the estimates give about 1,650 hold buffers (1,563 after the clock tree in trial
f, and some 90 after global routing as in release 1.0), a cell area of about 7,750 um2 and
about 70.5 mW. The power estimate scales the clock network's trial figure, taken at FF
with the tool's default activity, to the workload at TT by the same ratio, which is the
least certain step.

Goals
~~~~~

Set from those estimates before the first version 1.2 build, in
``signoff/kandy_sse_1_2.toml`` with the project's own step for the hold buffers:

* ``power_mw`` at most 72.0, the estimate with 1.5 mW for the scaling of the clock figure,
  and below version 1.1's 73.25 mW.
* ``cell_area_um2`` at most 7,800, the estimate with 50 um2 for repair after global routing,
  and below version 1.1's 7,861.8 um2.
* ``setup_slack_ns`` at least 0.010, which keeps room for later ECOs.
* hold buffers at most 1,700, reported and judged by the ``clock_tree`` step of
  ``flow/signoff.sh``.

Spare cells
~~~~~~~~~~~

``flow/spares.tcl`` runs after the clock tree and before routing (``4_2_spares.odb``). It
adds about 1% of the placed cells as spares, in groups of 28 cells spread over each
unit's area, with each unit's share in proportion to its cells and one group at least for
every unit of 500 cells or more: inverters, NAND2, NOR2,
AOI21, OAI21 and AO22 gates (the kit has no mux cell, and AO22 serves as one) and SDFHx1
scan flops. Every input, clock and scan enable included, is tied low by the group's own
``TIELOx1``, and the outputs stay open. The names start with ``spare_``. The gates carry
don't-touch so that repair leaves them alone, and the flops carry none, since a don't-touch
flop stops the tree builder. The spare flops join no chain and no clock tree, and the
stitch stage, the clock reports and the scan shift step skip them by name.
