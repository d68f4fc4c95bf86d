The group decoder's stop fault
==============================

Fault: in the PAUSED state of rtl/srch_groups.sv, ``if (!upd_pause) begin`` becomes ``if (!(!upd_pause)) begin``. Review row T1; the reasoning on odd and even stops is in tests/cases/README.rst. No RTL was changed.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - the twelve bench runs of commit 84495bf on a copy of the RTL with the fault (Verilator, the make bench build)
     - all pass
   * - the twelve runs of 84495bf on a copy of the RTL with a monitor of the decoder's stops (not kept)
     - one stop in all runs: wrap, job 3, 87,022 cycles (even)
   * - a thirteenth run, pause, with the sweep (commit 6e26747), through make ci
     - the sign-off's design check failed: "bench/runs: 13 runs (at most 12)"; the run was dropped
   * - the sweep as wrap's last scene (commit f3e90af), through make ci
     - the sign-off's lock check failed: wrap's four case files are locked; wrap went back to its locked files
   * - the sweep as the gap run's last scene (commit 9cae4ed), monitor copy
     - eight stops: 10,222, 10,259, 10,211, 10,246, 10,223, 10,259, 10,212 and 10,249 cycles (five odd); the run passes
   * - make test-bench-pause on 9cae4ed
     - refused by gap: the second stop never ends, watchdog at cycle 2,636,200, job 24's report missing (11.7 s)
   * - make test-bench-pause with the run set to wrap, and with a patch that changes no line
     - FAIL, not refused by wrap (BENCH PASS); FAIL, the patch changed 0 lines
   * - mutant 99's copy (make test-bench-long's) on the new gap and on the 6e26747 pause case
     - both pass
   * - make bench on 9cae4ed
     - twelve runs pass in 30 s, gap 11.1 s
   * - .ci/run with an empty HOME on a clean clone of 9cae4ed
     - passed in 13 min; lines 98.1%, branches 92.5%; mutants 96.7% (all) and 90% (control), mutant 96 proved equivalent by the sign-off, survivors 30, 99 and 102
   * - make signoff SIGNOFF_FLAGS= on 9cae4ed, every stage rebuilt
     - SIGNOFF PASS srch: 30 passed; not applicable: frozen, rebuilt, levels, faults; every own check passed; setup +0.184 ns (slow), hold +0.071 ns (fast), cell power 21.164 mW, cell area 1,281,113 um2, 73,386 placed cells, as in run 2.2-5; the DEF was not compared with the release's
   * - .ci/run with an empty HOME on a clean clone of 03fc04b
     - passed in 14.7 min, the same figures
   * - .ci/run with an empty HOME on a clean clone of fa1d7c5 (one build command for the bench and its faulty copies)
     - passed in 14.0 min, the same figures
