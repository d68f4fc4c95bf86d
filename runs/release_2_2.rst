Release 2.2
===========

Release 2.2 is commit cea2f62: the RTL with three port repairs on release 2.1's constraints, die, pins, macro places and power grid, with the tie nets and clock rules mended after each repair (runs/ports_2_2.rst). In one fresh clone of that commit, beside the locked limits and with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt every stage from synthesis to GDS, signed the layout off with the release bars and ran the project's own checks, and ``make reports views check-views`` followed in the same clone::

    SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults
    clock routing: PASS
    clocks: PASS
    current density: PASS
    check_floorplan: PASS        (make check-ties, the final layout's tie nets)
    sim-scan: PASS
    test-metal-eco: PASS, both refused
    make signoff exit 0
    check views: PASS
    reports and views exit 0

The layout's DEF is byte for byte the one that ``make signoff`` built from commit bc027e2 in the working checkout, and the record check compared the figures with runs/signoff.csv, which that run wrote. Its figures are those of runs/ports_2_2.rst:

.. code-block:: text

  figures: bench_step1_cycles=54784 bench_preempt_cycles=35 synth_cells=55911 cell_area_um2=1.2811e+06
           wire_length_um=4.5704e+06 power_mw=22.734 cell_power_mw=21.164 setup_slack_ns=0.18399
           hold_slack_ns=0.071127 die_area_um2=4.5362e+06 die_aspect=1.5003

The goals cell_area_um2 (at most 1,290,000), placed_cells (73,386, at most 75,000) and cell_power_mw (at most 28) passed with the locked ones. The die and the pins' shapes are release 2.1's: against a rebuild of e140641 on this machine, the two layouts' DEFs differ in their PINS sections only in the nets named at scan_out[1] to scan_out[3], the ends of the restitched chains. The abstract LEF of ``make views`` was not compared with release 2.1's, whose views were not rebuilt on this machine. The kit's extra DRC rules ran alone on the layout of bc027e2, which is this one, beside the release run (``make extra-drc``): 0 errors, 862 rules, 5,290 s.

``.ci/run`` (make ci) passed with an empty HOME on a clean clone of bc027e2, whose sources and flow the release commit keeps (it adds only the sign-off record, run records and pictures).
