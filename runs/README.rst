Runs
====

Each row is one run of the layout stages at LANES = 32, on the netlist of 59,619 cells (11,826 registers) up to routed run 2 and on that of 60,250 cells (12,082 registers) from routed run 3. Slacks are at the slow corner with the end-of-life derates, on ideal clocks up to global route, on placement estimates after the clock tree, and on extracted wires after routing. Overflow counts global-routing tracks over the adjusted capacity.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Utilization
   * - 01, trial netlist (60,056 cells, runs/01_trial_netlist.rst)
     - global route
     - +0.056 placed, -0.595 global route
     - 0 placed
     - not timed
     - 290
     - not routed
     - 53.9%
   * - density 0.60
     - global route
     - -3.610
     - -55.143
     - not timed
     - 4,634
     - not routed
     - 54.2%
   * - density 0.60, first route
     - detailed route, stopped
     - -1.741 (global routes)
     - not read
     - -0.367 (global routes)
     - 4,822
     - 11,634 at pass 6
     - not read
   * - density 0.50
     - global route
     - -0.134
     - -0.150
     - not timed
     - 269
     - not routed
     - 54.3%
   * - density 0.50, Metal2 margin reserve
     - global route
     - +0.023
     - 0
     - not timed
     - 10
     - not routed
     - 54.3%
   * - read registers fenced
     - global route
     - -4.427
     - -96.679
     - not timed
     - 11,476
     - not routed
     - not read
   * - routed run 1 (clusters unbounded)
     - final, GDS
     - -0.615
     - -0.691
     - +0.168
     - 39 after the tree
     - 0
     - 55.2%
   * - routed run 2 (clusters of 100 um)
     - final, GDS, sign-off
     - -0.322 (flow), -1.144 (sign-off)
     - -0.857 (flow)
     - +0.091 (flow), -0.076 (sign-off, shift)
     - 18 after the tree
     - 0
     - 55.2%

   * - routed run 3 (fences, a tie cell a load, shift hold)
     - final, GDS, sign-off
     - +0.020 (flow), -0.189 (sign-off)
     - 0 (flow)
     - +0.062 (sign-off, fast)
     - 15 at global route
     - 0
     - 57.1%
   * - routed run 4 (scan_en free in repair, port buffers, fences released before the tree)
     - final, GDS
     - +0.272 (flow)
     - 0 (flow)
     - +0.057 (flow)
     - 15 at global route
     - 0
     - not read
   * - routed run 5 (skew-group delays at the tree)
     - final, GDS, sign-off
     - +0.186 (flow), +0.117 (sign-off)
     - 0
     - +0.047 (sign-off, fast)
     - 15 at global route
     - 0
     - 56.9%
   * - routed run 7 (skew-group delays in the ECO too)
     - final, GDS, own checks
     - +0.324 (flow)
     - 0 (flow)
     - +0.050 (flow)
     - 15 at global route
     - 0
     - 56.9%

Utilization counts cells and macros over the core, from sign-off's or the clock check's figures. Routed run 6 is not listed: it is run 7 without the rule on the lifted clock nets (runs/skew_groups.rst).

Runs at 24 lanes
----------------

