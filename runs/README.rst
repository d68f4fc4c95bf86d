Runs
====

Each row is one run of the layout stages on the netlist of 59,619 cells (11,826 registers) at LANES = 32. Slacks are at the slow corner with the end-of-life derates, on ideal clocks up to global route, on placement estimates after the clock tree, and on extracted wires after routing. Overflow counts global-routing tracks over the adjusted capacity.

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
