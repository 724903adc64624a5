r02: first placement at REF_BINS 12
=====================================

Commit f3895e9 (RTL with ``REF_BINS = 12``), ``make place`` on 8 threads. The die is set by
the floorplan stage from the synthesized area at 46% starting utilization and 1.5:1.

.. image:: r02_place.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 54,780
   * - die and core
     - 173.568 x 115.712 um die, 170.100 x 111.240 um core, 46.08% starting utilization
   * - placed instances
     - 56,093 (2,901 taps, 6 macros, 2,482 repair buffers)
   * - placed area
     - 9,197 um2, 49% of the core
   * - setup WNS at SS, ideal clocks
     - +42.2 ps (TNS 0)
   * - hold WNS at FF, ideal clocks
     - -13.7 ps, on the macros' input pins, left to the clock-tree stage
   * - stage times
     - synthesis 218 s, floorplan 14 s, grid 13 s, scan swap 12 s, placement 550 s

The worst setup path is the accumulator's read-modify-write. It starts at a bank's read
data (240 ps with the 10% derate on the macro's typical view) and runs a 24-bit carry
chain of MAJ cells into the write-data register:

.. code-block:: text

   Startpoint: u_bank2.u_regfile (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_accumulator.write_data[97]$_DFF_P_
    239.8  239.8 ^ u_bank2.u_regfile/rdata_out[2] (fakeregfile_128x64)
   ...
     35.2  828.0 ^ _66197_/Y (AOI21x1_ASAP7_75t_L)
     43.5  903.8 v _66210_/Y (XNOR2x2_ASAP7_75t_L)
           946.2   data required time
            42.2   slack (MET)

At ``REF_BINS = 16`` the same path had 7.9 ps, because the larger estimator pushed the
accumulator lanes further from the banks. The clock tree will take part of the 42 ps, so the
carry chain is the first candidate for an RTL change if post-tree timing falls short.

Not run here: the clock tree, routing, extraction and sign-off timing. The scan chains are
swapped in but not stitched.
