Chip integration
================

The cell searcher reaches the chip as one hard block, ``srch``, with its own clock trees, power grid and ten SRAMs inside. You place it as a macro, route to its pins on the south edge, feed its TopMetal1 supply straps from the chip's TopMetal2, and time it through its Liberty views. This guide gives what you need for each of those steps. The ports themselves and their behaviour are in the interface description (Interface), and the sizes behind the outline are derived in the specification (Cell searcher specification, Floorplan).

Outline and pins
----------------

The outline is fixed with the RTL at 24 lanes, and the specification derives it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 2,608.80 x 1,738.80 um (1.5003:1), 4,536,181 um2
   * - core inside the die
     - 2,574.24 x 1,716.12 um, inset 17.28 um at the sides and 11.34 um at the top and bottom
   * - signal pins
     - 298 on Metal2, one for every port bit, all on the south edge
   * - supply pins
     - VDD and VSS on TopMetal1

The pins run west to east in the order of the flow's pin-order file (flow/srch.pins), spread evenly over the core width on the 0.48 um site grid. For the 2,574.24 um core that puts them 8.16 um apart, the largest whole number of sites that fits 298 pins. The abstract LEF gives the exact place of each pin.

.. list-table:: Pin groups, west to east
   :header-rows: 1

   * - Group
     - Ports
     - Bits
     - Clock
   * - samples
     - smp_valid, smp_i, smp_q
     - 17
     - clk_core
   * - core clock and reset
     - clk_core, rst_core_n
     - 2
     -
   * - modem timer
     - tmr_time
     - 20
     - clk_core
   * - jobs
     - job_valid, job_ready, job_data, job_last
     - 67
     - clk_core
   * - test
     - scan_en, scan_mode, scan_in, scan_out
     - 10
     - chains 0 to 2 on clk_core, chain 3 on clk_cfg
   * - configuration clock and reset
     - clk_cfg, rst_cfg_n
     - 2
     -
   * - AXI4-Lite
     - cfg_aw*, cfg_w*, cfg_b*, cfg_ar*, cfg_r*
     - 112
     - clk_cfg
   * - interrupt
     - cfg_irq
     - 1
     - clk_cfg
   * - reports
     - rpt_valid, rpt_ready, rpt_data, rpt_last
     - 67
     - clk_core

Power
-----

The block has one supply, VDD at 1.2 V nominal, and its ground VSS. Its standard-cell rails reach vertical TopMetal1 straps through via stacks, and Metal5 straps carry the supply across each SRAM. The TopMetal1 straps are the block's supply pins. They are 2.2 um wide and 75.6 um apart for each net, with VDD and VSS alternating.

You feed the block from horizontal TopMetal2 straps that cross its TopMetal1 straps, with TopVia2 at every crossing. Sign-off placed the feed points where such straps cross, 151.2 um apart for each net, with the first VDD strap at y = 86.94 um and the first VSS strap at y = 162.54 um above the block's lower edge. A chip grid at that pitch or finer matches what was signed off. A sparser one raises the drop inside the block.

Static IR drop inside the block is held to 2% of the supply per rail, measured from those feed points at the block's power on its simulated workload. Give the block that 2% of each rail in the chip's IR budget, on top of the drop of the chip's own grid up to the feed points. In the workload at the typical corner, release 2.2 draws 22.7 mW: 21.2 mW in its standard cells and about 1.6 mW in its SRAMs, the latter estimated from the SRAM datasheets (Cell searcher specification, Power). Releases 2.0 and 2.1 drew 22.0 mW. Most of its registers sit behind clock gates, so the block's current follows its activity: expect a step in supply current when a search starts after an idle period. The block's grid is also held to the current-density limits of the technology LEF. The measured drop and current density are in the IR and current-density reports.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Source
   * - clk_core
     - 115.2 MHz
     - 8.68 ns
     - the chip's clock generator
   * - clk_cfg
     - 57.6 MHz
     - 17.36 ns
     - clk_core divided by two

