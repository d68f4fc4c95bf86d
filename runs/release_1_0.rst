Release 1.0
===========

Release 1.0 is commit 9ff8ec9. ``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of that commit, with an empty build folder, beside the locked limits. It rebuilt every stage from synthesis to GDS, ran the whole sign-off with the release bars, and then ran the project's own checks of the same layout::

    SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff exit 0

The lock check compared the project's limits with the locked copy, and the record check found every figure within 2% of runs/signoff.csv, which the run of runs/signoff_routed_24.rst had written on commit cd95676. The commits between the two change only documents, pictures, run records and the picture target, and the layout came out the same: setup +0.279 ns (slow, func), hold +0.224 ns (slow) and +0.072 ns (fast) in both modes, IR drop 0.052% on VDD and 0.064% on VSS.

The project's own checks passed on the release layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock routing
     - 414 nets above the leaves, no exception
   * - clock insertion and skew groups
     - +0.015 ns difference, worst group 0.176 ns
   * - current density, on the currents of this run
     - worst 0.221 of the limit on VDD and 0.173 on VSS
   * - scan shift
     - every chain
   * - four-state run after reset
     - no control output unknown

Left out, as the configuration says: the kit's extra DRC rules. The density rules were not run, since the design has no fill. The hand-off reports and views were built on the same layout at commit cd95676 (runs/handoff_24.rst). They were not rebuilt on the release clone.
