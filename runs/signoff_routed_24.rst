Sign-off of the 24-lane layout
==============================

``make signoff`` ran on a clean checkout of commit cd95676: every stage from synthesis to GDS (routed run 24-6 of the run table), the whole sign-off in both modes at the three corners, and the project's own checks of the same layout. It ended with::

    SIGNOFF PASS srch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    make signoff exit 0

The lock check had nothing to compare, since a clean checkout has no locked folder beside it. The record check wrote runs/signoff.csv instead of comparing, because the run was made with ``--record``. The kit's extra DRC rules stay out (``[decks] extra_rules = false``), and the density rules are not run, since the design has no fill.

Timing
------

.. list-table::
   :header-rows: 1

   * - Check
     - slow (1.08 V, 125 C, OCV and aging)
     - typical
     - fast
   * - setup, func
     - +0.279 ns, E2's A_DOUT[51] to u_accum.bank_data[2][51]
     - +2.436 ns
     - +3.165 ns
   * - hold, func
     - +0.224 ns
     - +0.173 ns
     - +0.072 ns, u_capture.write_data[77] to a scan input in u_groups
   * - hold, shift
     - +0.224 ns
     - +0.173 ns
     - +0.072 ns
   * - setup, shift
     - +22.386 ns
     - +25.488 ns
     - +26.981 ns

No pin breaks a slew, capacitance or fanout limit. The worst clock pin is 140.2 ps at the typical corner, under 150 ps, and port registers lie within 0.053 ns of their clock's mean arrival.

Layout and grid
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - cells
     - 55,411 synthesized (11,088 registers), 1,333,520 um2 of cells after layout, 57.0% of the core with the macros
   * - die
     - 2,614.56 x 1,738.80 um, 4,546,197 um2 (goal die_area_um2 met)
   * - power, workload at typical
     - 38.46 mW
   * - static IR drop
     - VDD 0.052% (0.625 mV), VSS 0.064% (0.764 mV), limit 2%
   * - current density, sign-off's currents of this layout
     - worst 0.221 of the limit (VDD Metal1 rail), 0.173 on VSS; every via and strap layer under 0.08
   * - clock routing
     - 414 nets above the leaves, 132,336 um, 132,059 um of it on Metal4 and Metal5 under clock_eol, the rest pin access; no exception
   * - clock insertion
     - clk_core mean 2.176 ns, clk_cfg mean 2.160 ns, difference +0.015 ns (limit 0.1 ns)
   * - macro skew groups
     - worst 0.176 ns (limit 0.2 ns)
   * - DRC, LVS, antennas, routing
     - 590 rules of the kit's deck without a marker; LVS passes; no antenna violation
   * - equivalence, RTL match, netlist simulation
     - pass; 20 of 20 netlist runs pass
   * - bench, coverage, mutants
     - ten runs pass, step-1 pass 54,784 cycles; lines 97.9%, branches 96.6%; mutants 96.7% (all) and 85% (control), survivors 94, 96 and 98
   * - scan shift, unknown outputs
     - every chain shifts (3,664, 3,664, 3,663 and 97 flops); no control output unknown in 412 cycles after reset

What led here
-------------

The first routed 24-lane layout (routed 24-4) passed the timing and layout checks but for two. Eight data pins were over 0.6 ns, up to 0.672 ns, because sign-off's slow corner reads more RC than the flow's extraction. Twenty-four clock pins of H0's read registers reached 159 ps at the typical corner. The ECO now repairs slew with a margin, takes pins over 0.45 ns on its extracted wires through a second round, and gives larger drivers to clock nets over 0.22 ns at the slow corner. Sign-off of routed 24-6 then had no pin over either limit.

Not run here: the hand-off reports and views on this layout (make reports, make views), which were run afterwards, and the kit's extra DRC rules.
