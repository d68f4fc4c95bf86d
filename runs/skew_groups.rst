Macro skew groups on the routed layout
======================================

Each macro's clock pin and the clock pins of its read registers form one skew group, which must end within 0.2 ns (design review R12). With the read registers fenced in the 784 um strips below the 512x64 SRAMs, the tree reaches a strip's registers from several branches, and their arrivals drift apart once the wires are routed. Figures are the worst group's spread at the slow corner, from the project's clock check (flow/clock_report.tcl).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the tree (estimates)
     - Routed, before the ECO
     - Final
   * - routed run 4
     - fences released before the tree
     - 0.157 ns
     - 0.202 ns (S0)
     - 0.273 ns (S1), after the ECO gave the drivers of two slow clock nets the next size
   * - routed run 5
     - the tree stage delays each group's early members (target 0.1 ns, 7 buffers)
     - 0.109 ns
     - not read
     - 0.272 ns (S1)
   * - routed run 6
     - the ECO delays them too, on the extracted wires (target 0.12 ns, 34 buffers)
     - 0.109 ns
     - as run 5
     - 0.117 ns, but 34 nets that the delays lifted above the leaves kept no end-of-life rule and ran on Metal2 and Metal3
   * - routed run 7
     - those nets get the rule and are routed again in the ECO
     - 0.109 ns
     - as run 5
     - 0.118 ns; one 3.4 um Metal3 piece on clknet_3_1__f_clk_core

In S1 the early registers of run 5 hung on clkbuf_leaf_99 and clkbuf_leaf_100 (1.887 and 1.909 ns), fed from a branch at the core side of the strip, while those of clkbuf_leaf_479 to 481 came at 2.155 to 2.159 ns from a branch 500 um away in S0's channel::

    1.887 clkbuf_leaf_99_clk_core  sg13g2_buf_4 (782.4, 1281.4)  from clkbuf_7_18__f_clk_core (843.4, 1239.8)
    2.159 clkbuf_leaf_478_clk_core sg13g2_buf_2 (360.5, 1289.0)  from clkbuf_7_91__f_clk_core (809.3, 1496.9)

Run 7 ended with a mean insertion difference of -0.115 ns between the trees (clk_cfg later), against the design's 0.1 ns. The clk_cfg root buffers, about 0.09 ns each, stop once clk_cfg is within 0.08 ns of clk_core on the tree's estimates, before the upper nets get their rule; the tree's own report then reads -0.084 ns and the routed wires add 0.03 ns. A tolerance of 0.04 ns added one buffer and left the tree's report at -0.084 ns, so it was not kept. The balance has to be measured after the rule is given, which is not done yet.
