r07: a fully clean ``make signoff``, the last mutant, and more DRC windows
=========================================================================

Run r07 is ``make signoff`` on a fresh clone of commit b5b5083 with an empty build
folder, on 8 threads, from synthesis on. Runs r05 and r06 had shared one build, with the
floorplan stage held back in r06 (record of runs r05 and r06), so this is the first
``make signoff`` at the routed flow's final settings that rebuilt every stage.

Stage times (``build/kandy_sse/logs/stage_times.txt``; two sign-off DRC runs shared the
machine during routing):

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 234
   * - floorplan, power grid, scan insertion
     - 41
   * - placement
     - 615
   * - scan stitching
     - 32
   * - clock tree
     - 283
   * - routing, fill, extraction
     - 2,983
   * - GDS, abstract, Liberty views (slow, fast)
     - 168
   * - ``flow/signoff.sh`` (sign-off 746, coupling 446, the rest 149)
     - 1,341

The whole run took 95 minutes. Its result:

* ``SIGNOFF PASS kandy_sse: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults`` (sign-off's last line), and ``0 of 9 sign-off steps failed`` in
  ``build/kandy_sse/reports/signoff_summary.txt``.
* The routed database ``5_2_route.odb`` and the final ``6_final.odb`` are byte-identical to
  run r06's (SHA-1 ``aedbee52d05e...`` and ``a6ef5fbdb160...``), and so are the floorplan,
  scan, placement, stitching and clock-tree databases. The global-route database
  ``5_1_grt.odb`` differs from r06's in its bytes; its wire length and via count are the
  same, and why its bytes differ was not looked into. The flow repeats exactly at 8
  threads, and every figure of r06 stands for r07: setup +24.6 ps at SS (shift +700.9 ps),
  hold +13.5 ps at FF (+18.0 ps at SS), IR drop 1.10% (7.7 mV), power 73.6 mW, 60,351 routed
  cells, 8.09% SLVT, clk skew 93.3 ps at SS and 60.9 ps at FF, 902 reserved M7 tracks
  empty, and the coupling run's +24.7 / +13.5 ps (func) and +687.0 / +14.8 ps (shift). The
  worst paths and pictures are those of the record of runs r05 and r06.

The last mutant
---------------

The r03 record took the one surviving mutant (the accumulator's ``request_valid`` reset
to 1) to change nothing at a port or a macro pin. That was wrong: with the mutant the
banks' read enable is high for as long as the core is in reset. The interface description
now states (section Resets) that from the fourth ``clk`` edge after ``rst_n`` falls until it
rises no bank or report buffer is read or written. The macro model counts the edges at
which a read or write enable is not low, and the bench fails on any such edge in that
window (commit d5be98c). The mutant's run now ends with ``ERROR 4.000 ns: macro read or
write enabled at edge 4 after rst_n fell`` and so on at every edge of the reset.

.. list-table:: Sign-off's function checks
   :header-rows: 1

   * - check
     - before (b5b5083, r07)
     - after (9142879, r07 continued)
   * - mutants, all
     - 29 of 30
     - 30 of 30
   * - mutants, control logic
     - 20 of 20
     - 20 of 20
   * - bench
     - 16 of 16
     - 16 of 16
   * - gatesim
     - 24 of 24
     - 24 of 24
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

The same build then continued at commit 9142879 (bench, documents and the
``drc-draws`` target changed; no input of a layout stage). ``make signoff`` there redid
only the views' SDC copy and ``flow/signoff.sh``, and ended ``SIGNOFF PASS kandy_sse: 29
passed`` with 9 of 9 steps passed and the same figures.

DRC on more windows
-------------------

Sign-off's DRC runs the kit flow's deck on 44 of the die's 216 windows of 10 um, drawn by
seed. ``flow/drc_draws.sh`` (the script behind ``make drc-draws``) ran sign-off's ``drc``
check alone on the r07 GDS, once for each seed from 2 to 9 (two runs side by side, as
``make drc-draws`` does) and once for each from 10 to 25 (``DRC_SEEDS`` 10 to 25,
``DRC_PARALLEL=4``, ``DRC_OUT=build/kandy_sse/drc_draws_10_25``). Every one of the 24 draws
passed with no judged marker. Each took 11 to 14 minutes on 3 cores.

``flow/drc_windows.py`` counted the windows that the draws covered:

.. list-table::
   :header-rows: 1

   * - draws
     - distinct windows
   * - the default draw of ``make signoff``
     - 44
   * - seeds 2 to 9
     - 150
   * - seeds 2 to 9 and the default draw
     - 156
   * - seeds 10 to 25
     - 173
   * - all 25 draws
     - 178 of 216 (82%)

If each draw took 44 windows evenly at random, 25 draws would leave about one window out. 38 were
left out, and the last 16 draws found only 22 new ones, so sign-off's sampling seems to
pass over some windows. Which ones, and why, was not looked into. ``flow/drc_windows.py``
names a window by the centre of its V1 shapes, rounded to 1 um, so two windows with the
same centre would count as one. Over the 25 draws, 25,305 to 27,576 markers a draw lay in
the 15 or 16 rules that stock blocks also break. Sign-off does not judge those.

``runs/signoff.csv`` was recorded again (``signoff run signoff/kandy_sse.toml --record``
at 2bc5d16, on the r07 build, ``SIGNOFF PASS kandy_sse: 28 passed``, the record check not
applicable in a recording run). The new figures are r06's, in place of r05's.

Not checked, or estimates
-------------------------

* 38 of the 216 windows had no DRC in any of the 25 draws (see above).
* The macros' timing and power views are typical only.
* LVS traced metal to the cells' pins, with no device deck (ASAP7 has none).
* Equivalence was compared with ``scan_en`` = 0 only.
* The crossings check did not search the shift mode.
* The coupling run's factors are no bound on clock nets (record of runs r05 and r06).
