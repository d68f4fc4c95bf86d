Trial netlist through global route
==================================

The first full synthesis of the complete RTL at LANES = 32 was taken through the floorplan, scan swap, global placement, scan stitching and global route, on the RTL of commit c9e56bb (all ten bench runs passing).

.. list-table:: Synthesis
   :header-rows: 1

   * - Item
     - Value
   * - cells
     - 60,056, of which 10 are macros
   * - registers
     - 11,826
   * - area
     - 1,026,522 um2 of standard cells, 1,184,983 um2 of macros

The count is about twice the plan's 31,000 and just under the specification's ceiling of 62,000 synthesized cells. The specification allows 24 to 40 lanes, and 24 lanes would bring the count nearer the plan, but the step-1 goal of 40,960 cycles over 5,120 positions needs at least 32 lanes (ceil(5,120 / 24) x 256 = 54,784 cycles). LANES therefore stays at 32. By unit, from the unit syntheses that preceded it, the array with its lanes takes about 27,300 cells (4,955 registers), the scheduler 12,700, the peak sorter 4,000, the group decoder 3,500, the code unit 2,400, the report queue 2,100 and capture, energy and accumulation together about 4,700.

.. list-table:: Layout
   :header-rows: 1

   * - Item
     - Value
   * - core
     - 2,625.60 x 1,750.14 um, (1,198,179 + 1,184,983) / 0.52 = 4,583,004 um2 from the scan netlist
   * - utilization
     - 51.9% at the floorplan, 53.9% placed
   * - placed WNS, TNS (slow, aging, ideal clocks)
     - +0.056 ns, 0
   * - global route
     - 290 overflows, 272 of them on Metal2, WNS -0.595 ns
   * - scan chains
     - 3,910, 3,910 and 3,909 flops on clk_core, 97 on clk_cfg
   * - equivalence, placed netlist against the RTL
     - proved in 30 s

The placed timing meets the trial target (WNS at least -0.43 ns). The worst path at global route runs from u_capture.read_second[1] to u_capture.ring_rd_data[14], a 3:1 select across the ring column, and the congestion sits next to the energy banks (x about 2,620 to 2,634 um, y about 814 to 850 um) and in the narrow strips between the macro columns and the core edge.

Two faults were found and fixed on the way. The east column was first placed 0.10 um outside the core, which the placement check caught. The reset synchronizers' first stages sampled their pins with no input delay, so the flow stopped on two unconstrained endpoints until each reset got a zero input delay on its clock besides its 8.68 ns bound.

Not run here: clock tree, detailed routing, sign-off timing with parasitics.
