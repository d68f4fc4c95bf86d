Sign-off of routed run 3
========================

Routed run 3 was the first layout of the netlist with a write-data register and a clock gate for each ring and energy SRAM (commit 2cd0102), with the read registers fenced at their macros, a tie cell for each tie load and hold repaired in shift mode (runs/read_register_fence.rst). The whole sign-off ran on it with -j 8 and --record, in 36 minutes, with the kit's extra DRC rules left out. It passed lock, design, size, bench, placement, structure, antenna, grid, crossings, coverage, equiv, parasitics, corners, constrained, sdc, gatesim (20 of 20), macros, power, routing, mutants, ir, lvs and goals, and the main DRC rules found no marker. Hold in shift mode, the capacitance of the SRAM outputs and the read registers' clock slews of routed run 2 were gone.

Failures
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
     - Fix in the next runs
   * - rtl
     - error, a cell $mem_v2 in no Liberty file
     - the unpacked write_data arrays, written from three clock gates, became a memory in the rtl check's reading
     - packed arrays (commit 1deb7b6); the rtl check then passed alone
   * - electrical, slew
     - 273 pins at slow, worst 1.778 ns at u_sched.cand_value[11] SCE
     - the flow's repair left the shift enable's tree alone, since both modes hold scan_en constant
     - scan_en left free in the flow's repair stages
   * - electrical, port buffers
     - 86 ports meet logic with no buffer
     - repair buffers a port only where its wire is long
     - buffer_ports at placement
   * - slack, setup func slow
     - -0.189 ns on 3 endpoints, u_groups.read_data_0[1] to memory_data_in[2]
     - the flow's ECO read +0.020 ns with nominal RC, sign-off times the slow corner with 1.12 times the capacitance
     - the ECO repairs setup with 0.25 ns of margin
   * - clocks, slew at typical
     - 15 of 12,082 pins over 150 ps, worst 359.2 ps at u_capture.bank_data[1][0]
     - the fences kept the tree's buffers out of the strips, away from the read registers
     - fences released before the clock tree

Sign-off's own figures of this run went to runs/signoff.csv and were replaced by those of the later runs.

Runs 4 to 7
-----------

Routed run 4 was built with those flow changes in a folder of its own (build/flow4) and was not signed off. In the flow's own extraction it ended with setup +0.272 ns and hold +0.057 ns, but with 20 clock pins over the 0.3 ns clock slew limit, all on two upper nets that run along a 784 um strip. The ECO now gives the driver of such a net the next larger size. Its macro skew groups spread up to 0.273 ns on the routed wires, which led to the balancing of runs 5 to 7 (runs/skew_groups.rst).
