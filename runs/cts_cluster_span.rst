Clock leaves across macro channels
==================================

The first routed layout had 124 slew and capacitance violations left after the ECO, most on clock leaves. A leaf buffer at (2,280, 1,285) um drove read registers of E1 that the placer had put in three channels (y 1,013, 1,278 and 1,550 um), and its routed wire was 2,092 um long::

    u_accum.bank_data[1][61]$_DFF_P_/CLK    0.30    2.07   -1.77 (VIOLATED)
    clkbuf_leaf_691_clk_core/X              0.30    2.07   -1.77 (VIOLATED)

The clock pins of those registers arrived up to 1.8 ns late, so E1's skew group spread 1.812 ns and clk_core's insertion ran from 1.873 to 3.882 ns on the extracted layout.

The second run asked the tree builder for sink clusters of 100 um at most (-sink_clustering_max_diameter), below the 272 um between two channels of a column. The worst group and the latest clock pin improved, but the builder still joined registers of several channels: clknet_leaf_303_clk_core drives read registers of S1 at y 1,005, 1,277 and 1,549 um, with 1,983 um of wire. The cause is the placement, which puts 10 to 13 read registers of each 512x64 SRAM in the channels of its neighbours (see the record on the fenced read registers).

.. list-table::
   :header-rows: 1

   * - Figure (routed, extracted, slow corner)
     - Run 1
     - Run 2, clusters of 100 um
   * - worst skew group
     - 1.812 ns (E1)
     - 0.879 ns (S1)
   * - clk_core insertion
     - 1.873 to 3.882 ns
     - 1.555 to 2.530 ns
   * - WNS
     - -0.615 ns
     - -0.322 ns
   * - slew and capacitance violations after the ECO
     - 124
     - 150

Sign-off's clock check on run 2 found 81 clock pins over 150 ps at the typical corner, the worst 761.5 ps at u_capture.bank_data[1][22]$_DFF_P_/CLK.
