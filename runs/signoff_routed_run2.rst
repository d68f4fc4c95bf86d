Sign-off of routed run 2
========================

The whole sign-off ran once on routed run 2 (density 0.50, Metal2 margin reserve, clusters of 100 um), with -j 8. The routed layout passed the router's own check with no violation and check_antennas with none. Sign-off passed lock, design, size, bench, placement, grid, antenna, coverage, equiv, parasitics, corners, exceptions, constrained, sdc, macros, routing, power, rtl, mutants, ir and lvs. Static IR drop read 0.06% on VDD and 0.10% on VSS, fed at the 420 and 385 points of signoff/srch.power.toml. Of the kit's DRC decks, the back-end, front-end, wells and four of the six extra-rule parts had finished with no marker 58 minutes into the check; the extra-rule parts 0 and 3 were still running when this record was written, so drc and the verdict are not recorded here.

Failures
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup func slow
     - -1.144 ns, 8 of 24,391 endpoints, u_capture.write_data[11] to u_capture.u_ring0.u_sram/A_DIN[11]
     - write data to the west column's SRAMs routed round the column, with some 25 repair buffers on the way
   * - slack, hold shift slow, typical, fast
     - -0.076, -0.006 and -0.029 ns, rst_cfg_n to u_rst_cfg.stage1
     - the reset pins have a hold check only in shift mode, and the flow repairs hold in the functional mode alone
   * - electrical, slew
     - 696 pins at slow, worst 2.223 ns (limit 0.6)
     - resets, scan enables and scan data of read registers that the placer put in other macros' channels
   * - electrical, capacitance
     - 6 pins at slow, worst u_accum.u_bank2.u_sram/A_DOUT[39] 220.5 fF (limit 64)
     - E2's data outputs drive read registers in Q0's strip
   * - clocks, slew at typical
     - 81 of 11,826 clock pins over 150 ps, worst 761.5 ps at u_capture.bank_data[1][22]$_DFF_P_/CLK
     - clock leaves that join read registers of several channels
   * - structure, unread inputs
     - cfg_awaddr[1:0], cfg_araddr[1:0], job_data[63:60]
     - unread by design; listed under [[allow]] with reasons after the run
   * - crossings
     - two entries matched nothing
     - shift mode is not searched, and the core-reset copy in u_cfg lies between related clocks; both entries were removed after the run
   * - gatesim
     - 18 of 20 runs fail from the all-ones and a random start state, on the synthesized netlist as on the final one
     - the bench sees a report with a header of all ones before reset has taken effect; not a layout fault

The project's own checks on the same layout: the clock-routing report found 9 pieces of wire on Metal2 and Metal3, 1.4 to 6.2 um long, in the middle of two clock nets above the leaves (clknet_5_8_0_clk_core and clknet_7_44__f_clk_core), and the clock check found five macro skew groups over 0.2 ns (worst S1, 0.879 ns) and a mean insertion difference of -0.129 ns against its 0.1 ns bound. The current-density check passed, with the worst piece at 0.387 of its limit (VSS Metal1 at (437.1, 1281.4) um, taken at the minimum width).

Netlist simulations after the bench fix
---------------------------------------

The bench of commit 372866b judges the report port only after the first core reset has taken effect. With it, ``signoff run signoff/srch.toml --only gatesim`` on the same two netlists gave::

    PASS  gatesim      20 of 20 items passed, 559 s
