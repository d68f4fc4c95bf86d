Netlist, outline and placement at 24 lanes
==========================================

The trial netlist at 32 lanes had 60,056 cells against the plan's 31,000 (01_trial_netlist.rst). The requirements accept 24 to 40 lanes after trial synthesis and set the lane count to the accepted value nearest the planned size, which is 24. The step-1 goal became ceil(5,120 / 24) = 214 batches of 256 cycles, 54,784 cycles. LANES was set to 24 at the top, and the RTL was otherwise unchanged.

Synthesis
---------

The whole block at 24 lanes, and each unit synthesized alone at 8.68 ns (make unit-cells), gave:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - whole block, flat
     - 55,085 (10 macros)
     - 11,044
   * - capture
     - 1,895
     - 757
   * - code unit
     - 2,974
     - 457
   * - array with its 24 lanes
     - 22,285
     - 3,963
   * - energy
     - 622
     - 140
   * - accumulation
     - 2,968
     - 808
   * - group decoder
     - 3,535
     - 741
   * - peak sorter
     - 4,323
     - 608
   * - reports
     - 2,145
     - 535
   * - scheduler
     - 13,155
     - 2,892
   * - configuration
     - 783
     - 179

The units add up to 54,685 cells. The rest of the flat count is glue at the top and the reset synchronizers. Eight fewer lanes saved 4,971 cells (8%), because the lanes are a smaller share of the block than the plan assumed. The scheduler, with its job queues and saved jobs, is the second largest unit. The design was neither padded nor cut to come nearer 31,000.

Outline
-------

With every flop counted at its scan twin's area, the netlist holds 1,108,317 um2 of standard cells and 1,184,983 um2 of macros. At 52% and 1.5:1 this gives a core of 2,574.24 x 1,716.12 um (454 rows, 5,363 sites) and a die of 2,614.56 x 1,738.80 um, 4,546,197 um2. These figures now stand in the floorplan settings, and the floorplan check and a sign-off goal hold the layout to them.

Placement and global route
--------------------------

The first placement at the new outline met timing at global route, but global routing overflowed by 1,493 tracks, 1,017 of them horizontal inside the channel of the top ring macro S0::

    [INFO GRT-9038] Overflow: 1493 tracks on 768 gcell edges, 0 edges short of tracks.
    flow: global route timing: worst slack max 0.161 tns max 0.000

309 nets crossed the channel 35 um short of its mouth, against 149 in the channel of S2. All belonged to S0. The tie cells of S0's constant pins (bit masks, delay select and the BIST inputs, 207 in all) had been built anew by the timing-driven placer and repair after the fences were set, so they joined no fence, and 176 of them stood east of the macro. Their nets ran the length of the channel, 69,740 um in all. The fence of S0 had kept 195 of its 335 members.

The placement script now puts every tie cell one row below the macro pin that it drives, or onto its register, and adds it to its load's fence before the last legalization:

.. list-table::
   :header-rows: 1

   * - Placement
     - Placed WNS (ns)
     - Global-route WNS (ns)
     - Overflow (tracks)
   * - tie cells where repair left them
     - -0.270
     - +0.161
     - 1,493
   * - tie cells at their loads
     - -0.270
     - +0.226
     - 10

Read registers of the energy banks
----------------------------------

The worst setup path of routed run 5 was an energy bank's read, u_accum.u_bank1.u_sram/A_DOUT[30] to u_accum.bank_data[1][30]. One placement at 24 lanes fenced the read registers of E0 to E2 as well (FENCE_SKIP=none), with everything else as in the kept run::

    flow: placed timing: worst slack max -2.694 tns max -38.597
    flow: global route timing: worst slack max -1.919 tns max -29.018
    -1.919    u_accum.merge_data[49]$_DFF_P_/Q    u_accum.write_data[54]$_DFF_P_/D

With the read registers in the strip, the merge between them and the write-data registers was pulled apart along the 784 um strip, as at 32 lanes. The energy banks' read registers therefore stay unfenced. Their read paths keep 0.16 ns or more at global route (0.161 ns on E2 in the first run above).

A die of exactly 1.5:1
----------------------

The core above is 1.5:1 on the site grid, but its margins make the die 2,614.56 x 1,738.80 um, 1.5037:1. The smallest die of exactly 1.5:1 on the site and row grid that keeps 454 rows is 2,630.88 x 1,753.92 um, with a core of 2,581.92 x 1,716.12 um (51.8%) and margins of 51 sites and 5 rows. One layout was taken to the end on it, with the RTL and every other setting as in the layout of the previous outline that followed it::

    flow: timing on global routes: slow setup worst -0.114; slow hold  worst -0.22; ...
    flow: before the ECO: setup -0.546 ns, hold -0.221 ns, 169 limit violations, insertion difference -0.114 ns
    flow: after the ECO: setup -3.508 ns, hold 0.065 ns, 246 limit violations, insertion difference -0.034 ns

After routing, hold delay cells drove the address and data pins of E2 with slews of up to 3.1 ns, and a leaf of the accumulator's gated write-data clock reached 1.67 ns. The ECO then put 125 skew-group delays and 99 larger drivers into the clock tree, and the tree's spread grew to 1.8 ns. The cause at E2 was not traced further. The same RTL on the previous outline routed with a setup slack of +0.157 ns and hold of +0.124 ns on global routes, and +0.386 ns and +0.059 ns after the ECO. The outline therefore stays at 2,614.56 x 1,738.80 um, with the 1.5:1 ratio held by the core. The review of the 24-lane change lists the die's ratio.
