Release 1.1
===========

Release 1.1 is commit e2daed0. In one fresh clone of that commit, beside the locked limits and with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt every stage from synthesis to GDS, ran the whole sign-off with the release bars and then the project's own checks of the same layout, and ``make reports views check-views check-floorplan picture-final`` followed on the same layout::

    SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff exit 0
    check views: PASS
    check_floorplan: PASS
    handoff exit 0

The sign-off took 19.5 minutes and the hand-off targets 1.4 minutes. The lock check compared the project's limits with the locked copy, including the die's area and ratio. The record check found every figure within 2% of runs/signoff.csv, which ``make signoff`` had written on the same layout at commit 1ed2710 (the commits between change only the floorplan check's utilization and no stage of the flow).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (9ff8ec9)
     - Release 1.1 (e2daed0)
   * - die
     - 2,614.56 x 1,738.80 um, 1.5037:1, 4,546,197 um2
     - 2,608.80 x 1,738.80 um, 1.5003:1, 4,536,181 um2
   * - setup, func (slow, typical, fast)
     - +0.279, +2.436, +3.165 ns
     - +0.119, +2.173, +2.988 ns
   * - setup, shift (slow)
     - +22.386 ns
     - +21.579 ns
   * - hold, func and shift (slow, typical, fast)
     - +0.224, +0.173, +0.072 ns
     - +0.246, +0.151, +0.052 ns
   * - clock-pin slew at typical
     - 140.2 ps
     - 77.9 ps
   * - IR drop, VDD and VSS
     - 0.052%, 0.064% at 38.46 mW
     - 0.057%, 0.068% at 41.56 mW
   * - current density, worst share of the limit
     - 0.221 (VDD Metal1)
     - 0.310 (VSS), 0.181 (VDD)
   * - clock nets above the leaves
     - 414, every piece within 15 um of a pin counted as pin access (811.9 um)
     - 469, 0 um off the rule; 545.9 um of pin access within the 0.72 um landing of a pin, 3.7 um of landings at vias
   * - insertion difference of the trees
     - +0.015 ns
     - -0.049 ns
   * - widest macro skew group
     - 0.176 ns
     - 0.149 ns (S1)
   * - spare cells
     - none
     - 48 clusters, 624 spare cells and 192 tie cells
   * - bench runs, coverage
     - 10 runs; lines 97.9%, branches 96.6%
     - 12 runs; lines 98.1%, branches 96.9%
   * - mutants (all, control)
     - 96.7%, 85% in the run of runs/signoff_routed_24.rst; the release run's draw is not recorded
     - 96.7%, 90%; survivors 29, 96 and 98
   * - netlist runs, LVS, equivalence, DRC main rules
     - 20 of 20, pass, pass, clean
     - 24 of 24, pass, pass, clean

The worst setup path is H0's read register read_data_0[0] into the group decoder's memory_data_in[3], +0.119 ns; the next is E2's read into bank_data[2][62], +0.179 ns. The worst hold is the scan-data input of the capture register pack[6], from write_data[134], at the fast corner, +0.052 ns. The causes of the lower setup slack are in runs/layout_1_1.rst.

Own checks on the release layout
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock routing
     - 469 nets above the leaves, 0 um off the rule
   * - clock insertion and skew groups
     - -0.049 ns difference, widest group 0.149 ns
   * - current density, on the currents of this run
     - worst 0.181 of the limit on VDD and 0.310 on VSS
   * - scan shift
     - every chain
   * - four-state run after reset
     - no control output unknown (412 cycles checked)
   * - floorplan
     - passes; utilization 55.8% with the spare cells' 10,538 um2 (0.24%) left out

Hand-off reports
----------------

The end-of-life report timed each corner and mode in a session of its own from the sign-off SPEF of this run::

    corner   mode   checks      nets  no_rc part_rc
    slow     func   setup,hold 83576      0       0
    fast     func   hold       83576      0       0

    check  corner   mode    worst_ns
    setup  slow     func       0.120
    hold   slow     func       0.246
    hold   fast     func       0.052

Every driver with a load has parasitics at every corner. 686 drivers have no load: the fourteen unread input ports (cfg_araddr[1:0], cfg_awaddr[1:0], cfg_arprot, cfg_awprot and job_data[63:60]) and 672 outputs of spare cells. The report agrees with sign-off on hold to 0.2 ps and on the worst setup path to 0.6 ps. On E2's read path it gives +0.172 ns against sign-off's +0.179 ns, because the router's timer gives the macro's data output a larger slew from the same SPEF (runs/layout_1_1.rst). Sign-off's figures are the signed-off ones.

The IR report gives 0.687 mV (0.057%) on VDD and 0.817 mV (0.068%) on VSS, the current-density report the figures above, and the clock-routing report the same 469 nets with nothing off the rule.

Views
-----

``make views`` wrote the GDS, the abstract LEF, Liberty at the three corners, the netlist, SPEF per corner and SDC per mode. The views check compared 298 ports across the LEF, the three Liberty files, the netlist and both SDC files, found the LEF at the die's 2,608.80 x 1,738.80 um, and the slow model within 0.003 ns of flat timing (tolerance 0.02 ns)::

    check views: LEF 2608.8 x 1738.8 um, die 2608.8 x 1738.8 um, 2 supply pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5
    check views: PASS

The layout picture of this clone is byte for byte the one committed in doc/images/layout.png.

Not run
-------

The kit's extra DRC rules (``[decks] extra_rules = false``) and the density rules, since the design has no fill.
