Read registers fenced below their macros
========================================

At density 0.50 the placer moved some read registers away from their macros: 10 to 13 of the 64 of each 512x64 SRAM, and nearly all of those of Q0, H0, H1 and C0, lay outside the 20 um strip below the macro's pins. Each macro's skew group and the plan's read-path margin assume them at the pins. On routed run 2 these registers were the cause of the clock-pin slew, the macro skew groups over 0.2 ns and the load on E2's data outputs.

First fence
-----------

One run put each macro's read registers (the registers that capture its data outputs, through buffers and inverters at most) in a region over that strip before global placement. All 576 then stood in their strips, but the accumulator's read-modify-write had to gather each bank's data from three channels of the east column::

    flow: 576 read registers kept below their macros' pins
    flow: placed timing: worst slack max -0.774 tns max -3.517
    flow: global route timing: worst slack max -4.427 tns max -96.679
    -4.427  u_accum.bank_data[1][48]$_DFF_P_/Q  ->  u_accum.write_data[48]$_DFF_P_/D

The fence was not kept, and the RTL was changed: each ring and energy SRAM now has its own write-data register, loaded through its own clock gate, and each energy bank its own merge.

Fence after the RTL change
--------------------------

The fence went back in with the new netlist (60,260 cells), first with more members and then with fewer. Each row is one placement at density 0.50.

.. list-table::
   :header-rows: 1

   * - Fenced at each macro
     - Placed WNS (ns)
     - Worst path
   * - read and write-data registers, write enable by mux
     - -1.142
     - u_accum.bank_data[1][50] to write_data[1][62]: the merge sits outside the strip, so the path leaves the strip and comes back
   * - read and write-data registers with their clock gates and the merge (strip of 40 um)
     - -1.121
     - u_accum.merge_data[50] to write_data[2][56]: the merge's carry chains spread along the 784 um strip with the pins of their bits; a placer's buffer on an SRAM output was legalized 300 um away
   * - read registers only, write-data registers free
     - -1.864
     - u_accum.bank_data[0][50] to write_data[0][52]: E0's merge was pushed to the first free row south of the east column
   * - read registers except those of E0 to E2; placer buffers removed from the fenced outputs
     - +0.241
     - E banks' read paths, which keep the margin of the plan

The last row is kept. The energy banks' read registers stay free because their read-modify-write returns to the bank within one cycle. Another pipeline stage in the accumulator would let them be fenced too, but a read would then meet the previous word's write, and the batch's short last word could then overwrite a waiting read. That change was not made.

Global routing of the kept placement first overflowed by 431 tracks, most of them in the 10 um die margins beside Q0 and H1, where the write data of the energy banks and repair nets pass the macro columns on their outer side (133% of capacity at (2620, 835) um). With side margins of 20 um the global route overflowed by 15 tracks and met timing::

    flow: placed timing: worst slack max 0.241 tns max 0.000
    [INFO GRT-9011] Tightest area (2635.2, 835.2) (2664.0, 864.0) um: 107% of what detailed routing can fill; 0.1% of the die is above 100%.
    flow: global route timing: worst slack max 0.125 tns max 0.000

Each fenced region also holds the tie cells of its macro's constant pins and of its registers' reset pins. Every flop of the kit has a reset pin, and synthesis tied the pins of all 12,092 flops without a reset to one cell, whose buffered net ran through other macros' channels with slews of 2 ns on routed run 2. The flow now gives each load its own tie cell before placement.
