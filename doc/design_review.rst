Kandy-SSE design review
=======================

The plan was reviewed against the Kandy-SSE requirements by working concrete cases
through it: ordinary operation, limits with errors and mode changes, and the budgets.
Findings R1 to R10 came from the first review and R11 to R15 from a second review of
the fixed plan. E1 to E5 came from the review of version 1.1's change, the ``ALERT_BIN``
register made as an ECO on release 1.0 (the plan, section Version 1.1: ALERT_BIN as an
ECO), and P1 to P4 from the review of version 1.2 (the plan, section Version 1.2: area and
power recovery). The plan and the interface description were fixed where a fix is given.
A test marked "planned" does not exist yet. The results of each run are in the
README and in runs/. Bench runs are runs of the top-level
testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - At ``REF_BINS`` 24 group ``g`` needs beats ``g - 4`` to ``g + 4``. An eight-beat
       buffer writes beat ``g + 4`` over beat ``g - 4``, and a wait for beat ``g + 3``
       misses bins ``4g + 16`` and ``4g + 17``, so every group reads wrong codes.
     - high
     - The wait A and the tail rule follow ``REF_BINS`` (A = 4 at 22 and 24), and the
       window buffer holds 16 beats. Latency is ``11 + A``. The plan, section Window
       buffer, shows the margin for every ``REF_BINS``.
     - project script ``tests/run_ref_bins.sh`` (top at ``REF_BINS`` 12 and 24 against the
       model), and the window-buffer assertion in the estimator, live in every bench run
   * - R2
     - Mirroring about the frame edge gives bin 0 each of bins 3 to 10 twice with equal
       codes and indices. The ranks come out 0, 0, 2, 2 and so on, so an odd ``RANK``
       selects nothing and every frame hits. Bin 3's window holds bin 3 and its guard
       bins, so a pulse there is never censored.
     - high
     - A reference outside the frame takes the bin at the same distance on the other
       side of the cell under test. Equal codes are ordered by bin index (see R10), and
       the edge groups take their rank inputs through a mux (see R9).
     - bench run ``test=edges`` (every rank at bins 0 to 13 and 498 to 511,
       equal codes, pulses on bins 2 to 5 and 506 to 509)
   * - R3
     - One idle cycle between beats 41 and 42 makes group 40 wait a cycle longer
       (latency 15). With 2% random idle cycles inside frames, about half of all seeds
       reach 17, which leaves no reserve under the limit of 18.
     - medium
     - Frames arrive as 128 back-to-back beats, with idle cycles between frames, where
       the tail drains on its own. An idle cycle inside a frame is still handled and
       adds one cycle of latency, as the interface description states.
     - bench run ``test=workload`` (``latency_cycles`` at most 18) and bench run
       ``test=idle`` (reports and the stated latency with idle cycles inside frames)
   * - R4
     - With nothing dropped, ``bins_per_cycle`` equals the stimulus density. At F = 1
       with 11 idle cycles it reads 2048/523 = 3.916, below 3.92, although no bin was
       lost.
     - medium
     - The workload puts two idle cycles after each frame and none inside, so the figure
       is about 3.95 with nothing dropped (2048 bins over 518 cycles at F = 1) and falls
       only when the design drops bins.
     - bench run ``test=workload`` (``bins_per_cycle`` at least 3.92,
       ``dropped_bins`` 0)
   * - R5
     - A gap starting 100 cycles after a gap end reads bank addresses in the cycles in
       which the pass still owns the ports, and a new gap start retakes F while the
       old pass still uses it. Model, testbench and RTL cannot agree on the outcome.
     - medium
     - The pass ends its bank accesses by ``t_e + 150``. A gap start with
       ``t_s - t_e < 160`` is dropped whole, counted and flagged. The gap and its pass
       use only the configuration copied at the gap's own start.
     - bench runs ``test=errors`` (next gap at 160 cycles accepted, at 159, 120 and 20
       dropped) and ``test=frames`` (F changed between gaps)
   * - R6
     - ``rst_n`` released during the spacing at edge R. The initialisation pass writes
       address ``a`` at about ``R + 1 + a`` while a gap starting at ``R + 1`` writes its
       groups from ``R + 15`` on, so 114 groups need the write ports twice and a bin is
       lost or a word keeps its power-up contents.
     - medium
     - A gap start counts only from edge 140 after ``rst_n`` rises, once the
       initialisation pass is done. An earlier gap is dropped whole, counted and
       flagged.
     - bench run ``test=reset_core`` (gap start at edge 139, dropped, and at edge 140,
       accepted)
   * - R7
     - Sign-off's size bar is 1.5 times the locked cell figure, so 150,000 cells would
       pass against the planned 50,000.
     - medium
     - No change. The planned count is an estimate that synthesis settings alone move by
       half, so the locked figure is a ceiling against a runaway netlist. The size is
       held by ``REF_BINS``, chosen at the first synthesis to come nearest 50,000 placed
       cells.
     - runs/ record r01 (53,186 placed cells at ``REF_BINS`` 12, the nearest of 12 to 24)
   * - R8
     - The substitute was read as ``(1024 + m) * 2^p``, 1024 times too large. A power of
       0x123456 (code 0x508D) would add 4,771,840 in place of 4660, and from p = 22 up
       the value wraps past 32 bits. A model written from the same sentence agrees with
       the RTL, so the bench alone would not see it.
     - high
     - The linear value of code (p, m) is ``(1024 + m) * 2^(p - 10)``. The interface
       description gives the worked example 0x508D to 0x123400.
     - bench run ``test=censor`` (report checked against the hand-computed
       estimate 0x308 and count 4 as well as against the model)
   * - R9
     - At ``REF_BINS`` 22 H is 13, so cells 0 to 12 and 499 to 511 need the fold, four
       groups at each end. With three folded groups, cell 12's reference at position
       -1 reads a stale slot that still holds the previous frame's last beat, and a
       pulse there becomes the noise code at the top rank (21).
     - high
     - ``ceil(H/4)`` groups at each end are folded (2 at ``REF_BINS`` 12, 3 from 14 to 20,
       4 at 22 and 24), and A is 2 at 12.
     - project script ``tests/run_ref_bins.sh`` at ``REF_BINS`` 12 and 24 with the frame-edge
       case and a strong pulse in the previous frame's last beat
   * - R10
     - Cell 1 at ``REF_BINS`` 16 with bins 4 and 11 equal. Ordering ties by span position
       puts the folded copy of bin 11 below bin 4, but the only comparator for that pair
       says bin 4 is smaller, and inverting it breaks every unequal pair. The
       requirement also puts the lower bin index first.
     - medium
     - Equal codes are ordered by bin index, and a folded copy sits directly below its
       twin. That order is a permutation, meets the requirement and uses only existing
       comparators. The k-th smallest code does not depend on the tie order, so the
       model checks the noise code only.
     - bench run ``test=edges`` (equal codes at bins 4 and 11 around cell 1,
       every rank)
   * - R11
     - A gap flagged for wrong frame counts leaves its sums and hit counts in the banks,
       and the next gap averages them in with its own.
     - medium
     - The pass runs for a flagged gap too. It writes back the old estimate and variance
       with a zero sum and count, sends no report and leaves the alert alone.
     - bench run ``test=errors`` (a gap with wrong frame counts, then a good gap whose
       report must depend on its own frames only)
   * - R12
     - An asynchronously asserted reset that drives synchronous resets directly can
       reach some flops before an edge and others after it. ``presetn`` falling just
       before the ``pclk`` edge that launches an APB write resets only part of the
       transfer.
     - high
     - Each reset synchronizer's output passes two more flops without reset before it
       drives any synchronous reset, so assertion is timed like release. The minimum
       reset lengths in the plan, section Resets, include these flops.
     - bench runs ``test=reset_core`` and ``test=reset_apb`` (each reset asserted in every
       ``pclk`` cycle of a transfer); the reset nets from the retiming flops are timed
       as synchronous paths in every flow run. RTL simulation resets every flop on one
       edge and cannot show the fault itself.
   * - R13
     - Nothing said when ``radar_alert`` is cleared, so model, testbench and RTL can each
       choose differently.
     - medium
     - The alert stays set until software writes 1 to ``STATUS`` bit 0. A set by the pass
       wins over a clear in the same cycle.
     - bench run ``test=frames`` (set by a pass, held through gaps without hits, cleared
       only by the write)
   * - R14
     - ``presetn`` asserted while the core holds a register write. The core performs the
       write later and acknowledges it, and the next APB access after reset completes on
       that old acknowledge.
     - medium
     - The core discards a held write when its synchronized request falls. After
       ``presetn`` the APB side starts no request until it has seen the acknowledge low.
     - bench run ``test=reset_apb`` (``presetn`` during a held write, then a read that
       must return its own data)
   * - R15
     - Sign-off timing extracts the block with the reserved M7 tracks empty, but every
       own M7 track has a reserved neighbour 0.064 um away that will carry a chip wire.
       The coupling to those wires is not in any slack.
     - medium
     - Clock nets stay off M7, and setup and hold are repeated in both modes with
       parasitics from a copy of the layout whose reserved tracks are filled with signal
       wires, the coupling to them counted twice for setup and not at all for hold (plan,
       section Timing sign-off). Routing keeps signals and clocks on M2 to M6, so M7 holds
       only power straps.
     - ``make coupling``, a step of ``make signoff`` (runs/r05_signoff.rst)
   * - E1
     - Lane flops on the report branch's clock miss the capture while the stream is idle,
       since the report gate does not open for the tracker's stages. An alert in lane 3
       of word ``a`` then reads as bin ``4a``.
     - high
     - The lowest alerting lane is formed at the tracker's product stage and carried to
       the result stage on the tracker's own gated clock (``u_tracker.result_lane``), so
       it is valid with ``alert_set``.
     - bench runs ``test=censor`` and ``test=reset_core`` (stream idle after a core reset,
       the only alerting bin 483 in lane 3 of word 120), on the patched RTL and in
       sign-off's gate simulation of the ECO's netlist; the deliberate bug
       ``lane_on_report_clock`` of ``tests/run_eco_mutants.sh`` reads bin 480 and fails
   * - E2
     - Fields above bit 15 cannot be read on release 1.0's layout, whose upper ``prdata``
       bits are constants.
     - high
     - Every field of ``ALERT_BIN`` lies in bits 15:0.
     - bench runs ``test=censor`` (bin 511 with count 15 reads 0x9FFF) and ``test=apb``
       (bin 341 with count 8); deliberate bug ``count_above_bit_15``
   * - E3
     - The reroute on the routed block failed once (57 faults, runs r05 and r06).
     - high
     - A no-change rehearsal comes first, with the router's violation report and the
       faults' places. The faults were spacing checks of the clock trees' non-default
       rule against kept pin vias; the rule is taken off kept nets for the reroute.
     - ``make eco-rehearsal`` (run r10), then the ECO stage itself (run r11). A reroute
       with kept nets held as fixed wiring (run r12) passed its rehearsal but left shorts
       under new cells that the router did not report; it was withdrawn. Run r13 holds the
       kept nets again and places the new cells clear of kept wiring: the rehearsal passed
       (violations 3, 1, 0; no other net changed), and the ECO routed clean in two passes
       with 0 shorts in sign-off
   * - E4
     - Hold on new paths can land below the margin that the integration notes promise,
       since placement estimates were up to 10.8 ps optimistic at FF in run r09, and a
       new clock pin on a release 1.0 leaf moves release 1.0 arrivals.
     - medium
     - New flops hang on new leaf buffers of their branch, and hold at the new and
       rewired register inputs is mended to 20 ps on estimates, 5 ps above the flow's
       margin.
     - ``flow/eco_compare.py`` after the ECO stage (``make eco``): hold at FF of every new
       and rewired register input after extraction, at least +14.5 ps, and release 1.0's
       clock arrivals before and after, moved later by at most 4.2 ps at FF and 6.2 ps at
       SS (run r11). Cause of the common shift (run r12): with the trunks' rule off for
       the reroute, new wires ran beside the root of ``clk`` at single spacing and its
       capacitance rose by 10%. With the trunks held at their rule (run r13): new inputs
       at least +11.2 ps at FF, release 1.0 arrivals later by 0.62 ps at FF in the median
       and by at most 5.4 ps at FF and 7.8 ps at SS on the report branch
   * - E5
     - The scan shift step reads release 1.0's chain table and stops on a netlist with
       more scan flops.
     - medium
     - The ECO writes its own chain table with the new flops in place.
     - ``scan_shift`` step of the ECO's sign-off on the ECO's netlist and table, through
       all 16 chains (run r11)
   * - P1
     - Spare scan flops placed before stitching stop the stitch stage (a tied clock traces
       to a tie cell, FLW-130), or join a chain with scan enable tied low and break shift,
       or stop the tree builder when they carry don't-touch.
     - high
     - Spares are placed after the clock tree, named ``spare_``, with every input tied and
       no don't-touch on the flops. The stitch stage, the clock reports and the scan shift
       step skip them by name, and the chain table's read-back fails on a spare in a chain.
     - the ``scan_shift`` step of version 1.2's sign-off through all 16 chains (6,516 flops,
       runs r15, r16 and r18) and the ``chains`` step of the read-back of its views (88
       spare flops outside the chain table, runs r16 and r18); both scripts fail on a chain
       table that names a spare
   * - P2
     - Goals fixed before the breakdown cannot be met: 70.0 mW would ask the logic for 14.5%
       of its power, while the hold and repair buffers are worth about 0.05 mW.
     - high
     - The goals follow the breakdown (run r14) and each method's trial at the clock-tree
       stage, with the derivation in the plan, section Version 1.2: area and power
       recovery.
     - the plan's estimate table against run r15's record, method by method, and every
       goal met in runs r15, r16 and r18 (70.26 mW, 7,733.1 um2, +37.9 ps, 1,291 hold
       buffers; sign-off's ``goals`` check 9 of 9 in run r18)
   * - P3
     - Version 1.2 changes stage scripts that rerun release 1.0's stages and the ECO, whose
       bound on rerouted nets has 9 nets of headroom.
     - medium
     - Version 1.2's choices are settings of its own build, and release 1.0's settings
       give the old commands. ``make signoff`` compares the routed databases of releases
       1.0 and 1.1 with their recorded SHA-256.
     - the stitch and clock-tree stages with release 1.0's settings rebuilt run r13's
       databases byte for byte (run r14); ``make released-check`` after release 1.0 and
       the ECO were rebuilt from a fresh clone (run r17: both equal), and within ``make
       release`` on a fresh clone with version 1.2 built beside them (run r18: both equal;
       it failed, as it should, on a swapped database)
   * - P4
     - Version 1.2 is a new layout, so the chip takes a full view set and regenerates its
       scan patterns.
     - medium
     - The chain table becomes a view, and the integration notes list what changes for the
       chip between 1.1 and 1.2.
     - the read-back of version 1.2's views with the chain table among them
       (``flow/check_chains.py``) and sign-off's ``[frozen]`` check of ports, pins, pin
       order and outline against version 1.1, both passed in runs r15, r16 and r18
