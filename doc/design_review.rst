Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and later read again for the cases in the second table. Each row gives the failing case, its severity, the fix now in the specification (or the reason for none) and the bench run or flow run that covers it. Bench runs are named by their ``+test=`` argument. The last column says whether that run has been made on the current design, and with what result.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - Nothing held a batch until its samples were captured, so a step-1 job read ring words from the previous wrap and a multi-period job ran ahead of capture.
     - high
     - A batch starts only when every sample it reads is captured. Periods follow every P samples from the base.
     - workload (two-period step 1 and SSC at the real sample rate)
     - see Status
   * - R2
     - After a long gap the sample count and real time drift apart, so a resumed job accumulates at a shifted position or reads overwritten samples.
     - high
     - Capture latches its sample counter at every slot and subframe tick. A resumed job takes the first tick after the resume as its new anchor.
     - gap (step 1 preempted by a long gap job with a sample-rate change)
     - see Status
   * - R3
     - A job preempted in its last period lost its peak list, because the sorter saw only part of the positions.
     - high
     - The sorter runs in a readout after the last period, which restarts from its beginning after a preemption.
     - gap (window opening during a readout and during the last period)
     - see Status
   * - R4
     - An asynchronous reset of one domain changed flops that launch into the other domain in mid-cycle, so the core could load half-cleared data and a macro could see a glitching enable.
     - high
     - Resets are synchronized in assertion and release, and every flop is cleared synchronously. Each domain sees the other's reset through a synchronizer, and SLVERR is decided from that copy.
     - reset_core, reset_cfg, reset_both
     - see Status
   * - R5
     - Lanes took taps in multiples of G, so lane groups sat G half-chips apart and some code sets did not fit 24 or 40 lanes.
     - medium
     - Lane k takes tap floor(k / G) and code k mod G. Larger code sets run as several jobs with a code offset, and lanes past the last position are masked.
     - searches, tdscdma (the model compares every energy through the peak lists)
     - see Status
   * - R6
     - A full descriptor queue kept a gap descriptor off the job port until after its window.
     - medium
     - Separate normal and gap queues. job_ready depends only on the input buffer, and a descriptor for a full queue is rejected with QUEUE_FULL.
     - gap (gap descriptor sent while the normal queue is full)
     - see Status
   * - R7
     - Report back-pressure stopped the sorter, so a gap job stalled in its readout.
     - medium
     - The measurement queue keeps a reserve for every accepted gap job's report and for one DROPPED report.
     - gap (rpt_ready low across a gap window), errors
     - see Status
   * - R8
     - H0 and H1 between the macro columns left 95 um strips for three macro channels and 77% local density in the middle.
     - medium
     - West column S0 to S2, H0, H1; C0 at the north edge; no channel drains through a strip under 150 um.
     - global route on the designed floorplan, congestion map in runs/
     - see Status
   * - R9
     - A clock tree built to the 0.3 ns limit reads about 0.195 ns at the typical corner, above sign-off's 150 ps.
     - medium
     - The tree is built to 0.2 ns at the slow corner, and the SDC keeps 0.3 ns.
     - clock tree stage and sign-off's clocks check
     - see Status
   * - R10
     - TABLE writes had no cycle while a SYNC-DL job read the code table every cycle.
     - low
     - A table-reading batch takes one extra cycle, in which one waiting TABLE access is performed.
     - tdscdma (TABLE writes during a SYNC-DL job)
     - see Status
   * - R11
     - 16-bit lane accumulators wrapped on a full-scale 256-chip sum.
     - low
     - 18-bit I and Q accumulators.
     - searches (full-scale samples)
     - see Status
   * - R12
     - The read register cannot share a clock leaf with its macro, and the margin assumed a non-scan setup time.
     - low
     - One skew group per macro with its read registers, within 0.2 ns; the margin is about 0.7 ns.
     - routed timing of the 512-word read paths at the slow corner with aging
     - see Status
   * - R13
     - A step-1 bound of 40,960 cycles fails at 24 lanes and counts fill cycles.
     - low
     - The bound is ceil(5,120 / LANES) x 256 cycles from the first batch's start to the last batch's end (PASS_CYCLES).
     - workload (FIGURE step1_cycles against the goal)
     - see Status

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - With the timer wrapping at 2^20 the slot tick after 1,047,040 comes 1,536 chips early, so a job resumed after a wrap splits its peak.
     - high
     - The modem timer wraps at 1,036,800 chips (27 frames, 54 subframes) and every timer comparison is made modulo that value. This is an integration requirement on the modem timer.
     - wrap
     - see Status
   * - S2
     - A resumed SSC or scrambling-code job kept its saved slot counter, so slot 11's energies were added as slot 4's.
     - high
     - Capture latches the slot number with each slot tick. Each period uses the slot number of its own tick for the group update and the scrambling-code phase.
     - wrap (resumed SSC job)
     - see Status
   * - S3
     - A TD-SCDMA gap job could not locate its samples from a tick before the gap, because the sample rate changes inside the gap.
     - high
     - A gap job gives anchor_time, and capture's sample count at that time is its anchor.
     - wrap (TD-SCDMA gap job)
     - see Status
   * - S4
     - Asynchronous reset assertion reached the data inputs of synchronously cleared launch flops, so the other domain could sample a mixture.
     - high
     - Reset assertion is synchronized as well as release, and every flop is cleared synchronously. The minimum reset lengths include the added latency.
     - reset_cfg (reset in each cycle of a crossing), reset_core
     - see Status
   * - S5
     - The overlap check on arrival rejected jobs that never run together and missed a gap job that overwrites a saved job's region.
     - medium
     - Regions are checked when a job starts, against the saved job.
     - errors (OVERLAP at start)
     - see Status
   * - S6
     - Rejection reports could exhaust the measurement queue, losing a report or stalling the job port.
     - medium
     - The queue reserves room for each accepted gap job's report and for one DROPPED report that counts the rejections that found no room.
     - errors (DROPPED report)
     - see Status

Status
------

Every bench run named above passes under the sign-off command's bench check, with step1_cycles 40,960 and preempt_cycles at most 25, and the mutant check catches 30 of 30 drawn mutants and 17 of 20 in control logic. The scenarios behind R1 to R7, R10, R11 and S1 to S6 are in the generated cases of those runs (tests/cases/README.rst).

R8: at placement density 0.50 with a Metal2 reserve in the die margins, global route leaves 10 tracks of overflow at two inner corners of the macro columns, and detailed routing closes with no violation (runs/groute_margin.rst). The congestion is marked in the README's picture. Zero overflow is not yet reached.

R9: met. Sign-off of routed run 5 finds every clock pin within 150 ps at the typical corner, in both modes; routed run 2 had 81 pins over, from clock leaves that joined read registers of several macro channels. The read registers are now fenced below their macros and the fences are released before the tree (runs/signoff_routed_run3.rst).

R12: met on routed run 7. The 512-word read paths meet setup at sign-off of routed run 5 (worst setup slack of the design +0.117 ns). Every macro's skew group ends within 0.118 ns on routed run 7, after delays at the tree and in the ECO (runs/skew_groups.rst); on routed run 5, which had the tree's delays only, S1 spread 0.272 ns. Sign-off was not run again on routed run 7.