From here on the netlist has LANES = 24: 55,085 cells (11,044 registers) at the first synthesis, and 55,421 cells (11,088 registers) from the late-anchor rule on (commit 3ab3897). The outline is fixed at 2,614.56 x 1,738.80 um. Each run below went from synthesis to GDS in about six minutes on eight threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Utilization
   * - 24-1, first 24-lane placement
     - global route
     - -0.270 placed, +0.161 global route
     - 0 at global route
     - not timed
     - 1,493
     - not routed
     - 51.9% at the floorplan
   * - 24-2, tie cells at their loads
     - global route
     - +0.226
     - 0
     - not timed
     - 10
     - not routed
     - 51.9% at the floorplan
   * - 24-3, energy banks fenced
     - global route
     - -1.919
     - -29.018
     - not timed
     - 7
     - not routed
     - 51.9% at the floorplan
   * - routed 24-4 (clock rule in one proc, clk_cfg balance on extracted wires)
     - final, GDS, sign-off of the layout checks
     - +0.346 (flow)
     - 0 (flow)
     - +0.059 (flow)
     - 10
     - 0 (sign-off drc)
     - not read
   * - routed 24-5, late-anchor RTL, die of exactly 1.5:1
     - final, GDS
     - -3.508 (flow, after the ECO)
     - -43.935 (flow)
     - +0.065 (flow)
     - not read
     - not read
     - 51.8% at the floorplan
   * - routed 24-6, late-anchor RTL, kept outline, clock reroute and slew rounds in the ECO
     - final, GDS, whole sign-off
     - +0.386 (flow), +0.279 (sign-off)
     - 0 (flow)
     - +0.059 (flow), +0.072 (sign-off, fast)
     - 3
     - 0 (sign-off drc)
     - 52.0% at the floorplan
   * - release 1.0, routed 24-6 rebuilt from commit 9ff8ec9
     - final, GDS, sign-off with the release bars
     - +0.279 (sign-off)
     - 0
     - +0.072 (sign-off, fast)
     - 3
     - 0 (sign-off drc)
     - 57.0%

   * - 1.1-1, die of 1.5003:1, 1.0 flow
     - final, GDS
     - +0.258 (flow)
     - 0 (flow)
     - +0.073 (flow)
     - 3
     - 0
     - not read
   * - 1.1-2, tree of drive 4 and up, 40 spare clusters, cells moved at clock pieces
     - final, GDS, whole sign-off
     - +0.304 (flow), +0.244 (sign-off)
     - 0 (flow)
     - +0.059 (flow), +0.064 (sign-off, fast)
     - 3
     - 0 (sign-off drc)
     - 57.3%
   * - 1.1-3, stronger skew-group and clk_cfg delay cells, scan_out buffers removed
     - final, GDS, whole sign-off
     - +0.189 (flow), +0.149 (sign-off)
     - 0 (flow)
     - +0.062 (flow), +0.082 (sign-off, fast)
     - 3
     - 0 (sign-off drc)
     - not read
   * - 1.1-4, 48 spare clusters
     - final, GDS, whole sign-off
     - +0.224 (flow), +0.061 (sign-off)
     - 0 (flow)
     - +0.071 (flow), +0.052 (sign-off, fast)
     - 3
     - 0 (sign-off drc)
     - not read
   * - 1.1-5, skew groups evened to 0.15 ns in the ECO, the release 1.1 layout
     - final, GDS, whole sign-off
     - +0.261 (flow), +0.119 (sign-off)
     - 0 (flow)
     - +0.071 (flow), +0.052 (sign-off, fast)
     - 3
     - 0 (sign-off drc)
     - 57.4%
   * - release 1.1, routed 1.1-5 rebuilt from commit e2daed0
     - final, GDS, sign-off with the release bars, reports and views
     - +0.119 (sign-off)
     - 0
     - +0.052 (sign-off, fast)
     - 3
     - 0 (sign-off drc)
     - 57.4%
   * - eco-1, metal revision 1 on the routed release 1.1 layout (commit e113c82)
     - metal-only ECO, GDS, whole sign-off of srch_eco1
     - +0.119 (sign-off)
     - 0
     - +0.052 (sign-off, fast)
     - 3 (the 1.1 layout's; no global route of its own)
     - 0 (sign-off drc)
     - 57.4%
   * - release 1.2, both layouts rebuilt from commit b93a71e
     - 1.1 layout and metal-only ECO, GDS, both sign-offs with the release bars, reports and views of the changed layout
     - +0.119 (sign-off, both)
     - 0
     - +0.052 (sign-off, fast, both)
     - 3
     - 0 (sign-off drc, both)
     - 57.4%
   * - 2.0-1, the gated RTL at f6f5e38 (64 new gates, per-entry banks as unpacked arrays)
     - GDS, sign-off of slack, clocks, electrical, power and IR
     - +0.347 (ECO estimate); slack check passed
     - 0
     - +0.011 before the ECO, check passed
     - not read
     - not run
     - not read
   * - 2.0-2, the same with the ECO's slew round started by pins over 0.45 ns
     - GDS, the same checks
     - slack check passed
     - 0
     - check passed
     - not read
     - not run
     - not read
   * - 2.0 sign-off, commit 113590e (make signoff)
     - every stage, the whole sign-off and every own check
     - +0.215 (sign-off)
     - 0
     - +0.077 (sign-off, fast)
     - 5
     - 0 (sign-off drc)
     - 57.6%
   * - release 2.0, commit 81a66c9
     - every stage on a fresh clone, the sign-off with the release bars, reports and views; the extra DRC rules alone on the same layout
     - +0.215 (sign-off)
     - 0
     - +0.077 (sign-off, fast)
     - 5
     - 0 (sign-off drc, and the extra rules)
     - 57.6%
   * - 2.1-1, tie cells shared after global placement (runs/area_2_1.rst)
     - GDS
     - +0.266 (ECO estimate)
     - 0
     - +0.056 (ECO estimate)
     - not read
     - not run
     - 55.7%
   * - 2.1-2, shared at the end of scan stitching, 55 um
     - GDS
     - +0.359 (ECO estimate)
     - 0
     - +0.073 (ECO estimate)
     - not read
     - not run
     - 55.9%
   * - 2.1-3, setup repair on failing paths only
     - every stage, the whole sign-off
     - +0.168 (sign-off)
     - 0
     - +0.048 (sign-off, fast)
     - not read
     - 0 (sign-off drc)
     - 55.7%
   * - 2.1-4, hold margins at the data inputs and in the ECO
     - GDS, sign-off of slack and power
     - +0.171 (sign-off)
     - 0
     - +0.054 (sign-off, fast)
     - not read
     - not run
     - 55.8%
   * - 2.1-5, clock leaves built to 0.25 ns
     - GDS, sign-off of slack, power, electrical and clocks
     - +0.127 (sign-off)
     - 0
     - +0.010 (sign-off, fast)
     - not read
     - not run
     - 55.8%
   * - 2.1-6, clock tree without drive-16 cells
     - GDS, a clock net off the rule
     - +0.120 (ECO estimate)
     - 0
     - +0.072 (ECO estimate)
     - not read
     - not run
     - 56.2%
   * - 2.1-7, tie cells shared behind the clock tree
     - GDS, sign-off of slack, power, electrical and clocks
     - +0.218 (sign-off)
     - 0
     - +0.063 (sign-off, fast)
     - 23
     - not run
     - 55.8%
   * - 2.1 sign-off, commit 7dc3192 (make signoff)
     - every stage, the whole sign-off and every own check; the extra DRC rules alone on the same layout
     - +0.218 (sign-off)
     - 0
     - +0.063 (sign-off, fast)
     - 23
     - 0 (sign-off drc, and the extra rules)
     - 55.8%
   * - 2.2-1, the repaired RTL on release 2.1's flow
     - every stage, the whole sign-off and every own check; make check-ties failed on three tie nets
     - +0.293 (sign-off)
     - 0
     - +0.071 (sign-off, fast)
     - 2
     - 0 (sign-off drc)
     - 56.2%
   * - 2.2-2, tie nets mended after the sharing and the repairs
     - every stage; the sign-off's netlist reads stopped on a split tie cell and net of one name
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - 2.2-3, split tie nets named apart
     - every stage; the sign-off passed through the macros check and was stopped once the placed design's check failed (net144)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - 2.2-4, tie nets of placement mended too, commit 6faabb5 (make signoff)
     - every stage, the whole sign-off and every own check; the clock-routing check failed on two nets
     - +0.181 (sign-off)
     - 0
     - +0.076 (sign-off, fast)
     - 1
     - 0 (sign-off drc)
     - 56.1%
   * - 2.2-5, obstructions over lost clock rules, moved cells held, commit bc027e2 (make signoff)
     - every stage, the whole sign-off and every own check; the extra DRC rules alone on the same layout
     - +0.184 (sign-off)
     - 0
     - +0.071 (sign-off, fast)
     - 1
     - 0 (sign-off drc, and the extra rules)
     - 56.1%
   * - 2.2-5 rebuilt, commit 9cae4ed (make signoff, no new record), the gap run's scene for the group decoder's stop (runs/stop_fault.rst)
     - every stage from an empty build folder, the whole sign-off and every own check
     - +0.184 (sign-off)
     - 0
     - +0.071 (sign-off, fast)
     - not read
     - 0 (sign-off drc)
     - not read

Runs 2.2-1 to 2.2-5 lay out the RTL with the three port repairs of release 2.2 (runs/ports_2_2.rst). The overflow column gives the routing step's first global route.

Run 2.0-1 failed the sign-off's slew limit on one pin (0.627 ns against 0.6 ns at the slow corner, on a repair buffer's input). The ECO had found nothing to repair by its own limits and skipped its round for pins over 0.45 ns on the extracted wires, which 15 pins were. That count now starts the repair too, and run 2.0-2 passed electrical. A mutant check of the same RTL could not model the per-entry gated arrays, which it read as memories with several write clocks, so it proved no survivor invisible; the banks became packed arrays before the sign-off of 113590e.

