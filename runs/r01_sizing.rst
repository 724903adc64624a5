r01: choice of REF_BINS
=======================

The requirements plan about 50,000 standard cells and let ``REF_BINS`` move between 12 and
24 to reach it. We synthesized the full RTL of commit f3895e9 at three values with the
project's ORFS settings (``ASAP7_USE_VT = LVT SLVT``, ``-noabc``, empty adder map, corner
WC) and placed the two ends with the project's own stages.

.. list-table::
   :header-rows: 1

   * - REF_BINS
     - synthesized cells
     - synthesized area (um2)
     - placed standard cells (taps aside)
     - placed WNS at SS (ps)
   * - 12
     - 54,780
     - 8,686
     - 53,186
     - +42.2
   * - 14
     - 58,488
     - 9,142
     - not placed
     -
   * - 16
     - 61,849
     - 9,566
     - 60,151
     - +7.9

The synthesized counts include the six macros and three clock gates. The estimator alone
synthesizes to 20,115 cells at 12, 26,854 at 16 and 44,847 at 24 (Yosys with ``abc -D 1000``
on LVT SS, a separate run), so every step of two adds roughly 1,800 cells there and the rest of
the design stays near 34,700.

We set ``REF_BINS = 12``. It is the lowest value allowed and still 6% above the planned
50,000 placed cells, while 14 and 16 would be 13% and 20% above. The throughput does not
depend on the value. The latency drops to 13 cycles (A = 2), which leaves five cycles of
the 18-cycle limit.

Not checked here: routing, the clock tree and hold, which the next runs cover.
