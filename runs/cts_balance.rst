Insertion delay of clk_cfg against clk_core
===========================================

The first tree put clk_cfg's 97 registers at 0.53 ns and clk_core's 11,739 sinks at 1.52 to 1.71 ns, so the transfers between the configuration side and the core saw about 1.1 ns of skew. The tree builder logged::

    [INFO CTS-0901]  Latency 1519.9 - 1707.4 ps, skew 187.5 ps, largest slew at a register 198.6 ps
    [INFO CTS-0901]  Latency 528.8 - 532.7 ps, skew 3.9 ps, largest slew at a register 41.6 ps

Hold from clk_cfg to clk_core then needed about 1.1 ns of padding on every request register, and setup from clk_core to clk_cfg lost the same. The clock step now puts sg13g2_buf_2 buffers at the clk_cfg root, one at a time, until the mean insertion delays differ by less than 0.08 ns, and keeps them with dont_touch.

=============================  ===========  ===========  ===========
Tree                           clk_core     clk_cfg      Difference
=============================  ===========  ===========  ===========
first build                    1.741 ns     0.53 ns      about 1.2 ns
with the root buffers (13)     1.970 ns     2.021 ns     -0.051 ns
=============================  ===========  ===========  ===========

Figures are means at the register clock pins, at the slow corner on placement estimates.
