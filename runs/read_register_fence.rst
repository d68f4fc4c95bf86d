Read registers fenced below their macros
========================================

At density 0.50 the placer moved some read registers away from their macros: 10 to 13 of the 64 of each 512x64 SRAM, and nearly all of those of Q0, H0, H1 and C0, lay outside the 20 um strip below the macro's pins. Each macro's skew group and the plan's read-path margin assume them at the pins.

One run put each macro's read registers (the registers that capture its data outputs, through buffers and inverters at most) in a region over that strip before global placement. All 576 then stood in their strips, but the accumulator's read-modify-write had to gather each bank's data from three channels of the east column::

    flow: 576 read registers kept below their macros' pins
    flow: placed timing: worst slack max -0.774 tns max -3.517
    flow: global route timing: worst slack max -4.427 tns max -96.679
    -4.427  u_accum.bank_data[1][48]$_DFF_P_/Q  ->  u_accum.write_data[48]$_DFF_P_/D

================  ===========  ==============  ================
Read registers    Placed WNS   Overflow        Global-route WNS
================  ===========  ==============  ================
free              -0.150 ns    269 tracks      -0.134 ns
fenced            -0.774 ns    11,476 tracks   -4.427 ns
================  ===========  ==============  ================

The fence was not kept. The read registers of the E banks belong at their pins, and the path from them to the accumulator's write data then crosses the column three times. That path needs a register stage per bank, or the accumulator's pipeline beside the column, which is a change to the RTL and the floorplan.
