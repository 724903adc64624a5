Kandy-SSE interface
===================

This page describes what can be seen at the ports and registers of ``kandy_sse``.
The testbench and the reference model are written from it, so every rule that they
check is given here once, with its exact cycle where the outcome depends on one.
The derivations behind the numbers are in the plan.

Clock edges are counted on ``clk`` unless a rule says ``pclk``. "Edge t" is the rising
edge of ``clk`` that samples the event named. A beat is a cycle with
``s_axis_tvalid`` high.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - main clock, 1.0 GHz, runs continuously
   * - ``rst_n``
     - in
     -
     - core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``clk``, runs continuously
   * - ``presetn``
     - in
     -
     - APB reset, active low, asserted asynchronously
   * - ``s_axis_tvalid``
     - in
     - clk
     - bin stream beat valid (no ``tready``)
   * - ``s_axis_tdata[127:0]``
     - in
     - clk
     - four bins; bin ``4k+j`` of a frame in bits ``32j+31:32j``, I in the upper half, Q in the lower, both two's complement
   * - ``s_axis_tuser[4:0]``
     - in
     - clk
     - bits 1:0 chain, bit 2 frame start, bit 3 gap start, bit 4 gap end
   * - ``m_axis_tvalid``
     - out
     - clk
     - report stream valid
   * - ``m_axis_tready``
     - in
     - clk
     - report stream ready
   * - ``m_axis_tdata[63:0]``
     - out
     - clk
     - report word
   * - ``m_axis_tlast``
     - out
     - clk
     - last word of a report (word 127)
   * - ``radar_alert``
     - out
     - clk
     - registered alert level
   * - ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``
     - in
     - pclk
     - APB requester signals
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - pclk
     - APB completer signals
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in[15:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     -
     - scan chain outputs (driven low in the RTL, connected by scan insertion)

Bin stream
----------

A frame is 128 consecutive beats of one chain in bin order. Its first beat has frame
start set, and beat ``k`` carries bins ``4k`` to ``4k+3``. A gap is F frames from each of
the four chains, F being 1, 2, 4 or 8 as programmed. Gap start is set on the first beat
of the gap, which also has frame start set, and gap end on the last beat of the gap,
which is beat 127 of a frame. Chains may come in any order. The interface delivers each
frame as 128 back-to-back beats and puts its idle cycles between frames. An idle cycle
inside a frame is handled correctly and adds one cycle to the latency of the groups
that wait across it.

Each bin's power is ``I*I + Q*Q``, a 32-bit unsigned value. Its log code is 16 bits:
the leading-one position ``p`` (0 to 31) in bits 15:10 and the 10 bits below the leading
one in bits 9:0, truncated. For ``p`` below 10 the bits below the leading one are padded
with zeros on the right, so the mantissa is ``(v << (10 - p)) & 0x3FF``. A power of 0 or
1 codes as 0.

Noise estimate
~~~~~~~~~~~~~~

The reference window of bin ``b`` holds ``REF_BINS`` bins, ``REF_BINS/2`` on each side,
at distances 3 to ``H`` from ``b`` with ``H = REF_BINS/2 + 2``. The two guard bins on
each side are not used. A reference position outside the frame takes the bin at the
same distance on the other side: position ``b - d`` below 0 reads bin ``b + d``, and
position ``b + d`` above 511 reads bin ``b - d``. The window therefore never holds the
cell under test, its guard bins, or a bin of another frame.

The references are ordered by code, and equal codes by bin index, the lower counting as
smaller. A folded copy sits directly below its twin. The noise code of bin ``b`` is the
code of the reference whose rank equals the programmed ``RANK`` (rank 0 is the smallest).
Because the k-th smallest code of a window does not depend on the tie order, only the
noise code is observable.

Censor and accumulation
~~~~~~~~~~~~~~~~~~~~~~~

Bin ``b`` is a hit when its code is greater than ``noise + OFFSET``, the sum saturating at
``0xFFFF``. The linear value of a code with position ``p`` and mantissa ``m`` is
``floor((1024 + m) * 2^(p - 10))``. A hit replaces the bin's power by the linear value
of its noise code. The upper 24 bits of the power (``power >> 8``), or of the substitute,
are added to the bin's 30-bit sum, and a hit adds one to its 6-bit hit count.

Worked example: reference bins of power ``0x123450`` (I = 1092, Q = 24) all code as
``0x508D`` (p = 20, m = 141). The noise code is then ``0x508D`` at every rank. With
``OFFSET`` = ``0x0C00``, a bin whose code is above ``0x5C8D`` (a power of ``0x91C000`` or more)
is a hit. Its substitute is ``(1024 + 141) << 10 = 0x123400`` and it adds
``0x1234`` (4660) to the sum, where the unsubstituted ``0x123450`` would add ``0x1234``
too and a pulse of I = Q = 30000 (power ``0x6B49D200``) would add ``0x6B49D2``.

Tracker pass
~~~~~~~~~~~~

Per bin the banks hold a 30-bit sum ``S``, a 6-bit hit count ``C``, a 16-bit estimate
``x`` and a 12-bit variance ``P``. At the end of a good gap the pass computes, for every
bin, with ``f = log2 F`` as taken at gap start:

.. code-block:: text

   avg = S >> (2 + f)                          24 bits
   z   = logcode(avg)                          16 bits
   K   = GAIN[P >> 7]                          0 to 1024, in units of 1/1024
   e   = z - x                                 signed
   x'  = sat16(x + ((K * e + 512) >>> 10))     rounded half up, saturated to 0..0xFFFF
   P'  = sat12((((1024 - K) * P + 512) >> 10) + PROCESS_NOISE)

``>>>`` is an arithmetic shift (towards minus infinity), so adding 512 first rounds half
up. The pass writes back ``x'`` and ``P'`` with a zero sum and count. Report word ``a``
(bins ``4a`` to ``4a+3``) holds, for bin ``4a+j``, ``x'[15:4]`` in bits ``16j+15:16j+4``
and ``min(C, 15)`` in bits ``16j+3:16j``.

With every ``GAIN`` entry at 1024, ``x'`` equals ``z`` and ``P'`` equals
``PROCESS_NOISE``. In the worked example above, with F = 1 and a hit in bin ``b`` of all
four chains, ``S = 4 * 0x1234``, ``avg = 0x1234``, ``z = 0x308D`` and the report shows
estimate ``0x308`` with count 4 for that bin.

When ``ALERT_LEVEL`` is not zero and a bin's ``C`` is at least ``ALERT_LEVEL``, the pass
sets ``radar_alert``. It stays set until software writes 1 to ``STATUS.ALERT``. A set by
the pass wins over a clear in the same cycle. Report word ``a`` sets the alert at edge
``t_e + 22 + a`` (``t_e`` as in Gaps, timing and drops), the edge at which its bank word is
written back, and a clearing write lowers it two edges after the edge at which the write
reaches the core.

``ALERT_BIN`` (new in version 1.1) tells software where the alert came from. The pass sets
the alert word by word, one report word ``a`` (bins ``4a`` to ``4a+3``) a cycle. At the edge
at which a word sets ``radar_alert`` while it is low, or sets it in the cycle of a clear,
``ALERT_BIN`` takes the lowest bin ``4a+j`` of that word whose ``C`` reached
``ALERT_LEVEL``, and that bin's ``min(C, 15)`` as its report word gives it. Later words
and later passes leave it alone while the alert stays set, so it names the lowest
alerting bin of the first pass that alerted since the last clear. A clear that no set
meets zeroes it at the edge at which ``radar_alert`` falls, and a core reset zeroes it.
A flagged gap's pass sets no alert and leaves it alone. A dropped report does not stop
the capture. For example, with ``ALERT_LEVEL`` = 4 and a first alerting word 127 whose
lanes 0 to 2 stay below 4 and whose lane 3 holds ``C`` = 20, ``ALERT_BIN`` reads
``0x0000_9FFF``: bin 511, count 15 and the alert bit.

After a core reset every bin holds ``x = 0``, ``P = 0xFFF``, ``S = 0`` and ``C = 0``.

Gaps, timing and drops
~~~~~~~~~~~~~~~~~~~~~~

Let ``t_e`` be the edge that samples the gap-end beat of an accepted gap.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - gap-start beat at ``t_s`` with ``t_s - t_e >= 160`` for the previous accepted gap
     - accepted; ``RANK``, ``OFFSET``, ``FRAMES`` and ``ALERT_LEVEL`` are copied at edge ``t_s + 1``, so a write that reaches the core by edge ``t_s - 1`` is used, and the copy serves the whole gap and its pass
   * - gap-start beat at ``t_s - t_e < 160``
     - the whole gap is dropped: ``DROPPED_GAPS`` counts it, ``STATUS.GAP_DROPPED`` is set, no bin is written
   * - gap-start beat at edge ``n`` after ``rst_n`` rises, ``5 <= n < 140`` (for edges 1 to 4 see Resets)
     - dropped as above
   * - beats outside an accepted gap, or of a dropped gap
     - ignored, except that a gap-start beat among them is judged as a new gap start; the gap end of a dropped gap is ignored too
   * - gap start inside an accepted gap that has not ended
     - not a new gap; the open gap is marked malformed
   * - accepted gap whose chains do not each bring exactly F complete frames, or that is malformed
     - flagged: ``FLAGGED_GAPS`` counts it, ``STATUS.GAP_FLAGGED`` is set; its pass writes back the old ``x`` and ``P`` with a zero sum and count, sends no report and leaves the alert alone
   * - report decision of a good gap at edge ``t_e + 16`` with both report buffers occupied
     - the report is dropped: ``DROPPED_REPORTS`` counts it, ``STATUS.REPORT_DROPPED`` is set; estimates still update and the alert is still set

A gap is malformed when the gap-start beat lacks frame start or when, inside the gap, a
frame-start beat comes before the current frame has 128 beats, a beat without frame start
follows a complete frame, the chain changes inside a frame, or gap end comes on a beat that
is not beat 127 of a frame. A frame counts only when it is complete.

A report buffer is occupied from the decision edge that allocates it until the edge that
samples the handshake of its last word (``m_axis_tvalid``, ``m_axis_tready`` and
``m_axis_tlast`` high). A buffer freed at an edge before ``t_e + 16`` is free for the
decision. Reports leave in the order of their gaps. A report starts streaming once its
pass has written all 128 words. When the stream is idle and ``m_axis_tready`` has been
high since the gap end, the first word of the report is taken at edge ``t_e + 152``. When
the last word of the report ahead of it is taken at edge ``t_e + 151`` or later, the first
word follows that last word without an idle cycle.

The pass makes all its bank accesses between edges ``t_e + 16`` and ``t_e + 150``. The
latency of a bin, from the edge that samples its beat to the edge at which its bank
samples the accumulator write, is ``11 + A`` cycles with A = 2 at ``REF_BINS`` 12, 3 from
14 to 20 and 4 at 22 and 24, plus one for each idle cycle inside the frame between the
beat and beat ``g + A`` of its group.

Registers
---------

Registers are 32 bits wide at word addresses; ``paddr[1:0]`` is ignored. Reserved bits
read as 0 and ignore writes. An access to an address not listed completes with
``pslverr`` high, reads 0 and changes nothing. A write to a read-only register (access RO
alone: ``ID`` and ``ALERT_BIN``) completes without ``pslverr`` and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 14 46

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - ``0x4B5302nn``
     - bits 7:0 ``REF_BINS`` (``nn``), bits 15:8 version 2 (version 1 in release 1.0), bits 31:16 ``0x4B53``
   * - 0x004
     - ``RANK``
     - RW
     - ``floor(3*REF_BINS/4)``
     - bits 4:0 rank; a write above ``REF_BINS - 1`` stores ``REF_BINS - 1``
   * - 0x008
     - ``OFFSET``
     - RW
     - ``0x0C00``
     - bits 15:0 log-domain offset
   * - 0x00C
     - ``FRAMES``
     - RW
     - 0
     - bits 1:0 ``log2 F``
   * - 0x010
     - ``ALERT_LEVEL``
     - RW
     - 8
     - bits 5:0 hit count that sets the alert; 0 disables it
   * - 0x014
     - ``PROCESS_NOISE``
     - RW, held
     - ``0x010``
     - bits 11:0 ``Q`` of the variance update
   * - 0x018
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``ALERT`` (reads ``radar_alert``, write 1 clears it), bit 1 ``GAP_DROPPED``, bit 2 ``GAP_FLAGGED``, bit 3 ``REPORT_DROPPED``, bit 8 ``INIT_DONE`` (read only, set at edge 140 after ``rst_n`` rises)
   * - 0x01C
     - ``DROPPED_GAPS``
     - RO, write clears
     - 0
     - bits 15:0, saturating
   * - 0x020
     - ``FLAGGED_GAPS``
     - RO, write clears
     - 0
     - bits 15:0, saturating
   * - 0x024
     - ``DROPPED_REPORTS``
     - RO, write clears
     - 0
     - bits 15:0, saturating
   * - 0x028
     - ``REPORTS``
     - RO, write clears
     - 0
     - bits 15:0, reports written into a buffer, saturating
   * - 0x02C
     - ``ALERT_BIN``, new in version 1.1
     - RO
     - 0
     - bits 8:0 bin of the first alert since the last clear, bits 12:9 its count ``min(C, 15)``, bit 15 reads ``radar_alert``; see Tracker pass
   * - 0x100 + 4i
     - ``GAIN[i]``, i = 0 to 31
     - RW, held
     - ``32*i + 16``
     - bits 10:0 gain in units of 1/1024; a write above 1024 stores 1024

``DROPPED_GAPS`` and ``GAP_DROPPED`` count a dropped gap at edge ``t_s + 1``,
``FLAGGED_GAPS`` and ``GAP_FLAGGED`` count a flagged gap at ``t_e + 1``, and ``REPORTS``,
``DROPPED_REPORTS`` and ``REPORT_DROPPED`` count at ``t_e + 17``, the edge after the report
decision. When an event and a clearing write take effect at the same edge, the event wins: a
``STATUS`` bit stays set, and a counter cleared at the edge of an event reads 1 afterwards.

A transfer reaches the core at the first ``clk`` edge that sees its synchronized request,
three or four ``clk`` edges after the ``pclk`` edge that took it. A write takes effect at the
edge after its reach edge, and a read returns the registers as they stand after its reach
edge. The exceptions are a held write, below, and a clear of ``STATUS.ALERT``, which lowers
``radar_alert`` two edges after its reach edge (section Tracker pass). "Held" registers are
read by the tracker pass. A write to one of them that reaches the core at edges ``t_e + 15``
to ``t_e + 148`` is performed at edge ``t_e + 150``, and ``pready`` waits with it until the
fourth or fifth ``pclk`` edge after that edge. Reads are never held. The datapath sees
``RANK``, ``OFFSET``, ``FRAMES`` and ``ALERT_LEVEL`` only through the copy taken at gap
start.

APB transfers
~~~~~~~~~~~~~

Each transfer crosses to ``clk`` by a four-phase request and acknowledge. The APB side
takes a transfer at the first ``pclk`` edge that samples its access phase, and ``pready``
stays low until the core has acknowledged, so every transfer has wait states. In
``func`` mode, unless the core holds a write, ``pready`` is high at the fourth ``pclk``
edge after the one that took the transfer. Only one transfer is in flight. ``pslverr``
and ``prdata`` are valid in the cycle with ``pready`` high.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum length
     - what it does
   * - ``rst_n`` alone
     - 60 ns
     - resets the core and its registers; the stream input ignores beats, ``m_axis_tvalid`` and ``radar_alert`` are low, a report in flight is lost. The core's outputs show the reset, and no bank or report buffer is read or written, from the fifth ``clk`` edge after ``rst_n`` falls (edge 1 being the first that sees it low) until it rises. The APB side refuses every transfer that it takes before the fifth ``pclk`` edge after ``rst_n`` rises (see below). After release the core runs an initialisation pass over all bank words, and a gap start counts from edge 140 on (edge 1 is the first ``clk`` edge that sees ``rst_n`` high).
   * - ``presetn`` alone
     - 60 ns
     - resets only the APB side: ``pready``, ``pslverr`` and ``prdata`` are low from the fifth ``pclk`` edge after ``presetn`` falls. A transfer in flight is abandoned, and a held write is discarded; a write in flight that is not held may still take effect. After release the APB side starts no request until it has seen the last acknowledge fall. The core keeps running.
   * - both
     - 60 ns each
     - both of the above, in any order and overlap

Each reset is asserted asynchronously and released through a synchronizer. Inside the
core, assertion is retimed through two more stages so that every flop enters reset on
the same edge. The core works normally from edge 5 after ``rst_n`` rises, and the APB side
from the fifth ``pclk`` edge after ``presetn`` rises. The APB side learns of a core reset
through the same kind of synchronizer on ``pclk``. Every transfer in flight when ``rst_n``
falls completes by the fifth ``pclk`` edge after the fall, normally or with ``pslverr``.
One that the APB side takes after the fall completes with ``pslverr``, by that edge or at
the ``pclk`` edge after the one that took it, whichever is later. Whatever a transfer wrote
is cleared by the core reset.

First transfer and first beat after a release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted for each reset on its own: edge 1 is the first edge of the clock
concerned that sees the reset high. The APB side samples nothing while it is in reset,
so it takes a transfer at the first ``pclk`` edge from edge 5 after ``presetn`` rises
that samples the transfer's access phase. Until then the transfer waits with ``pready``
low. What follows depends on the core:

* Taken before edge 5 after ``rst_n`` rises, the transfer is refused. ``pready`` is high
  at the next ``pclk`` edge, with ``pslverr`` high and ``prdata`` 0. The access never
  reaches the core, so a refused write changes no register.
* Taken later, the transfer is performed as in section APB transfers. A read returns the
  register's value, which after a core reset is its reset value, and a write takes
  effect.

A requester may put its first transfer on the bus while a reset is still asserted. The
table gives the outcome for a transfer whose setup phase is sampled at ``pclk`` edge 1
after a release, so that its access phase is sampled from edge 2 on. In the ordered
cases the second reset rises one ``pclk`` cycle after the first, so its edge 1 is the
first reset's edge 2. Edges in the table are those of the first release, and the outcome
is the same when the setup phase follows the second release instead.

.. list-table::
   :header-rows: 1
   :widths: 40 16 18 26

   * - release
     - taken at edge
     - outcome
     - ``pready`` high at edge
   * - ``presetn`` alone
     - 5
     - performed
     - 9
   * - ``rst_n`` alone
     - 2
     - refused
     - 3
   * - both, seen at the same edge
     - 5
     - performed
     - 9
   * - ``presetn``, then ``rst_n`` one cycle later
     - 5 (``rst_n`` edge 4)
     - refused
     - 6
   * - ``rst_n``, then ``presetn`` one cycle later
     - 6 (``presetn`` edge 5)
     - performed
     - 10

Note that two resets released together can still be seen one edge apart, because each
has its own synchronizer. If ``presetn`` is seen first, the first transfer is refused,
so software that releases both at once should check ``pslverr`` and repeat a refused
transfer, which has changed nothing.

On the stream side, a beat sampled at ``clk`` edges 1 to 4 after ``rst_n`` rises meets a
core that is still in reset and is ignored. A gap start there is neither accepted nor
counted, and the rest of its gap counts as beats outside an accepted gap, its gap end
included. A frame start there is ignored in the same way, and so are the remaining
frames of a gap that was open when ``rst_n`` fell. From edge 5 on a gap start is judged
as in section Gaps, timing and drops, so it is dropped and counted before edge 140. An
ignored gap is not an accepted one, and the next gap needs no spacing from it.

For example, if the FFT starts a gap on the first cycle after ``rst_n`` rises, that gap
leaves no trace in ``STATUS`` or the counters, no bank word is written for it and no
report is sent. A gap that starts 20 cycles after its end, and at edge 140 or later, is
accepted.