The two clocks are timed together, so a path between them gets one clk_core period. The chip's clock generator must keep the rising edges of clk_cfg within 100 ps of those of clk_core at the block's pins, because the block's constraints allow that much between the clocks. Both clocks must keep running while either reset is asserted, because each reset is taken in by a synchronizer on its own clock.

The block's clock trees are built, so each clock pin sees the insertion delay of its tree. The Liberty views give that delay at each corner (the min_clock_tree_path and max_clock_tree_path arcs of each clock pin), and the clock-to-output and setup and hold arcs include it. Balance your tree against those figures, not against a zero-latency pin.

Port budgets count from the mean clock arrival at the block's registers. The block's constraints leave the outside world these external delays.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay, max
     - External delay, min
   * - smp_valid, smp_i, smp_q
     - 3.1 ns
     - 0 ns
   * - tmr_time, job_*, rpt_*, scan_in[0] to scan_in[2], scan_out[0] to scan_out[2]
     - 3.9 ns
     - 0 ns
   * - cfg_*, including cfg_irq
     - 8.7 ns
     - 0 ns
   * - scan_in[3], scan_out[3]
     - 3.9 ns, on clk_cfg
     - 0 ns

Resets
------

Both resets are active low and asynchronous. Each is synchronized to its own clock in both directions, so assertion and release take effect two to three clock cycles after the pin changes. The constraints bound the path from each reset pin to its synchronizer to one clk_core period (8.68 ns) and give it no hold check. Hold each reset low for at least the time in the table, which comes from the interface description (Interface, Clocks and resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - rst_core_n
     - 16 clk_core cycles
     - job queues, running and saved jobs, the measurement queue, the sample counter, the latched ticks, CTRL and DROPPED
   * - rst_cfg_n
     - 8 clk_cfg cycles
     - the AXI4-Lite slave, the interrupt output and any access in progress

The memories keep their contents through every reset. A reset of one domain alone leaves the other running, and the interface description gives what the AXI4-Lite slave answers meanwhile.

Modem timer
-----------

tmr_time counts WCDMA chips, one step every 30 clk_core cycles, and is sampled on clk_core. It must wrap from 1,036,799 to 0, which is 27 WCDMA frames and 54 TD-SCDMA subframes. The block makes every timer comparison modulo 1,036,800, and its slot and subframe ticks keep their phase only with that wrap. A timer that wraps at another value puts the ticks out of step with the air interface (Interface, Modem timer).

Scan
----

Full scan uses four chains. Chains 0 to 2 run on clk_core and chain 3 on clk_cfg, so no chain crosses a clock domain. Each chain goes from scan_in[n] to scan_out[n].

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
   * - functional
     - 0
     - 0
     - 8.68 ns and 17.36 ns
   * - scan shift
     - 1
     - 1
     - both 50 ns (20 MHz), every port budgeted 20 ns

In test mode (scan_mode high) the reset synchronizers pass the reset pins straight through, so the tester controls the resets. Every clock gate takes scan_en as its test enable, so the gates are open while scan_en is high, and in a capture cycle (scan_mode high, scan_en low) each gate follows its functional enable. Tie scan_en and scan_mode low in functional use. The block is timed in these two modes only.

Spare cells
-----------

The block carries 48 clusters of spare cells for a functional fix in the metal layers alone. Each cluster holds three inverters, two NAND2, two NOR2, an AOI21, an OAI21, a MUX2, an XOR2, a drive-4 buffer and a reset flop, with every data input tied low. The clusters are spread over the standard-cell area, and sixteen of them stand around the scheduler, the report unit and the configuration unit. The spare flops are clocked by clk_core and lie outside the scan chains. The specification gives the mix and places (Cell searcher specification, Spare cells), and the flow's spare_cells.txt report lists each cluster's position. A fix changes only the block's own wiring, so the abstract LEF and the pins stay the same, but the timing views, SPEF and netlist are written again.

Metal revisions
---------------

Two register revisions of the block exist. Revision 0 is release 1.1. Revision 1 is release 1.2, a metal-only change of the 1.1 layout on its spare cells, with the same outline and pins, release 2.0, a new layout with the same outline and pins whose RTL holds the change, release 2.1, a new layout of release 2.0's RTL with fewer cells, and release 2.2, a new layout whose RTL repairs three faults at the ports. The change is in the configuration unit alone. A write to a read-only register has no effect on either revision, but it completes with SLVERR on revision 1 and, outside a core reset, with OKAY on revision 0, so on revision 1 software can see from the response that such a write did nothing.

Software tells the parts apart by CONFIG[19:16], which reads 0 on revision 0 and 1 on revision 1. Take the field from a read that completes with OKAY, because a read during a core reset returns 0 with SLVERR. The interface description gives the field and the write policy of each revision (Interface, Metal revisions).

``make views`` writes the hand-off views of the release that the checkout builds: GDS, LEF, Liberty, netlist, SPEF and SDC. The abstract LEF has the same outline, pins and obstructions in every release, and only its antenna figures can differ, while the GDS, netlist, SPEF and timing views differ. Take every view from the one release that the chip carries.

Routing keep-outs and fill
--------------------------

The abstract LEF blocks Metal1 to Metal5 over the whole die, because the block routes its signals on Metal2 to Metal5 and its SRAMs draw on Metal1 to Metal4. Reach each signal pin on Metal2 from the south edge. TopMetal1 over the block holds only the VDD and VSS straps, which the abstract gives as pins and blocks nothing else. TopMetal2 over the block is left to the chip for the straps that feed the block and for the chip's own wires.

Each signal pin carries antenna figures in the LEF (gate and diffusion area, and the block's own metal area on the way to it), so that your router can judge antennas across the block's edge.

The block's rows are filled with filler cells, but it has no metal or active density fill, and its DRC ran without the density rules. Fill the chip on the merged layout, where your fill step sees the block's shapes and fills around them.

End-of-life set-up
------------------

The block is timed for fifteen years of grade-1 service by a set-up that ``make eol`` derives from the installed kit at build time (flow/eol_setup.py). Every step of the flow, the reports and the views read it, and you should time the block in the chip with the same figures.

.. list-table::
   :header-rows: 1

   * - Output (build/eol)
     - Contents
   * - derate_slow.tcl
     - early 0.95 on cell and net delays, late 1.113 on cells (5% OCV times the 6% aging derate) and 1.05 on nets
   * - derate_typical.tcl, derate_fast.tcl
     - early 0.95, late 1.05 on cells and nets, without aging
   * - transition.tcl
     - 0.6 ns on data nets and 0.3 ns on clock nets, or the kit's own limit where that is tighter
   * - clock_ndr.tcl
     - the rule clock_eol: twice the technology LEF's minimum width and spacing on Metal4 and Metal5 (0.4 um and 0.42 um)
   * - eol.json
     - the files read, the figures found in them and the figures written

The inputs are the technology LEF and the slow, typical and fast Liberty files of the standard cells. The script only tightens. It stops, and writes nothing, when a derate would come out below the requirement, when a transition limit would be looser than 0.6 ns or 0.3 ns, when the clock rule would be narrower than twice the LEF's minimum, or when a Liberty file carries OCV tables of its own that the set-up would have to merge. ``make test-eol`` shows that a technology LEF without a Metal5 width stops it.

Views
-----

``make views`` writes the views into build/views from the routed layout and its sign-off parasitics. Each timing view is written in a router session with only its corner loaded, from the functional constraints without their driving cells, so every model has the input transitions of its own corner.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner and use
   * - srch.gds
     - the full layout, with the cells and SRAMs merged in
     - tape-out, DRC and LVS of the chip
   * - srch.lef
     - the abstract, with the pins, the supply straps and the obstructions above
     - placement and routing of the chip
   * - srch_slow_1p08V_125C.lib
     - timing model
     - slow, 1.08 V, 125 C, with the end-of-life derates (late cell 1.05 x 1.06 = 1.113, 5% OCV otherwise), for setup and hold
   * - srch_typ_1p20V_25C.lib
     - timing model
     - typical, 1.2 V, 25 C, with 5% OCV
   * - srch_fast_1p32V_m40C.lib
     - timing model
     - fast, 1.32 V, -40 C, with 5% OCV and the SRAMs' only fast view, at -55 C, for hold
   * - srch.v
     - the final netlist
     - flat timing and netlist simulation of the chip
   * - srch_slow_1p08V_125C.spef, srch_typ_1p20V_25C.spef, srch_fast_1p32V_m40C.spef
     - sign-off parasitics of the block
     - flat timing with the netlist, slow with maximum RC and fast with minimum RC
   * - srch_func.sdc, srch_shift.sdc
     - the constraints of each mode as timed at the slow corner, with every value resolved
     - flat timing of the block inside the chip

The timing models already carry the block's derates. Leave the block's arcs out of any derate that you set at the chip level, or the block is derated twice. The router's model writer leaves the derates off the clock-to-output arcs, so the flow scales each of those tables to the derated arrival that the same session timed at an ideal clock edge and the constraints' 10 fF load. The tables are exact at that point and scaled in proportion elsewhere.

The constraints files resolve the port budgets against registers inside the block (``-reference_pin``), so they serve flat timing with the netlist and parasitics, not timing with the Liberty views.

``make views`` ends with ``make check-views``, which refuses the views unless they agree.

* The LEF, the three Liberty files, the netlist and both constraints files have the same ports with the same directions.
* The LEF's size equals the die of the routed layout, every signal pin reaches the south edge, the supply pins lie on TopMetal1 alone and the obstructions cover Metal1 to Metal5.
* The slow model's setup, hold and clock-to-output at eight named ports (inputs smp_valid, job_data[0], rpt_ready, cfg_wdata[0] and outputs job_ready, rpt_data[0], cfg_rdata[0], cfg_irq) agree within 0.02 ns with flat timing of the routed block in a separate session with the full constraints.

``make test-check-views`` shows that the check refuses a LEF with one port missing beside views that otherwise agree.

Reports
-------

``make reports`` writes text reports into build/reports from the same inputs.

.. list-table::
   :header-rows: 1

   * - Report
     - Contents
   * - timing_eol.txt
     - setup at the slow corner with the end-of-life derates in functional mode, hold at the slow and fast corners in both modes, each clock and each port group against its budget, the SRAM read paths, and the worst paths of each path group, each corner timed in a session of its own
   * - timing_paths_CORNER_MODE.txt
     - the worst path of each path group in full
   * - ir.txt
     - static drop per rail at the workload's power, the worst cells and the feed points
   * - current_density.txt
     - the worst segment of each grid layer and via layer, its current, its limit and their ratio
   * - clock_routing.txt
     - every clock net above the leaf buffers with its layers, width and spacing rule, the totals and each exception

A report whose input is missing stops the target with an error. A layout that misses a limit still gets its report, with the miss stated in it.

By default both targets read the flow's final layout and the last sign-off run. You can point them elsewhere with make variables.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - What it names
   * - HANDOFF_DB
     - build/flow/6_final.odb
     - the routed database
   * - HANDOFF_FINAL
     - build/flow/final
     - the folder of srch.def, srch.v and srch.gds
   * - HANDOFF_SIGNOFF
     - build/signoff/srch
     - the sign-off output folder, for its parasitics and IR results
   * - REPORTS_DIR, VIEWS_DIR
     - build/reports, build/views
     - where the reports and views go
   * - HANDOFF_THREADS
     - 4
     - threads of each router session

Sign-off status
---------------

What is signed off and what is still open is kept in one place, the Status and Closed and open sections of the project overview (srch: cell searcher), with the run that each figure comes from. Take the views from the layout that the latest sign-off ran on. The timing report names the layout and the parasitics that it read, and it counts the nets that the parasitics do not cover, which is zero only when both come from the same layout.
