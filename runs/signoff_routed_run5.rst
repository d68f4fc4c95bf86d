Sign-off of routed run 5
========================

Routed run 5 is the frozen RTL (commit 1deb7b6) through the flow of commit 1898e17 with the skew-group delays at the tree stage (commit 1069cc4 without its ECO part). The whole sign-off ran on it with -j 8 and --record, in 31 minutes, with the kit's extra DRC rules left out as the configuration states. Every check passed except five that failed only on rows of signoff/pending left from routed run 2, whose misses were gone. Those rows were then removed. runs/signoff.csv holds this run's figures, written by the sign-off command.

.. list-table::
   :header-rows: 1

   * - Item
     - Result (excerpt of the sign-off report)
   * - setup, func, slow
     - +0.11666 ns, u_accum.u_bank1.u_sram/A_DOUT[30] to u_accum.bank_data[1][30]
   * - hold, func and shift, fast
     - +0.047234 ns, u_sched.ld_value[13] to u_groups.hro_value[6] SCD
   * - hold, shift, slow
     - +0.22392 ns, cfg_wdata[31] to u_cfg.req_wdata[31]
   * - slew, func, slow
     - 0 pins over; worst hold34809/A 0.5734 ns (at most 0.6)
   * - capacitance, typical
     - 0 pins over; worst u_accum.u_bank1.u_sram/A_DOUT[45] 40.4 fF (at most 64)
   * - clock-pin slew, typical
     - 122.21 ps (at most 150) at u_array.hold_q[8]; 0 of 12,082 pins over
   * - IR drop
     - VDD 0.069917% (0.839 mV), VSS 0.06525% (0.783 mV), at most 2%
   * - DRC
     - main rules without a marker; extra rules not run (decks.extra_rules is false, over 10,000 cells); density not checked
   * - LVS, equivalence, gatesim
     - pass; 20 of 20 netlist simulations pass
   * - mutants
     - pass; survivors 96 and 98 noted (see tests/formal/README.rst and make bench-long)

The project's own checks on the same layout found S1's skew group at 0.272 ns, which led to the ECO delays of routed runs 6 and 7 (runs/skew_groups.rst). Sign-off was not run again on routed run 7, which differs from run 5 only in its ECO: 6 clock drivers one size larger, 34 delay buffers in front of early skew-group members and the end-of-life rule on the 34 nets above them. The flow's own extraction of run 7 reads setup +0.324 ns, hold +0.050 ns and no limit violation.
