Global route at placement density 0.60 and 0.50
===============================================

The first global route of the current netlist overflowed by 4,634 tracks on 1,249 gcell edges, and global-route timing missed by 3.610 ns. The congestion report put most of the overflow in the mouth of the E2 channel (x 1,800 to 2,100 um, y 900 to 1,000 um), horizontally, and in the 10 um die margins beside both macro columns, vertically. The worst paths ran from the E bank read registers to the accumulator's write data, with 0.29 pF on a read register's output::

    -3.610  u_accum.bank_data[2][50]$_DFF_P_/Q  ->  u_accum.write_data[48]$_DFF_P_/D
        3  0.291  1.832  1.548  1.548 ^ u_accum.bank_data[2][50]$_DFF_P_/Q (sg13g2_sdfrbpq_1)

The accumulator's pipeline was placed south of Q0 (y 600 to 740 um), so its read and write data passed Q0 and the E channels on their west side or through the east margin. At a target density of 0.60 the cells crowded the channel mouths, and repair buffers were legalized into Q0's register strip.

The target density was lowered to 0.50. The same netlist then placed with the pipeline spread along the column, and the overflow fell to 269 tracks, all on Metal2 in the die margins. 0.45 and 0.55 were run once each to see that the gain was not one placement's luck.

=========  ===========  ==============  ==============
Density    Placed WNS   Overflow        Global-route WNS
=========  ===========  ==============  ==============
0.60       -2.036 ns    4,634 tracks    -3.610 ns
0.55       +0.248 ns    858 tracks      +0.077 ns
0.50       -0.150 ns    269 tracks      -0.134 ns
0.45       +0.263 ns    435 tracks      -0.285 ns
=========  ===========  ==============  ==============

Clocks are ideal at these steps. At 0.50 the worst paths are the 512-word reads into their registers (u_capture.u_ring2.u_sram/A_DOUT[6] to u_capture.bank_data[2][6], -0.134 ns), which the skew groups of the clock tree take up.