Routed 24-4 passed every layout and timing check of the sign-off command but for eight data pins over the slew limit (up to 0.672 ns) and 24 clock pins over 150 ps at the typical corner (159 ps); the ECO's slew margin and clock-driver limit of routed 24-6 came from them. Records: runs/lanes24_placement.rst for runs 24-1 to 24-3 and 24-5.


Records
-------

.. list-table::
   :header-rows: 1

   * - Record
     - What it decided
   * - 01_trial_netlist.rst
     - LANES stays 32; first placement meets the trial target
   * - 02_step1_throughput.rst
     - period gate, one-cycle code load and the inclusive count bring the step-1 pass to 40,960 cycles
   * - groute_density.rst
     - placement density 0.50
   * - groute_margin.rst
     - Metal2 reserve in the die margins
   * - read_register_fence.rst
     - the read-register fence is not kept until the accumulator gets a register stage per bank
   * - route_congested.rst
     - detailed routing waits for a clean global route
   * - cts_balance.rst
     - root buffers on clk_cfg balance the two trees
   * - cts_cluster_span.rst
     - clock leaves bounded to 100 um clusters
   * - signoff_routed_run2.rst
     - the first whole sign-off and its failures
   * - signoff_routed_run3.rst
     - the shift enable's repair, port buffers, the ECO's setup margin and packed register arrays
   * - skew_groups.rst
     - skew-group delays at the tree and in the ECO
   * - signoff_routed_run5.rst
     - the first sign-off in which no check fails but on stale pending rows
   * - lanes24_placement.rst
     - the unit counts and outline at 24 lanes, tie cells at their loads, energy banks unfenced, the die's ratio
   * - signoff_routed_24.rst
     - the whole sign-off of the 24-lane layout
   * - handoff_24.rst
     - the hand-off reports and views of the signed-off layout
   * - release_1_0.rst
     - release 1.0: the sign-off with the release bars on a fresh clone
   * - layout_1_1.rst
     - the 1.5003:1 die, clock pin access, the tree's cells, spare cells, the cause of the 18 nets the hand-off SPEF missed
   * - release_1_1.rst
     - release 1.1: the sign-off with the release bars, the reports and the views on one fresh clone
   * - release_1_2.rst
     - release 1.2: both sign-offs with the release bars, the reports and the views of the changed layout on one fresh clone
   * - eco_1.rst
     - metal revision 1 on spares found by query, Metal4 and up held, the reset taken from neighbours' next states, slacks before and after
   * - power_2_0.rst
     - power of release 2.0 by kind, unit and gate against release 1.2, the SRAM estimates, what stayed ungated
   * - release_2_0.rst
     - release 2.0: the sign-off with the release bars, the reports and the views on one fresh clone, the extra DRC rules
   * - area_2_1.rst
     - release 2.1: tie cells shared behind the clock tree, setup repair on global routes confined to failing paths, hold margins for the sign-off's port budgets, the buffer classes
   * - release_2_1.rst
     - release 2.1: the sign-off with the release bars, the reports and the views on one fresh clone
   * - ports_2_2.rst
     - release 2.2: the three port repairs and their scenes, the tie nets measured again after each repair, obstructions over lost clock rules
   * - release_2_2.rst
     - release 2.2: the sign-off with the release bars, the reports and the views on one fresh clone
   * - stop_fault.rst
     - the group decoder's stop fault: which bench runs pass with it, why a sweep of stops is needed, where the scene can go (twelve runs at most, wrap locked), and the make ci and sign-off runs of the test
