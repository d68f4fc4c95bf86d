Release 1.2
===========

Release 1.2 is commit b93a71e: metal revision 1, a metal-only ECO on the routed release 1.1 database (runs/eco_1.rst). In one fresh clone of that commit, beside the locked limits and with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the 1.1 layout from synthesis to GDS, signed it off with the release bars, ran the project's own checks on it, then built the patched copy, synthesized it, made the change on the 1.1 database, signed the changed layout off with the release bars, ran the same own checks on it and compared the endpoint slacks of both sign-offs. ``make eco-reports eco-views eco-check-views eco-picture eco-picture-change`` followed in the same clone on the changed layout::

    SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS srch_eco1: 31 passed; not applicable: rebuilt, levels, faults
    test-metal-eco: PASS, both refused
    make signoff exit 0
    check views: PASS
    handoff exit 0

The whole run took 36.6 minutes and the hand-off targets 1.8 minutes. The 1.1 layout of this clone is byte for byte that of release 1.1 (its DEF equals the release 1.1 clone's), and the changed layout's DEF equals the one of the first ECO run in the working checkout. The record check found every figure of both configurations within 2% of runs/signoff.csv, which the first whole run had written.

Both lock checks compared the project's limits with the locked copy. The release bars left the kit's extra DRC rules out of both runs, although signoff/srch_eco1.toml asks for them::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells

They ran on the same changed layout in a drc-only run outside the release bars, with no error (runs/eco_1.rst).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (e2daed0)
     - Release 1.2 (b93a71e)
   * - die
     - 2,608.80 x 1,738.80 um, 1.5003:1, 4,536,181 um2
     - the same
   * - setup, func (slow, typical, fast)
     - +0.119, +2.173, +2.988 ns
     - +0.119, +2.173, +2.988 ns (fast 0.2 ps less)
   * - setup, shift (slow)
     - +21.579 ns
     - +21.579 ns
   * - hold, func and shift (slow, typical, fast)
     - +0.246, +0.151, +0.052 ns
     - the same
   * - clock-pin slew at typical
     - 77.9 ps
     - 77.9 ps
   * - IR drop, VDD and VSS
     - 0.057%, 0.068% at 41.56 mW
     - the same
   * - current density, worst share of the limit
     - 0.310 (VSS), 0.181 (VDD)
     - the same
   * - clock nets above the leaves
     - 469, 0 um off the rule
     - the same
   * - insertion difference, widest macro skew group
     - -0.049 ns, 0.149 ns (S1)
     - the same
   * - frozen figures
     - none
     - 0 cells added, removed, resized or moved; 46 nets rerouted; base layers, pins, pin order, outline, ports, clock tree and Via3 to TopMetal2 unchanged
   * - equivalence
     - the netlist equal to the 1.1 RTL synthesized
     - 11,088 registers' next states and 109 outputs equal to the patched RTL synthesized again (55,403 cells)
   * - bench runs, coverage
     - 12 runs; lines 98.1%, branches 96.9%
     - 12 runs of the patched copy; lines 98.1%, branches 96.9%
   * - mutants (all, control)
     - 96.7%, 90%; survivors 29, 96 and 98
     - 96.7%, 90%; survivors 29, 96 and 98
   * - netlist runs, LVS, DRC main rules
     - 24 of 24, pass, clean
     - 24 of 24, pass, clean
   * - spare cells used
     - none
     - 16 of 624

Own checks on both layouts
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 layout
     - Release 1.2 layout
   * - clock routing
     - 469 nets, 0 um off the rule
     - the same
   * - clock insertion and skew groups
     - clk_core mean 1.684 ns, clk_cfg 1.733 ns, widest group 0.149 ns
     - the same
   * - current density, on its own sign-off's currents
     - 0.181 (VDD), 0.310 (VSS)
     - the same
   * - scan shift
     - every chain, 0 mismatches over 3,752 cycles
     - every chain of the changed netlist, 0 mismatches
   * - four-state run after reset
     - no control output unknown (412 cycles, 1.1 RTL)
     - no control output unknown (412 cycles, patched RTL)
   * - ECO script on bad inputs
     - not applicable
     - a missing register and a search distance of 2 um both refused

Endpoint slacks
---------------

The comparison of the two sign-offs (``make eco-compare``) gave the same counts of moved endpoints as the first run, for example 153 setup and 51 hold endpoints over 5 ps at the slow corner in func mode and 30 hold endpoints at the fast corner, with the ten worst setup and hold paths of every view unchanged. runs/eco_1.rst traces each move.

Hand-off reports and views of the changed layout
------------------------------------------------

The end-of-life report timed each corner and mode in a session of its own from the srch_eco1 sign-off's SPEF::

    corner   mode   checks      nets  no_rc part_rc
    slow     func   setup,hold 83592      0       0
    fast     func   hold       83592      0       0

    check  corner   mode    worst_ns
    setup  slow     func       0.120
    hold   slow     func       0.246
    hold   fast     func       0.052

The views (GDS, abstract LEF, Liberty at three corners, netlist, SPEF per corner and SDC per mode) are in build/eco/views. The views check compared 298 ports and found the slow model within 0.003 ns of flat timing (tolerance 0.02 ns). The abstract LEF equals release 1.1's byte for byte, as a metal-only change inside the block leaves its pins and obstructions alone. The layout picture equals doc/images/layout.png, and the picture of the changed area equals doc/images/eco_change.png.

Not run
-------

The density rules, since the design has no fill, and the kit's extra DRC rules under the release bars (above).
